# aksu_luf scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set band_height 10.0
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

# Order a list of flop instances in a snake over horizontal bands, from
# the north edge down, so that the first eight chains, which begin in the
# northern partitions, take the northern flops
proc snake_order {flops} {
  set band [expr {round($::band_height * $::dbu)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Put a lockup latch behind the net of a launching flop, clocked by that
# flop's clock, and return the latch's output net
proc add_lockup {name from_net clock_net near} {
  set latch [odb::dbInst_create $::block $::lockup_master $name]
  [$latch findITerm D] connect $from_net
  [$latch findITerm CLK] connect $clock_net
  lassign [$near getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return [pin_net $latch Q]
}

# Follow a net back through buffers to the net that feeds them
proc buffered_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Sort the scan flops by clock
# The timer writes bus indexes without the escapes that the database keeps,
# so names are compared with the escapes taken out.
set axil_names [lmap register [all_registers -clock axil_clk -cells] {string map {\\ {}} [get_full_name $register]}]
set core_flops {}
set axil_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string map {\\ {}} [$inst getName]] in $axil_names} {
    lappend axil_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set core_flops [snake_order $core_flops]
set axil_flops [snake_order $axil_flops]
puts "scan: [llength $core_flops] top flops on core_clk, [llength $axil_flops] on axil_clk"

# Choose the chain that takes the axil_clk flops
set total [llength $core_flops]
set sum_x 0
set sum_y 0
foreach inst $axil_flops {
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set axil_chain -1
if {[llength $axil_flops]} {
  set centre_x [expr {$sum_x / [llength $axil_flops]}]
  set centre_y [expr {$sum_y / [llength $axil_flops]}]
  set nearest inf
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [[lindex $core_flops [expr {($chain + 1) * $total / $chain_count - 1}]] getLocation] x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set axil_chain $chain
    }
  }
}

# Link each chain
# Top chain c enters chain c mod 4 of partition c div 4 straight from
# scan_in[c], as the RTL connects them, so that every partition input stays
# as the RTL has it in functional mode. From the partition's scan_out it
# runs through a lockup latch and a segment of top flops to scan_out[c].
# The flops on axil_clk close the chain whose segment ends nearest to them,
# behind a lockup latch of the core clock.
set core_clock [port_net clk]
set axil_clock [port_net axil_clk]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bank [$block findInst u_bank[expr {$chain / 4}]]
  set bank_chain [expr {$chain % 4}]
  set bank_in [$bank findITerm "scan_in\[$bank_chain\]"]
  if {[buffered_source [$bank_in getNet]] ne [port_net "scan_in\[$chain\]"]} {
    error "scan: [$bank getName] scan_in\[$bank_chain\] does not come from scan_in\[$chain\]"
  }

  # Leave the partition behind a lockup latch
  set segment [lrange $core_flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  set previous [add_lockup scan_lockup_$chain [pin_net $bank "scan_out\[$bank_chain\]"] $core_clock [lindex $segment 0]]

  # Link the segment of top flops
  foreach inst $segment {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $previous
    set previous [pin_net $inst QN]
  }
  if {$chain == $axil_chain} {
    set previous [add_lockup scan_lockup_axil_$chain $previous $core_clock [lindex $segment end]]
    foreach inst $axil_flops {
      set iterm [$inst findITerm SI]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $previous
      set previous [pin_net $inst QN]
    }
  }

  # Move scan_out off its tie and onto the end of the chain
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $previous
  set extra [expr {$chain == $axil_chain ? " and [llength $axil_flops] axil_clk flops" : ""}]
  puts "scan: chain $chain has [$bank getName] chain $bank_chain, then [llength $segment] top flops$extra"
}
connect_supplies
