# lu_bank clock tree and repair

source flow/common_setup.tcl
source flow/common_checks.tcl
source flow/common_reports.tcl
source flow/common_scan.tcl
source flow/lu_bank_reports.tcl
load_stage 4_detail_place

# Estimate clock wires on M5, where the tree is routed. The platform's
# clock value is almost three times the resistance of M5.
proc set_clock_wire {} {
  set_wire_rc -clock -layer M5
}
set_clock_wire
set_routing_layers -signal M2-M5 -clock M4-M5

# Put a buffer behind every input port that meets logic other than a
# buffer or a register, so that the port sees one known load
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK" || [$bterm getName] eq "clk"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [$bterm getName]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $name -buffer_name ${name}_port -net_name ${name}_port
    puts "cts: buffer behind input $name"
  }
}

# Take the SRAM clock pins off the clock net. The tree builder would give
# each its own leaf, and the leaf wire up the pin channel of an upper SRAM
# delays its clock by up to 60 ps at FF.
set dbu [$block getDbUnitsPerMicron]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins held off the tree"

# Build a balanced tree of large buffers for registers and clock gates.
# The tool layer may add its own options, such as a bound on skew.
set ::clock_tree_options {-root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L}
run_hook clock_tree_options
clock_tree_synthesis {*}$::clock_tree_options
set ::clock_tree_built 1

# Name the driver of a net, or nothing for a net driven by a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# List the nets from a clock net up to the last one below the clock port,
# or nothing where a clock gate lies on the way
proc clock_path {net} {
  set path {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return $path
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return {}
    }
    lappend path $net
    set net [[$driver findITerm A] getNet]
  }
}

# Give the mean of the early and late clock arrival at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Collect the ungated leaf nets of the register tree
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_nets [$net getName]] && [llength [clock_path $net]]} {
      dict set leaf_nets [$net getName] [net_driver $net]
    }
  }
}
puts "cts: [dict size $leaf_nets] ungated leaf nets"

# Clock each SRAM from its own buffer at the mouth of its pin channel,
# tapped from the level of the tree whose lead over the registers at FF
# comes nearest 35 ps. The inputs of an SRAM need 50 ps of hold. On leaves
# of the register tree, hold repair strung up to eight buffers onto the
# shared write data nets, and the write path then missed setup by 58 ps at
# global route. The wire up the pin channel is kept on M5, where its delay
# is half that on M3, where the tool layer can hold a net to a layer.
set sram_lead 35.0
set lead_corner FF
global_route -allow_congestion
estimate_parasitics -global_routing
set register_mean [mean_clock_arrival core_clk $lead_corner]
set upper_row_y [tcl::mathfunc::max {*}[lmap iterm $sram_pins {[[$iterm getInst] getBBox] yMin}]]
set sram_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
foreach iterm [lsort -dictionary -index 0 [lmap iterm $sram_pins {list [[$iterm getInst] getName] $iterm}]] {
  set iterm [lindex $iterm 1]
  set macro [$iterm getInst]
  set box [$macro getBBox]
  set name [string map {\\ {} [ _ ] _ . _} [$macro getName]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set mouth_x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? $pin_x - round(3.0 * $dbu) : $pin_x + round(3.0 * $dbu)}]
  if {[$box yMin] < $upper_row_y} {
    set mouth_y [expr {[$box yMax] + round(3.0 * $dbu)}]
  } else {
    set mouth_y [expr {[$box yMin] - round(3.0 * $dbu)}]
  }

  # Place the buffer and wire it to the clock pin
  set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_clock_buffer]
  $buffer setLocation $mouth_x $mouth_y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block ${name}_clock]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  set ::sram_clock_nets [list [$sram_net getName]]
  run_hook sram_clock_nets
  set sram_pin [get_pins [$macro getName]/clk]

  # Climb the tree from the nearest ungated leaf to the level that gives
  # the lead. Each try is timed on a global route, because the placement
  # estimate leads the wire round the upper SRAMs and doubles its delay.
  set nearest ""
  dict for {leaf driver} $leaf_nets {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $mouth_x) + abs($y - $mouth_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set chosen ""
  foreach net [clock_path [$block findNet $nearest]] {
    global_route -start_incremental
    [$buffer findITerm A] connect $net
    global_route -end_incremental
    estimate_parasitics -global_routing
    set lead [expr {$register_mean - [clock_arrival $sram_pin $lead_corner]}]
    puts [format "cts: %s from %s leads the registers by %.1f ps at %s" [$macro getName] [$net getName] $lead $lead_corner]
    if {$chosen eq "" || abs($lead - $sram_lead) < abs($chosen_lead - $sram_lead)} {
      set chosen $net
      set chosen_lead $lead
    }
  }
  global_route -start_incremental
  [$buffer findITerm A] connect $chosen
  global_route -end_incremental
  puts [format "cts: %s on %s" [$macro getName] [$chosen getName]]
}
connect_supplies
detailed_placement

