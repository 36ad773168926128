# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)

# Read the technology, the cells and the macros of the level
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $def_file

# Draw the layout without the supply grid, and without the signal and
# clock wires where PICTURE_CELLS asks for the cells to be seen
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_CELLS)] && $::env(PICTURE_CELLS)} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $image_file
