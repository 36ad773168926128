# aksu_luf abstract of the tile

source flow/common_setup.tcl
if {[llength $corners] != 1} {
  error "abstract: write one corner a session, not $corners"
}
set corner [lindex $corners 0]
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# Read the partition's timing view of this corner
# A view of another corner would go unnoticed in the model, so the file
# name must carry the corner.
set bank_lib $::env(BANK_LIBS)
if {[llength $bank_lib] != 1 || ![string match *_$corner.lib $bank_lib]} {
  error "abstract: BANK_LIBS must name the partition's $corner view alone, not '$bank_lib'"
}
read_liberty $bank_lib

# Time the tile from a copy of its constraints without the port drivers,
# which the timing model would otherwise count into every arc
# The bounds on the reset and scan ports (set_max_delay) are left out too.
# The model writes ordinary setup arcs for those ports with or without
# them, and the tables below must time them as ordinary paths as well.
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] "\n"]
close $channel
set lines [lsearch -all -inline -not -glob $lines "set_driving_cell *"]
set lines [lsearch -all -inline -not -glob $lines "set_max_delay *get_ports*"]
set sdc_file $abstract_dir/aksu_luf_$corner.sdc
set channel [open $sdc_file w]
puts $channel [join $lines "\n"]
close $channel
set ::env(SDC_FILE) $sdc_file

# Time the routed tile on its extracted wires
# An earlier stage, taken to try the views before the routing ends, has
# only the global route's estimate, because extraction stops on its opens.
set ::clock_tree_built 1
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "8_final"}]
load_stage $stage
set_propagated_clock [all_clocks]
if {$stage in {7_detail_route 8_final}} {
  read_extracted $abstract_dir/aksu_luf_$corner.spef
} else {
  puts "abstract: $stage is not routed in detail, so its wires are estimated"
  estimate_parasitics -global_routing
}

# Write the physical view with the slow corner, and the timing view of
# this corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/aksu_luf.lef
  puts "abstract: wrote $abstract_dir/aksu_luf.lef"
}
set view $abstract_dir/aksu_luf_$corner.lib
write_timing_model -library_name aksu_luf_$corner $view

set channel [open $view]
set lines [split [read $channel] "\n"]
close $channel

# Report the register latencies of each clock, the partitions' left out
set report {}
foreach {clock_pin clock} {clk core_clk axil_clk axil_clk} {
  set latencies [lindex [::clock_arrival::sinks $clock] 1]
  set sorted [lsort -real [dict values $latencies]]
  lappend report [format "corner %s %s (%s) registers %d latency min %.1f mean %.1f max %.1f ps" \
    $corner $clock $clock_pin [llength $sorted] [lindex $sorted 0] [::clock_arrival::mean $latencies] [lindex $sorted end]]
}

# Give each clock pin its registers' latency at every clock slew
# The model writes the latest register's late latency as the max clock tree
# path, which an integrator's tree builder would balance against, and the
# earliest register's early latency as the min. The max tables are moved to
# the mean latency of the clock's registers, the min tables to the earliest
# of them, both midway between early and late. The min needs the move as
# much as the max: crosstalk hastens the early edges of the tile's clock
# nets, so the model's min of clk lay 5.3 ps (SS) before the earliest
# register. The mean and the earliest count the tile's own registers and
# not the partitions', as the port budgets do. The partitions' earliest
# registers come some 7 ps (SS) after the tile's own.
source flow/view_tables.tcl
if {$stage in {7_detail_route 8_final}} {
  set spef $abstract_dir/aksu_luf_$corner.spef
} else {
  set spef ""
}
foreach clock_pin {clk axil_clk} {
  ::boundary::clear [::boundary::port_clock $clock_pin] $clock_pin
}
lassign [::view_tables::clock_tree_paths $lines {clk axil_clk} $spef] shifted tree_report
lappend report {*}$tree_report

# Time the late clock-to-output, the setup and the hold of each clock at
# every index point, as the layout session reads them, since the model
# writes the late arcs from the cells' tables alone, and its hold differs
# where one input reaches a gate by two routes
# Both clocks are cleared first, so that neither clock's budgets stand
# while the other is timed. An estimated stage keeps the model's tables.
if {$stage in {7_detail_route 8_final}} {
  foreach clock_pin {clk axil_clk} {
    set shifted [::view_tables::characterize $shifted $clock_pin $::env(VIEW_LATE_DERATE) $spef]
  }
} else {
  puts "abstract: $stage keeps the late clock-to-output, setup and hold tables of the model"
}

set channel [open $view w]
puts -nonewline $channel [join $shifted "\n"]
close $channel
set channel [open $report_dir/abstract_latency_$corner.rpt w]
puts $channel [join $report "\n"]
close $channel
puts "abstract: wrote $view"
