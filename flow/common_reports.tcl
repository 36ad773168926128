# Placed design reports

# Name the module instance of a timing endpoint, or the port group
proc unit_of {endpoint} {
  set name [string map {\\ {}} $endpoint]
  if {![string match */* $name]} {
    return ports
  }
  set inst [file dirname $name]
  set dot [string last . $inst]
  if {$dot < 0} {
    return top
  }
  return [string range $inst 0 [expr {$dot - 1}]]
}

# Write timing, size and threshold voltage figures of the placed design
proc report_placed_design {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Count cells, taps and macros and their area
  set cells 0
  set slvt 0
  set taps 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

  # Sum the endpoints that miss setup, by unit
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max 0 > $prefix.failing.txt
  set channel [open $prefix.failing.txt]
  set failing {}
  set worst {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-[0-9.]+)} $line -> endpoint required arrival slack]} {
      set unit [unit_of $endpoint]
      dict incr failing $unit
      if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
      }
    }
  }
  close $channel

  # Write the summary
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set lines {}
  lappend lines [format "worst setup slack (ps)    %.1f" $wns]
  lappend lines [format "total negative slack (ps) %.1f" $tns]
  lappend lines [format "cells                     %d" $cells]
  lappend lines [format "taps and end caps         %d" $taps]
  lappend lines [format "SLVT cells                %d (%.1f%%)" $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
  lappend lines [format "cell area (um2)           %.1f" $cell_area]
  lappend lines [format "macro area (um2)          %.1f" $macro_area]
  lappend lines [format "core area (um2)           %.1f" $core_area]
  lappend lines [format "utilization               %.1f%%" $utilization]
  lappend lines "failing endpoints by unit [expr {[dict size $failing] ? {} : {(none)}}]"
  dict for {unit count} $failing {
    lappend lines [format "  %-30s %6d  worst %.1f ps" $unit $count [dict get $worst $unit]]
  }
  set channel [open $prefix.summary.rpt w]
  puts $channel [join $lines "\n"]
  close $channel
  foreach line $lines {
    puts "report: $line"
  }

  # Write the worst paths
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 > $prefix.setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
}
