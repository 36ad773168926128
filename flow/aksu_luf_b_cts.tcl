# aksu_luf clock tree and repair, revision B

source flow/common_setup.tcl
source flow/common_checks.tcl
source flow/common_reports.tcl
source flow/common_scan.tcl
source flow/aksu_luf_clocks.tcl
source flow/view_tables.tcl
source flow/aksu_luf_b_blocks.tcl

# Read the partition's timing view of each corner
foreach corner $corners lib $::env(BANK_LIBS) {
  read_liberty -corner $corner $lib
}
load_stage 4_detail_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, where the trunks run. The platform's clock
# value is almost three times the resistance of M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Take the stream buffers' clock pins off the clock net
# The tree builder would put them on a macro tree of their own with the
# partitions and clock them far from the registers that feed them.
set buffer_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set iterm [$inst findITerm clk]
    lappend buffer_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $buffer_pins] stream buffer clock pins held off the tree"

# Build both trees
# The partitions' clock pins are sinks whose views give the latency inside
# the partition, which the tree builder balances against the registers.
# Leaves take at most 32 registers: with the builder's own clusters of some
# 40, the operand stage led the mean by 31 ps at most after every lift. The
# trunks keep the default spacing, because the twelve gated trees of the
# unload FIFO start in one spot of the column, where their wider rule left
# a vertical edge over the route's reserve.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_size 32 -apply_ndr none \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Name the driver of a net, or nothing for a net driven by a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# List the nets from a clock net up to the clock port, or nothing where a
# clock gate lies on the way
proc clock_path {net} {
  set path {}
  while {1} {
    lappend path $net
    set driver [net_driver $net]
    if {$driver eq ""} {
      return $path
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Collect the ungated leaf nets of the core_clk register tree
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaf_nets [$net getName]]} {
    continue
  }
  set path [clock_path $net]
  if {[llength $path] > 1 && [[lindex $path end] getName] eq "clk"} {
    dict set leaf_nets [$net getName] [net_driver $net]
  }
}
puts "cts: [dict size $leaf_nets] ungated core_clk leaf nets"

# Hang each stream buffer on the register tree through a buffer of its own
# The buffer is clocked about 40 ps (SS) ahead of the registers, because
# its inputs need some 50 ps of hold, while its read data, 218 ps after the
# clock, and its write inputs both have most of a cycle to spare.
set buffer_lead 40.0
set estimate_corner [lindex $corners 0]
set register_mean [mean_clock_arrival core_clk $estimate_corner]
set clock_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set index 0
foreach pin $buffer_pins {
  set macro [$pin getInst]
  set pin_box [$pin getBBox]
  set pin_x [expr {[$pin_box xMax] + round(3.0 * $dbu)}]
  set pin_y [$pin_box yMin]

  # Place the buffer beside the clock pin
  set buffer [odb::dbInst_create $block $clock_buffer_master stream_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block stream_clock_$index]
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net

  # Start from the nearest leaf and climb to the level closest to the lead
  set best ""
  dict for {name driver} $leaf_nets {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set chosen ""
  foreach net [lrange [clock_path [$block findNet $best]] 0 end-1] {
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival [$macro getName]/clk core_clk $estimate_corner]
    set lead [expr {$register_mean - $arrival}]
    puts [format "cts: %s from %s leads the registers by %.1f ps" [$macro getName] [$net getName] $lead]
    if {$chosen eq "" || abs($lead - $buffer_lead) < abs($chosen_lead - $buffer_lead)} {
      set chosen $net
      set chosen_lead $lead
    }
  }
  [$buffer findITerm A] connect $chosen
  puts [format "cts: %s on %s, lead %.1f ps" [$macro getName] [$chosen getName] $chosen_lead]
  set_dont_touch [get_cells [$buffer getName]]
  incr index
}

