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
# The tile has one VDD and one VSS bump every 40 um each way, VSS 10 um east
# and 20 um north of VDD. The pattern is centred on the die.
set bump_pitch 40.0
set vss_shift {10.0 20.0}
set vdd_column [expr {fmod($die_width / 2 - [lindex $vss_shift 0] / 2, $bump_pitch)}]
set vdd_row [expr {fmod($die_height / 2 - [lindex $vss_shift 1] / 2, $bump_pitch)}]

# Mesh over the die
# VDD and VSS straps alternate every 10 um on M9, so that a VDD strap runs
# under every VDD bump column and a VSS strap under every VSS column, and
# each bump pad lies over a strap of its own net. M8 alternates every 5 um.
# Both take the layers' widest strap of 2 um. With 1.6 um straps and M8 at
# the pitch of M9, VSS dropped 2.77% at the north and south ends of the
# centre column, which lie furthest from the bump rows.
set strap_width 2.0
set m8_pitch 10.0
set m9_pitch 20.0
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing [expr {$m8_pitch / 2 - $strap_width}] -pitch $m8_pitch \
  -offset [expr {fmod($vdd_row, $m8_pitch)}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing [expr {$m9_pitch / 2 - $strap_width}] -pitch $m9_pitch \
  -offset [expr {fmod($vdd_column, $m9_pitch)}] -starts_with POWER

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
