# lu_bank floorplan

source flow/common_setup.tcl

# Read the netlist
read_verilog $build_dir/synth.v
link_design $level
read_constraints
bar_cells
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the netlist's area, counting each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: %d macros of %.0f um2, cells of %.0f um2 after scan" [llength $macros] $macro_area $cell_area]

# The core is fixed at RTL freeze from 53% utilization of the frozen
# netlist (specification, section Outline), as width and height in um. Both
# grades read it here, so that the outline, and with it the top's die and
# east pins, stay whatever synthesis returns.
set frozen_core {129.006 129.060}
set site_width 0.054
set row_height 0.270
lassign $frozen_core core_width core_height
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height / 2) * 2 * $row_height}]
puts [format "floorplan: the netlist fills %.1f%% of the frozen core" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Keep a margin of two rows between core and die
set margin [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# SRAM array geometry
set sram_master [[lindex $macros 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set pin_channel 10.0
set routing_channel 16.0
set core_left $margin
set core_top [expr {$margin + $core_height}]
set array_width [expr {4 * $sram_width + 2 * $pin_channel}]
set array_height [expr {2 * $sram_height + $routing_channel}]
if {$array_width > 0.75 * $core_width || $array_height > 0.85 * $core_height} {
  error "floorplan: SRAM array of $array_width x $array_height um leaves no room in the core"
}

# Place the SRAMs in the north-west corner as two rows of two facing pairs.
# The left macro of each pair is mirrored so that both face their pins
# across the pin channel, and the rows leave a routing channel between them.
# Rows sit on the M4 track pitch so that the macro pins lie on tracks, and
# columns on the site grid so that the cut rows end cleanly.
set track_pitch 0.048
proc snap {value pitch direction} {
  expr {$direction eq "up" ? ceil($value / $pitch - 1e-6) * $pitch : floor($value / $pitch + 1e-6) * $pitch}
}
set macros [lmap name [lsort -dictionary [lmap inst $macros {$inst getName}]] {$block findInst $name}]
set upper_y [snap [expr {$core_top - $sram_height}] $track_pitch down]
set lower_y [snap [expr {$upper_y - $routing_channel - $sram_height}] $track_pitch down]
set column_x {}
set x 0.0
foreach pair {0 1} {
  lappend column_x $x
  set x [snap [expr {$x + $sram_width + $pin_channel}] $site_width up]
  lappend column_x $x

  # Leave at least one site between the backs of two pairs. Snapped alone,
  # the gap came to 20 nm, which breaks M4 spacing between the macros'
  # obstructions.
  set x [snap [expr {$x + $sram_width + $site_width}] $site_width up]
}
set slot 0
foreach row_y [list $lower_y $upper_y] {
  foreach offset $column_x orientation {MY R0 MY R0} {
    set inst [lindex $macros $slot]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_left + $offset}] $row_y] -orientation $orientation -exact
    incr slot
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  $inst setPlacementStatus FIRM
}

# Keep cells out of the pin channels and the routing channel. The pin
# channels lose their rows to the tap halo below, and the routing channel
# takes a soft blockage so that only repair buffers may enter it.
set array_right [expr {$core_left + [lindex $column_x 3] + $sram_width}]
set halo_x [expr {$pin_channel / 2}]
set halo_y 2.0
set channel_blockage [odb::dbBlockage_create $block \
  [expr {round($core_left * $dbu)}] [expr {round(($lower_y + $sram_height) * $dbu)}] \
  [expr {round(($array_right + $halo_x) * $dbu)}] [expr {round($upper_y * $dbu)}]]
$channel_blockage setSoft

# Place the ports on the east edge next to the south-east corner, one group
# for each interface, from the crossbar output at the corner northwards
set port_groups {
  {xout_*}
  {cand_*}
  {sts_*}
  {clk rst_n}
  {cmd_*}
  {piv_*}
  {xin_*}
  {scan_en test_mode scan_in* scan_out*}
}
set pin_pitch [expr {2 * $track_pitch}]
set group_gap 0.48
set pin_x $die_width
set pin_y [expr {$margin + 1.0}]
set placed {}
foreach group $port_groups {
  set names {}
  foreach pattern $group {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  if {![llength $names]} {
    error "floorplan: no port matches $group"
  }
  foreach name [lsort -dictionary $names] {
    set pin_y [expr {[snap [expr {$pin_y - 0.012}] $track_pitch up] + 0.012}]
    place_pin -pin_name $name -layer M4 -location [list $pin_x $pin_y] -force_to_die_boundary
    lappend placed $name
    set pin_y [expr {$pin_y + $pin_pitch}]
  }
  set pin_y [expr {$pin_y + $group_gap}]
}
puts [format "floorplan: ports span %.2f um of the east edge" [expr {$pin_y - $margin}]]
if {[llength $placed] != [llength [lsort -unique $placed]] || [llength $placed] != [llength [get_ports *]]} {
  error "floorplan: the port groups do not cover every port exactly once"
}
if {$pin_y - $margin > 40.0} {
  error "floorplan: ports do not fit within 40 um of the corner"
}

# Place taps and end caps, with rows cut around the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Build the power grid with rails on M1 and M2, straps on M5 and M6 and pins
# on M6
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Lay the straps at half the platform's pitch, because static drop at the
# platform's pitch read 3.9% in the FMA clusters against the partition's
# share of 0.5%. Offset the M5 straps to the middle of their pitch, since at
# the platform's offset some straddle a macro edge, where no via to the M4
# supply pins fits.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAM supply pins on M4 to the M5 straps above them
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# Route signals on M2 to M5, clocks from M4
set_routing_layers -signal M2-M5 -clock M4-M5

# Check the floorplan
source flow/common_checks.tcl
check_constraints $report_dir/1_floorplan_constraints.rpt
check_macros $report_dir/1_floorplan_macros.rpt
check_supplies $report_dir/1_floorplan_supplies.rpt -floorplanning
save_stage 1_floorplan
