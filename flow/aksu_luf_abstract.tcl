# aksu_luf abstract of the tile

source flow/common_setup.tcl
if {[llength $corners] != 1} {
  error "abstract: write one corner a session, not $corners"
}
set corner [lindex $corners 0]
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# Read the partition's timing view of this corner
# A view of another corner would go unnoticed in the model, so the file
# name must carry the corner.
set bank_lib $::env(BANK_LIBS)
if {[llength $bank_lib] != 1 || ![string match *_$corner.lib $bank_lib]} {
  error "abstract: BANK_LIBS must name the partition's $corner view alone, not '$bank_lib'"
}
read_liberty $bank_lib

# Time the tile from a copy of its constraints without the port drivers,
# which the timing model would otherwise count into every arc
# The bounds on the reset and scan ports (set_max_delay) are left out too.
# The model writes ordinary setup arcs for those ports with or without
# them, and the tables below must time them as ordinary paths as well.
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] "\n"]
close $channel
set lines [lsearch -all -inline -not -glob $lines "set_driving_cell *"]
set lines [lsearch -all -inline -not -glob $lines "set_max_delay *get_ports*"]
set sdc_file $abstract_dir/aksu_luf_$corner.sdc
set channel [open $sdc_file w]
puts $channel [join $lines "\n"]
close $channel
set ::env(SDC_FILE) $sdc_file

# Time the routed tile on its extracted wires
# An earlier stage, taken to try the views before the routing ends, has
# only the global route's estimate, because extraction stops on its opens.
set ::clock_tree_built 1
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "8_final"}]
load_stage $stage
set_propagated_clock [all_clocks]
if {$stage in {7_detail_route 8_final}} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $abstract_dir/aksu_luf_$corner.spef
  read_spef $abstract_dir/aksu_luf_$corner.spef
} else {
  puts "abstract: $stage is not routed in detail, so its wires are estimated"
  estimate_parasitics -global_routing
}

# Write the physical view with the slow corner, and the timing view of
# this corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/aksu_luf.lef
  puts "abstract: wrote $abstract_dir/aksu_luf.lef"
}
set view $abstract_dir/aksu_luf_$corner.lib
write_timing_model -library_name aksu_luf_$corner $view

# Give each clock pin the mean latency of its clock's registers
# The timing model writes the latest register's late latency as the clock
# tree path, which an integrator's tree builder would balance against. The
# max tables of each pin are moved so that at zero input slew they give the
# mean register latency, and their slope is kept. The min tables already
# give the earliest register and stay as written. The mean counts the
# tile's own registers and not the partitions', as the port budgets do.
set channel [open $view]
set lines [split [read $channel] "\n"]
close $channel

# Collect the first entry of each clock pin's late tree path tables
set pin ""
set tree_path ""
set view_max {}
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set tree_path ""
  } elseif {[regexp {^\s*(timing|bus)\s*\(} $line -> group]} {
    set tree_path ""
    if {$group eq "bus"} {
      set pin ""
    }
  } elseif {[regexp {timing_type : (min|max)_clock_tree_path} $line -> tree_path]} {
  } elseif {$tree_path eq "max" && [regexp {^\s*values\("([^",]*)} $line -> first]} {
    dict lappend view_max $pin $first
  }
}

# Work out the move of each clock pin
set clock_pins {clk core_clk axil_clk axil_clk}
set shifts {}
set report {}
foreach {clock_pin clock} $clock_pins {
  if {![dict exists $view_max $clock_pin] || [llength [dict get $view_max $clock_pin]] != 2} {
    error "abstract: $clock_pin has no rise and fall late clock tree path tables in the view"
  }
  set view_latency [expr {([lindex [dict get $view_max $clock_pin] 0] + [lindex [dict get $view_max $clock_pin] 1]) / 2.0}]
  set latencies [lindex [::clock_arrival::sinks $clock] 1]
  set register_mean [::clock_arrival::mean $latencies]
  set sorted [lsort -real [dict values $latencies]]
  set shift [expr {$register_mean - $view_latency}]
  dict set shifts $clock_pin $shift
  lappend report [format "corner %s %s (%s) registers %d latency min %.1f mean %.1f max %.1f ps" \
    $corner $clock $clock_pin [llength $sorted] [lindex $sorted 0] $register_mean [lindex $sorted end]]
  lappend report [format "corner %s %s view clock tree path %.1f ps as written, %.1f ps after a shift of %+.1f ps" \
    $corner $clock $view_latency [expr {$view_latency + $shift}] $shift]
  puts [format "abstract: %s %s clock tree path %.1f ps, moved by %+.1f ps to the registers' mean of %.1f ps" \
    $corner $clock_pin $view_latency $shift $register_mean]
}

# Rewrite the late tree path tables of the clock pins
set pin ""
set tree_path ""
set shifted {}
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set tree_path ""
  } elseif {[regexp {^\s*(timing|bus)\s*\(} $line -> group]} {
    set tree_path ""
    if {$group eq "bus"} {
      set pin ""
    }
  } elseif {[regexp {timing_type : (min|max)_clock_tree_path} $line -> tree_path]} {
  } elseif {$tree_path eq "max" && [dict exists $shifts $pin] && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
    set shift [dict get $shifts $pin]
    set numbers [join [lmap value [split $numbers ,] {format %.2f [expr {$value + $shift}]}] ,]
    set line "$head$numbers$tail"
  }
  lappend shifted $line
}
# Time the late clock-to-output and the setup of each clock at every index
# point, as the layout session reads them, since the model writes them
# from the cells' tables alone
# Both clocks are cleared first, so that neither clock's budgets stand
# while the other is timed. An estimated stage keeps the model's tables.
if {$stage in {7_detail_route 8_final}} {
  source flow/view_tables.tcl
  foreach clock_pin {clk axil_clk} {
    ::boundary::clear [::boundary::port_clock $clock_pin] $clock_pin
  }
  foreach clock_pin {clk axil_clk} {
    set shifted [::view_tables::characterize $shifted $clock_pin $::env(VIEW_LATE_DERATE) $abstract_dir/aksu_luf_$corner.spef]
  }
} else {
  puts "abstract: $stage keeps the late clock-to-output and setup tables of the model"
}

set channel [open $view w]
puts -nonewline $channel [join $shifted "\n"]
close $channel
set channel [open $report_dir/abstract_latency_$corner.rpt w]
puts $channel [join $report "\n"]
close $channel
puts "abstract: wrote $view"
