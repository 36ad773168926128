# Scan insertion by database edits

# Name the scan twin of a flop master, or nothing for a cell without one
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    return SDFLx${size}_ASAP7_75t_$vt
  }
  return ""
}

# Find the net of a port, making one where the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find the net on a pin, making one where the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Is a master a flop or latch of the kit
proc is_register_master {name} {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $name
}

# Replace every flop whose name does not match keep_pattern by its scan twin
# at the same place. The database has no master swap between cells with
# different pins, so each flop is rebuilt under its own name.
proc swap_scan_flops {{keep_pattern {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_register_master $master_name] || [string match SDF* $master_name]} {
      continue
    }
    set name [$inst getName]
    set twin [scan_twin $master_name]
    if {($keep_pattern ne "" && [string match $keep_pattern $name]) || $twin eq ""} {
      lappend kept "$name $master_name"
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr swapped
  }

  # Give every clock gate its test enable
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm SE]
      if {[$iterm getNet] ne $scan_enable} {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $scan_enable
        incr gates
      }
    }
  }
  puts "scan: $swapped flops swapped, $gates clock gates joined to scan_en, [llength $kept] registers kept"
  return $kept
}

# List the registers that are not scan flops
proc non_scan_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[is_register_master $master_name] && ![string match SDF* $master_name]} {
      lappend found "[$inst getName] $master_name"
    }
  }
  return $found
}

# Stitch the scan flops into chains by location. The flops are ordered in a
# snake over horizontal bands, so that each link is short, and the order is
# cut into equal chains from scan_in[c] to scan_out[c].
proc stitch_scan_chains {count band_height buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_height * $dbu)}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_chain_flop $inst]} {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend flops [list $row $key [$inst getName] $inst]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  link_scan_chains [lmap entry $flops {lindex $entry 3}] $count $buffer_master
}

# Is an instance a scan flop that belongs on a chain
proc is_chain_flop {inst} {
  expr {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

# Link a list of flops into the scan path behind a net, and return the net
# of the last flop's output. The nets that the scan inputs leave are
# returned in the list named by old_nets.
proc link_scan_segment {previous flops old_nets_name} {
  upvar $old_nets_name old_nets
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {$old eq $previous} {
        set previous [pin_net $inst QN]
        continue
      }
      $iterm disconnect
      lappend old_nets $old
    }
    $iterm connect $previous
    set previous [pin_net $inst QN]
  }
  return $previous
}

# Name the flop of a list nearest to a port
proc nearest_flop {flops port_name} {
  set box [[[ord::get_db_block] findBTerm $port_name] getBBox]
  set ::tree_position [list [$box xMin] [$box yMin]]
  nearest_to_position $flops
}

# Cut an ordered list of flops into equal chains from scan_in[c] to
# scan_out[c], each port driven through a buffer of its own. With
# port_ends set, each chain begins and ends at the flops nearest its ports,
# so that the port paths stay short whatever the order puts at the cuts.
proc link_scan_chains {flops count buffer_master {port_ends 0}} {
  set block [ord::get_db_block]
  set ends {}
  if {$port_ends} {
    for {set chain 0} {$chain < $count} {incr chain} {
      foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set inst [nearest_flop $flops $port]
        set flops [lsearch -all -inline -not -exact $flops $inst]
        lappend ends $inst
      }
    }
  }
  set total [llength $flops]
  if {$total < $count} {
    error "scan: $total scan flops for $count chains"
  }
  set old_nets {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set segment [lrange $flops $first $last]
    if {$port_ends} {
      set segment [concat [lindex $ends [expr {2 * $chain}]] $segment [lindex $ends [expr {2 * $chain + 1}]]]
    }
    set previous [link_scan_segment [port_net "scan_in\[$chain\]"] $segment old_nets]

    # Drive scan_out from the last flop through a buffer of its own, so that
    # the port load stays off the flop's net
    set buffer [$block findInst scan_out_buffer_$chain]
    if {$buffer ne "NULL"} {
      set input [$buffer findITerm A]
      if {[$input getNet] ne $previous} {
        lappend old_nets [$input getNet]
        $input disconnect
        $input connect $previous
      }
      puts "scan: chain $chain has [llength $segment] flops"
      continue
    }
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
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    set out [odb::dbNet_create $block scan_out_net_$chain]
    [$buffer findITerm Y] connect $out
    $bterm connect $out
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {[$core xMax] - [[$buffer getMaster] getWidth]}] [$pin yMin]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $segment] flops"
  }
  remove_unloaded_buffers $old_nets
}

# Remove the buffers and inverters that a relinked scan path leaves without
# loads, and then those behind them
proc remove_unloaded_buffers {nets} {
  set removed 0
  set queue [lsort -unique $nets]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend queue $input
    }
  }
  puts "scan: $removed buffers left without loads removed"
}

# Order the scan flops below a clock net by their place in the tree: a
# walk from the root that takes each net's flops in a short path and then
# its branches, nearest first. Neighbours in this order share a leaf, or a
# parent whose common clock path the timer takes off the hold check, so a
# scan link between them needs no hold cell.
proc clock_tree_order {root_net} {
  set ::tree_order {}
  set ::tree_position [list 0 0]
  tree_visit $root_net
  return $::tree_order
}

proc nearest_to_position {insts} {
  lassign $::tree_position x0 y0
  set best ""
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc tree_visit {net} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_chain_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
      lappend branches $inst
    }
  }
  while {[llength $flops]} {
    set inst [nearest_to_position $flops]
    set flops [lsearch -all -inline -not -exact $flops $inst]
    lappend ::tree_order $inst
    set ::tree_position [$inst getLocation]
  }
  while {[llength $branches]} {
    set inst [nearest_to_position $branches]
    set branches [lsearch -all -inline -not -exact $branches $inst]
    set ::tree_position [$inst getLocation]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        tree_visit [$iterm getNet]
      }
    }
  }
}
