# lu_bank abstract for the top level

source flow/common_setup.tcl
if {[llength $corners] != 1} {
  error "abstract: write one corner a session, not $corners"
}
set corner [lindex $corners 0]
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# Time the partition from a copy of its constraints without the port
# drivers, which the timing model would otherwise count into every arc
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] "\n"]
close $channel
set sdc_file $abstract_dir/lu_bank_$corner.sdc
set channel [open $sdc_file w]
puts $channel [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] "\n"]
close $channel
set ::env(SDC_FILE) $sdc_file

# Time the routed partition on its extracted wires
set ::clock_tree_built 1
load_stage 8_final
set_propagated_clock [all_clocks]
read_extracted $abstract_dir/lu_bank_$corner.spef

# Write the physical view with the slow corner, and the timing view of
# this corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/lu_bank.lef
  puts "abstract: wrote $abstract_dir/lu_bank.lef"
}
write_timing_model -library_name lu_bank_$corner $abstract_dir/lu_bank_$corner.lib

# Read the view's tables and the register latencies of the layout
set channel [open $abstract_dir/lu_bank_$corner.lib]
set lines [split [read $channel] "\n"]
close $channel
set latencies [lindex [::clock_arrival::sinks core_clk] 1]
set sorted [lsort -real [dict values $latencies]]

# Give the clock pin the registers' latency at every clock slew
# The timing model writes the latest register's late latency as the max
# clock tree path, and the top's tree builder balances each partition pin
# by that value, which put the partition's registers ahead of the top's in
# the flat timing. The max tables are moved to the mean register latency
# and the min tables to the earliest register, midway between early and
# late, as the top's tree script and the view check read them.
source flow/view_tables.tcl
::boundary::clear [::boundary::port_clock clk] clk
lassign [::view_tables::clock_tree_paths $lines clk $abstract_dir/lu_bank_$corner.spef] moved tree_report

# Time the late clock-to-output, the setup and the hold at every index
# point, as the layout session reads them, since the model writes the late
# arcs from the cells' tables alone, and its hold differs where one input
# reaches a gate by two routes
set characterized [::view_tables::characterize $moved clk $::env(VIEW_LATE_DERATE) $abstract_dir/lu_bank_$corner.spef]
set channel [open $abstract_dir/lu_bank_$corner.lib w]
puts -nonewline $channel [join $characterized "\n"]
close $channel
set channel [open $report_dir/abstract_latency_$corner.rpt w]
puts $channel [format "corner %s registers %d extracted latency min %.1f mean %.1f max %.1f ps" \
  $corner [llength $sorted] [lindex $sorted 0] [::clock_arrival::mean $latencies] [lindex $sorted end]]
puts $channel [join $tree_report "\n"]
close $channel
puts "abstract: wrote $abstract_dir/lu_bank_$corner.lib"
