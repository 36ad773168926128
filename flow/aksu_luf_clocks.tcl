# aksu_luf shared repairs and reports

# Give the mean of the early and late arrival of one clock at a pin
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# List the clock pins of the registers that launch to a data output or
# capture from a data input, with the partitions, stream buffers and clock
# gates left out
proc port_registers {} {
  set pins {}
  set data_ports {}
  foreach port [get_ports {ld_* ul_* opnd_* axil_*}] {
    if {[get_full_name $port] ni {axil_clk axil_rst_n}} {
      lappend data_ports $port
    }
  }
  set starts [get_fanin -to $data_ports -startpoints_only -only_cells]
  set ends [get_fanout -from $data_ports -endpoints_only -only_cells]
  foreach cell [concat $starts $ends] {
    if {[get_full_name $cell] eq "" || [get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      dict set pins [get_full_name $pin] 1
    }
  }
  return [dict keys $pins]
}

# Write the tree figures of each clock at each corner: the mean register
# arrival, the spread of the port registers about it, and the arrival at
# the clock pins of the partitions and stream buffers
proc report_clock_figures {report_file} {
  set lines {}
  set port_pins [port_registers]
  foreach clock {core_clk axil_clk} {
    foreach corner $::corners {
      set mean [mean_clock_arrival $clock $corner]
      set arrivals {}
      foreach pin $port_pins {
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
      if {[llength $arrivals]} {
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        lappend lines [format "%-8s %-3s mean %6.1f ps, %4d port registers from %6.1f to %6.1f ps (%+.1f / %+.1f)" \
          $clock $corner $mean [llength $arrivals] $low $high [expr {$low - $mean}] [expr {$high - $mean}]]
      } else {
        lappend lines [format "%-8s %-3s mean %6.1f ps, no port registers" $clock $corner $mean]
      }
    }
  }
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [string map {\\ {}} [$inst getName]]
    }
  }
  foreach corner $::corners {
    foreach inst [lsort $macros] {
      set pin_arrival [clock_arrival $inst/clk core_clk $corner]
      lappend lines [format "core_clk %-3s %s/clk at %6.1f ps" $corner $inst $pin_arrival]
    }
  }
  set channel [open $report_file w]
  puts $channel [join $lines "\n"]
  close $channel
  foreach line $lines {
    puts "clocks: $line"
  }
}

# Write setup and hold slack of every corner
proc report_corner_slack {report_file} {
  set lines {}
  foreach corner $::corners {
    lappend lines [format "%-3s setup %7.1f ps  TNS %9.1f ps  hold %7.1f ps  hold TNS %9.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  set channel [open $report_file w]
  puts $channel [join $lines "\n"]
  close $channel
  foreach line $lines {
    puts "slack: $line"
  }
}

# Repair slew, load and fanout with the scan controls free
# The functional constraints hold scan_en and test_mode by case analysis,
# and the timer gives a constant net no slew, so repair would buffer their
# trees for fanout alone. Their long branches in the centre column then
# reached 364 ps at SS against the 320 ps limit.
proc repair_design_with_scan {args} {
  set controls [get_ports {scan_en test_mode}]
  unset_case_analysis $controls
  repair_design {*}$args
  set_case_analysis 0 $controls
}
