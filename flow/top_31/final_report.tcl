# Before the final report of the 3.1 top

source [file join [file dirname [info script]] .. top final_report.tcl]
source [file join [file dirname [info script]] .. common extract_routed_hook.tcl]
