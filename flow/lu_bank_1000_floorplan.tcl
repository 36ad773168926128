# lu_bank floorplan of the 1,000 MHz grade

# The grade runs the partition's floorplan script as released, with the core
# of release 1.1 as a fixed figure in place of one sized from the grade's
# own synthesis. One site more or less at 53% utilization would move the
# outline, the top's die and its east pins.
source flow/grade_source.tcl
source_replacing flow/lu_bank_floorplan.tcl {
  {set frozen_core {}} {set frozen_core {129.006 129.060}}
}
