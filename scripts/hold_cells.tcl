# Hold cells by endpoint class
#
# Counts the hold cells of a routed level (the cells that hold repair
# names hold*) by the class of the endpoint that their chain drives, and
# gives for each class the clock arrival of the launching and capturing
# registers at one corner on the extracted wires. An endpoint's class is
# its unit and the kind of pin: scan input, data input, or another pin.

source flow/common_setup.tcl
if {[llength $corners] != 1} {
  error "hold cells: time one corner a session, not $corners"
}
set corner [lindex $corners 0]
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "8_final"}]
set spef $build_dir/[expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "7_detail_route.spef"}]
set ::clock_tree_built 1
if {![file exists $spef]} {
  error "hold cells: no parasitics in $spef"
}

# Time as sign-off does: the wires read before the constraints, so that the
# port budgets refer to a register at the mean on extracted wires, and the
# layout's aim taken off by the report hook
read_db $build_dir/$stage.odb
read_spef $spef
read_constraints
bar_cells
set hook $::env(REPORT_HOOKS)/signoff_timing.tcl
if {![file exists $hook]} {
  error "hold cells: no report hook $hook"
}
source $hook
set_propagated_clock [all_clocks]
read_spef $spef

# Time the scan links as the flow repairs them, with scan_en free
unset_case_analysis [get_ports scan_en]

# Units of each level, first match wins
set unit_patterns(aksu_luf) {
  u_opnd.stage1*              {operand stage 1}
  u_opnd.*                    {operand stage 2}
  u_sequencer.u_pivot_select* {pivot select}
  u_sequencer.u_recip*        {reciprocal}
  u_sequencer.*               {sequencer}
  u_crossbar.*                {crossbar}
  u_unload.*                  {unload path}
  u_load.*                    {load path}
  u_buffers.*                 {stream buffers}
  u_regfile.*                 {register file}
  u_bank*                     {partitions}
  u_sync*                     {synchronizers}
}
set unit_patterns(lu_bank) {
  u_update.g_lane*            {FMA lanes}
  u_update.*                  {row update}
  u_candidate.*               {max tree}
  g_macro*                    {SRAMs}
}
proc unit_name {inst_name} {
  set name [string map {\\ {}} $inst_name]
  foreach {pattern unit} $::unit_patterns($::level) {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  if {[string match *.* $name]} {
    return [lindex [split $name .] 0]
  }
  return "bank datapath"
}



# Find the worst hold path through each hold cell, and class the cell by
# that path's endpoint
proc pin_class {pin} {
  if {[get_property $pin is_port]} {
    return "output ports"
  }
  set cell [get_cells -of_objects $pin]
  set unit [unit_name [get_full_name $cell]]
  set pin_name [get_property $pin lib_pin_name]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    return "$unit, macro inputs"
  }
  if {[string match SDF* [get_property $cell ref_name]]} {
    switch -- $pin_name {
      SI {return "$unit, scan inputs"}
      D {return "$unit, data inputs"}
    }
  }
  return "$unit, $pin_name inputs"
}
proc mean_of {values} {
  if {![llength $values]} {
    return [format %9s -]
  }
  format %9.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Give the early clock arrival of a hold path's launching register, or for
# an input port the arrival of the register that its budget refers to
proc launch_clock_arrival {path_end} {
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} {
    return [get_property [lindex [get_property $path_end points] 0] arrival]
  }
  set clock_pins [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"]
  if {[llength $clock_pins] != 1} {
    error "hold cells: [get_full_name $start] has [llength $clock_pins] clock pins"
  }
  get_property $clock_pins arrival_min_rise
}

set block [ord::get_db_block]
set hold_cells [get_cells hold*]
set class_cells [dict create]
set class_endpoints [dict create]
set endpoint_figures [dict create]
set unmatched 0
foreach cell $hold_cells {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set path_end [lindex [find_timing_paths -path_delay min -through $output] 0]
  if {$path_end eq ""} {
    incr unmatched
    dict incr class_cells "no hold path"
    continue
  }
  set endpoint [get_property $path_end endpoint]
  set endpoint_name [get_full_name $endpoint]
  set class [pin_class $endpoint]
  dict incr class_cells $class
  if {![dict exists $endpoint_figures $endpoint_name]} {
    set launch [launch_clock_arrival $path_end]
    set capture [expr {[$path_end target_clk_delay] * 1e12}]
    dict set endpoint_figures $endpoint_name [list $launch $capture [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]]]
    dict lappend class_endpoints $class $endpoint_name
  }
}

set mean [mean_clock_arrival core_clk $corner]
set lines {}
lappend lines [format "hold cells of %s at %s, stage %s: %d, core_clk mean register arrival %.1f ps" \
  $level $corner $stage [llength $hold_cells] $mean]
lappend lines [format "%-40s %6s %6s %9s %9s %9s %9s" class cells ends launch capture offset "hold ps"]
foreach class [lsort [dict keys $class_cells]] {
  set launches {}
  set captures {}
  set offsets {}
  set slacks {}
  set worst_name ""
  if {[dict exists $class_endpoints $class]} {
    foreach name [dict get $class_endpoints $class] {
      lassign [dict get $endpoint_figures $name] launch capture slack start
      lappend launches $launch
      lappend captures $capture
      lappend offsets [expr {$capture - $launch}]
      lappend slacks $slack
    }
  }
  set worst [expr {[llength $slacks] ? [format %9.1f [tcl::mathfunc::min {*}$slacks]] : [format %9s -]}]
  lappend lines [format "%-40s %6d %6d %s %s %s %s" $class [dict get $class_cells $class] \
    [llength $launches] [mean_of $launches] [mean_of $captures] [mean_of $offsets] $worst]
}
lappend lines "launch: mean early clock arrival (ps) at the launching registers of the worst hold paths, at a partition's clock pin, or at the register that an input's budget refers to; capture: mean late arrival at the capturing registers; offset: capture less launch, before common path pessimism is removed; hold ps: worst hold slack of the class's ends, timed as sign-off times the layout (its parasitics aside) but over these ends alone"
set channel [open $report_dir/hold_cells_$corner.rpt w]
puts $channel [join $lines "\n"]
close $channel
foreach line $lines {
  puts "hold cells: $line"
}
if {$unmatched} {
  error "hold cells: $unmatched endpoints without a hold path"
}
