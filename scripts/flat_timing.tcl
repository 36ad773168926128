# Flat timing of the top with its four partitions

source flow/common_setup.tcl
set flat_dir $::env(FLAT_DIR)
set mode $::env(FLAT_MODE)
set corner [lindex $corners 0]
set label ${mode}_$corner
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
file mkdir $flat_dir
puts "flat: $mode mode at $corner"

# Refuse an input that is missing, so that no hop is timed on partial data
foreach name {TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF} {
  if {![file readable $::env($name)]} {
    error "flat: $name ($::env($name)) cannot be read"
  }
}

# Link the top's netlist over the partition's netlist
# No view of lu_bank is read, so every copy is built from the partition's
# own netlist and its paths are timed cell by cell.
puts "flat: linking $::env(TOP_NETLIST) over $::env(BANK_NETLIST)"
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier aksu_luf
foreach bank $banks {
  if {![llength [get_cells -quiet $bank]]} {
    error "flat: the top has no partition instance $bank"
  }
}

# Count port budgets from the mean arrival at the top's own registers
# The top's sign-off sees the partitions through their views, so its port
# budgets count from the mean clock arrival of the top's registers alone.
# The flat run counts from the same mean, so that it times the same budgets,
# and reports how far the partitions' registers lie from it.
proc top_mean_arrival {clock} {
  set found [::clock_arrival::sinks $clock]
  if {![dict size $found]} {
    error "flat: $clock reaches no register"
  }
  set pins [lindex $found 1]
  set top {}
  set banks {}
  dict for {pin latency} $pins {
    if {[string match u_bank* [get_full_name $pin]]} {
      lappend banks $latency
    } else {
      dict set top $pin $latency
    }
  }
  set mean [::clock_arrival::mean $top]
  set nearest ""
  dict for {pin latency} $top {
    if {$nearest eq "" || abs($latency - $mean) < $nearest_gap} {
      set nearest $pin
      set nearest_gap [expr {abs($latency - $mean)}]
    }
  }
  set all_mean [::clock_arrival::mean $pins]
  set line [format "flat: %s mean arrival %.1f ps at %d top registers, %.1f ps over all %d registers" \
    $clock $mean [dict size $top] $all_mean [dict size $pins]]
  if {[llength $banks]} {
    append line [format ", partitions' registers %+.1f ps from the top's mean" \
      [expr {[tcl::mathop::+ {*}$banks] / [llength $banks] - $mean}]]
  }
  puts $line
  lappend ::flat_reference_lines $line
  list -clock $clock -reference_pin $nearest
}
set channel [open $::env(SDC_FILE)]
set constraints [string map {at_mean_arrival top_mean_arrival} [read $channel]]
close $channel
if {[string first top_mean_arrival $constraints] < 0} {
  error "flat: $::env(SDC_FILE) counts no port budget from the mean clock arrival"
}
set ::env(SDC_FILE) $flat_dir/constraints_$label.sdc
set channel [open $::env(SDC_FILE) w]
puts -nonewline $channel $constraints
close $channel
# Read the parasitics of both levels, the partition's once for each copy,
# before the constraints, so that the mean arrival that the port budgets
# count from, and the partitions' offset from it, include the clock wires.
# Read before them, the top's mean came out 125 ps early at SS, since most
# of its latency lies in the wires of its trunks.
proc read_flat_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach bank $::banks {
    read_spef -path $bank $::env(BANK_SPEF)
  }
}
puts "flat: reading $::env(TOP_SPEF) and $::env(BANK_SPEF)"
read_flat_parasitics
set ::flat_reference_lines {}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Read them again, since the loads that the constraints set are timed
# wrongly until then
read_flat_parasitics

# The partition SRAMs have one typical view for every corner, like the
# stream buffers, so they take 10% each way. The top's constraints cannot
# name them, since they do not exist at the top alone.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]


