# aksu_luf floorplan

source flow/common_setup.tcl

# Read the netlist
read_verilog $build_dir/synth.v
link_design $level
read_constraints
bar_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Convert between microns and database units
proc um {value} {
  expr {double($value) / $::dbu}
}
proc dbu {value} {
  expr {round($value * $::dbu)}
}

# Find the partitions and the stream buffers by their masters
proc instances_of {master_name} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  lmap name [lsort -dictionary $names] {$::block findInst $name}
}
set banks [instances_of lu_bank]
set buffers [instances_of fakeram_256x128]
if {[llength $banks] != 4 || [llength $buffers] != 2} {
  error "floorplan: expected 4 lu_bank and 2 fakeram_256x128 instances, found [llength $banks] and [llength $buffers]"
}

# Size the die from the partition outline
# The die is a whole number of sites wide and of rows high, so that the
# rows reach its edges. The channel between the partitions is rounded down
# to whole rows, because it may be 12 um at most.
set site_width 0.054
set row_height 0.270
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set die_width [expr {ceil((2 * $bank_width + 50.0) / $site_width - 1e-6) * $site_width}]
set die_height [expr {ceil((2 * $bank_height + floor(12.0 / $row_height) * $row_height) / $row_height - 1e-6) * $row_height}]
set column_width [expr {$die_width - 2 * $bank_width}]
set channel_height [expr {$die_height - 2 * $bank_height}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
puts [format "floorplan: partition %.3f x %.3f um, column %.3f um, channel %.3f um" \
  $bank_width $bank_height $column_width $channel_height]
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
if {$aspect > 1.2} {
  error "floorplan: aspect ratio $aspect is over 1.2"
}
if {$channel_height > 12.0 + 1e-6} {
  error "floorplan: channel of $channel_height um is over 12 um"
}

# Make rows over the whole die
# The partitions fill the die out to its edges, so core and die coincide
# and the rows that the partitions cover are cut away below.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# Place the partitions in the quadrants
# Each is turned so that the port corner of its east edge, as drawn in R0,
# points at the die centre.
set column_left $bank_width
set column_right [expr {$die_width - $bank_width}]
set channel_bottom $bank_height
set channel_top [expr {$die_height - $bank_height}]
set bank_slots [list \
  [list 0 $channel_top R0] \
  [list $column_right $channel_top MY] \
  [list 0 0 MX] \
  [list $column_right 0 R180]]
foreach inst $banks slot $bank_slots {
  lassign $slot x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Stand the stream buffers at the ends of the centre column
# Each is turned MY so that its pins face east into the column, and it
# stands flush against the west partition and the die edge, so that no
# narrow row is left beside it.
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_height [um [$buffer_master getHeight]]
set buffer_slots [list \
  [list $column_left [expr {$die_height - $buffer_height}]] \
  [list $column_left 0]]
foreach inst $buffers slot $buffer_slots {
  lassign $slot x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
}

# Move each macro by less than one M4 pitch, away from the die edge it
# stands on, so that its M4 pins fall on the top's M4 tracks. A flipped copy
# would otherwise have every pin half a pitch off the tracks.
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
set centre_y [expr {$die_height / 2}]
foreach inst [concat $banks $buffers] {
  set pin_y ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $m4} {
          set box [$iterm getBBox]
          set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
          break
        }
      }
      if {$pin_y ne ""} {
        break
      }
    }
    if {$pin_y ne ""} {
      break
    }
  }
  if {$pin_y eq ""} {
    error "floorplan: [$inst getName] has no signal pin on M4"
  }
  set offset [expr {($pin_y - $track_origin) % $track_step}]
  if {$offset} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    if {[um $y] > $centre_y} {
      $inst setLocation $x [expr {$y - $offset}]
    } else {
      $inst setLocation $x [expr {$y + $track_step - $offset}]
    }
  }
}

# Fix every macro and report where it stands
foreach inst [concat $banks $buffers] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set low [expr {abs([um [$box yMin]] - $centre_y)}]
  set high [expr {abs([um [$box yMax]] - $centre_y)}]
  puts [format "floorplan: %-24s %-5s %8.3f %8.3f to %8.3f %8.3f, %.1f to %.1f um from mid-height" \
    [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [expr {min($low, $high)}] [expr {max($low, $high)}]]
}

# Take the channel between the partitions as they now stand
foreach inst $banks {
  set box [$inst getBBox]
  if {[um [$box yMin]] < $centre_y} {
    set channel_bottom [um [$box yMax]]
  } else {
    set channel_top [um [$box yMin]]
  }
}
puts [format "floorplan: channel from %.3f to %.3f um" $channel_bottom $channel_top]

# Take the rows out of the side channels
# The channels carry only wires, the panel streams west and the AXI, clock,
# reset and scan wires east, so they need no cells. Without rows they also
# get no rails, and so no supply vias on the stream layers M4 and M6.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] < $channel_bottom - 1e-6 || [um [$box yMax]] > $channel_top + 1e-6} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [dbu $column_left] $y $orient HORIZONTAL \
    [expr {round($column_width / $site_width)}] $spacing
}

# Cut the rows around the macros and place the taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 \
  -halo_width_y 1.0

# Build the power grid
source flow/aksu_luf_pdn.tcl

# Place the pins
source flow/aksu_luf_pins.tcl

# Route signals up to M7, clocks from M4
set_routing_layers -signal M2-M7 -clock M4-M7

# Check the floorplan
source flow/common_checks.tcl
check_macros $report_dir/1_floorplan_macros.rpt
check_supplies $report_dir/1_floorplan_supplies.rpt -floorplanning
save_stage 1_floorplan
