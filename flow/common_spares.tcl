# Spare cell clusters

# Cells of one cluster from left to right, with the tie that holds their
# inputs. The kit has no two-input mux, so an AO22 with one of the
# inverters on its select serves as one.
set spare_cluster {
  {tielo TIELOx1_ASAP7_75t_R {}}
  {tiehi TIEHIx1_ASAP7_75t_R {}}
  {inv0 INVx1_ASAP7_75t_R low}
  {inv1 INVx1_ASAP7_75t_R low}
  {nand0 NAND2x1_ASAP7_75t_R low}
  {nand1 NAND2x1_ASAP7_75t_R low}
  {nor0 NOR2x1_ASAP7_75t_R high}
  {nor1 NOR2x1_ASAP7_75t_R high}
  {mux AO22x1_ASAP7_75t_R low}
  {buf BUFx2_ASAP7_75t_R low}
  {flop SDFHx1_ASAP7_75t_R low}
}

# Give the free spans of a row segment, as start and end pairs, once the
# blocked spans are taken out
proc free_spans {low high blocked} {
  set spans {}
  set start $low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span from to
    if {$from > $start} {
      lappend spans [list $start [expr {min($from, $high)}]]
    }
    set start [expr {max($start, $to)}]
    if {$start >= $high} {
      break
    }
  }
  if {$start < $high} {
    lappend spans [list $start $high]
  }
  return $spans
}

