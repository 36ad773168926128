# aksu_luf release 1.2: checks and timing of the changed layout

source flow/common_setup.tcl
source flow/common_checks.tcl
source flow/aksu_luf_clocks.tcl
set eco_dir $::env(ECO_DIR)

# Read the partition's timing view of each corner
foreach corner $corners lib $::env(BANK_LIBS) {
  read_liberty -corner $corner $lib
}

# Read the layout, the release 1.1 one with ECO_BEFORE for the reference
# figures, and time it in the mode that ECO_MODE names
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
if {[info exists ::env(ECO_BEFORE)]} {
  read_def $::env(ECO_BEFORE)
  set stage before
} else {
  read_def $eco_dir/eco_spliced.def
  set stage eco
}
set checked [expr {$stage eq "eco" && $mode eq "func"}]
connect_supplies

# Check the rules, antennas and supplies on the whole layout
if {$checked} {
  drt::check_drc -output_file $report_dir/eco_drc.rpt
  set channel [open $report_dir/eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "eco: $violations router violations"
  set antenna_violations [check_antennas -report_file $report_dir/eco_antennas.rpt]
  puts "eco: $antenna_violations antenna violations"
  check_supplies $report_dir/eco_supplies.rpt
}

# Time the changed paths and the whole top on extracted wires. The port
# budgets are taken against the tree's mean arrival when the constraints
# are read, so the wires are read first, as sign-off does.
read_extracted $eco_dir/${stage}_${mode}.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$checked} {
  write_db $build_dir/8_final.odb
  write_def $build_dir/8_final.def
  write_verilog $build_dir/8_final.v
}

# Report as the sign-off timer reads the layout
set hook $::env(REPORT_HOOKS)/signoff_timing.tcl
if {![file exists $hook]} {
  error "eco: no report hook $hook"
}
source $hook
report_corner_slack $report_dir/${stage}_${mode}_slack.rpt
file delete $report_dir/${stage}_${mode}_worst.rpt
foreach corner $corners {
  foreach check {max min} {
    report_checks -corner $corner -path_delay $check -format full_clock_expanded -fields {capacitance slew fanout} \
      -digits 1 >> $report_dir/${stage}_${mode}_worst.rpt
  }
}
set endpoints {
  "u_regfile.rdata_q\[0\]\$_DFFE_PP_/D"
  "u_regfile.rdata_q\[1\]\$_DFFE_PP_/D"
  "u_regfile.rdata_q\[5\]\$_DFFE_PP_/D"
  "spare_2_5_flop/D"
  "spare_2_5_flop/SI"
  "u_crossbar.xin_row\[31\]\$_DFF_P_/SI"
}
file delete $report_dir/${stage}_${mode}_paths.rpt $report_dir/${stage}_${mode}_factored_paths.rpt
foreach corner $corners {
  foreach endpoint $endpoints {
    set pins [get_pins -quiet $endpoint]
    if {![llength $pins]} {
      error "eco: no pin $endpoint"
    }
    foreach check {max min} {
      report_checks -corner $corner -path_delay $check -to $pins -format end -digits 1 >> $report_dir/${stage}_${mode}_paths.rpt
    }
  }
  if {$stage eq "eco"} {
    foreach check {max min} {
      report_checks -corner $corner -path_delay $check -through [get_nets eco_factored] -format full_clock_expanded \
        -fields {capacitance slew} -digits 1 >> $report_dir/${stage}_${mode}_factored_paths.rpt
    }
  }
}

if {$checked} {
  if {$violations || $antenna_violations} {
    error "eco: the changed layout is not clean"
  }
}
