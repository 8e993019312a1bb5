# Clock gate placement and latency balancing for the top's clock script

# Instance moved to the centre of the cells on one of its outputs
proc place_at_loads {inst term_name} {
  set net [[$inst findITerm $term_name] getNet]
  if {$net eq "NULL"} {
    return
  }
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getInst] ne $inst} {
      lappend loads [$term getInst]
    }
  }
  if {![llength $loads]} {
    return
  }
  lassign [centre_of $loads] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc centre_of {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$sum_x / [llength $insts] / $dbu}] [expr {$sum_y / [llength $insts] / $dbu}]
}

proc compare_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

# Clock gates whose clock input is on a net
proc tap_gates {net} {
  set gates {}
  foreach term [$net getITerms] {
    if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "CLK"
        && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      lappend gates [$term getInst]
    }
  }
  return $gates
}

proc gate_registers {gate} {
  set registers [tap_registers [[[$gate findITerm GCLK] getNet] getName]]
  if {![llength $registers]} {
    utl::error FLW 710 "clock gate [$gate getName] has no registers"
  }
  return $registers
}

# Gate whose registers see the clock last, with their mean arrival
proc latest_gate {gates} {
  set latest ""
  set arrival 0.0
  foreach gate $gates {
    set mean [clock_arrival [gate_registers $gate]]
    if {$latest eq "" || $mean > $arrival} {
      set latest $gate
      set arrival $mean
    }
  }
  list $latest $arrival
}

# Gates whose pads go behind them
# CLOCK_GATES_BEHIND names a file of clock gate instances, one a line after any '#' lines. A pad
# behind such a gate, between its output and the tree behind it, switches only in the cycles that
# the gate is open. Without the file every pad goes ahead of its gate.
proc gates_behind {} {
  if {![info exists ::gates_behind]} {
    set ::gates_behind {}
    if {[info exists ::env(CLOCK_GATES_BEHIND)] && $::env(CLOCK_GATES_BEHIND) ne ""} {
      set file [open $::env(CLOCK_GATES_BEHIND)]
      foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*([^#\s]\S*)} $line -> name]} {
          dict set ::gates_behind $name 1
        }
      }
      close $file
      if {![dict size $::gates_behind]} {
        utl::error FLW 715 "no clock gate named in $::env(CLOCK_GATES_BEHIND)"
      }
      foreach name [dict keys $::gates_behind] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
          utl::error FLW 716 "$name in $::env(CLOCK_GATES_BEHIND) is no clock gate of the design"
        }
      }
      utl::info FLW 717 "[dict size $::gates_behind] clock gates get their pads behind them"
    }
  }
  return $::gates_behind
}

proc gate_behind {gate} {
  dict exists [gates_behind] [$gate getName]
}

# Pins that a gate's pads go in front of: its clock input, or for a gate in the list the loads of
# its output, past the pads already behind it
proc gate_pad_pins {gate} {
  if {![gate_behind $gate]} {
    return [sta_pin $gate CLK]
  }
  set net [[$gate findITerm GCLK] getNet]
  while {1} {
    set loads {}
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        lappend loads $term
      }
    }
    if {[llength $loads] == 1 && [regexp {^clock_(pad|trim)_} [[[lindex $loads 0] getInst] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      continue
    }
    break
  }
  if {![llength $loads]} {
    utl::error FLW 718 "clock gate [$gate getName] drives nothing"
  }
  set pins {}
  foreach term $loads {
    lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  }
  return $pins
}

# A gate's group: a label, the pins that its pads go in front of, its registers, and for a gate
# with its pads behind it the gate itself, beside which they are placed
proc gate_group {label gate} {
  set group [list $label [gate_pad_pins $gate] [gate_registers $gate]]
  if {[gate_behind $gate]} {
    lappend group [get_cells [$gate getName]]
  }
  return $group
}

proc sta_pin {inst term_name} {
  set pin [get_pins -quiet "[$inst getName]/$term_name"]
  if {![llength $pin]} {
    utl::error FLW 711 "no pin $term_name on [$inst getName]"
  }
  return $pin
}

# Parasitics that the balance measures with, placement or global_routing
set ::balance_estimate placement

