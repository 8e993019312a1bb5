# laypnr setting for the clock trim of the release 1.3 top, sourced by the trim before it repairs

# laypnr's hold repair also pads ends that already meet the hold margin, to keep some slack in
# hand: on layout r20 it added 1,339 hold buffers and left the worst end 3 ps past the margin.
# -hold_missed_only pads only the ends under the margin; on the same database it added 489. The
# margin itself (HOLD_SLACK_MARGIN plus HOLD_EXTRACTION_ALLOWANCE) is the flow's.
#
# The setup repair on the routed layout mends a few paths under the flow's margin: -few_cells keeps
# it to the cells of those paths, as at global routing (top12_route.tcl), where laypnr would
# otherwise size every cell again for slack and area.
if {[info commands ::flow_repair_timing] eq ""} {
  rename ::repair_timing ::flow_repair_timing
  proc ::repair_timing {args} {
    if {[lsearch -exact $args -hold] >= 0} {
      lappend args -hold_missed_only
    }
    if {[lsearch -exact $args -setup] >= 0} {
      lappend args -few_cells
    }
    ::flow_repair_timing {*}$args
  }
}
