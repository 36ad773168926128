# aksu_luf placement fences of revision B

# The released fences give the column, buffer and die figures, and the
# procs um, dbu and fence. Their operand bands are taken down again at once
# and drawn anew below.
source flow/aksu_luf_fences.tcl
source flow/aksu_luf_b_blocks.tcl

# Take down every fence, keeping the instances
proc remove_fences {} {
  foreach group [$::block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$::block getRegions] {
    odb::dbRegion_destroy $region
  }
}
remove_fences

# Track figures at the strap over each buffer
# The operand pins over a buffer reach their registers on M6 across the VDD
# strap at the buffer's east end, where the straps' via stacks leave the
# router 4 to 8 tracks a 0.57 um gcell on the first placed database (4 on
# most edges that overflowed there), and where 0.26 other nets a gcell
# cross at the south end. The blocks are as deep as the pins' nets need at
# the lowest of those counts.
set strap_tracks 4.0
set strap_other_nets 0.26
set gcell_height 0.57
set strip_width 4.0
set operand_density 0.45
set block_density 0.25

# Cells that repair puts behind each pin, which join the block
set pin_cell_area [expr {[um [[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] getWidth]] * $row_height}]

# Draw the operand fences of one end
# The registers of the pins over the buffer take a block east of a strip
# free of cells over the VSS strap, as deep as their nets need to cross the
# VDD strap on M6; the rest of the stage takes a band east of the block.
proc draw_operand_fences {edge port pattern group_name} {
  global block buffer_right column_right die_height row_height strip_width strap_tracks strap_other_nets gcell_height \
    operand_density block_density pin_cell_area
  set registers [block_registers $port $pattern]
  set count [llength $registers]
  if {!$count} {
    error "fences: no register of $pattern serves a pin over the buffer"
  }
  set block_area 0.0
  foreach inst $registers {
    set master [$inst getMaster]
    set block_area [expr {$block_area + [um [$master getWidth]] * [um [$master getHeight]] + $pin_cell_area}]
  }
  set depth [expr {ceil($count / ($strap_tracks - $strap_other_nets) * $gcell_height / $row_height) * $row_height}]
  set left [expr {$buffer_right + $strip_width}]
  set right [expr {$left + ceil($block_area / $block_density / $depth / 0.054) * 0.054}]

  # The rest of the stage in a band east of the block
  set band_area 0.0
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set master [$inst getMaster]
      set band_area [expr {$band_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set band_area [expr {$band_area - [tcl::mathop::+ {*}[lmap inst $registers {
    expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}}]]}]
  set band_depth [expr {ceil($band_area / $operand_density / ($column_right - $right) / $row_height) * $row_height}]
  if {$edge eq "north"} {
    set block_box [list $left [expr {$die_height - $depth}] $right $die_height]
    set band_box [list $right [expr {$die_height - $band_depth}] $column_right $die_height]
    set strip_box [list $buffer_right [expr {$die_height - $depth}] $left $die_height]
  } else {
    set block_box [list $left 0.0 $right $depth]
    set band_box [list $right 0.0 $column_right $band_depth]
    set strip_box [list $buffer_right 0.0 $left $depth]
  }
  fence operand_$edge $pattern [list $band_box]
  set band_group [$block findGroup operand_$edge]
  set region [odb::dbRegion_create $block $group_name]
  $region setRegionType INCLUSIVE
  lassign $block_box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $group_name]
  foreach inst $registers {
    $band_group removeInst $inst
    $group addInst $inst
  }
  puts [format "fences: %-20s %5d registers in {%.3f %.3f %.3f %.3f}, %.1f um deep for %d pins at %.2f tracks a gcell" \
    $group_name $count {*}$block_box $depth $count [expr {$strap_tracks - $strap_other_nets}]]
  return $strip_box
}

