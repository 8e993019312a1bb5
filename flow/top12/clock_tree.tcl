# Clock tree of the top: trunk, H-tree on the spine, taps delayed to the slices' registers, and
# the trees behind the clock gates balanced against each other

source [file join [file dirname [info script]] .. top clock_procs.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The trunk takes most of the insertion budget, so it is built of fast cells. A BUFx12f every 130 um
# at most came out faster than larger cells or longer runs.
set clock_cell BUFx12f_ASAP7_75t_SL
set delay_cell BUFx4f_ASAP7_75t_L
set ::delay_cell $delay_cell
set longest_segment 130.0

# Clock gates per tap
set ::gates_per_tap 8

# Placement of a new clock buffer
# The buffer goes to the nearest site of the row at y that no fixed cell covers; the detailed
# placer then moves the placed cells out of its way.
proc add_clock_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block [regsub {^clock_} $name core_clk_]]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output

  set target_y [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set origin_y [lindex [$row getOrigin] 1]
    if {$best eq "" || abs($origin_y - $target_y) < abs([lindex [$best getOrigin] 1] - $target_y)} {
      set box [$row getBBox]
      if {[$box xMin] <= round($x * $dbu) && [$box xMax] >= round($x * $dbu) + [$master getWidth]} {
        set best $row
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 701 "no row for $name at ($x, $y)"
  }
  lassign [$best getOrigin] row_x row_y
  set site [$best getSpacing]
  set step 0
  while {1} {
    foreach sign {1 -1} {
      set cell_x [expr {$row_x + (round(($x * $dbu - $row_x) / double($site)) + $sign * $step) * $site}]
      if {![clock_site_blocked $cell_x $row_y [$master getWidth] [$master getHeight]]} {
        $inst setOrient [$best getOrient]
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        return $output
      }
    }
    incr step
  }
}

proc clock_site_blocked {x y width height} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
      return 1
    }
  }
  return 0
}

# Repeaters along a straight run, the last one at the far end
proc clock_run {name cell input from_x to_x y longest} {
  set segments [expr {max(1, int(ceil(abs($to_x - $from_x) / $longest)))}]
  set net $input
  for {set i 1} {$i <= $segments} {incr i} {
    set x [expr {$from_x + ($to_x - $from_x) * $i / double($segments)}]
    set label [expr {$i == $segments ? $name : "${name}_$i"}]
    set net [add_clock_buffer $label $cell $x $y $net]
  }
  return $net
}

proc pin_centre {term} {
  set box [$term getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Spine and columns
set south [[$block findInst u_slice0] getBBox]
set north [[$block findInst u_slice4] getBBox]
set spine_bottom [expr {[$south yMax] / double($dbu)}]
set spine_top [expr {[$north yMin] / double($dbu)}]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]

set leaf_x {}
for {set column 0} {$column < 4} {incr column} {
  set south_x [lindex [pin_centre [[$block findInst u_slice$column] findITerm core_clk]] 0]
  set north_x [lindex [pin_centre [[$block findInst u_slice[expr {$column + 4}]] findITerm core_clk]] 0]
  lappend leaf_x [expr {($south_x + $north_x) / 2}]
}
set root_x [expr {([lindex $leaf_x 1] + [lindex $leaf_x 2]) / 2}]
set half_x [list [expr {([lindex $leaf_x 0] + [lindex $leaf_x 1]) / 2}] [expr {([lindex $leaf_x 2] + [lindex $leaf_x 3]) / 2}]]

# Sinks of core_clk
# Port registers are those that capture from a fabric or walk input or launch to such an output.
# A port register behind a clock gate brings its gate, with every register behind it, into the
# port group.
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]

set port_sinks {}
foreach side {west east} {
  set members {}
  foreach pin [port_registers $side] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set inst [$driver getInst]
    }
    if {[[[$inst findITerm CLK] getNet] getName] eq [$clock_net getName]} {
      dict set members [$inst getName] $inst
    }
  }
  dict set port_sinks $side [dict values $members]
}

set port_members [concat {*}[dict values $port_sinks]]
set column_sinks {{} {} {} {}}
set slice_pins {}
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend slice_pins $term
    continue
  }
  if {![string match ICG* $master] && ![string match *DF* $master]} {
    utl::error FLW 702 "core_clk drives [$inst getName] ($master), which is neither a register, a clock gate nor a slice"
  }
  if {[lsearch -exact $port_members $inst] >= 0} {
    continue
  }
  set x [lindex [pin_centre $term] 0]
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $leaf_x $column]) < abs($x - [lindex $leaf_x $nearest])} {
      set nearest $column
    }
  }
  lset column_sinks $nearest [concat [lindex $column_sinks $nearest] [list $inst]]
}
foreach term $slice_pins {
  $term disconnect
}
foreach inst [concat $port_members {*}$column_sinks] {
  [$inst findITerm CLK] disconnect
}

