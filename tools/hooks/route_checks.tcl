# Trace the wiring and check the routing rules of the finished layout
set ::wiring_faults [check_wiring]
detailed_route -check_only -output_drc $::drc_report