# Clock the operand input stage early
# Its registers take opnd_in straight from the pins with a hold budget of
# zero from the mean arrival, which would cost one to two hold cells on
# each of 528 bits. Each round lifts the leaf buffers that clock only this
# stage one level up the tree, until the stage leads the mean by the aim
# at FF, where hold binds. A lift trades a buffer for a longer wire, so a
# lead judged at SS, where cells are slow, came out at 2 to 7 ps at FF.
# The long path from stage 1 to stage 2 gains the same time. The block and
# the band are judged apart, and the leaves of each are lifted until it
# leads.
set stage_lead 40.0
set stage_corner FF
set block_group [$block findGroup operand_north_block]
set parts {block {} band {}}
foreach inst [$block getInsts] {
  if {[string match {u_opnd.stage1*} [string map {\\ {}} [$inst getName]]] && [string match SDF* [[$inst getMaster] getName]]} {
    dict lappend parts [expr {[$inst getGroup] eq $block_group ? "block" : "band"}] $inst
  }
}
set stage_flops [concat [dict get $parts block] [dict get $parts band]]
set part_leaves {block {} band {}}
foreach inst $stage_flops {
  set net [[$inst findITerm CLK] getNet]
  set only_stage 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $stage_flops [$iterm getInst]] < 0
        && ![string match spare_* [[$iterm getInst] getName]]} {
      set only_stage 0
    }
  }
  set part [expr {[$inst getGroup] eq $block_group ? "block" : "band"}]
  if {$only_stage && [lsearch -exact [dict get $part_leaves $part] $net] < 0} {
    dict lappend part_leaves $part $net
  }
}
for {set round 0} {$round <= 8} {incr round} {
  set register_mean [mean_clock_arrival core_clk $stage_corner]
  set lagging {}
  dict for {part flops} $parts {
    set arrivals [lmap inst $flops {clock_arrival [string map {\\ {}} [$inst getName]]/CLK core_clk $stage_corner}]
    set lead [expr {$register_mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "cts: operand stage 1 %s leads the registers by %.1f ps at %s on %d leaf nets" $part $lead $stage_corner \
      [llength [dict get $part_leaves $part]]]
    if {$lead < $stage_lead - 5.0} {
      lappend lagging $part
    }
  }
  if {![llength $lagging] || $round == 8} {
    break
  }

  # Lift each leaf buffer of a lagging part to its parent's input net
  # A leaf that clocks registers of both parts is lifted once a round.
  set lifted {}
  foreach part $lagging {
    foreach net [dict get $part_leaves $part] {
      if {[lsearch -exact $lifted $net] >= 0} {
        continue
      }
      lappend lifted $net
      set leaf_buffer [net_driver $net]
      set parent_net [[$leaf_buffer findITerm A] getNet]
      set parent [net_driver $parent_net]
      if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
        continue
      }

      # Stop at the root net: on the port's own net the leaf wires would
      # load the port, whose slew then slows the root buffer and every
      # register
      if {[llength [[[$parent findITerm A] getNet] getBTerms]]} {
        continue
      }
      [$leaf_buffer findITerm A] disconnect
      [$leaf_buffer findITerm A] connect [[$parent findITerm A] getNet]
      if {[llength [$parent_net getITerms]] == 1} {
        odb::dbInst_destroy $parent
        odb::dbNet_destroy $parent_net
      }
    }
  }
  estimate_parasitics -placement
}

# Clock the operand output stage late
# The opnd_out budgets count from the register nearest the mean arrival at
# both corners, which at FF arrived 28 ps after the mean, while stage 2
# arrived 14 ps before it. The detailed route stage's repair then put a
# hold cell on nearly every output, and those cells, driving the ports,
# took 18 to 23 ps more than the tile's view gives at a 20 fF load. Each
# leaf that clocks only stage 2 gets one buffer more ahead of it, until the
# stage follows the mean by the aim at FF. Stage 2's inputs, a cycle down
# the column from stage 1, take hold cells as it lags; of the aims tried
# (10, 15 and 20 ps) 15 ps left the fewest hold cells in all.
set output_lag 15.0
set output_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_opnd.stage2*} [string map {\\ {}} [$inst getName]]] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend output_flops $inst
  }
}
set output_leaves {}
foreach inst $output_flops {
  set net [[$inst findITerm CLK] getNet]
  set only_stage 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $output_flops [$iterm getInst]] < 0
        && ![string match spare_* [[$iterm getInst] getName]]} {
      set only_stage 0
    }
  }
  if {$only_stage && [lsearch -exact $output_leaves $net] < 0} {
    lappend output_leaves $net
  }
}
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
for {set round 0} {$round <= 3} {incr round} {
  set register_mean [mean_clock_arrival core_clk $stage_corner]
  set arrivals [lmap inst $output_flops {clock_arrival [string map {\\ {}} [$inst getName]]/CLK core_clk $stage_corner}]
  set lag [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $register_mean}]
  puts [format "cts: operand stage 2 follows the registers by %.1f ps at %s on %d leaf nets" $lag $stage_corner [llength $output_leaves]]
  if {$lag >= $output_lag || $round == 3} {
    break
  }
  set index 0
  foreach net $output_leaves {
    set leaf_buffer [net_driver $net]
    set delay [odb::dbInst_create $block $delay_master stage2_clock_delay_${round}_$index]
    $delay setLocation {*}[$leaf_buffer getLocation]
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block stage2_clock_${round}_$index]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$delay findITerm Y] connect $delay_net
    [$leaf_buffer findITerm A] disconnect
    [$leaf_buffer findITerm A] connect $delay_net
    incr index
  }
  estimate_parasitics -placement
}