# Clock the input registers early
# An input's hold counts from the early arrival of the register that the
# port budgets refer to, and its capture register's late arrival, so the
# derates and the crosstalk on both clock paths put some 30 ps (FF)
# between them. Each input took one to three hold cells, which at SS cost
# its setup path up to 150 ps of its 215. Each leaf that clocks only input
# registers is lifted one level up the tree, and the input registers on
# shared leaves get a leaf buffer of their own one level up.
set input_flops {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [string match scan_* $name] || $name in {clk test_mode}} {
    continue
  }
  set nets [list [$bterm getNet]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[is_chain_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} {
        dict set input_flops [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
}
set input_flops [dict values $input_flops]
set input_leaves {}
foreach inst $input_flops {
  dict lappend input_leaves [[[$inst findITerm CLK] getNet] getName] $inst
}
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
dict for {leaf flops} $input_leaves {
  set leaf_net [$block findNet $leaf]
  set leaf_buffer [net_driver $leaf_net]
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    continue
  }
  set parent [net_driver [[$leaf_buffer findITerm A] getNet]]
  if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
    continue
  }
  set grandparent_net [[$parent findITerm A] getNet]
  if {[llength $flops] == [llength [$leaf_net getITerms]] - 1} {
    [$leaf_buffer findITerm A] disconnect
    [$leaf_buffer findITerm A] connect $grandparent_net
    puts "cts: leaf $leaf of [llength $flops] input registers lifted"
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $leaf_master input_clock_buffer_$index]
  $buffer setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block input_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $grandparent_net
  foreach inst $flops {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
  puts "cts: [llength $flops] input registers of leaf $leaf on input_clock_buffer_$index"
  incr index
}
connect_supplies
detailed_placement
estimate_parasitics -placement
set input_arrivals [lmap inst $input_flops {clock_arrival [get_pins [string map {\\ {}} [$inst getName]]/CLK] $lead_corner}]
puts [format "cts: %d input registers lead the registers by %.1f ps at %s" [llength $input_flops] \
  [expr {[mean_clock_arrival core_clk $lead_corner] - [tcl::mathop::+ {*}$input_arrivals] / [llength $input_arrivals]}] $lead_corner]

# Order the chains by clock leaf
# Stitched by location, links joined flops of far leaves, and hold repair
# gave them cells. Along the built tree most links join flops of one leaf.
link_scan_chains [clock_tree_order [port_net clk]] 4 BUFx2_ASAP7_75t_R 1
detailed_placement

# Count port budgets from the mean clock arrival of the built tree
read_constraints
bar_cells
set_propagated_clock [all_clocks]
set_clock_wire

# Repair setup at SS, and hold at both corners only where it misses by
# more than 10 ps. The placement estimate puts the SRAM clock wires and the
# chain ends far off their routed delays, and hold cells set on it stayed
# after routing with 30 to 100 ps to spare. The global route stage, whose
# wires come close to the routed ones, takes the smaller misses.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5
repair_hold -hold_margin -10
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/5_cts_placement.rpt

# Report the tree and the repaired timing
estimate_parasitics -placement
report_clock_tree $report_dir/5_cts
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_placed_design $report_dir/5_cts
connect_supplies
check_supplies $report_dir/5_cts_supplies.rpt
save_stage 5_cts
