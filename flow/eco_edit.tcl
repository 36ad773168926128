# aksu_luf release 1.2: netlist change on the spare cells

# The routed top of release 1.1 is edited in place: spare cells get their
# inputs and outputs, the register file's read data takes the new values,
# and the new flop joins a scan chain. No cell is added, moved or resized.
# Every net whose pins change loses its wires and is listed for the router.
set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set touched {}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[instance $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc touch {net} {
  if {[lsearch -exact $::touched [$net getName]] < 0} {
    lappend ::touched [$net getName]
  }
}

# Move a pin to a net, and mark both nets for routing
proc wire_pin {inst_name pin net} {
  set inst [instance $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Registers that the change reads and writes
set phase0 "u_sequencer.phase\[0\]\$_DFFE_PP_"
set phase1 "u_sequencer.phase\[1\]\$_DFFE_PP_"
set end_pulse "u_sequencer.done_pulse\[1\]\$_DFF_P_"
set rdata0 "u_regfile.rdata_q\[0\]\$_DFFE_PP_"
set rdata1 "u_regfile.rdata_q\[1\]\$_DFFE_PP_"
set rdata5 "u_regfile.rdata_q\[5\]\$_DFFE_PP_"
set rdata11 "u_regfile.rdata_q\[11\]\$_DFFE_PP_"
set rdata30 "u_regfile.rdata_q\[30\]\$_DFFE_PP_"

# The scan flops hold the complement on QN
set phase0_n [pin_net $phase0 QN]
set phase1_n [pin_net $phase1 QN]
set end_pulse_n [pin_net $end_pulse QN]

# Find the idle decode, the AND of both complemented phase bits
set idle ""
foreach iterm [$phase0_n getITerms] {
  set inst [$iterm getInst]
  if {![string match "AND2x*" [[$inst getMaster] getName]]} {
    continue
  }
  set inputs {}
  foreach pin {A B} {
    lappend inputs [[[$inst findITerm $pin] getNet] getName]
  }
  if {[lsort $inputs] eq [lsort [list [$phase0_n getName] [$phase1_n getName]]]} {
    set idle [[$inst findITerm Y] getNet]
  }
}
if {$idle eq ""} {
  error "eco: no idle decode on the phase register"
}
set busy ""
foreach iterm [$idle getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match "INVx*" [[$inst getMaster] getName]]} {
    set busy [[$inst findITerm Y] getNet]
  }
}
if {$busy eq ""} {
  error "eco: no inverter on the idle decode"
}

# Find the read decodes. ID bit 30 is the only 1 in bits 30:12 of any
# register, so the D of rdata_q[30] is the ID decode. STATUS bits 11:8 are
# the banks' busy outputs, so the D of rdata_q[11] is the STATUS decode
# ANDed with the busy output of u_bank3.
set id_read [pin_net $rdata30 D]
set status_gate [driver_of [pin_net $rdata11 D]]
if {![string match "AND2x*" [[$status_gate getMaster] getName]]} {
  error "eco: rdata_q\[11\] is not driven by an AND2"
}
set status_read ""
foreach pin {A B} {
  set net [[$status_gate findITerm $pin] getNet]
  set from_bank 0
  foreach bterm_iterm [$net getITerms] {
    if {[$bterm_iterm isOutputSignal] && [string match "u_bank*" [[$bterm_iterm getInst] getName]]} {
      set from_bank 1
    }
  }
  if {!$from_bank} {
    set status_read $net
  }
}
if {$status_read eq ""} {
  error "eco: no STATUS decode at rdata_q\[11\]"
}

# Spare clusters beside the sequencer and beside the read data registers
set cluster_state spare_2_5
set cluster_read spare_2_6

# Take the core reset from the buffer net of its tree whose box grows least
# with the cluster's inverter, the one with fewer loads on a tie
set reset_gate ""
foreach iterm [[pin_net "u_core_reset.u_sync.stage2\$_DFF_P_" QN] getITerms] {
  set inst [$iterm getInst]
  if {[string match "AND2x*" [[$inst getMaster] getName]]} {
    set reset_gate $inst
  }
}
if {$reset_gate eq ""} {
  error "eco: no reset gate after the core reset synchronizer"
}
set reset_nets {}
set pending [list [[$reset_gate findITerm Y] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend reset_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
lassign [center [instance ${cluster_state}_nor1]] spare_x spare_y
set reset_active ""
foreach net $reset_nets {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set before [expr {($x1 - $x0) + ($y1 - $y0)}]
  set after [expr {(max($x1, $spare_x) - min($x0, $spare_x)) + (max($y1, $spare_y) - min($y0, $spare_y))}]
  set cost [list [expr {$after - $before}] [llength [$net getITerms]]]
  if {$reset_active eq "" || [lindex $cost 0] < [lindex $best 0] ||
      ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
    set reset_active $net
    set best $cost
  }
}

# Find the scan link to cut: a flop on the spare flop's clock leaf whose
# scan input comes from another flop of that leaf, nearest the spare flop
set spare_flop ${cluster_state}_flop
set leaf [pin_net $spare_flop CLK]
lassign [center [instance $spare_flop]] flop_x flop_y
set link ""
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if {$inst eq [instance $spare_flop] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set scan_net [[$inst findITerm SI] getNet]
  if {$scan_net eq "NULL"} {
    continue
  }
  set source [driver_of $scan_net]
  set source_clock [$source findITerm CLK]
  if {$source_clock eq "NULL" || [$source_clock getNet] ne $leaf} {
    continue
  }
  lassign [center $inst] x y
  lassign [center $source] sx sy
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y) + abs($sx - $flop_x) + abs($sy - $flop_y)}]
  if {$link eq "" || $distance < [lindex $link 0]} {
    set link [list $distance [$inst getName] $scan_net]
  }
}
if {$link eq ""} {
  error "eco: no scan link on [$leaf getName]"
}
lassign $link link_distance link_sink link_net
puts [format "eco: scan link %s -> %s cut, %.2f um of span" [[driver_of $link_net] getName] $link_sink \
  [expr {$link_distance / double([$block getDbUnitsPerMicron])}]]
