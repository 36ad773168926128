# aksu_luf power grid

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top
# The rails rise straight to the M7 straps, so the top draws no strap on M4,
# M5 or M6. That keeps the side channels free of supply straps on the stream
# layers M4 and M6, and leaves M5 to the operand bus.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -starts_with POWER

# Bumps
# The tile has one VDD and one VSS bump every 40 um each way. Both rails
# share each bump row, VSS 20 um west of VDD, so that every rail has a row
# 16 um inside the north and the south edge. The rows and columns are
# centred on the die, and VSS takes the outer columns.
set bump_pitch 40.0
set vss_shift {-20.0 0.0}
set vdd_column [expr {fmod($die_width / 2 - $bump_pitch / 2, $bump_pitch) + $bump_pitch / 2}]
set vdd_row [expr {fmod($die_height / 2, $bump_pitch)}]
if {$vdd_row < 8.0} {
  set vdd_row [expr {$vdd_row + $bump_pitch / 2}]
}

# Mesh over the die
# Each bump column has two M9 straps of its own net, 5 um either side of
# it, so that the pairs alternate VDD and VSS every 20 um and each 16 um
# pad lies over both straps of its net. M8 alternates every 5 um. Both take
# the layers' widest strap of 2 um.
set strap_width 2.0
set m8_pitch 10.0
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing [expr {$m8_pitch / 2 - $strap_width}] -pitch $m8_pitch \
  -offset [expr {fmod($vdd_row, $m8_pitch)}] -starts_with POWER
foreach net {VDD VSS} column [list $vdd_column [expr {$vdd_column + [lindex $vss_shift 0]}]] {
  foreach side {-5.0 5.0} {
    set centre [expr {fmod($column + $side + 2 * $bump_pitch, $bump_pitch)}]
    add_pdn_stripe -grid top -layer M9 -nets $net -width $strap_width -pitch $bump_pitch -offset $centre
  }
}

# Vias of the top grid
# The cut pitches keep the V6 and V8 arrays at the spacing that the rule
# deck asks for, which the default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are M6 straps, which the M7 straps cross.
define_pdn_grid -name partitions -macro -cells lu_bank -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08

# Stream buffers
# Their supply pins are M4 bars across the macro, joined to the M7 straps
# through stacked vias.
define_pdn_grid -name buffers -macro -cells fakeram_256x128 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid buffers -layers {M4 M7} -cut_pitch 0.08

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

# Write the bump feed points for the drop analysis
source flow/aksu_luf_bumps.tcl
