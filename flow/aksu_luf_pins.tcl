# aksu_luf pins

set tech [[ord::get_db] getTech]

# List the supply shapes of a layer near one edge, as spans along the edge
proc supply_spans {layer_name edge} {
  set reach [dbu 2.0]
  set die [$::block getDieArea]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set shapes [$box getViaBoxes]
        } else {
          set shapes [list $box]
        }
        foreach shape $shapes {
          if {[[$shape getTechLayer] getName] ne $layer_name} {
            continue
          }
          switch $edge {
            west  { set near [expr {[$shape xMin] < [$die xMin] + $reach}] }
            east  { set near [expr {[$shape xMax] > [$die xMax] - $reach}] }
            south { set near [expr {[$shape yMin] < [$die yMin] + $reach}] }
            north { set near [expr {[$shape yMax] > [$die yMax] - $reach}] }
          }
          if {!$near} {
            continue
          }
          if {$edge in {west east}} {
            lappend spans [list [$shape yMin] [$shape yMax]]
          } else {
            lappend spans [list [$shape xMin] [$shape xMax]]
          }
        }
      }
    }
  }
  return $spans
}

# List the free tracks of a layer between two points of an edge
# A track is taken only if a minimum-width pin on it keeps one pitch of
# clearance to every supply shape on the same layer.
proc free_tracks {layer_name edge low high} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set pitch [$layer getPitch]
  set spans [supply_spans $layer_name $edge]
  set free {}
  foreach track $tracks {
    if {$track < [dbu $low] || $track > [dbu $high]} {
      continue
    }
    set clear 1
    foreach span $spans {
      lassign $span lo hi
      if {$track > $lo - $pitch && $track < $hi + $pitch} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

# Place a group of pins along one edge, alternating between the layers
# Pin i goes to layer i mod N, on the first free track of that layer at or
# past its even share of the span and past pin i - 1, so that the layers
# alternate in place as well as in order.
proc place_edge_pins {names edge layers low high} {
  set count [llength $names]
  set die [$::block getDieArea]
  foreach layer_name $layers {
    set tracks($layer_name) [free_tracks $layer_name $edge $low $high]
  }
  set step [expr {($high - $low) / $count}]
  set previous -1
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set ideal [dbu [expr {$low + $index * $step}]]
    set track ""
    foreach candidate $tracks($layer_name) {
      if {$candidate >= $ideal && $candidate > $previous} {
        set track $candidate
        break
      }
    }
    if {$track eq ""} {
      error "pins: no free $layer_name track left for $name on the $edge edge before $high um"
    }
    switch $edge {
      west  { set location [list [um [$die xMin]] [um $track]] }
      east  { set location [list [um [$die xMax]] [um $track]] }
      south { set location [list [um $track] [um [$die yMin]]] }
      north { set location [list [um $track] [um [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    set previous $track
    incr index
  }
  puts [format "pins: %d on the %s edge, %s, from %.2f to %.2f um" $count $edge [join $layers /] $low [um $previous]]
}

# List the ports whose names, without a bit index, match the patterns
# Buses come out bit by bit, lowest first, in the order of the patterns.
proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index]} {
        continue
      }
      if {[string match $pattern $base] && [lsearch -exact $names $name] < 0} {
        lappend bits [list $base [expr {$index eq "" ? -1 : $index}] $name]
      }
    }
    if {![llength $bits]} {
      error "pins: no port matches $pattern"
    }
    foreach bit [lsort -index 1 -integer [lsort -index 0 $bits]] {
      lappend names [lindex $bit 2]
    }
  }
  return $names
}

# Panel streams on the west edge
# All 260 stream pins fit the 12 um channel only on two layers, so they
# alternate between M4 and M6. The margin keeps them clear of the partition
# edges above and below.
set pin_margin 0.2
set channel_low [expr {$channel_bottom + $pin_margin}]
set channel_high [expr {$channel_top - $pin_margin}]
set stream_pins [port_bits {ul_valid ul_ready ul_data ld_data ld_valid ld_ready}]
place_edge_pins $stream_pins west {M4 M6} $channel_low $channel_high

# Control pins on the east edge
set control_pins [port_bits {
  axil_aw* axil_w* axil_b* axil_ar* axil_rvalid axil_rready axil_rdata axil_rresp axil_irq
  clk rst_n axil_clk axil_rst_n
  scan_en test_mode scan_in scan_out
}]
place_edge_pins $control_pins east {M4 M6} $channel_low $channel_high

# Operand bus down the centre column
# Bit b enters on the north edge and leaves on the south edge at the same x,
# so the bus runs straight down the column.
# The outer bits stay 1 um clear of the partitions, whose obstructions
# reach their edges on every layer up to M6. A bit right at the edge left
# the router an end-of-line spacing fault to the partition on M6.
set operand_in [port_bits opnd_in]
set operand_out [port_bits opnd_out]
set operand_margin 1.0
place_edge_pins $operand_in north {M5 M7} [expr {$column_left + $operand_margin}] [expr {$column_right - $operand_margin}]
place_edge_pins $operand_out south {M5 M7} [expr {$column_left + $operand_margin}] [expr {$column_right - $operand_margin}]

# Check that every port has a pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
}
