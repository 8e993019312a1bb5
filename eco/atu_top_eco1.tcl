# ECO 1 on the routed top of release 1.0: STRAY_COUNT holds at 255, and ID reads revision 2

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]

# Database queries
set instance_names [lmap inst [$block getInsts] {$inst getName}]

# Instances are found by the start of their name, as the database spells it
# (bus bits with escaped brackets), since synthesis appends the cell's kind.
proc find_instance {prefix} {
  set pattern "[string map {\\ \\\\ \[ \\\[ \] \\\] * \\* ? \\?} $prefix]*"
  set found [lsearch -all -inline -glob $::instance_names $pattern]
  if {[llength $found] != 1} {
    error "ECO: $prefix matches [llength $found] instances"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc register_output {pattern} {
  return [pin_net [find_instance $pattern] QN]
}

proc register_input {pattern} {
  return [pin_net [find_instance $pattern] D]
}

# Free space for a new cell
# A new cell replaces a run of abutting filler and decap cells in one row
# whose widths add up to its own, nearest to the mean of the cells it
# connects to, so that no other cell moves and no gap needs new filler.
proc is_filler {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {FILLER*} $master] || [string match {DECAP*} $master]}]
}

proc place_in_filler {inst near_x near_y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set window 40000
  set best {}
  set best_distance -1
  set fillers {}
  foreach candidate [$block getInsts] {
    if {![is_filler $candidate]} {
      continue
    }
    lassign [$candidate getLocation] x y
    if {abs($x - $near_x) < $window && abs($y - $near_y) < $window} {
      lappend fillers [list $y $x $candidate]
    }
  }
  set fillers [lsort -integer -index 0 [lsort -integer -index 1 $fillers]]
  set count [llength $fillers]
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $fillers $first] row_y start_x
    set run {}
    set end_x $start_x
    for {set next $first} {$next < $count} {incr next} {
      lassign [lindex $fillers $next] y x filler
      if {$y != $row_y || $x != $end_x} {
        break
      }
      lappend run $filler
      set end_x [expr {$x + [[$filler getMaster] getWidth]}]
      if {$end_x - $start_x >= $width} {
        break
      }
    }
    if {$end_x - $start_x != $width} {
      continue
    }
    set distance [expr {abs($start_x + $width / 2 - $near_x) + abs($row_y - $near_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best [list $start_x $row_y [[lindex $run 0] getOrient] $run]
    }
  }
  if {$best eq {}} {
    error "ECO: no run of filler cells fits [$inst getName]"
  }
  lassign $best x y orient run
  foreach filler $run {
    lappend ::eco_removed_fillers [$filler getName]
    odb::dbInst_destroy $filler
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Mean position of the placed cells on a list of nets
proc nets_center {nets} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isPlaced]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# New cells and nets
set eco_cells {}
set eco_touched_nets {}
set ::eco_removed_fillers {}

proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::eco_touched_nets $net
  return $net
}

proc eco_cell {name master connections} {
  set block [ord::get_db_block]
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    error "ECO: no master $master"
  }
  set inst [odb::dbInst_create $block $master_object $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    if {[lsearch -exact $::eco_touched_nets $net] < 0} {
      lappend ::eco_touched_nets $net
    }
  }
  lappend ::eco_cells $inst
  return $inst
}

# Moves every load of a net, except the listed new cells, to another net
proc move_loads {from to keep} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $keep [$iterm getInst]] >= 0} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $to
    incr moved
  }
  if {$moved == 0} {
    error "ECO: [$from getName] has no load to move"
  }
  foreach net [list $from $to] {
    if {[lsearch -exact $::eco_touched_nets $net] < 0} {
      lappend ::eco_touched_nets $net
    }
  }
  return $moved
}

# Changed registers
# We found them by comparing the patched RTL with release 1.0 and tracing the
# registers' fan-in here. The stray count and its Gray copy both load
# count + (|stray & ~full), and bits 0 and 1 of the read data load the ID.
# The patch gates are mapped by hand from those two equations, and the
# sign-off equivalence check proves the result against the patched RTL's
# synthesis. No 1.0 cell moves, and only nets whose pins changed are routed
# again.
global_route -start_incremental

# Stray count
# The register outputs are inverted (QN), so the count is full when all
# eight read 0, and the 1.0 AND of the inverted stray outputs is high when no
# stray arrived. Its only combinational load among the stray registers' loads
# is that AND.
set count_n {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend count_n [register_output "u_stray_counter.count\\\[$bit\\\]"]
}
set no_stray_cells {}
foreach iterm [[register_output {u_stray_counter.stray\[0\]}] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential]} {
    lappend no_stray_cells $inst
  }
}
if {[llength $no_stray_cells] != 1} {
  error "ECO: the stray registers feed [llength $no_stray_cells] gates, not one AND"
}
set no_stray [pin_net [lindex $no_stray_cells 0] Y]
puts "ECO: increment's complement is [$no_stray getName], driven by [[lindex $no_stray_cells 0] getName]"

