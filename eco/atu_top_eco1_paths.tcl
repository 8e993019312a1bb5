# Worst paths through the ECO's gates at both corners

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set eco_pins [get_pins -of_objects [get_cells eco1_*] -filter "direction == output"]
foreach corner $::env(CORNERS) {
  foreach {delay label} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through $eco_pins -sort_by_slack] 0]
    puts [format "ECO gates, worst %s slack, %s: %.1f ps" $label $corner [get_property $path slack]]
  }
}
report_checks -path_delay max -through $eco_pins -group_path_count 2 -digits 1
report_checks -path_delay min -through $eco_pins -group_path_count 2 -digits 1
