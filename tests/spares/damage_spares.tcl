# Damaged copy of a level's spare cells

source flow/common_setup.tcl
read_db $build_dir/8_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the first cluster of the record
set channel [open $build_dir/spare_cells.tsv]
set text [read $channel]
close $channel
if {![regexp -line {^(spare_\d+_\d+)_tielo\t} $text -> prefix]} {
  error "damage: no cluster in the record"
}

# Lift dont_touch from the cells to damage, which else refuse the edits
foreach kind {inv1 nand0 nor0 mux} {
  [$block findInst ${prefix}_$kind] setDoNotTouch 0
}
[$block findNet ${prefix}_low] setDoNotTouch 0

# Remove an inverter
odb::dbInst_destroy [$block findInst ${prefix}_inv1]
puts "damage: removed ${prefix}_inv1"

# Give a NAND gate a larger size
[$block findInst ${prefix}_nand0] swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_R]
puts "damage: resized ${prefix}_nand0"

# Move a NOR gate by 5 um
set inst [$block findInst ${prefix}_nor0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round(5.0 * $dbu)}] $y
puts "damage: moved ${prefix}_nor0"

# Take an input of the mux off its tie
[[$block findInst ${prefix}_mux] findITerm A1] disconnect
puts "damage: opened ${prefix}_mux/A1"

write_db $::env(SPARE_DB)
