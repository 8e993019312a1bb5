# Routed timing of the top at both corners, with the clock tree's figures

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_procs.tcl]

# Late arrival of core_clk's rising edge at a pin in one corner
proc corner_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first "(core_clk ^) r " $text]
  scan [string range $text [expr {$at + 15}] end] %f:%f early late
  return $late
}

# Slack
set summary {}
foreach corner $::env(CORNERS) {
  foreach {delay label} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
    lappend summary [format "%-44s %9.1f ps" "worst $label slack, $corner" [get_property $path slack]]
  }
}
report_tns
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Slice clock pins
set slice_pins [get_pins u_slice*/core_clk]
set arrivals [lsort -real [lmap pin $slice_pins {get_property $pin arrival_max_rise}]]
lassign [slice_clock] slice_arrival slice_slew
set latency [slice_latency $slice_slew]
lappend summary [format "%-44s %9.1f ps" "insertion to the slice clock pins, derated" [lindex $arrivals end]]
lappend summary [format "%-44s %9.1f ps" "the same before the 5% derate" [expr {[lindex $arrivals end] / 1.05}]]
lappend summary [format "%-44s %9.1f ps" "skew across the slice clock pins" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
lappend summary [format "%-44s %9.1f ps" "slew at the slice clock pins" $slice_slew]
lappend summary [format "%-44s %9.1f ps" "slice latency in its model at that slew" $latency]
lappend summary [format "%-44s %9.1f ps" "insertion to the slice registers, derated" \
  [expr {[lindex $arrivals end] + 1.05 * $latency}]]

# Top registers
set top_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![string match u_slice* [get_full_name $pin]]} {
    lappend top_pins $pin
  }
}
set arrivals [lsort -real [lmap pin $top_pins {get_property $pin arrival_max_rise}]]
lappend summary [format "%-44s %9.1f ps" "top registers, earliest" [lindex $arrivals 0]]
lappend summary [format "%-44s %9.1f ps" "top registers, mean" [clock_arrival $top_pins]]
lappend summary [format "%-44s %9.1f ps" "top registers, latest" [lindex $arrivals end]]

# Port registers
set port_pins [concat [port_registers west] [port_registers east]]
foreach corner $::env(CORNERS) {
  set times [lmap pin $port_pins {corner_arrival $pin $corner}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set spread [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $mean)}}]]
  lappend summary [format "%-44s %9.1f ps" "[llength $port_pins] port registers, mean, $corner" $mean]
  lappend summary [format "%-44s %9.1f ps" "port registers from their mean, $corner" $spread]
}

puts "Summary"
puts [join $summary \n]
