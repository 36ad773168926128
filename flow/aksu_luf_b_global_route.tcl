# aksu_luf global routing and repair, revision B

source flow/common_setup.tcl
source flow/common_checks.tcl
source flow/common_reports.tcl
source flow/aksu_luf_clocks.tcl
source flow/aksu_luf_b_blocks.tcl

# Read the partition's timing view of each corner
foreach corner $corners lib $::env(BANK_LIBS) {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
load_stage 5_cts
set_propagated_clock [all_clocks]

# Route signals on M2 to M7 and clocks on M4 to M7
# M2 and M3 keep a quarter of their tracks for pin access, M4 to M7 a
# tenth, since they carry long straight wires. With a quarter on every
# layer the 1,846 nets that cross the south third of the column found
# 1,764 tracks.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# Route, and stop where a gcell edge is short of physical tracks
# The overflow that is left over the derated capacity is reported and has
# free tracks under it, and counted between the marker lines. The router
# writes no report of a route without overflow, so earlier ones go first.
file delete $report_dir/6_global_route_congestion.rpt $report_dir/6_global_route_congestion_repaired.rpt
puts "overflow count: first route begins"
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $report_dir/6_global_route_congestion.rpt \
  -verbose
puts "overflow count: first route ends"

# Repair on the wires of the global route, then route the changes
estimate_parasitics -global_routing
report_corner_slack $report_dir/6_global_route_before_repair.rpt
global_route -start_incremental
repair_design_with_scan
repair_timing -setup -setup_margin 5
repair_hold -hold_margin 4 -max_buffer_percent 40
buffer_bare_inputs
join_operand_blocks "global route repair"
detailed_placement
optimize_mirroring
puts "overflow count: repair route begins"
global_route -end_incremental -congestion_report_file $report_dir/6_global_route_congestion_repaired.rpt
puts "overflow count: repair route ends"
check_placement -verbose -report_file_name $report_dir/6_global_route_placement.rpt

# Report the repaired timing and the tree on the routed wires
estimate_parasitics -global_routing
report_clock_skew -digits 1 > $report_dir/6_global_route_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/6_global_route_skew.rpt
report_clock_figures $report_dir/6_global_route_tree.rpt
report_corner_slack $report_dir/6_global_route_slack.rpt
report_placed_design $report_dir/6_global_route
check_antennas -report_file $report_dir/6_global_route_antennas.rpt
connect_supplies
check_supplies $report_dir/6_global_route_supplies.rpt
save_stage 6_global_route