# Place one cluster of spare cells at each point of a square grid over the
# rows, and write the placement to record_file. A grid square whose free
# rows fill less than a quarter of it is a strip beside a macro or fence
# that the next clusters reach, and gets none. A cluster takes the legal
# spot in one row nearest its grid point, within half a pitch of it, clear
# of fixed cells and blockages and a pitch clear of fences. Every instance
# and net is named spare_COLUMN_ROW_KIND.
proc insert_spare_cells {pitch clock_port record_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($pitch * $dbu)}]
  set reach [expr {$step / 2}]

  # Find the masters and the cluster width
  set width 0
  foreach cell $::spare_cluster {
    set master [$db findMaster [lindex $cell 1]]
    if {$master eq "NULL"} {
      error "spares: no master [lindex $cell 1]"
    }
    incr width [$master getWidth]
  }

  # Index the row segments by row, with their bounds
  set rows [$block getRows]
  if {![llength $rows]} {
    error "spares: the design has no rows"
  }
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set x_low inf
  set y_low inf
  set x_high -inf
  set y_high -inf
  foreach row $rows {
    set box [$row getBBox]
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
  }
  set segments {}
  foreach row $rows {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $y_low) / $row_height}]
    dict lappend segments $index [list $row [$box xMin] [$box xMax] [$box yMin] [[$row getSite] getWidth]]
  }

  # Collect the blocked spans of each row: fixed cells, blockages and fences
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Keep the clusters a pitch clear of fences. The top's clock tree stage
  # lifts the leaves that clock only the operand stage, and a spare flop
  # 13 um from the north band that joined one of them held that stage's
  # lead at -1 ps for an aim of 35 ps and cost some 480 hold cells more than
  # the same netlist without spares.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [expr {[$box xMin] - $step}] [expr {[$box yMin] - $step}] \
        [expr {[$box xMax] + $step}] [expr {[$box yMax] + $step}]]
    }
  }
  set blocked {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set first [expr {max(0, ($y0 - $y_low) / $row_height)}]
    set last [expr {($y1 - $y_low - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend blocked $index [list $x0 $x1]
    }
  }

  # Find the core clock net
  set clock_bterm [$block findBTerm $clock_port]
  if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
    error "spares: no net on clock port $clock_port"
  }
  set clock_net [$clock_bterm getNet]

  # Place and wire a cluster at each grid point
  set record [open $record_file w]
  puts $record [format "# pitch %.3f um, grid origin %.3f %.3f um, cluster width %.3f um" \
    $pitch [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] [expr {double($width) / $dbu}]]
  puts $record "# name\tmaster\tx_um\ty_um\torient"
  set clusters 0
  set sparse 0
  set skipped 0
  set names {}
  set untouched {}
  for {set column 0} {$x_low + $column * $step + $reach < $x_high} {incr column} {
    for {set grid_row 0} {$y_low + $grid_row * $step + $reach < $y_high} {incr grid_row} {
      set grid_x [expr {$x_low + $column * $step + $reach}]
      set grid_y [expr {$y_low + $grid_row * $step + $reach}]
      set wanted_x [expr {$grid_x - $width / 2}]

      # Measure the free row area of the grid square
      set square_x0 [expr {$grid_x - $reach}]
      set square_x1 [expr {$grid_x + $reach}]
      set free 0
      set first [expr {max(0, ($grid_y - $reach - $y_low) / $row_height)}]
      set last [expr {($grid_y + $reach - $y_low) / $row_height - 1}]
      for {set index $first} {$index <= $last} {incr index} {
        if {![dict exists $segments $index]} {
          continue
        }
        set row_blocked [expr {[dict exists $blocked $index] ? [dict get $blocked $index] : {}}]
        foreach segment [dict get $segments $index] {
          lassign $segment row row_x0 row_x1
          foreach span [free_spans $row_x0 $row_x1 $row_blocked] {
            lassign $span from to
            incr free [expr {max(0, min($to, $square_x1) - max($from, $square_x0))}]
          }
        }
      }
      if {double($free) * $row_height < 0.25 * $step * $step} {
        incr sparse
        continue
      }

      # Find the nearest start in the rows within half a pitch
      set best ""
      set first [expr {max(0, ($grid_y - $reach - $y_low) / $row_height)}]
      set last [expr {($grid_y + $reach - $y_low) / $row_height}]
      for {set index $first} {$index <= $last} {incr index} {
        if {![dict exists $segments $index]} {
          continue
        }
        set row_blocked [expr {[dict exists $blocked $index] ? [dict get $blocked $index] : {}}]
        foreach segment [dict get $segments $index] {
          lassign $segment row row_x0 row_x1 row_y site
          set distance_y [expr {abs($row_y + $row_height / 2 - $grid_y)}]
          foreach span [free_spans $row_x0 $row_x1 $row_blocked] {
            lassign $span from to

            # Snap the start to the site grid inside the span
            set low [expr {$row_x0 + (($from - $row_x0 + $site - 1) / $site) * $site}]
            set high [expr {$row_x0 + (($to - $width - $row_x0) / $site) * $site}]
            if {$high < $low} {
              continue
            }
            set start [expr {$row_x0 + round(double($wanted_x - $row_x0) / $site) * $site}]
            set start [expr {min(max($start, $low), $high)}]
            set distance_x [expr {abs($start - $wanted_x)}]
            if {$distance_x > $reach} {
              continue
            }
            set cost [expr {$distance_x + $distance_y}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $row $start $row_y $index]
            }
          }
        }
      }
      if {$best eq ""} {
        incr skipped
        continue
      }
      lassign $best cost row x y index

      # Keep one site free on either side of the cluster
      set site [[$row getSite] getWidth]
      dict lappend blocked $index [list [expr {$x - $site}] [expr {$x + $width + $site}]]

      # Make the ties and the cells, side by side in the row
      set prefix spare_${column}_${grid_row}
      set low_net [odb::dbNet_create $block ${prefix}_low]
      set high_net [odb::dbNet_create $block ${prefix}_high]
      lappend untouched ${prefix}_low ${prefix}_high
      foreach cell $::spare_cluster {
        lassign $cell kind master_name tie
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts $record [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] $master_name \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$row getOrient]]
        incr x [$master getWidth]
        lappend names [$inst getName]

        # Tie every input, and put the flop's clock pin on the core clock
        switch $kind {
          tielo {
            [$inst findITerm L] connect $low_net
          }
          tiehi {
            [$inst findITerm H] connect $high_net
          }
          default {
            foreach iterm [$inst getITerms] {
              set mterm [$iterm getMTerm]
              if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
              }
              if {[$mterm getSigType] eq "CLOCK"} {
                $iterm connect $clock_net
              } else {
                $iterm connect [expr {$tie eq "high" ? $high_net : $low_net}]
              }
            }
          }
        }

        # The tree builder cannot connect a flop under dont_touch (ODB-0370)
        if {$kind ne "flop"} {
          lappend untouched [$inst getName]
        }
      }
      incr clusters
    }
  }
  close $record

  # Keep the gates, ties and constant nets as they are
  set_dont_touch $untouched
  connect_supplies
  set counts {}
  foreach name $names {
    dict incr counts [[[$block findInst $name] getMaster] getName]
  }
  puts [format "spares: %d clusters at a pitch of %.3f um, %d grid squares under a quarter free, %d without a legal spot" \
    $clusters $pitch $sparse $skipped]
  dict for {master count} $counts {
    puts [format "spares: %5d %s" $count $master]
  }
  puts "spares: [llength $names] cells in all"
  return [llength $names]
}
