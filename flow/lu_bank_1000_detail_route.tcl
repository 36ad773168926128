# lu_bank detailed route of the 1,000 MHz grade

# Setup keeps 30 ps in hand on the extracted wires, for the reason given in
# the grade's global route script
source flow/grade_source.tcl
source_replacing flow/lu_bank_detail_route.tcl {
  {set ::routed_setup_margin 10} {set ::routed_setup_margin 30}
}
