# lu_bank detailed route and repair on extracted wires

source flow/common_setup.tcl
source flow/common_checks.tcl
source flow/common_reports.tcl
source flow/lu_bank_reports.tcl
set ::clock_tree_built 1
load_stage 6_global_route
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M5 -clock M4-M5

# Keep the SRAM clock wires on M5
set ::sram_clock_nets [lmap net [get_nets *u_macro_clock] {get_full_name $net}]
run_hook sram_clock_nets

# Route in detail from a fresh global route, which must have no overflow
global_route -congestion_report_file $report_dir/7_detail_route_congestion.rpt
detailed_route -output_drc $report_dir/7_detail_route_drc.rpt -verbose 1

# Time the extracted wires
read_extracted $build_dir/7_detail_route.spef
report_corner_timing $report_dir/7_detail_route_before_repair

# Mend what routing left and repair timing on the extracted wires, where
# the tool layer can. The flat run read an FMA lane path 14 ps worse than
# the partition's own timing, so setup keeps 10 ps in hand.
set ::routed_setup_margin 10
set ::routed_hold_margin 2
run_hook after_detailed_route
read_extracted $build_dir/7_detail_route.spef

# Report the routed design
report_corner_timing $report_dir/7_detail_route
report_clock_tree $report_dir/7_detail_route
report_placed_design $report_dir/7_detail_route
set antenna_violations [check_antennas -report_file $report_dir/7_detail_route_antenna.rpt]
puts "route: $antenna_violations antenna violations"
connect_supplies
check_supplies $report_dir/7_detail_route_supplies.rpt
save_stage 7_detail_route