# Read a view's clock tree path at zero input slew, the mean of rise and fall
proc view_clock_latency {lib_file} {
  set channel [open $lib_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set tables [::view_tables::find_tree_paths $lines clk]
  set values {}
  foreach table {cell_rise cell_fall} {
    if {![dict exists $tables clk max $table]} {
      error "cts: $lib_file has no max clock tree path $table table of clk"
    }
    lassign [dict get $tables clk max $table] template first last
    lappend values [lindex [::view_tables::table_values [lrange $lines $first $last]] 0]
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# Clock the partitions' registers at the mean of the top's
# The tree builder balances a partition pin by its view's clock tree path
# only roughly, and its first tree clocked the partitions' registers 18 to
# 27 ps (SS) after the top's. Each partition pin gets a buffer of its own,
# hung on the level of its old clock path that brings the pin nearest the
# mean less the view's latency.
set view_latency [view_clock_latency [lindex $::env(BANK_LIBS) 0]]
set register_mean [mean_clock_arrival core_clk $estimate_corner]
set bank_aim [expr {$register_mean - $view_latency}]
set old_leaves {}
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lu_bank"} {
    continue
  }
  set pin [$inst findITerm clk]
  set old_net [$pin getNet]
  set path [lrange [clock_path $old_net] 0 end-1]
  lappend old_leaves $old_net
  $pin disconnect

  # Place the buffer just outside the partition edge nearest the pin
  set pin_box [$pin getBBox]
  set bank_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gap [expr {round(3.0 * $dbu)}]
  set edges [list \
    [expr {$pin_x - [$bank_box xMin]}] [list [expr {[$bank_box xMin] - $gap}] $pin_y] \
    [expr {[$bank_box xMax] - $pin_x}] [list [expr {[$bank_box xMax] + $gap}] $pin_y] \
    [expr {$pin_y - [$bank_box yMin]}] [list $pin_x [expr {[$bank_box yMin] - $gap}]] \
    [expr {[$bank_box yMax] - $pin_y}] [list $pin_x [expr {[$bank_box yMax] + $gap}]]]
  set nearest ""
  foreach {distance location} $edges {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set buffer_location $location
    }
  }
  set buffer [odb::dbInst_create $block $clock_buffer_master bank_clock_buffer_$index]
  $buffer setLocation {*}$buffer_location
  $buffer setPlacementStatus PLACED
  set bank_net [odb::dbNet_create $block bank_clock_$index]
  [$buffer findITerm Y] connect $bank_net
  $pin connect $bank_net

  # Try each level of the old path
  set chosen ""
  foreach net $path {
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival [$inst getName]/clk core_clk $estimate_corner]
    puts [format "cts: %s from %s at %.1f ps, aim %.1f ps" [$inst getName] [$net getName] $arrival $bank_aim]
    if {$chosen eq "" || abs($arrival - $bank_aim) < abs($chosen_arrival - $bank_aim)} {
      set chosen $net
      set chosen_arrival $arrival
    }
  }
  [$buffer findITerm A] connect $chosen
  puts [format "cts: %s on %s, its registers %+.1f ps from the mean" [$inst getName] [$chosen getName] \
    [expr {$chosen_arrival + $view_latency - $register_mean}]]
  set_dont_touch [get_cells [$buffer getName]]
  incr index
}