# Keep cells off the strap beside each buffer
# The strip is soft, since the buffer's end caps stand fixed in it.
proc draw_strips {strips} {
  foreach box $strips {
    lassign $box x0 y0 x1 y1
    set strip [odb::dbBlockage_create $::block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $strip setSoft
    puts [format "fences: no cells in {%.3f %.3f %.3f %.3f}, over the VSS strap beside the buffer" {*}$box]
  }
}

# Keep cells from under the straps' via stacks in the column
# A cell under a stack takes the M2 that the stack leaves to the nets that
# cross the strap. The blockages are hard, so that repair's buffers stay
# out as well.
proc draw_stack_blockages {} {
  global block column_left column_right die_height buffer_right centre_y
  set margin 0.03
  set buffer_bottom $die_height
  set buffer_top 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set box [$inst getBBox]
      if {[um [$box yMin]] < $centre_y} {
        set buffer_top [expr {max($buffer_top, [um [$box yMax]])}]
      } else {
        set buffer_bottom [expr {min($buffer_bottom, [um [$box yMin]])}]
      }
    }
  }
  set stacks 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} {
          continue
        }
        set left [expr {[um [$shape xMin]] - $margin}]
        set right [expr {[um [$shape xMax]] + $margin}]
        if {$left < $column_left || $right > $column_right || [um [$shape yMax]] - [um [$shape yMin]] < $die_height / 2} {
          continue
        }
        set low [expr {$left < $buffer_right ? $buffer_top : 0.0}]
        set high [expr {$left < $buffer_right ? $buffer_bottom : $die_height}]
        odb::dbBlockage_create $block [dbu $left] [dbu $low] [dbu $right] [dbu $high]
        incr stacks
      }
    }
  }
  if {!$stacks} {
    error "fences: no M7 strap found in the column"
  }
  puts "fences: no cells under the via stacks of $stacks M7 straps in the column"
}

# Draw every fence and blockage of revision B but the strips
proc draw_revision_fences {} {
  set strips {}
  foreach {edge port pattern group_name band_name} $::operand_ends {
    lappend strips [draw_operand_fences $edge $port $pattern $group_name]
  }
  return $strips
}

# Tell whether a box overlaps any of a list of boxes
proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
      return 1
    }
  }
  return 0
}

