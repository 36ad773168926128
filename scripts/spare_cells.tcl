# Spare cells of a placed or routed level

source flow/common_setup.tcl
set stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "8_final"}]
set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$build_dir/$stage.odb"}]
set report_file [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : "$report_dir/spare_cells.rpt"}]
set record_file $build_dir/spare_cells.tsv
set tolerance $::env(SPARE_TOLERANCE)
set clock_port clk
puts "spares: checking $database against $record_file"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the record of the placed clusters
set channel [open $record_file]
set lines [split [string trim [read $channel]] "\n"]
close $channel
if {![regexp {^# pitch ([0-9.]+) um, grid origin ([-0-9.]+) ([-0-9.]+) um, cluster width ([0-9.]+) um} [lindex $lines 0] -> pitch origin_x origin_y width]} {
  error "spares: no grid line at the head of $record_file"
}
set entries {}
foreach line [lrange $lines 1 end] {
  if {[string match #* $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
    error "spares: unreadable line in $record_file: $line"
  }
  lappend entries $fields
}
if {![llength $entries]} {
  error "spares: $record_file lists no spare cell"
}

# Follow a net back through buffers and inverters to the port that drives it
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Check each listed cell
set faults {}
set expected {}
set intact {}
set listed {}
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set reach [expr {$pitch / 2}]
foreach entry $entries {
  lassign $entry name master_name x y orient
  dict set listed $name 1
  dict incr expected $master_name
  set problems {}

  # On its grid point
  if {![regexp {^spare_(\d+)_(\d+)_\w+$} $name -> column grid_row]} {
    lappend problems "name outside the pattern"
  } else {
    set grid_x [expr {$origin_x + ($column + 0.5) * $pitch}]
    set grid_y [expr {$origin_y + ($grid_row + 0.5) * $pitch}]
    if {abs($x - $grid_x) > $reach + $width || abs($y + $row_height / 2 - $grid_y) > $reach + $row_height} {
      lappend problems [format "recorded at %.3f %.3f um, off its grid point %.3f %.3f um" $x $y $grid_x $grid_y]
    }
  }

  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name: missing"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne $master_name} {
    lappend problems "resized to $master"
  }
  lassign [$inst getLocation] inst_x inst_y
  set moved [expr {abs($inst_x / double($dbu) - $x) + abs($inst_y / double($dbu) - $y)}]
  if {$moved > $tolerance} {
    lappend problems [format "moved by %.3f um" $moved]
  }
  if {![string match TIE* $master] && ![string match SDF* $master] && ![$inst isDoNotTouch]} {
    lappend problems "not dont_touch"
  }

  # Inputs tied, clock on the core clock, outputs open
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        lappend problems "input $pin open"
      } elseif {[$mterm getSigType] eq "CLOCK"} {
        if {[clock_source $net] ne $clock_port} {
          lappend problems "clock pin $pin on [$net getName], not on the tree of $clock_port"
        }
      } else {
        set tied 0
        foreach other [$net getITerms] {
          set driver [$other getInst]
          if {[$other isOutputSignal] && [regexp {^TIE(LO|HI)} [[$driver getMaster] getName]] && [string match spare_* [$driver getName]]} {
            set tied 1
          }
        }
        if {!$tied} {
          lappend problems "input $pin not tied, on [$net getName]"
        }
      }
    } elseif {$net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {[string match TIE* $master]} {
        foreach other [$net getITerms] {
          if {![string match spare_* [[$other getInst] getName]]} {
            lappend problems "$pin drives [[$other getInst] getName]"
          }
        }
      } elseif {$loads} {
        lappend problems "output $pin drives $loads pins"
      }
    }
  }
  if {[llength $problems]} {
    lappend faults "$name: [join $problems {, }]"
  } else {
    dict incr intact $master_name
  }
}

# Every spare in the layout is in the record
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    lappend faults "[$inst getName]: not in the record"
  }
}

# Write the counts by master and the faults
set lines {}
lappend lines "spare cells of $level in $database"
lappend lines [format "pitch %.3f um, grid origin %.3f %.3f um, tolerance %.1f um" $pitch $origin_x $origin_y $tolerance]
lappend lines ""
lappend lines [format "%-24s %8s %8s" master recorded intact]
set total 0
set total_intact 0
dict for {master count} $expected {
  set good [expr {[dict exists $intact $master] ? [dict get $intact $master] : 0}]
  lappend lines [format "%-24s %8d %8d" $master $count $good]
  incr total $count
  incr total_intact $good
}
lappend lines [format "%-24s %8d %8d" all $total $total_intact]
lappend lines ""
foreach fault $faults {
  lappend lines "fault $fault"
}
set verdict [expr {[llength $faults] ? "FAIL, [llength $faults] faults" : "PASS"}]
lappend lines "spare cells: $level $total_intact of $total intact: $verdict"
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
foreach line $lines {
  puts "spares: $line"
}
if {[llength $faults]} {
  error "spares: $level fails, see $report_file"
}