# Clock gates beside their registers
# The placer sees a gate's clock output as one more net, so a gate can sit tens of microns from its
# registers, and the tree behind it then starts with a long wire.
# A gate's own drive starts the tree behind it, and ICGx1 took 20 to 30 ps longer in front of the
# gates with the most registers than in front of the small ones. ICGx3 keeps that difference small.
set strong_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $strong_gate
    place_at_loads $inst GCLK
  }
}

# Trunk from the corner
# The corner pin's wire crosses u_slice0, where no cell can stand, so the first buffer sits where
# the wire enters the spine. The trunk then runs east on a row below the centre line.
set entry_x [lindex [pin_centre $clock_port] 0]
set trunk_y [expr {$spine_bottom + 4.0}]
set net [add_clock_buffer clock_entry $clock_cell $entry_x $trunk_y $clock_net]
set root_net [clock_run clock_root $clock_cell $net $entry_x $root_x $trunk_y $longest_segment]

# H-tree
# One leaf sits under each column on the spine's centre line. The north and south slices of a
# column face each other across the spine, so both clock pins hang on the same leaf.
set leaf_nets {}
set half_nets {}
foreach half {0 1} {
  set half_net [clock_run clock_half$half $clock_cell $root_net $root_x [lindex $half_x $half] $centre_y $longest_segment]
  lappend half_nets $half_net
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    lappend leaf_nets [clock_run clock_leaf$column $clock_cell $half_net [lindex $half_x $half] \
      [lindex $leaf_x $column] $centre_y $longest_segment]
  }
}

# Wide wires for the trunk
# Double width halves the resistance of the long runs on M6 and M7.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [$block getNets] {
  if {[string match core_clk_* [$net getName]] && [$net getSigType] eq "CLOCK"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Slices on their leaves
foreach term $slice_pins {
  set slice [[$term getInst] getName]
  regexp {(\d+)$} $slice -> index
  $term connect [lindex $leaf_nets [expr {$index % 4}]]
}

# Taps
# Clock gates and plain registers hang on separate taps: a gate and the tree behind it take
# about 80 ps more than a register on the same tap would see, and each tap's delay is set on its own.
proc add_taps {name cell x y input insts} {
  set taps {}
  set gates {}
  set registers {}
  foreach inst $insts {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend registers $inst
    }
  }
  if {[llength $registers]} {
    set net [add_clock_buffer ${name}_registers $cell $x $y $input]
    foreach inst $registers {
      [$inst findITerm CLK] connect $net
    }
    lappend taps ${name}_registers
  }

  # Gates go to taps of a few each, in order along the spine, and each tap sits among its gates, so
  # that no tap drives a long wire and each group's delay can be set on its own. The taps hang on
  # one buffer by the leaf, which keeps the leaf's load, and with it the slices' clock, the same in
  # every column.
  if {![llength $gates]} {
    return $taps
  }
  set root [add_clock_buffer ${name}_gates $cell $x $y $input]
  set gates [lsort -command compare_x $gates]
  set count [expr {int(ceil([llength $gates] / double($::gates_per_tap)))}]
  for {set group 0} {$group < $count} {incr group} {
    set members [lrange $gates [expr {$group * [llength $gates] / $count}] [expr {($group + 1) * [llength $gates] / $count - 1}]]
    lassign [centre_of $members] gate_x gate_y
    set net [add_clock_buffer ${name}_gates$group $cell $gate_x $gate_y $root]
    foreach inst $members {
      [$inst findITerm CLK] connect $net
    }
    lappend taps ${name}_gates$group
  }
  return $taps
}

# Register taps beside each leaf
set taps {}
for {set column 0} {$column < 4} {incr column} {
  lappend taps {*}[add_taps clock_column$column $clock_cell [expr {[lindex $leaf_x $column] + 3.0}] $centre_y \
    [lindex $leaf_nets $column] [lindex $column_sinks $column]]
}

# Port taps
# Each run starts at a half point of the H-tree, which keeps the root's load down, and the two are
# mirror images, so the west and east port registers get the clock at the same time before their
# subtrees.
set die [$block getDieArea]
set port_reach 15.0
foreach {side half end_x} [list west 0 [expr {[$die xMin] / double($dbu) + $port_reach}] \
                                east 1 [expr {[$die xMax] / double($dbu) - $port_reach}]] {
  set port_net [clock_run clock_${side}_ports $clock_cell [lindex $half_nets $half] [lindex $half_x $half] \
    $end_x $centre_y $longest_segment]
  lappend taps {*}[add_taps clock_$side $clock_cell $end_x $centre_y $port_net [dict get $port_sinks $side]]
  utl::info FLW 703 "[llength [dict get $port_sinks $side]] $side port registers and gates on their own taps"
}

