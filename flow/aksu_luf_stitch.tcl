# aksu_luf scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set band_height 10.0
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

# Order a list of flop instances in a snake over horizontal bands, from
# the north edge down, so that the first eight chains, which end in the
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
    lassign [[lindex $core_flops [expr {$chain * $total / $chain_count}]] getLocation] x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set axil_chain $chain
    }
  }
}

# Link each chain
# Top chain c runs from scan_in[c] through a segment of top flops and a
# lockup latch into chain c mod 4 of partition c div 4, whose scan_out
# drives scan_out[c]. The flops on axil_clk head the chain whose segment
# starts nearest to them, behind a lockup latch of their own.
set core_clock [port_net clk]
set axil_clock [port_net axil_clk]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bank [$block findInst u_bank[expr {$chain / 4}]]
  set bank_chain [expr {$chain % 4}]

  # Take the partition's chain input off the scan_in port
  set bank_in [$bank findITerm "scan_in\[$bank_chain\]"]
  if {[$bank_in getNet] ne "NULL"} {
    $bank_in disconnect
  }

  # Link the segment of top flops
  set previous [port_net "scan_in\[$chain\]"]
  set segment [lrange $core_flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  if {$chain == $axil_chain} {
    foreach inst $axil_flops {
      [$inst findITerm SI] connect $previous
      set previous [pin_net $inst QN]
    }
    set previous [add_lockup scan_lockup_axil_$chain $previous $axil_clock [lindex $axil_flops end]]
  }
  foreach inst $segment {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $previous
    set previous [pin_net $inst QN]
  }

  # Cross into the partition behind a lockup latch
  set previous [add_lockup scan_lockup_$chain $previous $core_clock [lindex $segment end]]
  $bank_in connect $previous

  # Move scan_out off its tie and onto the partition's chain output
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
  $bterm connect [pin_net $bank "scan_out\[$bank_chain\]"]
  set extra [expr {$chain == $axil_chain ? " and [llength $axil_flops] axil_clk flops" : ""}]
  puts "scan: chain $chain has [llength $segment] top flops$extra, then [$bank getName] chain $bank_chain"
}
connect_supplies
