# aksu_luf design repair, detailed placement and placed timing, revision B

source flow/common_setup.tcl
source flow/common_checks.tcl
source flow/aksu_luf_clocks.tcl
source flow/aksu_luf_b_blocks.tcl
load_stage 3_global_place

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design_with_scan
join_operand_blocks "design repair"
detailed_placement

# Repair setup at the slow corner and legalize again
estimate_parasitics -placement
repair_timing -setup
join_operand_blocks "setup repair"
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/4_detail_place_placement.rpt

# Time the placed design at the slow corner
estimate_parasitics -placement
source flow/common_reports.tcl
report_placed_design $report_dir/4_detail_place

check_supplies $report_dir/4_detail_place_supplies.rpt
save_stage 4_detail_place