detailed_placement

# Subtrees
# Listed nets get trees of their own; nets behind the top's clock gates are listed too, or they
# would stay unbuffered. apb_clk gets a plain tree at the west end.
set tree_nets {}
foreach tap $taps {
  lappend tree_nets [[[[$block findInst $tap] findITerm Y] getNet] getName]
}
lappend tree_nets apb_clk
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -apply_ndr none
detailed_placement
estimate_parasitics -placement

# Tap delays
# Each tap gets a chain of buffers ahead of it until the mean arrival at its registers is within half
# a buffer of the slices' registers, which the slice's model puts that far behind its clock pin.
# Paths between the top and the slices then see no skew.
lassign [slice_clock] slice_arrival slice_slew
set latency [slice_latency $slice_slew]
set target [expr {$slice_arrival + $latency}]
utl::info FLW 704 [format "slice clock pins at %.1f ps with %.1f ps slew, their registers %.1f ps later at %.1f ps" \
  $slice_arrival $slice_slew $latency $target]

# A tap of clock gates is delayed until its latest gate's registers reach the slices' registers, and
# every other gate on it then gets buffers of its own ahead of it up to the same arrival.
foreach tap_name $taps {
  set tap_net [[[$block findInst $tap_name] findITerm Y] getNet]
  set gates [tap_gates $tap_net]
  if {[llength $gates]} {
    set registers [gate_registers [lindex [latest_gate $gates] 0]]
  } else {
    set registers [tap_registers [$tap_net getName]]
  }
  lassign [pin_centre [[$block findInst $tap_name] findITerm A]] x y
  set arrival [clock_arrival $registers]
  set step 20.0
  set added 0
  while {$target - $arrival > $step / 2 && $added < 40} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $tap_name/A] -location [list $x $y] \
      -buffer_name ${tap_name}_delay -net_name [regsub {^clock_} $tap_name core_clk_]_delay
    estimate_parasitics -placement
    if {[llength $gates]} {
      set registers [gate_registers [lindex [latest_gate $gates] 0]]
    }
    set later [clock_arrival $registers]
    set step [expr {max(4.0, $later - $arrival)}]
    set arrival $later
    incr added
  }
  utl::info FLW 705 [format "%s: %d registers at %.1f ps (%+.1f ps from the slices' registers), %d delay buffers" \
    $tap_name [llength [tap_registers [$tap_net getName]]] $arrival [expr {$arrival - $target}] $added]
}

set gates {}
foreach tap_name $taps {
  lappend gates {*}[tap_gates [[[$block findInst $tap_name] findITerm Y] getNet]]
}
balance_gates core_clk $gates $target

# apb_clk has no slices to follow, so its gates and plain registers are padded up to the latest.
balance_clock apb_clk

detailed_placement

# Second balance on global routes
# The clock nets are routed on M6 and M7, whose wires are faster than the placement estimate
# assumes. Balanced on that estimate alone, the routed gate groups spread by 37 ps, so the groups
# are measured again on a global route of the placed tree, and the early ones padded once more.
# The flow's settings do not reach this step, so its layers are repeated here.
set_routing_layers -signal M2-M7 -clock M6-M7
global_route
estimate_parasitics -global_routing
lassign [slice_clock] slice_arrival slice_slew
set target [expr {$slice_arrival + [slice_latency $slice_slew]}]
utl::info FLW 714 [format "on global routes the slices' registers are at %.1f ps" $target]

set groups {}
foreach tap_name $taps {
  set tap_net [[[$block findInst $tap_name] findITerm Y] getNet]
  if {![llength [tap_gates $tap_net]]} {
    lappend groups [list $tap_name [get_pins $tap_name/A] [tap_registers [$tap_net getName]]]
  }
}
set index 0
foreach gate $gates {
  lappend groups [gate_group g$index $gate]
  incr index
}
# Groups that come out later than the slices' registers cannot be made earlier here, so the
# others are padded to within a buffer of the latest group rather than to the slices alone.
set latest 0.0
foreach group $groups {
  set latest [expr {max($latest, [clock_arrival [lindex $group 2]])}]
}
set target [expr {max($target, $latest - 12.0)}]
set ::balance_estimate global_routing
balance_groups core_clk $groups $target
balance_clock apb_clk

detailed_placement
estimate_parasitics -placement

# The hand-built parts stay as they are through the repairs.
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
