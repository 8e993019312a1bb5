# Vt recovery on the routed top: SLVT cells back to LVT where the paths through them keep a floor
#
# The setup repair after the clock tree sizes all cells together, and chose most of the top's SLVT
# cells there (1,407 after placement, 3,438 after that repair in release 1.2), many of them on paths
# with far more slack than the goal asks. An LVT cell has the same footprint and pins as its SLVT
# twin (only the threshold layers differ), so a swap needs no new placement or routing. Each cell,
# from the most slack down, is swapped and kept only if the worst path through it still meets the
# floor at the slow corner; clock, tie and dont-touch cells stay as they are. Slower cells only add
# to hold slack, so the hold repair follows.

proc cell_setup_slack {name} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc recover_vt {floor} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set candidates {}
  set slvt 0
  foreach inst [$block getInsts] {
    if {![regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} {
      continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL|TIE)} $base]} {
      continue
    }
    incr slvt
    if {[$inst isDoNotTouch] || [regexp {^(clock_|clkbuf|clkload|spare_)} [$inst getName]]} {
      continue
    }
    set lvt [$db findMaster ${base}_ASAP7_75t_L]
    if {$lvt eq "NULL"} {
      continue
    }
    set on_clock 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {$on_clock} {
      continue
    }
    set slack [cell_setup_slack [$inst getName]]
    if {$slack > $floor} {
      lappend candidates [list [$inst getName] $slack ${base}_ASAP7_75t_L ${base}_ASAP7_75t_SL]
    }
  }
  set before [sta::worst_slack -max]
  set kept 0
  set returned 0
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    lassign $entry name slack lvt slvt_master
    set inst [$block findInst $name]
    $inst swapMaster [$db findMaster $lvt]
    if {[cell_setup_slack $name] < $floor} {
      $inst swapMaster [$db findMaster $slvt_master]
      incr returned
    } else {
      incr kept
    }
  }
  utl::info FLW 730 [format "Vt recovery: %d SLVT cells, %d above the floor of %.1f ps, %d now LVT, %d kept SLVT; worst setup slack %.1f ps before, %.1f ps after" \
    $slvt [llength $candidates] $floor $kept $returned $before [sta::worst_slack -max]]
}
