# Checks of a saved stage

# Write the findings of one check and stop on a failure
proc finish_check {name report_file failures lines} {
  set channel [open $report_file w]
  foreach line $lines {
    puts $channel $line
  }
  puts $channel "$name: [expr {$failures ? "FAIL, $failures faults" : "PASS"}]"
  close $channel
  puts "check: $name [expr {$failures ? "FAIL, $failures faults, see $report_file" : "PASS"}]"
  if {$failures} {
    error "check $name failed"
  }
}

# Every macro lies inside the core, on the manufacturing grid, fixed and
# clear of every other macro
proc check_macros {report_file} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set failures 0
  set lines {}
  if {![llength $macros]} {
    incr failures
    lappend lines "no macro found"
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "off the manufacturing grid"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        lappend faults "overlaps [$other getName]"
      }
    }
    if {[llength $faults]} {
      incr failures
      lappend lines "macro [$inst getName]: FAIL [join $faults {, }]"
    } else {
      lappend lines "macro [$inst getName]: ok [$inst getOrient]"
    }
  }
  finish_check macros $report_file $failures $lines
}

# Every supply pin is on a net of its kind, and each supply net is one
# connected grid
proc check_supplies {report_file args} {
  set block [ord::get_db_block]
  set failures 0
  set lines {}
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open_pins
        if {$open_pins <= 20} {
          lappend lines "pin [$inst getName]/[[$iterm getMTerm] getName]: not on a $type net"
        }
      }
    }
  }
  lappend lines "supply pins off their net: $open_pins"
  if {$open_pins} {
    incr failures
  }
  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
      incr failures
      lappend lines "net $net: missing"
      continue
    }
    set error_file [file rootname $report_file].$net.txt
    file delete $error_file
    if {[catch {check_power_grid -net $net -error_file $error_file {*}$args} message]} {
      incr failures
      lappend lines "net $net: FAIL $message"
    } elseif {[file exists $error_file]} {
      incr failures
      lappend lines "net $net: FAIL, faults in $error_file"
    } else {
      lappend lines "net $net: connected"
    }
  }
  finish_check supplies $report_file $failures $lines
}

# No constraint names an object that does not exist, and every endpoint is
# timed
proc check_constraints {report_file} {
  set failures 0
  set lines {}
  foreach query $::unmatched_queries {
    incr failures
    lappend lines "matches nothing: $query"
  }
  set setup_file [file rootname $report_file].setup.txt
  check_setup -verbose > $setup_file
  if {[catch {open $setup_file} channel]} {
    incr failures
    lappend lines "check_setup report unreadable"
  } else {
    set text [read $channel]
    close $channel
    set warnings [regexp -all -line {^Warning} $text]
    if {$warnings} {
      incr failures
      lappend lines "check_setup: $warnings warnings, see $setup_file"
    } else {
      lappend lines "check_setup: clean"
    }
  }
  finish_check constraints $report_file $failures $lines
}
