# Routed parasitics of a saved stage, extracted as a flow stage extracts them
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CORRELATION_STAGE).odb $::env(CORRELATION_STAGE).sdc
source [file join [file dirname [info script]] .. flow common extract_routed.tcl]
extract_routed_parasitics $::env(CORRELATION_SPEF)
