# aksu_luf scan flop swap

source flow/common_setup.tcl
source flow/common_scan.tcl
source flow/common_checks.tcl
load_stage 1_floorplan

# Swap every flop for its scan twin except the reset synchronizer stages,
# whose outputs test_mode holds inactive during shift
set kept [swap_scan_flops {u_*_reset.u_sync.*}]
connect_supplies

# Report the registers left off the chains
set channel [open $report_dir/2_scan_registers.rpt w]
set remaining [non_scan_registers]
foreach line $remaining {
  puts $channel $line
}
puts $channel "non-scan registers: [llength $remaining]"
close $channel
puts "scan: [llength $remaining] non-scan registers"
if {[llength $remaining] != 4 || [llength [lsearch -all -not -glob $remaining {u_*_reset.u_sync.stage*}]]} {
  error "scan: registers other than the four synchronizer stages are off the chains"
}

check_supplies $report_dir/2_scan_supplies.rpt -floorplanning
save_stage 2_scan
