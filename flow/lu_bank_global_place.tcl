# lu_bank global placement and scan stitching

source flow/common_setup.tcl
source flow/common_scan.tcl
source flow/common_checks.tcl
source flow/common_spares.tcl
load_stage 2_scan

# Place for timing at the slow corner, with the ports fixed
global_placement -timing_driven -density 0.60

# Stitch four chains by location
stitch_scan_chains 4 10.0 BUFx2_ASAP7_75t_R

# Fix the spare clusters in place off the chains, and place once more
# around them and the new links
insert_spare_cells 19.98 clk $build_dir/spare_cells.tsv
connect_supplies
global_placement -timing_driven -density 0.60 -incremental
estimate_parasitics -placement

# Check the constraints, macros and supplies of the placed design
check_constraints $report_dir/3_global_place_constraints.rpt
check_macros $report_dir/3_global_place_macros.rpt
check_supplies $report_dir/3_global_place_supplies.rpt -floorplanning
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage 3_global_place
