# Timing of the placed atu_slice at both corners, ideal clocks
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

proc report_path {label args} {
  set path [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {$path eq ""} {
    puts [format "%-16s none" $label]
    return
  }
  puts [format "%-16s %8.1f  %s -> %s" $label [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

puts [format "setup WNS %.1f  hold WNS %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Known critical paths
report_path "way read" -through [get_pins {u_lookup.g_way[*].u_way.u_macro/rd_out[*]}]
report_path "context read" -through [get_pins {u_walker.u_tables.u_context.u_macro/rd_out[*]}]
report_path "walk cache read" -through [get_pins {u_walker.u_tables.u_s*_way*.u_macro/rd_out[*]}]
report_path "spine inputs" -from [get_ports {core_rst_n in_* ctx_data* rsp_credit walk_credit walk_rsp_* scan_in*}]
report_path "scan enable" -from [get_ports scan_en]
report_path "spine outputs" -to [all_outputs]
report_path "register paths" -from [all_registers -clock_pins] -to [all_registers -data_pins]

# Worst endpoints
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 3
