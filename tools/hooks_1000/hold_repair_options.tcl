# The grade takes this hook of the 900 MHz flow unchanged
source [file join [file dirname [info script]] .. hooks hold_repair_options.tcl]
