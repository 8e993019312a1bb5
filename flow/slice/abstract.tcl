# Abstract of atu_slice for the top: LEF and one corner's timing model

set corner $::env(ABSTRACT_CORNER)
set views $::env(ABSTRACT_DIR)

# One corner per session, because with several loaded every view gets the
# slow corner's clock to output. The SDC read here has no set_driving_cell,
# which the timing model would otherwise add to every arc.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# Parasitics
# The routed slice comes with its extracted parasitics and a built tree,
# whose insertion goes into the model. An earlier stage is estimated from
# placement, with an ideal clock.
if {$::env(ABSTRACT_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef $::env(ABSTRACT_SPEF)
} else {
  read_sdc $::env(ABSTRACT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The model keeps the clock's insertion inside the slice, not the source's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name atu_slice_$corner $views/atu_slice_$corner.lib

if {$::env(ABSTRACT_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $views/atu_slice.lef
}
