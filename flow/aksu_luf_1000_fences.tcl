# aksu_luf placement fences of the 1,000 MHz grade

# Global routing of the 900 MHz top overflowed at the opnd_in pins, and the
# grade's first route overflowed by 22 tracks at the same corner (x 143 to
# 148 um at the north edge) and along the inner edge of the south band. Pins
# over the stream buffer turn east along the edge into the band, and the
# band's 528 flops at 60% leave the turn and the band's inner edge no room.
# The grade fills the bands to 45% and keeps cells out of the north-west
# corner of the band, where the turning nets come down.
source flow/grade_source.tcl
source_replacing flow/aksu_luf_fences.tcl {
  {set band_depth [expr {ceil($stage_area / 0.6 / ($column_right - $buffer_right) / $row_height) * $row_height}]}
  {set band_depth [expr {ceil($stage_area / 0.45 / ($column_right - $buffer_right) / $row_height) * $row_height}]}
}

# Keep the turn at the north-west corner of the band free of cells. The
# blockage is soft, since the buffer's end caps stand fixed in it.
set turn_width 4.0
set turn_depth [expr {8 * $row_height}]
set turn [odb::dbBlockage_create $block [dbu $buffer_right] [dbu [expr {$die_height - $turn_depth}]] \
  [dbu [expr {$buffer_right + $turn_width}]] [dbu $die_height]]
$turn setSoft
puts [format "fences: no cells in %.3f %.3f %.3f %.3f, where the pins over the buffer turn into the band" \
  $buffer_right [expr {$die_height - $turn_depth}] [expr {$buffer_right + $turn_width}] $die_height]
