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
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend flops [list $row $key [$inst getName] $inst]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if {$total < $count} {
    error "scan: $total scan flops for $count chains"
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set previous [port_net "scan_in\[$chain\]"]
    for {set index $first} {$index <= $last} {incr index} {
      set inst [lindex $flops $index 3]
      set iterm [$inst findITerm SI]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $previous
      set previous [pin_net $inst QN]
    }

    # Move scan_out off its tie and drive it from the last flop through a
    # buffer of its own, so that the port load stays off the flop's net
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
    puts "scan: chain $chain has [expr {$last - $first + 1}] flops"
  }
}
