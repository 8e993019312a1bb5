# Hold repair on the routed atu_slice

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# ROUTED_HOLD_PRE_TCL, where set, names the router's settings for this stage.
if {[info exists ::env(ROUTED_HOLD_PRE_TCL)] && $::env(ROUTED_HOLD_PRE_TCL) ne ""} {
  source $::env(ROUTED_HOLD_PRE_TCL)
}

# Constraints on the built tree, as after the tree
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# Routed parasitics
# The extraction agrees with sign-off's (flow/common/extract_routed.tcl), and the SPEF is kept for
# the correlation tables.
source $::env(ROUTED_EXTRACTION_TCL)
proc extract_routed {} {
  extract_routed_parasitics $::env(RESULTS_DIR)/5_4_hold.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_hold.spef
  }
}
extract_routed

proc report_worst {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 731 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $label $setup $hold]
}
report_worst "routed"

# Cell places before the repair
proc locations {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# Repair
# Only the ends under the margin are padded, so the margin is what sign-off may read at worst. The
# delay cells, barred elsewhere, are free here.
remove_fillers
set before [locations]
global_route -start_incremental
set delay_cells [get_lib_cells HB*xp67*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -verbose
set_dont_use $delay_cells
detailed_placement
check_placement

# Nets of new and moved cells are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
utl::info FLW 732 "routed hold repair: [dict size $touched] nets routed again"

filler_placement $::env(FILL_CELLS)
check_placement
extract_routed
report_worst "after the routed repair"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
