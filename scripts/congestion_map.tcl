# Routing congestion map

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the technology, the cells, the macros and the placed level
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MAP_LEFS) {
  read_lef $lef
}
read_def $::env(MAP_DEF)

# Route globally with the layers and reserves of the flow's global route
# This is the picture tool's own router on the saved placement, so its map
# shows where the demand lies, while the overflow counts come from the
# flow's own router.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -allow_congestion -congestion_iterations 100

# Draw each area with the congestion heat map over the cells
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing DisplayMin 50
gui::set_heatmap Routing ShowLegend 1
foreach {name area} $::env(MAP_AREAS) {
  save_image -resolution $::env(MAP_RESOLUTION) -area $area \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(MAP_PREFIX)_$name.png
}