# Move each spare cluster that a fence or strip covers within its grid square
# The clusters stand where release 1.1's rule puts them, with release 1.1's
# bands. A block or strip of revision B that covers one moves it to the
# free spot of its own grid square nearest the grid point, so that every
# square keeps its cluster.
proc move_spare_clusters {record_file} {
  global block
  set channel [open $record_file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if {![regexp {^# pitch ([0-9.]+) um, grid origin ([0-9.]+) ([0-9.]+) um} [lindex $lines 0] -> pitch origin_x origin_y]} {
    error "spares: cannot read the grid of $record_file"
  }
  set pitch [dbu $pitch]
  set origin_x [dbu $origin_x]
  set origin_y [dbu $origin_y]

  # Obstacles: fences, blockages and fixed cells other than the clusters
  set obstacles {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set clusters {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_([0-9]+)_} [$inst getName] -> column grid_row]} {
      dict lappend clusters "$column $grid_row" $inst
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set cluster_boxes {}
  dict for {key insts} $clusters {
    set box [[lindex $insts 0] getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    foreach inst $insts {
      set x0 [expr {min($x0, [[$inst getBBox] xMin])}]
      set x1 [expr {max($x1, [[$inst getBBox] xMax])}]
    }
    dict set cluster_boxes $key [list $x0 [$box yMin] $x1 [$box yMax]]
  }

  set moved {}
  dict for {key insts} $clusters {
    lassign $key column grid_row
    set box [dict get $cluster_boxes $key]
    if {![overlaps $box $obstacles]} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set square_x0 [expr {$origin_x + $column * $pitch}]
    set square_y0 [expr {$origin_y + $grid_row * $pitch}]
    set grid_x [expr {$square_x0 + $pitch / 2}]
    set grid_y [expr {$square_y0 + $pitch / 2}]
    set others [dict values [dict remove $cluster_boxes $key]]
    set best ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set row_y [$row_box yMin]
      set height [expr {[$row_box yMax] - $row_y}]
      if {$row_y < $square_y0 || $row_y + $height > $square_y0 + $pitch} {
        continue
      }
      set site [[$row getSite] getWidth]
      set first [expr {max([$row_box xMin], $square_x0)}]
      set first [expr {[$row_box xMin] + (($first - [$row_box xMin] + $site - 1) / $site) * $site}]
      set last [expr {min([$row_box xMax], $square_x0 + $pitch) - $width}]
      for {set x $first} {$x <= $last} {incr x $site} {
        set candidate [list [expr {$x - $site}] $row_y [expr {$x + $width + $site}] [expr {$row_y + $height}]]
        if {[overlaps $candidate $obstacles] || [overlaps $candidate $others]} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $grid_x) + abs($row_y + $height / 2 - $grid_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $row_y [$row getOrient]]
        }
      }
    }
    if {$best eq ""} {
      error "spares: cluster $key has no free spot left in its grid square"
    }
    lassign $best cost x y orient
    foreach inst $insts {
      set offset [expr {[[$inst getBBox] xMin] - $x0}]
      $inst setOrient $orient
      $inst setLocation [expr {$x + $offset}] $y
    }
    dict set cluster_boxes $key [list $x $y [expr {$x + $width}] [expr {$y + $y1 - $y0}]]
    lappend moved $key
    puts [format "spares: cluster %s moved within its grid square from %.3f %.3f to %.3f %.3f um" \
      [join $key _] [um $x0] [um $y0] [um $x] [um $y]]
  }

  # Write the moved places into the record
  set output [open $record_file w]
  foreach line $lines {
    set fields [split $line "\t"]
    if {[llength $fields] == 5 && ![string match "#*" $line]} {
      set inst [$block findInst [lindex $fields 0]]
      lassign [$inst getLocation] x y
      set line [join [list [lindex $fields 0] [lindex $fields 1] [format %.3f [um $x]] [format %.3f [um $y]] [$inst getOrient]] "\t"]
    }
    puts $output $line
  }
  close $output
  puts "spares: [llength $moved] of [dict size $clusters] clusters moved within their grid squares"
}

# Buffer the stream buffers' read data by plan
# The read data of both buffers leaves their east edges at x 146.8 um and
# meets at the read multiplexer in the middle of the column. Left to
# repair, all 256 nets ran north and south along x 144 to 150 um and took
# every vertical track there. Each net gets a repeater beside its buffer,
# in columns spread over the width east of the straps at the buffer's edge,
# and the bit's multiplexer stands in the same column at mid-height, so that
# the long vertical runs spread with them.
proc plan_read_data_repeaters {x0 x1 columns} {
  global block die_height
  set master BUFx4f_ASAP7_75t_R
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    set box [$inst getBBox]
    set south [expr {[um [$box yMin]] < $die_height / 2}]
    set row_y [expr {$south ? [um [$box yMax]] - 40.0 : [um [$box yMin]] + 40.0}]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins [list [[$iterm getMTerm] getName] $iterm]
      }
    }
    set index 0
    foreach pin [lsort -dictionary -index 0 $pins] {
      set iterm [lindex $pin 1]
      set x [expr {$x0 + ($index % $columns) * ($x1 - $x0) / ($columns - 1)}]
      set y [expr {$row_y + ($index / $columns) * 0.54 * ($south ? 1 : -1)}]
      insert_buffer -buffer_cell $master -net [[$iterm getNet] getName] -location [list $x $y] \
        -buffer_name read_repeater -net_name read_data

      # Put the bit's read multiplexer in the same column, midway
      set middle_y [expr {$die_height / 2 + ($index / $columns) * 0.54}]
      foreach repeater_pin [[$iterm getNet] getITerms] {
        if {[$repeater_pin getIoType] ne "INPUT"} {
          continue
        }
        foreach load [[[[$repeater_pin getInst] findITerm Y] getNet] getITerms] {
          set cell [$load getInst]
          if {[$load getIoType] eq "INPUT" && ![regexp {^BUF} [[$cell getMaster] getName]]} {
            $cell setLocation [dbu $x] [dbu $middle_y]
          }
        }
      }
      incr index
      incr count
    }
  }
  puts "fences: $count read data nets buffered by plan between x $x0 and $x1 um"
}
