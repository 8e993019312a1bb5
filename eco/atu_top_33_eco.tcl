# Release 3.3's dispatch change as an ECO on the routed top of release 3.2
# The slice bus's kind and tenant follow u_command_core.command_pending where
# they followed u_dispatch.command_issue. Two spare inverters next to the
# pending register give the level and its complement, and the ten bus gates'
# pins on command_issue move to them. No cell moves.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]
set eco_touched_nets {}
set eco_cut_nets {}

proc touch {net} {
  if {[lsearch -exact $::eco_touched_nets $net] < 0} {
    lappend ::eco_touched_nets $net
  }
}

# Nets that lose a pin are routed again in full. Those that only gain one
# keep their wires.
proc cut {net} {
  touch $net
  if {[lsearch -exact $::eco_cut_nets $net] < 0} {
    lappend ::eco_cut_nets $net
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "ECO: [$net getName] has no driving cell"
}

# The cell behind a net through buffers and inverters, and whether the net
# is its output inverted
proc source_of {net} {
  set inverted 0
  while {1} {
    set iterm [driver $net]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list $inst $inverted]
    }
  }
}

proc register {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: $prefix matches [llength $found] instances"
  }
  return [lindex $found 0]
}

set issue [register {u_dispatch.command_issue$}]
set pending [register {u_command_core.command_pending$}]
set pending_n [[$pending findITerm QN] getNet]

# Bus gates
# The first cell behind each bit of u_slice0's in_kind and in_tenant that is
# neither a buffer nor an inverter; every slice reads the same bus.
set slice [$block findInst u_slice0]
set gates {}
foreach iterm [$slice getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^in_(kind|tenant)\[\d+\]$} $pin]} {
    lassign [source_of [$iterm getNet]] gate inverted
    if {[lsearch -exact $gates $gate] < 0} {
      lappend gates $gate
    }
  }
}
if {[llength $gates] != 10} {
  error "ECO: [llength $gates] gates drive in_kind and in_tenant, not ten"
}

# Spares
# Group 1 stands beside the pending register and the kind gates, and about
# 20 um from the tenant gates. The register's QN is the complement, so a
# buffer drives the complement's nine pins, and two inverters the level's
# fifteen, half the gates each, one cell from the register.
set tie [[[$block findInst spare_1_tie] findITerm L] getNet]

global_route -start_incremental

# Spares and their tie nets are dont_touch against the flow's repairs; the
# flag comes off for the edit and goes back on after it.
proc use_spare {name connections output} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst findITerm Y] getNet] ne "NULL"} {
    error "ECO: $name is not a free spare"
  }
  $inst setDoNotTouch 0
  $::tie setDoNotTouch 0
  foreach {pin input} $connections {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $::tie} {
      error "ECO: $name/$pin is not on the tie net of group 1"
    }
    $iterm disconnect
    $iterm connect $input
    touch $input
  }
  cut $::tie
  set net [odb::dbNet_create [ord::get_db_block] $output]
  [$inst findITerm Y] connect $net
  cut $net
  $inst setDoNotTouch 1
  $::tie setDoNotTouch 1
  return $net
}
set level_n [use_spare spare_1_BUFx2_0 [list A $pending_n] eco33_command_pending_n]
set levels [list [use_spare spare_1_INVx1_0 [list A $pending_n] eco33_command_pending_0] \
  [use_spare spare_1_INVx1_1 [list A $pending_n] eco33_command_pending_1]]

# Pending register
# Its QN now drives the bus through two cells, and at x1 it left the path to
# the far slices short of the flow's setup margin, so it becomes SDFHx3. It
# grows to the east over the fill beside it, which goes; the other cells keep
# their places.
set flop_box [$pending getBBox]
set wider [[ord::get_db] findMaster SDFHx3_ASAP7_75t_L]
set grown [expr {[$flop_box xMin] + [$wider getWidth]}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] == [$flop_box yMin] && [$box xMin] < $grown && [$box xMax] > [$flop_box xMax]} {
    if {![string match FILLER_* [$inst getName]]} {
      error "ECO: [$inst getName] stands where the pending register grows"
    }
    puts "ECO: fill [$inst getName] removed"
    odb::dbInst_destroy $inst
  }
}
$pending swapMaster $wider
foreach iterm [$pending getITerms] {
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
    cut [$iterm getNet]
  }
}

# Pins
# A pin whose net comes from command_issue moves to the level of the same
# polarity.
set moved 0
foreach gate $gates {
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    lassign [source_of $net] origin inverted
    if {$origin ne $issue} {
      continue
    }
    # The register's output is QN, so an even count of inversions is the complement.
    set target [expr {$inverted ? [lindex $levels [expr {[lsearch -exact $gates $gate] % 2}]] : $level_n}]
    $iterm disconnect
    $iterm connect $target
    cut $net
    incr moved
    puts "ECO: [$gate getName]/[[$iterm getMTerm] getName] from [$net getName] to [$target getName]"
  }
}
if {$moved != 24} {
  error "ECO: $moved pins moved, not 24"
}

# Routing
foreach net $eco_cut_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco33_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) {*}$route_args -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts "ECO: nets rerouted [llength $eco_touched_nets]: [lmap net $eco_touched_nets {$net getName}]"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
