# aksu_luf placement fences

# Fences are drawn after the scan swap, which rebuilds every flop and so
# would drop it from any group made earlier.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270

# Convert between microns and database units
proc um {value} {
  expr {double($value) / $::dbu}
}
proc dbu {value} {
  expr {round($value * $::dbu)}
}

# Find the centre column from the placed partitions
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set column_left 0.0
set column_right $die_width
set buffer_right 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    lu_bank {
      if {[um [$box xMin]] < $die_width / 2} {
        set column_left [expr {max($column_left, [um [$box xMax]])}]
      } else {
        set column_right [expr {min($column_right, [um [$box xMin]])}]
      }
    }
    fakeram_256x128 {
      set buffer_right [expr {max($buffer_right, [um [$box xMax]])}]
    }
  }
}
set centre_y [expr {$die_height / 2}]

# Make a fence and put into it the instances whose names match
# Only registers and instantiated cells keep their unit's name after
# synthesis, and the logic between them follows by its connections. Other
# cells may share a fence, so that repair buffers can stand beside the
# cells they drive.
proc fence {name patterns boxes} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "fences: no instance matches $patterns for fence $name"
  }
  puts [format "fences: %-16s %5d instances in %s" $name $count $boxes]
  return $count
}

# Put the operand stages beside the stream buffers at the column ends
# Each stage gets a band along its edge of the die, as deep as its flops
# need at 60% density, so that the rest of the space beside the buffers
# stays free for the buffers' own logic.
set stage_area 0.0
foreach inst [$block getInsts] {
  if {[string match {u_opnd.stage1*} [string map {\\ {}} [$inst getName]]]} {
    set master [$inst getMaster]
    set stage_area [expr {$stage_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set band_depth [expr {ceil($stage_area / 0.6 / ($column_right - $buffer_right) / $row_height) * $row_height}]
fence operand_north {u_opnd.stage1*} [list [list $buffer_right [expr {$die_height - $band_depth}] $column_right $die_height]]
fence operand_south {u_opnd.stage2*} [list [list $buffer_right 0 $column_right $band_depth]]

# The crossbar, pivot select and reciprocal have no fence
# Fenced into the west half of the column, with the sequencer and register
# file in a strip east of it, the crossbar packed its east edge and every
# hop to the east partitions crossed there: global routing overflowed by
# 927 tracks at x = 150 to 155 um. Fences keep every other cell out of their
# area, so one over the whole column width pushed the sequencer and the
# unload path out of the middle band, and 2,963 nets then had to cross into
# the south third. Global placement reports how far the three lie from
# mid-height.
