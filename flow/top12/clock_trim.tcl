# Clock trim on the routed top: delay buffers ahead of the clock gates whose registers the extracted
# layout clocks early

# The clock script balances the gated trees on estimates, and the routed means still spread by
# 40 ps or so, because each tap's wire comes out faster or slower than estimated. Here the trees
# are measured on the extracted routes, the early gates get delay buffers, and only the nets that
# this touches are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join [file dirname [info script]] .. top clock_procs.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set block [ord::get_db_block]
set ::delay_cell BUFx4f_ASAP7_75t_L

# A script of its own gets none of the flow's settings, so the barred cells are barred here.
set_dont_use $::env(DONT_USE_CELLS)

# CLOCK_TRIM_PRE_TCL, where set, names the router's settings for this stage.
if {[info exists ::env(CLOCK_TRIM_PRE_TCL)] && $::env(CLOCK_TRIM_PRE_TCL) ne ""} {
  source $::env(CLOCK_TRIM_PRE_TCL)
}

# Routed parasitics, extracted as the flow's final report does
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/5_4_clock_trim.spef
  read_spef $::env(RESULTS_DIR)/5_4_clock_trim.spef
}
extract_routed
set_propagated_clock [all_clocks]

# Groups of core_clk: every clock gate, and every tap of plain registers
# Every group is brought to within this much of the latest one, which leaves room for the spread
# under one gate (about 6 ps) and half a buffer inside the bar on the top's skew (35 ps).
set window 15.0
set core_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  dict set core_pins [get_full_name $pin] 1
}
set groups {}
set index 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set registers [gate_registers $inst]
    if {[dict exists $core_pins [get_full_name [lindex $registers 0]]]} {
      lappend groups [gate_group t$index $inst]
      incr index
    }
  } elseif {[regexp {^clock_.*_registers$} [$inst getName]]} {
    lappend groups [list [$inst getName] [sta_pin $inst A] [tap_registers [[[$inst findITerm Y] getNet] getName]]]
  }
}
# Delay buffers that the clock script put ahead of a group: the chain of single-load buffers named
# as its pads or delays, from the group's load pin up. A group whose pads stand behind its gate
# (a fourth entry) starts from the loads of the last of them, which may be many, and goes on
# through the gate to any pads ahead of it, so that its pads on both sides count.
proc group_pads {group} {
  set pads {}
  set term [sta::sta_to_db_pin [lindex $group 1 0]]
  set behind [expr {[llength $group] > 3}]
  while {1} {
    set net [$term getNet]
    if {$net eq "NULL" || (!$behind && [llength [$net getITerms]] != 2)} {
      break
    }
    set behind 0
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]] && [gate_behind $driver]} {
      set term [$driver findITerm CLK]
      continue
    }
    if {$driver eq "" || ![regexp {^clock_(pad|trim)_|_delay\d*$} [$driver getName]]} {
      break
    }
    lappend pads $driver
    set term [$driver findITerm A]
  }
  return $pads
}

# Removes a buffer and hangs its loads on its input net, whose wires are then routed again
proc remove_pad {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach term [$output getITerms] {
    if {[$term getInst] ne $inst} {
      lappend loads $term
    }
  }
  # The clock script's cells and nets are dont-touch; the mark is lifted for the change alone.
  set held {}
  foreach object [concat [list $inst $input $output] [lmap term $loads {$term getInst}]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch false
      lappend held $object
    }
  }
  foreach term $loads {
    $term disconnect
  }
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  if {[$output getWire] ne "NULL"} {
    odb::dbWire_destroy [$output getWire]
  }
  odb::dbNet_destroy $output
  foreach term $loads {
    $term connect $input
  }
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  foreach object $held {
    if {$object ne $inst && $object ne $output} {
      $object setDoNotTouch true
    }
  }
}

# Target
# The clock script pads on estimates, and some padded groups come out later on the routes than the
# unpadded ones: in layout r11 the latest groups (513 ps) each had one or two pads, and the latest
# group without one was at 506 ps. A group's floor is its arrival less a step for each of its pads,
# and the target follows the latest floor. Groups above the target's window lose pads first.
lassign [slice_clock] slice_arrival slice_slew
set slices [expr {$slice_arrival + [slice_latency $slice_slew]}]
set pad_step 12.0
set latest 0.0
set floor 0.0
foreach group $groups {
  set arrival [clock_arrival [lindex $group 2]]
  set latest [expr {max($latest, $arrival)}]
  set floor [expr {max($floor, $arrival - $pad_step * [llength [group_pads $group]])}]
}
set target [expr {max($slices, $floor - $window)}]
utl::info FLW 720 [format "routed: latest group %.1f ps, latest floor %.1f ps, slices' registers %.1f ps, target %.1f ps" \
  $latest $floor $slices $target]

set upper [expr {$target + $window}]
set removed 0
global_route -start_incremental
foreach group $groups {
  lassign $group label load_pins registers
  set arrival [clock_arrival $registers]
  if {$arrival - $upper <= $pad_step / 2} {
    continue
  }
  set pads [group_pads $group]
  set count [expr {min([llength $pads], int(round(($arrival - $upper) / $pad_step)))}]
  foreach inst [lrange $pads 0 [expr {$count - 1}]] {
    remove_pad $inst
    incr removed
  }
}
global_route -end_incremental
if {$removed} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
  extract_routed
}
utl::info FLW 724 "clock trim: $removed pads removed from groups later than [format %.1f $upper] ps"

