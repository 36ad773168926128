# Flat timing of the top with its four partitions

source flow/common_setup.tcl
set flat_dir $::env(FLAT_DIR)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# Link the top's netlist over the partition's netlist
# No view of lu_bank is read, so every copy is built from the partition's
# own netlist and its paths are timed cell by cell.
puts "flat: linking aksu_luf over lu_bank"
read_verilog $flat_dir/lu_bank.v
read_verilog $flat_dir/aksu_luf.v
link_design -hier aksu_luf
read_constraints

# The partition SRAMs have one typical view for every corner, like the
# stream buffers, so they take 10% each way. The top's constraints cannot
# name them, since they do not exist at the top alone.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Read the parasitics of both levels, the partition's once for each copy
# The wire estimates of the placement serve until extracted files are named
# in TOP_SPEF and BANK_SPEF.
set top_spef $flat_dir/aksu_luf.spef
if {[info exists ::env(TOP_SPEF)]} {
  set top_spef $::env(TOP_SPEF)
}
set bank_spef $flat_dir/lu_bank.spef
if {[info exists ::env(BANK_SPEF)]} {
  set bank_spef $::env(BANK_SPEF)
}
puts "flat: reading $top_spef and $bank_spef"
read_spef $top_spef
foreach bank $banks {
  read_spef -path $bank $bank_spef
}

# Find the worst path of one side through a set of pins
proc worst_path {pins side} {
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  list [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Time every hop of every partition
# A hop runs between a port register of a partition and a register of the
# top, one way through the partition's output ports and the other way
# through its input ports. Each interface is reported on its own.
set interfaces {
  out {xout_* cand_* sts_* scan_out*}
  in  {cmd_* xin_* piv_* rst_n scan_in*}
}
set report [open $flat_dir/hops.rpt w]
set line [format "%-8s %-4s %-10s %10s %10s  %s" bank way interface "setup ps" "hold ps" "worst setup path"]
puts $report $line
puts $line
set worst_setup inf
set worst_hold inf
set missing {}
foreach bank $banks {
  foreach {way patterns} $interfaces {
    foreach pattern $patterns {
      set pins [get_pins -quiet $bank/$pattern]
      if {![llength $pins]} {
        lappend missing $bank/$pattern
        continue
      }
      set setup [worst_path $pins max]
      set hold [worst_path $pins min]
      if {![llength $setup] || ![llength $hold]} {
        lappend missing "$bank/$pattern (no timed path)"
        continue
      }
      lassign $setup setup_slack from to
      set hold_slack [lindex $hold 0]
      set worst_setup [expr {min($worst_setup, $setup_slack)}]
      set worst_hold [expr {min($worst_hold, $hold_slack)}]
      set line [format "%-8s %-4s %-10s %10.1f %10.1f  %s -> %s" $bank $way [string trimright $pattern *_] \
        $setup_slack $hold_slack $from $to]
      puts $report $line
      puts $line
    }
  }
}

# Write the summary of the hops and of the whole design
set period 1111.0
set line [format "flat: worst hop setup %.1f ps (%.1f%% of the period), hold %.1f ps" \
  $worst_setup [expr {100.0 * $worst_setup / $period}] $worst_hold]
puts $report $line
puts $line
set line [format "flat: whole design setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report $line
puts $line
close $report
report_checks -path_delay max -through [get_pins u_bank*/*] -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $flat_dir/hop_paths.rpt

# A hop that cannot be timed is a failure
if {[llength $missing]} {
  error "flat: no timed path through [join $missing {, }]"
}
