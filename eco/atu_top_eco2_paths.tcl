# Worst paths through the nets of ECO 2 at both corners, in one mode (ECO_MODE_SDC, a file of the results)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb $::env(ECO_MODE_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set eco_nets [get_nets eco2_*]
if {[llength $eco_nets] != 11} {
  error "ECO: [llength $eco_nets] nets named eco2_*, not 11"
}
foreach corner $::env(CORNERS) {
  foreach {delay label} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through $eco_nets -sort_by_slack] 0]
    if {$path eq ""} {
      error "ECO: no $label path through the ECO's nets at $corner"
    }
    puts [format "ECO nets, %s, worst %s slack, %s: %.1f ps, %s to %s" $::env(ECO_MODE) $label $corner \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -path_delay max -through $eco_nets -group_path_count 2 -digits 1
report_checks -path_delay min -through $eco_nets -group_path_count 2 -digits 1