set scan_enable [pin_net $link_sink SE]

# Lift dont_touch off the cells and tie nets that change
foreach cluster [list $cluster_state $cluster_read] {
  foreach inst [$block getInsts] {
    if {[string match "${cluster}_*" [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  foreach kind {low high} {
    [$block findNet ${cluster}_$kind] setDoNotTouch 0
  }
}

# FACTORED: set by the end pulse, held outside the load and factor phases,
# cleared by the core reset. The phase register's outputs lead the
# sequencer's longest paths, so they take one gate load in the cluster next
# to them, and the hold term reads the idle decode through its inverter.
set unload [new_net eco_unload]
wire_pin ${cluster_state}_nor0 A $phase0_n
wire_pin ${cluster_state}_nor0 B $phase1_n
wire_pin ${cluster_state}_nor0 Y $unload

set unload_n [new_net eco_unload_n]
wire_pin ${cluster_state}_inv0 A $unload
wire_pin ${cluster_state}_inv0 Y $unload_n

# The AO22 gives the complement of the hold term, the high tie on B2
set factored_q_n [new_net eco_factored_q_n]
set held_n [new_net eco_held_n]
wire_pin ${cluster_state}_mux A1 $busy
wire_pin ${cluster_state}_mux A2 $unload_n
wire_pin ${cluster_state}_mux B1 $factored_q_n
wire_pin ${cluster_state}_mux B2 [$block findNet ${cluster_state}_high]
wire_pin ${cluster_state}_mux Y $held_n

set factored [new_net eco_factored]
wire_pin ${cluster_state}_nand0 A $end_pulse_n
wire_pin ${cluster_state}_nand0 B $held_n
wire_pin ${cluster_state}_nand0 Y $factored

set factored_n [new_net eco_factored_n]
wire_pin ${cluster_state}_inv1 A $factored
wire_pin ${cluster_state}_inv1 Y $factored_n

set factored_d [new_net eco_factored_d]
wire_pin ${cluster_state}_nor1 A $factored_n
wire_pin ${cluster_state}_nor1 B $reset_active
wire_pin ${cluster_state}_nor1 Y $factored_d

wire_pin $spare_flop D $factored_d
wire_pin $spare_flop QN $factored_q_n

# Put the flop into the scan link
wire_pin $spare_flop SI $link_net
wire_pin $spare_flop SE $scan_enable
wire_pin $link_sink SI $factored_q_n

# STATUS bit 5 and ID bits 1:0 of the read data
set rdata0_d [pin_net $rdata0 D]
set rdata1_d [pin_net $rdata1 D]
set rdata5_d [pin_net $rdata5 D]

set rdata0_n [new_net eco_rdata0_n]
wire_pin ${cluster_read}_inv0 A $rdata0_d
wire_pin ${cluster_read}_inv0 Y $rdata0_n
set rdata0_new [new_net eco_rdata0]
wire_pin ${cluster_read}_nor0 A $rdata0_n
wire_pin ${cluster_read}_nor0 B $id_read
wire_pin ${cluster_read}_nor0 Y $rdata0_new
wire_pin $rdata0 D $rdata0_new

set rdata1_n [new_net eco_rdata1_n]
wire_pin ${cluster_read}_nor1 A $rdata1_d
wire_pin ${cluster_read}_nor1 B $id_read
wire_pin ${cluster_read}_nor1 Y $rdata1_n
set rdata1_new [new_net eco_rdata1]
wire_pin ${cluster_read}_inv1 A $rdata1_n
wire_pin ${cluster_read}_inv1 Y $rdata1_new
wire_pin $rdata1 D $rdata1_new

set rdata5_new [new_net eco_rdata5]
wire_pin ${cluster_read}_mux A1 $rdata5_d
wire_pin ${cluster_read}_mux A2 [$block findNet ${cluster_read}_high]
wire_pin ${cluster_read}_mux B1 $status_read
wire_pin ${cluster_read}_mux B2 $factored
wire_pin ${cluster_read}_mux Y $rdata5_new
wire_pin $rdata5 D $rdata5_new

# Keep the cells that the change leaves unused under dont_touch
foreach cluster [list $cluster_state $cluster_read] {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "${cluster}_*" $name]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match "spare_*" [[$iterm getNet] getName]]} {
        set used 1
      }
    }
    if {!$used && ![string match "*_flop" $name]} {
      $inst setDoNotTouch 1
    }
  }
}

# Take the wires off every touched net
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $eco_dir/eco_nets.txt w]
foreach name [lsort $touched] {
  puts $channel $name
}
close $channel
puts "eco: [llength $touched] nets to route"
puts "eco: reset taken from [$reset_active getName], busy from [$busy getName], STATUS decode [$status_read getName], ID decode [$id_read getName]"

write_db $eco_dir/eco_edit.odb
write_def $eco_dir/eco_edit.def
