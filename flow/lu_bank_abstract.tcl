# lu_bank abstract for the top level

source flow/common_setup.tcl
if {[llength $corners] != 1} {
  error "abstract: write one corner a session, not $corners"
}
set corner [lindex $corners 0]
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# Time the partition from a copy of its constraints without the port
# drivers, which the timing model would otherwise count into every arc
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] "\n"]
close $channel
set sdc_file $abstract_dir/lu_bank_$corner.sdc
set channel [open $sdc_file w]
puts $channel [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] "\n"]
close $channel
set ::env(SDC_FILE) $sdc_file

# Time the routed partition on its extracted wires
set ::clock_tree_built 1
load_stage 8_final
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $abstract_dir/lu_bank_$corner.spef
read_spef $abstract_dir/lu_bank_$corner.spef

# Write the physical view with the slow corner, and the timing view of
# this corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/lu_bank.lef
  puts "abstract: wrote $abstract_dir/lu_bank.lef"
}
write_timing_model -library_name lu_bank_$corner $abstract_dir/lu_bank_$corner.lib

# Give the clock pin the mean latency of the registers
# The timing model writes the latest register's late latency as the clock
# tree path, and the top's tree builder balances each partition pin by that
# value, which puts the partition's registers ahead of the top's in the
# flat timing. The max tables are shifted so that at zero input slew
# they give the extracted mean register latency, midway between early and
# late; their slope is kept. The min tables already give the earliest
# register and stay as written.
set latencies [lindex [::clock_arrival::sinks core_clk] 1]
set register_mean [::clock_arrival::mean $latencies]
set sorted [lsort -real [dict values $latencies]]
set channel [open $abstract_dir/lu_bank_$corner.lib]
set lines [split [read $channel] "\n"]
close $channel
set tree_path ""
set view_path {}
foreach line $lines {
  if {[regexp {timing_type : (min|max)_clock_tree_path} $line -> tree_path]} {
  } elseif {[regexp {^\s*(timing|pin|bus)\s*\(} $line]} {
    set tree_path ""
  } elseif {$tree_path ne "" && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
    lappend view_path $tree_path [lindex [split $numbers ,] 0]
  }
}
set view_max {}
foreach {side value} $view_path {
  if {$side eq "max"} {
    lappend view_max $value
  }
}
if {[llength $view_max] != 2} {
  error "abstract: found [llength $view_max] max clock tree path tables in the view, not 2"
}
set view_latency [expr {([lindex $view_max 0] + [lindex $view_max 1]) / 2.0}]
set shift [expr {$register_mean - $view_latency}]
set shifted {}
set tree_path ""
foreach line $lines {
  if {[regexp {timing_type : (min|max)_clock_tree_path} $line -> tree_path]} {
  } elseif {[regexp {^\s*(timing|pin|bus)\s*\(} $line]} {
    set tree_path ""
  } elseif {$tree_path eq "max" && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
    set numbers [join [lmap value [split $numbers ,] {format %.2f [expr {$value + $shift}]}] ,]
    set line "$head$numbers$tail"
  }
  lappend shifted $line
}

# Time the late clock-to-output and the setup at every index point, as the
# layout session reads them, since the model writes them from the cells'
# tables alone
source flow/view_tables.tcl
set characterized [::view_tables::characterize $shifted clk $::env(VIEW_LATE_DERATE) $abstract_dir/lu_bank_$corner.spef]
set channel [open $abstract_dir/lu_bank_$corner.lib w]
puts -nonewline $channel [join $characterized "\n"]
close $channel
set channel [open $report_dir/abstract_latency_$corner.rpt w]
puts $channel [format "corner %s registers %d extracted latency min %.1f mean %.1f max %.1f ps" \
  $corner [llength $sorted] [lindex $sorted 0] $register_mean [lindex $sorted end]]
puts $channel [format "view clock tree path %.1f ps as written, %.1f ps after a shift of %+.1f ps" \
  $view_latency [expr {$view_latency + $shift}] $shift]
close $channel
puts [format "abstract: %s clock tree path %.1f ps, moved by %+.1f ps to the registers' mean of %.1f ps" \
  $corner $view_latency $shift $register_mean]
puts "abstract: wrote $abstract_dir/lu_bank_$corner.lib"
