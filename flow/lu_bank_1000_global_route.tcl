# lu_bank global route of the 1,000 MHz grade

# Sign-off counts the port budgets from a reference register whose late
# clock arrival lay 12 ps after the layout's, and its extraction added
# 7 ps, so the grade's first routed partition met setup in the layout at
# +10.8 ps and missed it at sign-off by 8.7 ps on xin_data inputs. The
# grade keeps 30 ps in hand on the routed estimates.
source flow/grade_source.tcl
source_replacing flow/lu_bank_global_route.tcl {
  {repair_timing -setup -setup_margin 10} {repair_timing -setup -setup_margin 30}
}
