# Worst slew on the scan-enable and test-mode trees of a routed level
#
# The functional constraints hold scan_en and test_mode by case analysis,
# which takes their nets out of the slew checks of the sign-off timing. This
# script frees them, times the routed level on its extracted wires at one
# corner, follows each control from its port through the buffers and
# inverters of its tree, and reads the slew at every pin that the tree
# drives: the scan flops, the clock gates, the tree's own buffers and, at
# the top, the partitions' pins. It fails where a pin's slew passes the
# limit, or where a control drives no pin.

source flow/common_setup.tcl
if {[llength $corners] != 1} {
  error "scan slew: time one corner a session, not $corners"
}
set corner [lindex $corners 0]
set limit $::env(SCAN_SLEW_LIMIT)
set controls $::env(SCAN_CONTROLS)
if {[info exists ::env(BANK_LIBS)]} {
  foreach lib $::env(BANK_LIBS) {
    read_liberty $lib
  }
}
set ::clock_tree_built 1
load_stage 8_final
set_propagated_clock [all_clocks]
read_extracted $build_dir/scan_slew_$corner.spef
unset_case_analysis [get_ports $controls]

set report [open $report_dir/scan_slew_$corner.rpt w]
set failed 0
foreach control $controls {
  set count 0
  set over 0
  set worst_slew -1
  set worst_pin ""
  set queue [list [get_nets $control]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set slew [get_property $pin slew_max]
      incr count
      if {$slew > $limit} {
        incr over
        puts $report [format "over %s %.1f ps" [get_full_name $pin] $slew]
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
      # Follow the tree through its buffers and inverters
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend queue [get_nets -of_objects $output]
        }
      }
    }
  }
  if {!$count} {
    set line "scan slew: $level $corner $control drives no pin: FAIL"
    set failed 1
  } else {
    set verdict [expr {$over ? "FAIL" : "PASS"}]
    set line [format "scan slew: %s %s %s %d pins, worst %.1f ps at %s, %d over %s ps: %s" \
      $level $corner $control $count $worst_slew $worst_pin $over $limit $verdict]
    if {$over} {
      set failed 1
    }
  }
  puts $line
  puts $report $line
}
close $report
if {$failed} {
  error "scan slew: $level fails at $corner"
}
