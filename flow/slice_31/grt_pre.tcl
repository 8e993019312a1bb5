# Before global routing of atu_slice, release 3.1

# With ROUTED_HOLD_ONLY, the flow's repair after global routing mends setup alone.
if {[info exists ::env(ROUTED_HOLD_ONLY)] && $::env(ROUTED_HOLD_ONLY) && [info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args -setup
  }
}
