# aksu_luf global placement and scan stitching

source flow/common_setup.tcl
source flow/common_scan.tcl
source flow/common_checks.tcl
source flow/common_spares.tcl
load_stage 2_scan
source flow/aksu_luf_fences.tcl

# Place for timing at the slow corner around the fixed partitions, buffers
# and pins, and for routing with the track reserve of the global route
# At a density of 0.60 the middle of the column reached over 70% after
# repair, while the column beside the stream buffers stayed nearly empty.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_placement -timing_driven -routability_driven -density 0.55

# Stitch the chains by location
source flow/aksu_luf_stitch.tcl

# Fix the spare clusters in place off the chains, and place once more
# around them and the new links
insert_spare_cells 19.98 clk $build_dir/spare_cells.tsv
global_placement -timing_driven -routability_driven -density 0.55 -incremental
estimate_parasitics -placement

# Report how far the crossbar, pivot select and reciprocal lie from
# mid-height, where the partition ports are
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
foreach unit {u_crossbar u_sequencer.u_pivot_select u_sequencer.u_recip} {
  set distances {}
  foreach inst [$block getInsts] {
    if {[string match $unit.* [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend distances [expr {max(abs([$box yMin] / double($dbu) - $middle), abs([$box yMax] / double($dbu) - $middle))}]
    }
  }
  set distances [lsort -real $distances]
  set beyond [expr {[llength $distances] - [lsearch -real -sorted -increasing -bisect $distances 52.0] - 1}]
  puts [format "place: %-28s %5d cells, median %.1f um and farthest %.1f um from mid-height, %d beyond 52 um" \
    $unit [llength $distances] [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end] $beyond]
}

# Check the constraints, macros and supplies of the placed design
check_constraints $report_dir/3_global_place_constraints.rpt
check_macros $report_dir/3_global_place_macros.rpt
check_supplies $report_dir/3_global_place_supplies.rpt -floorplanning
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage 3_global_place
