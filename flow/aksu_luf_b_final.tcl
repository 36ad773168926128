# aksu_luf fill and final checks, revision B

source flow/common_setup.tcl
source flow/common_checks.tcl
set ::clock_tree_built 1
load_stage 7_detail_route

# Take down the placement blockages and fences
# The blockages under the straps' via stacks cut the rows, and fill left
# out of them would leave 2,210 pieces of n-well without a tap.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Fill every gap in the rows with plain fillers
# Decap cells are left out, because placed after routing they can break
# spacing to the M1 wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
connect_supplies
check_placement -verbose -report_file_name $report_dir/8_final_placement.rpt

# Check the rules and antennas once more with the fillers in place
drt::check_drc -output_file $report_dir/8_final_drc.rpt
set channel [open $report_dir/8_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "final: $violations router violations"
set antenna_violations [check_antennas -report_file $report_dir/8_final_antennas.rpt]
puts "final: $antenna_violations antenna violations"
check_supplies $report_dir/8_final_supplies.rpt
save_stage 8_final
if {$violations || $antenna_violations} {
  error "final: the routed top is not clean"
}