# The AND sits by the stray registers and reaches the count through a chain
# of repeaters. The hold gate goes at the chain's end, next to the count, so
# that the full signal stays short.
proc input_loads {net} {
  return [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
}
set loads [input_loads $no_stray]
while {[llength $loads] == 1 && [string match {BUF*} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set no_stray [pin_net [[lindex $loads 0] getInst] Y]
  set loads [input_loads $no_stray]
}
puts "ECO: the count reads it as [$no_stray getName], with [llength $loads] loads"

set full_low_n [eco_net eco1_full_low_n]
set full_high_n [eco_net eco1_full_high_n]
set full [eco_net eco1_full]
set no_increment [eco_net eco1_no_increment]
eco_cell eco1_full_low_gate OR4x1_ASAP7_75t_L [list A [lindex $count_n 0] B [lindex $count_n 1] \
  C [lindex $count_n 2] D [lindex $count_n 3] Y $full_low_n]
eco_cell eco1_full_high_gate OR4x1_ASAP7_75t_L [list A [lindex $count_n 4] B [lindex $count_n 5] \
  C [lindex $count_n 6] D [lindex $count_n 7] Y $full_high_n]
eco_cell eco1_full_gate NOR2x1_ASAP7_75t_L [list A $full_low_n B $full_high_n Y $full]
set hold [eco_cell eco1_hold_gate OR2x2_ASAP7_75t_L [list A $no_stray B $full Y $no_increment]]
move_loads $no_stray $no_increment [list $hold]

# ID
# The address registers' inverted outputs are all high for address 0. Bit 0
# of the read data loads its 1.0 value unless the address is 0, and bit 1
# also loads bit 0's 1.0 value, which is high exactly when the ID is read.
set address_n {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address_n [register_output "u_apb_regs.addr\\\[$bit\\\]"]
}
set data_0 [register_input {u_apb_regs.apb_prdata\[0\]}]
set data_1 [register_input {u_apb_regs.apb_prdata\[1\]}]
set data_0_register [find_instance {u_apb_regs.apb_prdata\[0\]}]
set data_1_register [find_instance {u_apb_regs.apb_prdata\[1\]}]

set address_low [eco_net eco1_address_low]
set address_mid [eco_net eco1_address_mid]
set address_high [eco_net eco1_address_high]
set id_read [eco_net eco1_id_read]
set id_read_n [eco_net eco1_id_read_n]
set data_0_new [eco_net eco1_data_0]
set data_1_new [eco_net eco1_data_1]
foreach {name part} {eco1_address_low 0 eco1_address_mid 4 eco1_address_high 8} {
  eco_cell ${name}_gate AND4x1_ASAP7_75t_L [list A [lindex $address_n $part] B [lindex $address_n [expr {$part + 1}]] \
    C [lindex $address_n [expr {$part + 2}]] D [lindex $address_n [expr {$part + 3}]] Y [$block findNet $name]]
}
eco_cell eco1_id_read_gate AND3x1_ASAP7_75t_L [list A $address_low B $address_mid C $address_high Y $id_read]
eco_cell eco1_id_read_n_gate NAND3x1_ASAP7_75t_L [list A $address_low B $address_mid C $address_high Y $id_read_n]
[$data_0_register findITerm D] disconnect
[$data_1_register findITerm D] disconnect
eco_cell eco1_id_bit_0_gate AND2x2_ASAP7_75t_L [list A $data_0 B $id_read_n Y $data_0_new]
eco_cell eco1_id_bit_1_gate AO21x1_ASAP7_75t_L [list A1 $data_0 A2 $id_read B $data_1 Y $data_1_new]
[$data_0_register findITerm D] connect $data_0_new
[$data_1_register findITerm D] connect $data_1_new

# Placement
# Each new cell goes next to the cells on its nets, and the check below
# confirms that nothing overlaps.
foreach inst $eco_cells {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  lassign [nets_center $nets] x y
  place_in_filler $inst $x $y
}
global_connect
check_placement -verbose

# Routing
# Nets whose pins changed lose their wires and are routed again in full.
foreach net $eco_touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) {*}$route_args -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antenna.log

# Record
puts "ECO: cells added [llength $eco_cells]: [lmap inst $eco_cells {$inst getName}]"
puts "ECO: filler and decap cells removed [llength $::eco_removed_fillers]: $::eco_removed_fillers"
puts "ECO: nets rerouted [llength $eco_touched_nets]: [lmap net $eco_touched_nets {$net getName}]"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
