# After the clock tree of atu_slice, release 3.1

# Constraints on the built tree
# The port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# Clock buffers to LVT
# A buffer behind a clock gate switches only while its gate is open, so leakage is most of what it
# draws, and an SLVT buffer leaks about ten times what the LVT one of the same size does. Those go
# to LVT (GATED_CLOCK_VT), and with LEAF_CLOCK_VT the last buffer ahead of the free-running
# registers too, so that both kinds of group gain about the same delay.
set vt_gated [expr {[info exists ::env(GATED_CLOCK_VT)] ? $::env(GATED_CLOCK_VT) : ""}]
set vt_leaf [expr {[info exists ::env(LEAF_CLOCK_VT)] ? $::env(LEAF_CLOCK_VT) : ""}]
if {$vt_gated ne "" || $vt_leaf ne ""} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set waiting [list [list [[$block findBTerm core_clk] getNet] 0]]
  set swaps {}
  while {[llength $waiting]} {
    lassign [lindex $waiting end] net gated
    set waiting [lrange $waiting 0 end-1]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend waiting [list [[$inst findITerm GCLK] getNet] 1]
        continue
      }
      if {![regexp {^(BUF\w+)_ASAP7_75t_SL$} $master -> size]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set leaf 1
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
          set leaf 0
        }
      }
      if {$gated && $vt_gated ne ""} {
        dict set swaps $inst ${size}_ASAP7_75t_$vt_gated
      } elseif {$leaf && $vt_leaf ne ""} {
        dict set swaps $inst ${size}_ASAP7_75t_$vt_leaf
      }
      lappend waiting [list $output $gated]
    }
  }
  dict for {inst master} $swaps {
    $inst swapMaster [$db findMaster $master]
  }
  puts "clock buffers to LVT: [dict size $swaps]"
}

estimate_parasitics -placement
report_clock_skew
puts [format "before repair: setup WNS %.1f  hold WNS %.1f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair
# With ROUTED_HOLD_ONLY, hold is mended once, on the routed layout, and only setup here.
if {[info exists ::env(ROUTED_HOLD_ONLY)] && $::env(ROUTED_HOLD_ONLY)} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "after repair: setup WNS %.1f  hold WNS %.1f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