# Stop on any driver with loads that the files leave without parasitics
# A driver without loads, such as an unread input port or an unused
# output of a cell, has no wire and so no entry in either file.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set channel [open $flat_dir/annotation_$label.rpt w]
puts $channel $annotation
close $channel
if {![regexp {Found [0-9]+ unannotated drivers} $annotation]} {
  error "flat: the annotation report cannot be read, see $flat_dir/annotation_$label.rpt"
}
set unannotated {}
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set loads {}
  foreach net [get_nets -quiet -of_objects $driver] {
    set loads [concat $loads [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  if {[llength $loads]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {[llength $unannotated]} {
  error "flat: [llength $unannotated] loaded drivers have no parasitics, such as [lindex $unannotated 0], see $flat_dir/annotation_$label.rpt"
}
puts "flat: every loaded driver has parasitics ($unloaded drivers without loads)"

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
# through its input ports. Each interface is reported on its own. Setup is
# signed off at SS alone, so at FF only hold is read.
set interfaces {
  out {xout_* cand_* sts_* scan_out*}
  in  {cmd_* xin_* piv_* rst_n scan_in*}
}

# In shift mode test_mode holds the core reset inactive, so the partition's
# rst_n carries no edge and has no hop to time
if {$mode eq "shift"} {
  dict set interfaces in {cmd_* xin_* piv_* scan_in*}
}
set report [open $flat_dir/hops_$label.rpt w]
foreach line $::flat_reference_lines {
  puts $report $line
}
set line [format "%-8s %-4s %-10s %10s %10s  %s" bank way interface "setup ps" "hold ps" "worst hold path"]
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
      set setup_slack [lindex $setup 0]
      lassign $hold hold_slack from to
      set worst_hold [expr {min($worst_hold, $hold_slack)}]
      if {$corner eq "SS"} {
        set worst_setup [expr {min($worst_setup, $setup_slack)}]
        set setup_text [format %10.1f $setup_slack]
      } else {
        set setup_text [format %10s -]
      }
      set line [format "%-8s %-4s %-10s %s %10.1f  %s -> %s" $bank $way [string trimright $pattern *_] \
        $setup_text $hold_slack $from $to]
      puts $report $line
      puts $line
    }
  }
}

# Write the summary of the hops and of the whole design
set whole_setup [worst_slack -max]
set whole_tns [total_negative_slack -max]
set whole_hold [worst_slack -min]
if {$corner eq "SS"} {
  set line [format "flat: %s worst hop setup %.1f ps, hold %.1f ps" $label $worst_setup $worst_hold]
} else {
  set line [format "flat: %s worst hop hold %.1f ps" $label $worst_hold]
}
puts $report $line
puts $line
set line [format "flat: %s whole design setup %.1f ps, TNS %.1f ps, hold %.1f ps" $label $whole_setup $whole_tns $whole_hold]
puts $report $line
puts $line
close $report
report_checks -path_delay max -through [get_pins u_bank*/*] -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $flat_dir/hop_setup_paths_$label.rpt
report_checks -path_delay min -through [get_pins u_bank*/*] -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $flat_dir/hop_hold_paths_$label.rpt
report_checks -path_delay min_max -group_path_count 5 -endpoint_path_count 1 -digits 1 > $flat_dir/worst_paths_$label.rpt

# Write the worst paths of each class besides the hops: from the input
# ports, to the output ports, into scan inputs, and register to register
set classes [dict create \
  inputs [list -from [all_inputs -no_clocks]] \
  outputs [list -to [all_outputs]] \
  scan [list -to [get_pins -hierarchical */SI]] \
  registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
set channel [open $flat_dir/classes_$label.rpt w]
dict for {class selection} $classes {
  file delete $flat_dir/class_${class}_$label.rpt
  foreach side {max min} {
    if {$side eq "max" && $corner ne "SS"} {
      continue
    }
    set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      set line [format "flat: %s %-9s %s no path" $label $class [expr {$side eq "max" ? "setup" : "hold"}]]
    } else {
      set path [lindex $paths 0]
      foreach candidate $paths {
        if {[get_property $candidate slack] < [get_property $path slack]} {
          set path $candidate
        }
      }
      set line [format "flat: %s %-9s %-5s %8.1f ps  %s -> %s" $label $class [expr {$side eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts $channel $line
    puts $line
    report_checks {*}$selection -path_delay $side -group_path_count 3 -endpoint_path_count 1 -digits 1 \
      >> $flat_dir/class_${class}_$label.rpt
  }
}
close $channel

# A hop that cannot be timed is a failure, and so is a miss
if {[llength $missing]} {
  error "flat: no timed path through [join $missing {, }]"
}
if {$whole_hold < 0 || ($corner eq "SS" && $whole_setup < 0)} {
  error "flat: $label misses, setup [format %.1f $whole_setup] ps and hold [format %.1f $whole_hold] ps"
}
puts "flat: $label PASS"
