# Netlist and parasitics of one placed level for flat timing

source flow/common_setup.tcl
set stage $::env(FLAT_STAGE)
set flat_dir $::env(FLAT_DIR)
file mkdir $flat_dir
puts "flat: exporting $level from $stage"
read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Rename any net that carries the name of a port it is not on
# The netlist writer would rename such a net on its own, while the
# parasitics keep the old name, and the two files would then disagree.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$bterm getName]_inner"
    incr renamed
  }
}
puts "flat: $renamed nets renamed"

# Write the netlist and the wire estimates of the placement
estimate_parasitics -placement -spef_file $flat_dir/$level.spef
write_verilog $flat_dir/$level.v
puts "flat: wrote $flat_dir/$level.v and $flat_dir/$level.spef"