# Latency balancing
# Each group is a label, the clock pins that a delay buffer goes in front of (all on one net), and
# the register clock pins whose mean arrival counts. Buffers go in until every group is within half
# a buffer of the target. The first buffer of a group also takes over the group's load from a
# stronger tree buffer, so it adds more than the later ones: a group gets one buffer in the first
# pass, and from then on as many as its own measured step asks for. The parasitics are estimated
# once a pass.
proc balance_groups {clock groups target} {
  set steps {}
  set added_total 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved {}
    if {$::balance_estimate eq "global_routing"} {
      global_route -start_incremental
    }
    foreach group $groups {
      lassign $group label load_pins registers anchor
      set arrival [clock_arrival $registers]
      set step [expr {[dict exists $steps $label] ? [dict get $steps $label] : 20.0}]
      if {$target - $arrival <= $step / 2} {
        continue
      }
      set count [expr {[dict exists $steps $label] ? max(1, int(round(($target - $arrival) / $step))) : 1}]
      set location [sta_location [expr {$anchor ne "" ? $anchor : [get_cells -of_objects [lindex $load_pins 0]]}]]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $::delay_cell -load_pins $load_pins -location $location \
          -buffer_name clock_pad_$label -net_name ${clock}_pad_$label
      }
      lappend moved [list $label $registers $arrival $count]
      incr added_total $count
    }
    if {$::balance_estimate eq "global_routing"} {
      detailed_placement
      global_route -end_incremental
    }
    if {![llength $moved]} {
      break
    }
    estimate_parasitics -$::balance_estimate
    foreach entry $moved {
      lassign $entry label registers before count
      dict set steps $label [expr {max(4.0, ([clock_arrival $registers] - $before) / $count)}]
    }
  }

  set means {}
  foreach group $groups {
    lappend means [clock_arrival [lindex $group 2]]
  }
  set means [lsort -real $means]
  utl::info FLW 712 [format "%s: %d groups at %.1f to %.1f ps against %.1f ps, %d delay buffers" \
    $clock [llength $groups] [lindex $means 0] [lindex $means end] $target $added_total]
  foreach group $groups {
    utl::info FLW 713 [format "%s %s: %d registers at %.1f ps" $clock [lindex $group 0] \
      [llength [lindex $group 2]] [clock_arrival [lindex $group 2]]]
  }
}

proc sta_location {inst} {
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  lassign [centre_of [list $db_inst]] x y
  list $x $y
}

# Gates of core_clk, each to the slices' registers
proc balance_gates {clock gates target} {
  set groups {}
  set index 0
  foreach gate $gates {
    lappend groups [gate_group g$index $gate]
    incr index
  }
  balance_groups $clock $groups $target
}

# Gates and plain registers of a clock without slices, each to the latest of them, or to a window
# short of it
# Plain registers are grouped by the net that clocks them.
proc balance_clock {clock} {
  set block [ord::get_db_block]
  set groups {}
  set plain {}
  set index 0
  set latest 0.0
  foreach pin [clock_sink_pins [get_nets $clock]] {
    set inst [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $inst ref_name]]} {
      set gate [$block findInst [get_full_name $inst]]
      set registers [gate_registers $gate]
      if {[gate_behind $gate]} {
        lappend groups [gate_group r$index $gate]
      } else {
        lappend groups [list r$index [list $pin] $registers]
      }
    } else {
      dict lappend plain [get_full_name [get_nets -of_objects $pin]] $pin
      continue
    }
    set latest [expr {max($latest, [clock_arrival $registers])}]
    incr index
  }
  dict for {net pins} $plain {
    lappend groups [list r$index $pins $pins]
    set latest [expr {max($latest, [clock_arrival $pins])}]
    incr index
  }
  # CLOCK_APB_WINDOW (ps, 0 unless set) leaves the groups that far short of the latest.
  set window [expr {[info exists ::env(CLOCK_APB_WINDOW)] && $::env(CLOCK_APB_WINDOW) ne "" ? $::env(CLOCK_APB_WINDOW) : 0}]
  balance_groups $clock $groups [expr {$latest - $window}]
}

# Clock pins of gates and registers below a net, through buffers
proc clock_sink_pins {net} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [get_property $pin is_register_clock]} {
      lappend pins $pin
    } elseif {[string match BUF* $master]} {
      lappend pins {*}[clock_sink_pins [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
    }
  }
  return $pins
}
