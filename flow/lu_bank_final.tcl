# lu_bank fill and final checks

source flow/common_setup.tcl
source flow/common_checks.tcl
source flow/lu_bank_reports.tcl
set ::clock_tree_built 1
load_stage 7_detail_route

# Fill every gap in the rows with plain fillers of each threshold voltage.
# Decap cells are left out, because placed after routing they can break
# spacing to the M1 wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
connect_supplies
check_placement -verbose -report_file_name $report_dir/8_final_placement.rpt

# Check the wiring and the rules once more with the fillers in place. The
# checks of wiring and rules come from the tool layer, and the stage fails
# where it has none.
set ::drc_report $report_dir/8_final_drc.rpt
set ::wiring_faults ""
file delete $::drc_report
run_hook route_checks
if {$::wiring_faults eq ""} {
  error "final: no check of the wiring ran"
}
set violations [count_violations $::drc_report]
puts "final: $::wiring_faults wiring faults"
puts "final: $violations router violations"
set antenna_violations [check_antennas -report_file $report_dir/8_final_antenna.rpt]
puts "final: $antenna_violations antenna violations"
check_supplies $report_dir/8_final_supplies.rpt
if {$::wiring_faults || $violations || $antenna_violations} {
  error "final: the routed partition is not clean"
}
save_stage 8_final
