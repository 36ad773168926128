# M6 tracks across the column's straps at the operand pins

# Counts, on a placed top, the M6 tracks that cross each M7 strap over and
# beside the stream buffers in every gcell row near the north and south
# edges, and the nets that the global route takes across each strap on M6
# there. The operand blocks are sized from these counts.

source flow/common_setup.tcl
load_stage $::env(STRAP_STAGE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax]}]
set reach [expr {round($::env(STRAP_REACH) * $dbu)}]
set report_file $::env(STRAP_REPORT)

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Find the buffers' east edge and the column
set buffer_right 0
set column_right [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      set buffer_right [expr {max($buffer_right, [$box xMax])}]
    }
    lu_bank {
      if {[$box xMin] > $buffer_right && [$box xMin] < $column_right} {
        set column_right [$box xMin]
      }
    }
  }
}
if {!$buffer_right} {
  error "strap tracks: no stream buffer placed"
}

# Collect the M7 straps near the buffers' east edge and every M6 shape of
# the supply nets
set m6 [$tech findLayer M6]
set clearance [expr {[$m6 getSpacing] + [$m6 getWidth] / 2}]
set straps {}
set obstructions {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        foreach box [$shape getViaBoxes] {
          if {[$box getTechLayer] eq $m6} {
            lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer eq "M6"} {
        lappend obstructions [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } elseif {$layer eq "M7" && [$shape xMax] > $buffer_right - 5 * $dbu && [$shape xMin] < $buffer_right + 5 * $dbu
          && [$shape yMax] - [$shape yMin] > $die_height / 2} {
        lappend straps [list [$net getName] [$shape xMin] [$shape xMax]]
      }
    }
  }
}
if {![llength $straps]} {
  error "strap tracks: no M7 strap within 5 um of the buffers' east edge"
}
set straps [lsort -integer -index 1 $straps]

# Route with the global route stage's settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
set guide_file $::build_dir/strap_tracks.guide
global_route -congestion_iterations 100 -guide_file $guide_file -allow_congestion

# Count the free M6 tracks across each strap, gcell row by gcell row
set tracks [[$block findTrackGrid $m6] getGridY]
proc free_tracks {x0 x1 y0 y1} {
  set free 0
  foreach y $::tracks {
    if {$y < $y0 || $y >= $y1} {
      continue
    }
    set blocked 0
    foreach box $::obstructions {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 > $x0 && $bx0 < $x1 && $by0 < $y + $::clearance && $by1 > $y - $::clearance} {
        set blocked 1
        break
      }
    }
    incr free [expr {!$blocked}]
  }
  return $free
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "strap tracks: the database has no gcell grid"
}
set rows [$grid getGridY]

# Read the guides and count the nets whose M6 guides cross each strap
set channel [open $guide_file]
set crossings {}
set spans {}
proc count_crossings {net spans} {
  set kind [expr {[string match {opnd_*} $net] ? "operand" : "other"}]
  foreach strap $::straps {
    lassign $strap name sx0 sx1
    foreach row $::rows {
      if {![dict exists $spans $row]} {
        continue
      }
      set west 0
      set east 0
      foreach span [dict get $spans $row] {
        lassign $span x0 x1
        set west [expr {$west || ($x0 <= $sx0 && $x1 > $sx0)}]
        set east [expr {$east || ($x0 < $sx1 && $x1 >= $sx1)}]
      }
      if {$west && $east} {
        dict incr ::crossings "$sx0 $row $kind"
      }
    }
  }
}
set net ""
foreach line [split [read $channel] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 1 && [lindex $fields 0] ni {( )}} {
    if {$net ne ""} {
      count_crossings $net $spans
    }
    set net [lindex $fields 0]
    set spans {}
  } elseif {[llength $fields] == 5 && [lindex $fields 4] eq "M6"} {
    lassign $fields x0 y0 x1 y1
    foreach row $rows {
      if {$row >= $y0 && $row < $y1} {
        dict lappend spans $row [list $x0 $x1]
      }
    }
  }
}
if {$net ne ""} {
  count_crossings $net $spans
}
close $channel

# Report each strap near both edges
set out [open $report_file w]
puts $out "# strap x_um  row_y_um  free_m6_tracks  operand_nets  other_nets"
foreach strap $straps {
  lassign $strap name sx0 sx1
  foreach edge {north south} {
    set total_free 0
    set total_other 0
    set count 0
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set y0 [lindex $rows $index]
      set y1 [expr {$index + 1 < [llength $rows] ? [lindex $rows [expr {$index + 1}]] : $die_height}]
      set near [expr {$edge eq "north" ? $y0 >= $die_height - $reach : $y1 <= $reach}]
      if {!$near} {
        continue
      }
      set free [free_tracks [expr {$sx0 - $clearance}] [expr {$sx1 + $clearance}] $y0 $y1]
      set operand [expr {[dict exists $crossings "$sx0 $y0 operand"] ? [dict get $crossings "$sx0 $y0 operand"] : 0}]
      set other [expr {[dict exists $crossings "$sx0 $y0 other"] ? [dict get $crossings "$sx0 $y0 other"] : 0}]
      puts $out "$name [um $sx0] [um $y0] $free $operand $other"
      incr total_free $free
      incr total_other $other
      incr count
    }
    puts [format "strap tracks: %s strap at x %s um, %s edge: %.2f free M6 tracks and %.2f other nets a gcell over %d rows" \
      $name [um $sx0] $edge [expr {double($total_free) / $count}] [expr {double($total_other) / $count}] $count]
  }
}
close $out
