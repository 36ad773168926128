# Layout timing aimed at sign-off

# Have every step time as the sign-off timer reads the slow corner, on top
# of the derates of the constraints. The port delays are fixed budgets, not
# shares of the period, so they stay as written when a clock is missed.
set_signoff_aim -ports 0
