# lu_bank scan flop swap

source flow/common_setup.tcl
source flow/common_scan.tcl
source flow/common_checks.tcl
load_stage 1_floorplan

# Swap every flop for its scan twin. The partition holds no reset
# synchronizer, so no register stays off the chains.
swap_scan_flops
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
if {[llength $remaining]} {
  error "scan: registers left off the chains"
}

check_supplies $report_dir/2_scan_supplies.rpt -floorplanning
save_stage 2_scan
