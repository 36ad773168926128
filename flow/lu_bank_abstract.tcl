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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $abstract_dir/lu_bank_$corner.spef
read_spef $abstract_dir/lu_bank_$corner.spef

# Write the physical view with the slow corner, and the timing view of
# this corner. The top still reads the slow view as lu_bank_slow.lib.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/lu_bank.lef
  write_timing_model -library_name lu_bank_slow $abstract_dir/lu_bank_slow.lib
  puts "abstract: wrote $abstract_dir/lu_bank.lef and lu_bank_slow.lib"
}
write_timing_model -library_name lu_bank_$corner $abstract_dir/lu_bank_$corner.lib
puts "abstract: wrote $abstract_dir/lu_bank_$corner.lib"