# Remove the leaf buffers that the partitions leave without loads
foreach net [lsort -unique $old_leaves] {
  if {[llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement
connect_supplies

# Order the top segments of the chains by clock leaf
# Stitched by location, links joined flops of far leaves, and hold repair
# gave most of them a cell. Along the built tree most links join flops of
# one leaf. Each chain keeps its partition part and its lockup latch, and
# takes the segment that starts nearest the latch's partition pin.
set core_order [clock_tree_order [port_net clk]]
set axil_order [clock_tree_order [port_net axil_clk]]
set chain_count 16
set total [llength $core_order]
set segments {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend segments [lrange $core_order [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
}
# Move a lockup latch beside a flop of its segment and onto that flop's
# clock leaf, so that its clock wire stays as short as the flop's
proc move_lockup {latch flop} {
  $latch setLocation {*}[$flop getLocation]
  set clock [$latch findITerm CLK]
  $clock disconnect
  $clock connect [[$flop findITerm CLK] getNet]
}

set old_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set lockup [$block findInst scan_lockup_$chain]
  set pin_location [[lindex [lmap iterm [[[$lockup findITerm D] getNet] getITerms] \
    {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getAvgXY]
  lassign $pin_location found pin_x pin_y
  set nearest ""
  foreach index [lsearch -all -not -exact $segments {}] {
    lassign [[lindex $segments $index 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  set segment [lindex $segments $nearest]
  lset segments $nearest {}
  move_lockup $lockup [lindex $segment 0]
  set previous [link_scan_segment [pin_net $lockup Q] $segment old_nets]

  # The axil_clk flops close their chain behind a lockup latch of the core clock
  set axil_lockup [$block findInst scan_lockup_axil_$chain]
  if {$axil_lockup ne "NULL"} {
    set input [$axil_lockup findITerm D]
    if {[$input getNet] ne $previous} {
      lappend old_nets [$input getNet]
      $input disconnect
      $input connect $previous
    }
    move_lockup $axil_lockup [lindex $segment end]
    set previous [link_scan_segment [pin_net $axil_lockup Q] $axil_order old_nets]

    # End the chain behind a lockup latch of the axil_clk flops
    # scan_out's budget counts from the core clock's mean, which the axil
    # tree reaches some 70 ps earlier at FF, so the chain's end took three
    # to five hold cells, and the tile's view then read its output 2.1%
    # early at FF. From a latch open on the low phase the output changes
    # half a cycle later.
    set last [lindex $axil_order end]
    set end_lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup_axil_out_$chain]
    $end_lockup setPlacementStatus PLACED
    [$end_lockup findITerm D] connect $previous
    move_lockup $end_lockup $last
    set previous [odb::dbNet_create $block scan_axil_out_$chain]
    [$end_lockup findITerm Q] connect $previous
  }

  # Move scan_out to the new end of the chain
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {[$bterm getNet] ne $previous} {
    lappend old_nets [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
  }
  puts "scan: chain $chain takes [llength $segment] top flops in tree order[expr {$axil_lockup ne "NULL" ? " and [llength $axil_order] axil_clk flops" : ""}]"
}
remove_unloaded_buffers $old_nets

# Spread the unload FIFO's clock gates over the column
# Each of the twelve entries spans the middle of the column, so the tree
# builder put every entry's gate and root buffer at the same point, and the
# trunks of all twelve trees left it on the same vertical tracks. Each gate
# and its root buffer move to a column of their own across the width.
set gates {}
foreach inst [$block getInsts] {
  if {[string match {*u_fifo.g_entry*u_icg} [$inst getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set index 0
foreach gate $gates {
  set x [expr {round((136.0 + $index * 40.0 / max(1, [llength $gates] - 1)) * $dbu)}]
  lassign [$gate getLocation] old_x y
  $gate setLocation $x $y
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set root [$iterm getInst]
    if {$root ne $gate && [string match BUF* [[$root getMaster] getName]]} {
      $root setLocation $x [expr {$y + round(0.27 * $dbu)}]
    }
  }
  incr index
}
puts "cts: [llength $gates] clock gates of the unload FIFO spread over the column"
join_operand_blocks "clock tree"
detailed_placement
estimate_parasitics -placement

# Count port budgets from the mean clock arrival of the built trees
read_constraints
bar_cells
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_figures $report_dir/5_cts_tree.rpt
report_corner_slack $report_dir/5_cts_before_repair.rpt

# Repair setup at SS, and hold at SS and FF only where it misses by more
# than 10 ps. With both corners loaded the input ports count from one
# register near both means, which stood 11 ps before the mean at FF, and
# the placement estimate put operand stage 1 another 8 ps later than the
# routed wires do, so hold cells set here on near misses stayed after
# routing with 15 to 30 ps to spare. The global route stage takes them.
repair_design_with_scan
repair_timing -setup -setup_margin 10
repair_hold -hold_margin -10 -max_buffer_percent 40

# Keep the operand fences, and put the cells that repair made on their nets
# into them
join_operand_blocks "repair"
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/5_cts_placement.rpt

# Report the tree and the repaired timing
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/5_cts_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/5_cts_skew.rpt
report_clock_figures $report_dir/5_cts_tree.rpt
report_corner_slack $report_dir/5_cts_slack.rpt
report_placed_design $report_dir/5_cts
connect_supplies
check_supplies $report_dir/5_cts_supplies.rpt
save_stage 5_cts
