# Layout timing as the sign-off timer reads it
source [file join [file dirname [info script]] .. report_hooks signoff_timing.tcl]
