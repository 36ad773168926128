# aksu_luf detailed routing, revision B

source flow/common_setup.tcl
source flow/common_checks.tcl
source flow/common_reports.tcl
source flow/aksu_luf_clocks.tcl

# Read the partition's timing view of each corner
foreach corner $corners lib $::env(BANK_LIBS) {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
load_stage 6_global_route
set_propagated_clock [all_clocks]

# Route globally again with the settings of the global route stage, which
# must leave no gcell edge short of tracks, and then in detail
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
# Keep this route's report apart, since the repair's routes below write
# theirs under the same name
file delete $report_dir/7_detail_route_congestion.rpt $report_dir/7_detail_route_congestion_own.rpt
puts "overflow count: own route of detailed routing begins"
global_route -congestion_iterations 100 -congestion_report_file $report_dir/7_detail_route_congestion.rpt
puts "overflow count: own route of detailed routing ends"
if {[file exists $report_dir/7_detail_route_congestion.rpt]} {
  file copy -force $report_dir/7_detail_route_congestion.rpt $report_dir/7_detail_route_congestion_own.rpt
}

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $report_dir/7_detail_route_drc.rpt \
  -verbose 1

# Mend the router's last markers and repair setup and hold on the
# extracted wires, with the tool layer's own steps. The flat run counts
# the input budgets from the mean of the top's registers and read the
# inputs' hold up to 5.6 ps worse than the top's own sign-off, so hold
# keeps 8 ps in hand.
set routed_setup_margin 5
set routed_hold_margin 8
run_hook after_detailed_route

# Count the router's faults that are left
set drc_report $report_dir/7_detail_route_drc.rpt
run_hook route_checks
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "route: $violations router violations"
save_stage 7_detail_route
if {$violations} {
  error "route: $violations router violations are left, see $drc_report"
}

# Report the repaired layout on its extracted wires
read_extracted $build_dir/7_detail_route.spef
report_clock_skew -digits 1 > $report_dir/7_detail_route_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/7_detail_route_skew.rpt
report_clock_figures $report_dir/7_detail_route_tree.rpt
report_corner_slack $report_dir/7_detail_route_slack.rpt
report_placed_design $report_dir/7_detail_route

# Check antennas and the router's rules
set antenna_violations [check_antennas -report_file $report_dir/7_detail_route_antennas.rpt]
puts "route: $antenna_violations antenna violations"
connect_supplies
check_supplies $report_dir/7_detail_route_supplies.rpt
save_stage 7_detail_route
