# lu_bank back-end reports

# Write the skew and latency of the clock tree at each corner
proc report_clock_tree {prefix} {
  set channel [open $prefix.clock.rpt w]
  foreach corner $::corners {
    with_output_to_variable setup [list report_clock_skew -setup -scenes $corner -digits 1]
    with_output_to_variable hold [list report_clock_skew -hold -scenes $corner -digits 1]
    with_output_to_variable latency [list report_clock_latency -scenes $corner -digits 1]
    set line [format "corner %s: mean register clock arrival %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
    puts "report: $line"
    puts $channel "$line\n\n$setup\n$hold\n$latency"
  }
  close $channel
}

# Give the worst setup (max) or hold (min) slack at one corner, in ps
proc corner_slack {corner side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -digits 1]
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    return NaN
  }
  return $slack
}

# Write the setup and hold slack of every corner with the totals
proc report_corner_timing {prefix} {
  set lines {}
  foreach corner $::corners {
    lappend lines [format "corner %s: setup %s ps, hold %s ps" $corner [corner_slack $corner max] [corner_slack $corner min]]
  }
  lappend lines [format "total negative setup slack %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  set channel [open $prefix.timing.rpt w]
  foreach line $lines {
    puts $channel $line
    puts "report: $line"
  }
  close $channel
}

# Count the markers in a router report
proc count_violations {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set channel [open $report_file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
