# Mend the router's last markers, then repair setup and hold on extracted
# wires, routing again after each round
finish_route
repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::routed_hold_margin -hold_args {-hold_missed_only}