# Pads
# The fillers go first, so that the new buffers and the cells that the legaliser moves for them
# find room, and come back once routing is done. Each round pads the groups that are early by more
# than half a buffer, routes what that touched, and extracts again. A buffer ahead of a gate adds
# about 12 ps, and each group's own step is measured after its first.
# Legalise, then route again the nets of every cell that is new or moved since the locations given
proc route_changes {before} {
  set block [ord::get_db_block]
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
  extract_routed
  return [dict size $touched]
}

proc locations {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  return $before
}

proc pad_round {groups target steps_name} {
  upvar $steps_name steps
  set before [locations]
  global_route -start_incremental
  set pads 0
  set padded {}
  foreach group $groups {
    lassign $group label load_pins registers anchor
    set arrival [clock_arrival $registers]
    set step [expr {[dict exists $steps $label] ? [dict get $steps $label] : 12.0}]
    if {$target - $arrival <= $step / 2} {
      continue
    }
    set count [expr {max(1, int(round(($target - $arrival) / $step)))}]

    # The clock script's own buffers are dont_touch, and a buffer cannot go in front of them so.
    set load_cell [get_cells -of_objects [lindex $load_pins 0]]
    unset_dont_touch $load_cell
    set location [sta_location [expr {$anchor ne "" ? $anchor : $load_cell}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::delay_cell -load_pins $load_pins -location $location \
        -buffer_name clock_trim_$label -net_name core_clk_trim_$label
    }
    if {[string match clock_* [get_full_name $load_cell]]} {
      set_dont_touch $load_cell
    }
    lappend padded [list $label $registers $arrival $count]
    incr pads $count
  }
  set touched [route_changes $before]
  foreach entry $padded {
    lassign $entry label registers arrival count
    dict set steps $label [expr {max(4.0, ([clock_arrival $registers] - $arrival) / $count)}]
  }
  utl::info FLW 721 "clock trim round: $pads delay buffers, $touched nets routed again"
  return $pads
}

remove_fillers
set steps {}
for {set round 0} {$round < 3} {incr round} {
  if {![pad_round $groups $target steps]} {
    break
  }
}
# Hold
# Later clocks at the padded gates take hold from the paths that they capture, and the routed
# extraction finds a few ends under the margin that the estimates of the routing stage passed. They
# are mended here on the extracted layout, with the delay cells free as after the tree.
# The constraints count port delays from the mean clock arrival at the port registers, and the
# stage's constraints froze that reference at the registers that the tree step found nearest the
# mean. The pads move the mean, so the constraints are read again on the trimmed routes first:
# with the old reference, an input's hold path to a padded port register read 5 ps better here
# than in sign-off.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# VT_RECOVERY_FLOOR (ps), where set, returns SLVT cells to LVT down to that setup slack.
if {[info exists ::env(VT_RECOVERY_FLOOR)] && $::env(VT_RECOVERY_FLOOR) ne ""} {
  source [file join [file dirname [info script]] vt_recovery.tcl]
  recover_vt $::env(VT_RECOVERY_FLOOR)
}
set before [locations]
global_route -start_incremental

# ROUTED_SETUP_MARGIN (ps), where set, repairs setup on the extracted routes up to that slack at SS
# before the hold repair, and the hold repair then keeps it.
set setup_margin {}
if {[info exists ::env(ROUTED_SETUP_MARGIN)] && $::env(ROUTED_SETUP_MARGIN) ne ""} {
  set setup_margin [list -setup_margin $::env(ROUTED_SETUP_MARGIN)]
  repair_timing -setup {*}$setup_margin -verbose
}
# HOLD_INPUT_UNCERTAINTY (ps), where set, is the hold uncertainty for this repair at the registers
# whose data input an input port reaches, in place of the clock's. The clocks, resets and scan
# ports are left out: scan_en alone reaches every register.
if {[info exists ::env(HOLD_INPUT_UNCERTAINTY)] && $::env(HOLD_INPUT_UNCERTAINTY) ne ""} {
  set input_captures {}
  foreach port [all_inputs] {
    if {[regexp {^(core_clk|apb_clk|core_rst_n|apb_rst_n|scan_en|scan_in.*)$} [get_full_name $port]]} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} {
        continue
      }
      set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
      if {[llength $clock_pin]} {
        dict set input_captures [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  set_clock_uncertainty -hold $::env(HOLD_INPUT_UNCERTAINTY) [dict values $input_captures]
  utl::info FLW 725 "hold uncertainty $::env(HOLD_INPUT_UNCERTAINTY) ps at [dict size $input_captures] registers whose data input an input port reaches"
}
set delay_cells [get_lib_cells HB*xp67*]
unset_dont_use $delay_cells
repair_timing -hold {*}$setup_margin -hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + $::env(HOLD_EXTRACTION_ALLOWANCE)}] -verbose
set_dont_use $delay_cells
utl::info FLW 723 "hold after the trim: [route_changes $before] nets routed again"

filler_placement [concat {*}[lmap suffix {L SL} {lmap name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {string cat ${name}_ASAP7_75t_$suffix}}]]
check_placement

# Result on the new routes
set means {}
foreach group $groups {
  lappend means [clock_arrival [lindex $group 2]]
}
set means [lsort -real $means]
utl::info FLW 722 [format "routed groups of core_clk after the trim: %.1f to %.1f ps" [lindex $means 0] [lindex $means end]]

foreach inst [$block getInsts] {
  if {[string match clock_trim_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
# The stage's constraints with the port references of the trimmed tree, for the later stages'
# reports and views
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
