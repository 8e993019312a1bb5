# laypnr settings for the routing stages of the release 1.2 top, sourced before global routing

source [file join [file dirname [info script]] top_route.tcl]

# Before detailed routing laypnr's repair_timing sizes every cell for slack and area, the hold
# repair's delay cells among them, and then pads the ends that lost hold again: 2,400 more cells.
# -few_cells keeps it to the cells of failing paths, and -setup leaves hold to the one repair on
# the extracted routes after routing. The flow's helper is wrapped to add both.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args -setup -few_cells
  }
}
