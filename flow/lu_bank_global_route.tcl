# lu_bank global route and repair on routed wire estimates

source flow/common_setup.tcl
source flow/common_checks.tcl
source flow/common_reports.tcl
source flow/lu_bank_reports.tcl
set ::clock_tree_built 1
load_stage 5_cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5

# Keep the SRAM clock wires on M5
set ::sram_clock_nets [lmap net [get_nets *u_macro_clock] {get_full_name $net}]
run_hook sram_clock_nets

# Route globally and stop on any overflow, so that detailed routing never
# starts from a congested route
global_route -verbose -congestion_report_file $report_dir/6_global_route_congestion.rpt

# Count the port budgets from the mean clock arrival on the routed
# estimates, which clocked the port registers up to 25 ps ahead of the
# placement's mean at FF
estimate_parasitics -global_routing
report_corner_timing $report_dir/6_global_route_before_repair
read_constraints
bar_cells
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Repair on the routed estimates, then route the changed nets again
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 10
repair_hold -hold_margin 5
buffer_bare_inputs
detailed_placement
check_placement -verbose -report_file_name $report_dir/6_global_route_placement.rpt
global_route -verbose -congestion_report_file $report_dir/6_global_route_congestion.rpt
estimate_parasitics -global_routing

# Report the routed estimate
report_corner_timing $report_dir/6_global_route
report_clock_tree $report_dir/6_global_route
report_placed_design $report_dir/6_global_route
set antenna_violations [check_antennas -report_file $report_dir/6_global_route_antenna.rpt]
puts "route: $antenna_violations antenna violations on the global route"
connect_supplies
check_supplies $report_dir/6_global_route_supplies.rpt
save_stage 6_global_route
