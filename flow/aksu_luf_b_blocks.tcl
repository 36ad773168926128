# aksu_luf operand blocks of revision B

# Operand stages by edge: the port, the stage's registers, the group of the
# block that holds the registers of the pins over the stream buffer, and
# the group of the band that holds the others
set operand_ends {
  north opnd_in {u_opnd.stage1*} operand_north_block operand_north
  south opnd_out {u_opnd.stage2*} operand_south_block operand_south
}

# Find the east edge of the stream buffers
proc buffer_east_edge {block} {
  set edge 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set edge [expr {max($edge, [[$inst getBBox] xMax])}]
    }
  }
  if {!$edge} {
    error "blocks: no stream buffer placed"
  }
  return $edge
}

# List the cells from each operand pin over a buffer, or beside it, to its
# register. Each chain ends on the register and may pass buffers, inverters
# and hold cells on the way.
proc operand_chains {port register_pattern {side over}} {
  set block [ord::get_db_block]
  set edge [buffer_east_edge $block]
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![string match "$port\\\[*" [$bterm getName]]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] placed x y
    if {!$placed} {
      error "blocks: [$bterm getName] has no pin"
    }
    if {($x < $edge) == ($side eq "over")} {
      lappend chains [operand_chain $bterm $register_pattern]
    }
  }
  return $chains
}

# Follow one pin through single cells to its register
proc operand_chain {bterm register_pattern} {
  set chain {}
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      error "blocks: [$bterm getName] reaches [llength $next] cells on net [$net getName], not one"
    }
    set inst [[lindex $next 0] getInst]
    lappend chain $inst
    if {[string match $register_pattern [string map {\\ {}} [$inst getName]]]} {
      return $chain
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      error "blocks: [$bterm getName] reaches [$inst getName] of [[$inst getMaster] getName] before its register"
    }
    set far {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && ($input ? [$iterm isOutputSignal] : [$iterm isInputSignal])} {
        lappend far $iterm
      }
    }
    if {[llength $far] != 1} {
      error "blocks: [$inst getName] has [llength $far] signal pins on the far side"
    }
    set net [[lindex $far 0] getNet]
  }
}

# Registers of the pins over the buffer at one end
proc block_registers {port register_pattern} {
  lmap chain [operand_chains $port $register_pattern] {lindex $chain end}
}

# Put into each fence the cells that later steps made on its nets
# A fence keeps out every cell of no group, so a buffer, hold cell or clock
# leaf buffer that joins none would be legalized outside it: south of a
# block or east across the strap whose crossing the block is there to
# spare, or across a band's inner edge. Cells on the path between a pin and
# its register join the register's fence and move onto the register, since
# repair places them at the pin; hold cells and clock buffers whose loads
# are all in a fence join it too. This runs before each legalization.
proc join_operand_blocks {step} {
  set block [ord::get_db_block]
  foreach {edge port pattern block_name band_name} $::operand_ends {
    foreach group_name [list $block_name $band_name] side {over beside} {
      set group [$block findGroup $group_name]
      if {$group eq "NULL"} {
        continue
      }
      set members [dict create]
      foreach inst [$group getInsts] {
        dict set members [$inst getName] 1
      }
      set joined 0

      # Cells between each pin and its register
      set moved 0
      foreach chain [operand_chains $port $pattern $side] {
        set register [lindex $chain end]
        foreach inst [lrange $chain 0 end-1] {
          if {![dict exists $members [$inst getName]] && [$inst getGroup] eq "NULL"} {
            $group addInst $inst
            dict set members [$inst getName] 1
            incr joined
          }
          if {[$inst getGroup] eq $group && ![$inst isFixed]} {
            $inst setLocation {*}[$register getLocation]
            incr moved
          }
        }
      }

      # Hold cells and clock buffers whose loads are all in the fence, leaf
      # buffers first
      set changed 1
      while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
          set master [[$inst getMaster] getName]
          if {[dict exists $members [$inst getName]] || [$inst getGroup] ne "NULL" || [$inst isFixed]
              || ![regexp {^(BUF|HB)} $master]} {
            continue
          }
          set output [$inst findITerm Y]
          if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]]} {
            continue
          }
          set loads 0
          set inside 1
          set clocks 1
          foreach iterm [[$output getNet] getITerms] {
            if {[$iterm getInst] eq $inst || [$iterm getIoType] ne "INPUT"} {
              continue
            }
            incr loads
            set load [$iterm getInst]
            if {![dict exists $members [$load getName]]} {
              set inside 0
            }
            if {[[$iterm getMTerm] getName] ne "CLK" && !([string match BUF* [[$load getMaster] getName]]
                && [dict exists $members [$load getName]] && [[[$load findITerm Y] getNet] getSigType] eq "CLOCK")} {
              set clocks 0
            }
          }
          if {$loads && $inside && ($clocks || [string match HB* $master])} {
            $group addInst $inst
            dict set members [$inst getName] 1
            incr joined
            set changed 1
          }
        }
      }
      puts "blocks: $step, $joined cells joined $group_name and $moved moved onto their registers, [dict size $members] in all"
    }
  }
}
