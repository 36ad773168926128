# lu_bank fill and final checks of the 1,000 MHz grade

# The released script fills the rows with RVT and LVT fillers. Timing repair
# of the grade puts SLVT cells in the rows too, whose implant needs fillers
# of its own threshold voltage.
source flow/grade_source.tcl
source_replacing flow/lu_bank_final.tcl {
  {filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}}
  {filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}}
}
