# laypnr settings for ECO 2's nets, sourced by eco/atu_top_eco2.tcl
set_net_routing -layers M2-M4 $::eco_touched_nets
