# lu_bank abstract for the top level

source flow/common_setup.tcl
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# Time the partition from a copy of its constraints without the port
# drivers, which the timing model would otherwise count into every arc
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $abstract_dir/lu_bank.sdc w]
puts $channel [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] "\n"]
close $channel
set ::env(SDC_FILE) $abstract_dir/lu_bank.sdc
load_stage 4_detail_place
estimate_parasitics -placement

# Write the physical view and the slow-corner timing view
write_abstract_lef -bloat_occupied_layers $abstract_dir/lu_bank.lef
write_timing_model -library_name lu_bank_slow $abstract_dir/lu_bank_slow.lib
puts "abstract: wrote $abstract_dir/lu_bank.lef and lu_bank_slow.lib"
