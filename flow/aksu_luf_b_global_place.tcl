# aksu_luf global placement and scan stitching, revision B

source flow/common_setup.tcl
source flow/common_scan.tcl
source flow/common_checks.tcl
source flow/common_spares.tcl
load_stage 2_scan
source flow/aksu_luf_b_fences.tcl

# Draw the operand blocks and bands, and keep cells off the via stacks
draw_stack_blockages
set strips [draw_revision_fences]
draw_strips $strips

# Place as the released stage does, at a density of 0.50
# At the released 0.55 the middle of the column, between the stream
# buffers, left one or two vertical edges a route over the reserve.
set place_density 0.50
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the chains by location
source flow/aksu_luf_stitch.tcl

# Place the spare clusters by release 1.1's rule
# The rule keeps clusters a pitch clear of the fences, and revision B's
# blocks would take the squares beside them. The clusters are placed with
# release 1.1's bands and without the strips, and the blocks then move a
# cluster within its square where they cover it.
remove_fences
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
source flow/aksu_luf_fences.tcl
insert_spare_cells 19.98 clk $build_dir/spare_cells.tsv
remove_fences
draw_revision_fences
draw_strips $strips
move_spare_clusters $build_dir/spare_cells.tsv

# Buffer the stream buffers' read data by plan
plan_read_data_repeaters 150.0 178.0 14

# Place once more around the clusters and the new links
global_placement -timing_driven -routability_driven -density $place_density -incremental
estimate_parasitics -placement

# Check the constraints, macros and supplies of the placed design
check_constraints $report_dir/3_global_place_constraints.rpt
check_macros $report_dir/3_global_place_macros.rpt
check_supplies $report_dir/3_global_place_supplies.rpt -floorplanning
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage 3_global_place
