# aksu_luf global placement of the 1,000 MHz grade

# The released script, with the grade's fences in place of the released ones
source flow/grade_source.tcl
source_replacing flow/aksu_luf_global_place.tcl {
  {source flow/aksu_luf_fences.tcl} {source flow/aksu_luf_1000_fences.tcl}
}
