# aksu_luf release 1.2: routing of the changed nets

# The router rips up and moves neighbouring wires even on a routed
# database, so every net that the change leaves alone is made special here,
# its wires copied as special wires, and only the listed nets are routed.
# This session works on a scratch copy read from DEF; the splice step takes
# the listed nets' wiring from it into the edited layout.
source flow/common_setup.tcl
set eco_dir $::env(ECO_DIR)
read_def $eco_dir/eco_edit.def
set block [ord::get_db_block]

set channel [open $eco_dir/eco_nets.txt]
set routed [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set routed $name 1
}
close $channel

# Hold every other net as special wiring
set shape [odb::dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      set x [expr {[$shape xMin] - [$via_box xMin]}]
      set y [expr {[$shape yMin] - [$via_box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring, $boxes shapes"

# Route the changed nets on the lowest layers that reach the clusters.
# Each connection lies within one cluster pitch (about 20 um), which M2 to
# M4 cover with two turns, so M5 and above keep exactly their 1.1 shapes.
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M4 \
  -output_drc $eco_dir/eco_route_drc.rpt \
  -verbose 1

write_def $eco_dir/eco_route.def
