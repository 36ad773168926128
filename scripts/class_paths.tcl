# Worst setup path of each class of a stage

source flow/common_setup.tcl
set stage $::env(CLASS_STAGE)
set tree_built [expr {[scan [string range $stage 0 0] %d] >= 5}]
if {$tree_built} {
  set ::clock_tree_built 1
}
load_stage $stage
if {$tree_built} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

# Classes by the registers, pins and ports that bound their paths
proc registers {pattern} {
  get_cells -quiet $pattern
}
proc clock_registers {clock} {
  all_registers -clock $clock
}
if {$level eq "lu_bank"} {
  set classes [list \
    fma_lanes      [list -to [registers u_update.g_lane*.u_fma.*]] \
    sram_read      [list -from [get_cells -quiet *u_macro]] \
    sram_write     [list -to [get_cells -quiet *u_macro]] \
    update_rows    [list -to [registers u_update.*_queue*]] \
    candidate      [list -to [registers u_candidate.*]] \
    ports_in       [list -from [get_ports {cmd_* xin_* piv_* rst_n}]] \
    ports_out      [list -to [get_ports {xout_* cand_* sts_*}]] \
    scan_out       [list -to [get_ports {scan_out[*]}]] \
  ]
} else {
  set classes [list \
    hop_xout       [list -from [get_pins -quiet u_bank*/xout_*]] \
    hop_cand       [list -from [get_pins -quiet u_bank*/cand_*]] \
    hop_sts        [list -from [get_pins -quiet u_bank*/sts_*]] \
    hop_xin        [list -to [get_pins -quiet u_bank*/xin_*]] \
    hop_piv        [list -to [get_pins -quiet u_bank*/piv_*]] \
    hop_cmd        [list -to [get_pins -quiet {u_bank*/cmd_* u_bank*/rst_n}]] \
    pivot_select   [list -to [registers u_sequencer.u_pivot_select.*]] \
    reciprocal     [list -to [registers u_sequencer.u_recip.*]] \
    sequencer      [list -to [registers u_sequencer.*]] \
    crossbar       [list -to [registers u_crossbar.*]] \
    sram_read      [list -from [get_cells -quiet *u_macro]] \
    operand_in     [list -from [get_ports {opnd_in[*]}]] \
    operand_out    [list -to [get_ports {opnd_out[*]}]] \
    streams_in     [list -from [get_ports {ld_valid ld_data[*] ul_ready}]] \
    streams_out    [list -to [get_ports {ld_ready ul_valid ul_data[*]}]] \
    axil_registers [list -from [clock_registers axil_clk] -to [clock_registers axil_clk]] \
    core_to_axil   [list -from [clock_registers core_clk] -to [clock_registers axil_clk]] \
    axil_to_core   [list -from [clock_registers axil_clk] -to [clock_registers core_clk]] \
    axil_in        [list -from [get_ports {axil_aw* axil_w* axil_b* axil_ar* axil_rready}]] \
    axil_out       [list -to [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_r* axil_irq}]] \
    lockup_latches [list -to [get_cells -quiet scan_lockup_*]] \
  ]
}

# Write the worst path of each class, one line a class. A class whose
# bounds match nothing, or that has no path, says so and fails the report.
set report $report_dir/${stage}.classes.rpt
set channel [open $report w]
set missing 0
foreach {class selection} $classes {
  set empty 0
  foreach {option objects} $selection {
    if {![llength $objects]} {
      set empty 1
    }
  }
  set paths [expr {$empty ? {} : [find_timing_paths -path_delay max -group_path_count 1 {*}$selection]}]
  if {![llength $paths]} {
    set line [format "classes: %s %s %-15s no path" $level $stage $class]
    incr missing
  } else {
    set path [lindex $paths 0]
    set line [format "classes: %s %s %-15s setup %8.1f ps  %s -> %s" $level $stage $class \
      [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $line
  puts $channel $line
}
close $channel
if {$missing} {
  error "classes: $missing classes without a path in $report"
}
