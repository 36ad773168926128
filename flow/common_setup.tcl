# Common setup of the layout stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(FLOW_THREADS)

# Read the technology and the cell views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read the corners of the stage, the slow one unless FLOW_CORNERS names
# others. Several corners are defined by name so that repair sees them all.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_dir $platform_dir/lib/NLDM
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $::env(FLOW_VTS) {
    foreach lib [list \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty {*}$corner_option $lib_dir/$lib
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty {*}$corner_option $lib
  }
}

# Run a step of the tool layer, where one is given
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    puts "flow: hook $name"
    uplevel #0 [list source $hook]
  }
}

# Read the constraints and the wire model. Object queries are watched while
# the file is read, so that a name that matches nothing is caught, also
# within a list of names.
set unmatched_queries {}
proc watch_query {query args} {
  set found [::watched_$query {*}$args]
  set patterns [lindex $args end]
  if {[llength $args] == 1 || ([llength $args] == 2 && [lindex $args 0] in {-hierarchical -hier})} {
    foreach pattern $patterns {
      if {![llength [::watched_$query -quiet {*}[lrange $args 0 end-1] $pattern]]} {
        lappend ::unmatched_queries "$query $pattern"
      }
    }
  } elseif {![llength $found]} {
    lappend ::unmatched_queries [concat $query $args]
  }
  return $found
}

proc read_constraints {} {
  puts "flow: constraints $::env(SDC_FILE)"
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::watched_$query
    interp alias {} $query {} watch_query $query
  }
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  foreach query $queries {
    interp alias {} $query {}
    rename ::watched_$query $query
  }
  if {$failed} {
    error $message
  }
  source $::platform_dir/setRC.tcl
  run_hook after_constraints
}

# Bar the cells that the platform keeps out, and every flop without a scan twin
proc bar_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* ICG*}
}

# Load the saved database of a stage
proc load_stage {name} {
  puts "flow: loading $name"
  read_db $::build_dir/$name.odb
  read_constraints
  bar_cells
}

# Save a stage as a database, as DEF and as a netlist
proc save_stage {name} {
  puts "flow: saving $name"
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog $::build_dir/$name.v
}

# Extract the routed wires, write them as SPEF and give them to the timer
proc read_extracted {spef_file} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
}

# Buffer each input port that still meets logic directly
# Repair puts a buffer behind almost every port, and may take one out again
# on a later pass. The ports left bare, such as register file address bits,
# get one here.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk axil_clk} || $net eq "NULL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName]
      incr count
    }
  }
  puts "repair: $count input ports buffered"
}

# Connect every supply pin to its net
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Repair hold with the kit's hold buffers too, which the platform bars with
# its other small cells. With them the tree stage needed 3,225 hold cells
# instead of 6,178. They are barred again at once, because other repairs
# took them as slow slew buffers.
proc repair_hold {args} {
  set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  unset_dont_use $hold_cells
  set ::hold_repair_options {}
  run_hook hold_repair_options
  repair_timing -hold {*}$args {*}$::hold_repair_options
  set_dont_use $hold_cells
}
