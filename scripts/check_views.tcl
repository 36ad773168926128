# Partition timing at the view's boundary

source flow/common_setup.tcl
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "views: time one corner a session, not $corners"
}
set check_dir $::env(BUILD_DIR)
set figures_file $::env(VIEW_FIGURES)
set clock_port $::env(VIEW_CLOCK)
set clock_slews $::env(VIEW_CLOCK_SLEWS)
set data_slews $::env(VIEW_DATA_SLEWS)
set loads $::env(VIEW_LOADS)
puts "views: $level at $corner"

# Refuse an input that is missing, since a check that cannot run fails
foreach name {VIEW_DB VIEW_SPEF SDC_FILE} {
  if {![file readable $::env($name)]} {
    error "views: $name ($::env($name)) cannot be read"
  }
}

# Copy the constraints without the port drivers, as the views are written
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] "\n"]
close $channel
set sdc_file $check_dir/${level}_$corner.sdc
set channel [open $sdc_file w]
puts $channel [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] "\n"]
close $channel
set ::env(SDC_FILE) $sdc_file

# Time the routed partition on its extracted wires
set ::clock_tree_built 1
puts "views: reading $::env(VIEW_DB) and $::env(VIEW_SPEF)"
read_db $::env(VIEW_DB)
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Clear the port budgets and margins
# The views hold the partition's own timing from the pin, so every port is
# timed from an edge at zero, the clock without uncertainty, and each
# output with no load but the one set for the figure.
source flow/boundary_timing.tcl
set ::boundary::spef $::env(VIEW_SPEF)
set clock [::boundary::port_clock $clock_port]
set period [get_property $clock period]
set data_inputs [::boundary::clear $clock $clock_port]
set outputs [all_outputs]

# Write the figures of each clock slew
set channel [open $figures_file w]
puts $channel "# $level $corner $::env(VIEW_DB) $::env(VIEW_SPEF)"
set clock_name [get_name $clock]
foreach clock_slew $clock_slews {
  ::boundary::clock_slew $clock_port $clock_slew

  # Read the register clock latencies, midway between early and late, as
  # the abstract's latency report reads them
  set latencies [lindex [::clock_arrival::sinks $clock_name] 1]
  if {![dict size $latencies]} {
    error "views: no register latencies at $corner"
  }
  set sorted [lsort -real [dict values $latencies]]
  puts $channel [format "clock\t%s\t%s\t-\t%.3f\t%.3f\t%.3f\t%d" $clock_port $clock_slew \
    [lindex $sorted 0] [::clock_arrival::mean $latencies] [lindex $sorted end] [dict size $latencies]]
  puts [format "views: %s clock slew %s ps, %d registers, latency min %.1f mean %.1f max %.1f ps" $corner $clock_slew \
    [dict size $latencies] [lindex $sorted 0] [::clock_arrival::mean $latencies] [lindex $sorted end]]

  # Read the clock-to-output of every output at each load, with every
  # input timed from an edge at zero
  ::boundary::inputs_at_edge $clock $data_inputs 1
  foreach load $loads {
    set_load $load $outputs
    ::boundary::settle
    foreach port $outputs {
      puts $channel [join [concat output [get_name $port] $clock_slew $load [::boundary::edge_arrivals $port $clock_name]] "\t"]
    }
  }
  set_load 0 $outputs
  ::boundary::inputs_at_edge $clock $data_inputs 0
  puts "views: $corner clock slew $clock_slew ps, [llength $outputs] outputs at loads $loads fF"

  # Time setup and hold of every input at each slew, all inputs from an
  # edge at zero
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    set slacks [::boundary::input_slacks $clock $data_inputs {max min}]
    foreach port $data_inputs {
      set figures {}
      foreach edge {rise fall} {
        set setup [dict get $slacks [get_name $port] max $edge]
        lappend figures [expr {$setup eq "" ? "-" : [format %.3f [expr {$period - $setup}]]}]
      }
      foreach edge {rise fall} {
        set hold [dict get $slacks [get_name $port] min $edge]
        lappend figures [expr {$hold eq "" ? "-" : [format %.3f [expr {-$hold}]]}]
      }
      puts $channel [join [concat input [get_name $port] $clock_slew $data_slew $figures] "\t"]
    }
    puts "views: $corner clock slew $clock_slew ps, [llength $data_inputs] inputs at slew $data_slew ps"
  }
}
close $channel
puts "views: wrote $figures_file"
