# The grade takes this hook of the 900 MHz flow unchanged
source [file join [file dirname [info script]] .. hooks after_detailed_route.tcl]
