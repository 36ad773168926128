# aksu_luf global placement and scan stitching

source flow/common_setup.tcl
source flow/common_scan.tcl
source flow/common_checks.tcl
load_stage 2_scan
source flow/aksu_luf_fences.tcl

# Place for timing at the slow corner around the fixed partitions, buffers
# and pins
global_placement -timing_driven -density 0.60

# Stitch the chains by location and place once more around the new links
source flow/aksu_luf_stitch.tcl
global_placement -timing_driven -density 0.60 -incremental
estimate_parasitics -placement

# Check the constraints, macros and supplies of the placed design
check_constraints $report_dir/3_global_place_constraints.rpt
check_macros $report_dir/3_global_place_macros.rpt
check_supplies $report_dir/3_global_place_supplies.rpt -floorplanning
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage 3_global_place
