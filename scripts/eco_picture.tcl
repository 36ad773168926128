# Picture of a metal change: the rerouted nets alone over the cells

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Take the wires off every other net
set channel [open $::env(PICTURE_NETS)]
set kept [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set kept $name 1
}
close $channel
set shown 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $kept [$net getName]]} {
    incr shown
  } else {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$shown == 0} {
  error "picture: none of the listed nets is routed"
}
puts "picture: $shown nets drawn"

# Draw the area without the supply grid and the cells' own first metal
save_image -resolution $::env(PICTURE_RESOLUTION) -area $::env(PICTURE_AREA) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/V1 false} $::env(PICTURE_PNG)
