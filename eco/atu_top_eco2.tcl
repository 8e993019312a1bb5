# ECO 2 on the routed top of release 1.3: ID reads revision 3, and STATUS[4] shows the saturated stray count

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

proc register_output {name} {
  return [pin_net [find_instance $name] QN]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: [$net getName] has no driving cell"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  return [lsort -unique $nets]
}

# Registers and nets the change joins
# Register outputs are inverted (QN): an address bit that reads 0 and a Gray
# bit that reads 0 are high here.
set address_n {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address_n [register_output "u_apb_regs.addr\\\[$bit\\\]"]
}
set gray_n {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend gray_n [register_output "u_apb_regs.u_stray_sync.q\\\[$bit\\\]"]
}
set data_registers {}
set data {}
foreach bit {0 1 4} {
  set register [find_instance "u_apb_regs.apb_prdata\\\[$bit\\\]"]
  dict set data_registers $bit $register
  dict set data $bit [pin_net $register D]
}

# Read qualifier
# The read data loads 0 during reset, outside a setup phase and on writes, so
# every bit's next state is ANDed with one qualifier, which is the only net
# that both bit 0's and bit 1's last gate read and that the gate on the
# write register's output drives.
set write_n [register_output u_apb_regs.write]
set write_loads {}
foreach iterm [$write_n getITerms] {
  if {[$iterm isInputSignal]} {
    lappend write_loads [$iterm getInst]
  }
}
set qualifiers {}
foreach net [input_nets [driver [dict get $data 0]]] {
  if {[lsearch -exact [input_nets [driver [dict get $data 1]]] $net] < 0} {
    continue
  }
  if {[lsearch -exact $write_loads [driver $net]] >= 0} {
    lappend qualifiers $net
  }
}
if {[llength $qualifiers] != 1} {
  error "ECO: [llength $qualifiers] nets qualify the read data, not one"
}
set read_ok [lindex $qualifiers 0]
puts "ECO: read qualifier [$read_ok getName], driven by [[driver $read_ok] getName]"

# Spare cells
# Groups are searched in order, so the groups next to the APB registers
# (0, then 1) give their cells first. A spare is free while its output
# drives no net.
set spare_ties {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> group]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set spare_ties $group [$iterm getNet]
      }
    }
  }
}
set spare_groups [lsort -integer [dict keys $spare_ties]]
set eco_spares {}
set eco_touched_nets {}

proc touch {net} {
  if {[lsearch -exact $::eco_touched_nets $net] < 0} {
    lappend ::eco_touched_nets $net
  }
}

# Nets that lose a pin are routed again in full. Those that only gain one
# keep their wires, so the vias on their old pins stay where they are.
set eco_cut_nets {}

proc cut {net} {
  touch $net
  if {[lsearch -exact $::eco_cut_nets $net] < 0} {
    lappend ::eco_cut_nets $net
  }
}

proc free_spare {kind} {
  set block [ord::get_db_block]
  foreach group $::spare_groups {
    for {set index 0} {1} {incr index} {
      set inst [$block findInst spare_${group}_${kind}_$index]
      if {$inst eq "NULL"} {
        break
      }
      if {[lsearch -exact $::eco_spares $inst] >= 0} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        return [list $group $inst]
      }
    }
  }
  error "ECO: no free $kind spare"
}

proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  cut $net
  return $net
}

# Takes a free spare of the kind, moves its inputs from the group's tie net
# to the given nets and drives a new net from its output.
proc use_spare {kind function connections output} {
  lassign [free_spare $kind] group inst
  set tie [dict get $::spare_ties $group]

  # Spares and their tie nets are dont_touch against the flow's repairs; the
  # flag comes off for the edit and goes back on after it.
  set held_inst [$inst isDoNotTouch]
  set held_tie [$tie isDoNotTouch]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $tie} {
      error "ECO: [$inst getName]/$pin is not on the tie net of group $group"
    }
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $tie} {
      error "ECO: [$inst getName]/[[$iterm getMTerm] getName] is left on the tie net"
    }
  }
  cut $tie
  set output_net [eco_net $output]
  [$inst findITerm Y] connect $output_net
  $inst setDoNotTouch $held_inst
  $tie setDoNotTouch $held_tie
  lappend ::eco_spares $inst
  lappend ::eco_functions [list [$inst getName] $group [[$inst getMaster] getName] $function $output \
    [lmap {pin net} $connections {string cat $pin = [$net getName]}]]
  return $output_net
}

proc reconnect_d {register net} {
  set iterm [$register findITerm D]
  cut [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

global_route -start_incremental

# ID bit 0
# ID now reads 0x4154_5503, so bit 0 loads 1 on an ID read, as bit 1
# already does. Bit 1's next state is high on an ID read, and otherwise only
# at STATUS, the root registers and STRAY_COUNT, each of which has address
# bit 2, 3 or 4 set: with those three bits low, it marks an ID read.
set id_read_low [use_spare AND3x1 "address bits 2 to 4 low" \
  [list A [lindex $address_n 2] B [lindex $address_n 3] C [lindex $address_n 4]] eco2_id_address]
set data_0_new [use_spare AO21x1 "read data bit 0: revision 2's bit 0, or bit 1 on an ID read" \
  [list A1 [dict get $data 1] A2 $id_read_low B [dict get $data 0]] eco2_data_0]
reconnect_d [dict get $data_registers 0] $data_0_new

# STATUS bit 4
# The count reads 255 when the synchronized Gray code is 8'h80, which is
# Gray bit 7 high and bits 0 to 6 low. STATUS is address 0x004. The term is
# ANDed with the read qualifier and ORed into bit 4's next state, which is
# 0 on a STATUS read in revision 2.
set low_pair [use_spare NOR2x1 "address bit 2 and Gray bit 7 high" \
  [list A [lindex $address_n 2] B [lindex $gray_n 7]] eco2_status_bit_pair]
set address_low [use_spare AND4x1 "address bits 0, 1, 3 and 4 low" \
  [list A [lindex $address_n 0] B [lindex $address_n 1] C [lindex $address_n 3] D [lindex $address_n 4]] \
  eco2_status_address_low]
set address_mid [use_spare AND4x1 "address bits 5 to 8 low" \
  [list A [lindex $address_n 5] B [lindex $address_n 6] C [lindex $address_n 7] D [lindex $address_n 8]] \
  eco2_status_address_mid]
set address_high [use_spare AND4x1 "address bits 9 to 11 low, bit 2 and Gray bit 7 high" \
  [list A [lindex $address_n 9] B [lindex $address_n 10] C [lindex $address_n 11] D $low_pair] \
  eco2_status_address_high]
set gray_low [use_spare AND4x1 "Gray bits 0 to 3 low" \
  [list A [lindex $gray_n 0] B [lindex $gray_n 1] C [lindex $gray_n 2] D [lindex $gray_n 3]] eco2_gray_low]
set gray_high [use_spare AND4x1 "Gray bits 4 to 6 low on a qualified read" \
  [list A [lindex $gray_n 4] B [lindex $gray_n 5] C [lindex $gray_n 6] D $read_ok] eco2_gray_high]
set status_read [use_spare AND3x1 "STATUS address with bit 2 and Gray bit 7 high" \
  [list A $address_low B $address_mid C $address_high] eco2_status_read]
set saturated [use_spare AND2x2 "Gray code 8'h80 on a qualified read, but for bit 7" \
  [list A $gray_low B $gray_high] eco2_saturated_read]
set data_4_new [use_spare AO21x1 "read data bit 4: revision 2's bit 4, or the saturated count on a STATUS read" \
  [list A1 $status_read A2 $saturated B [dict get $data 4]] eco2_data_4]
reconnect_d [dict get $data_registers 4] $data_4_new

# Routing
# No cell moves. Nets that lost a pin, the tie nets of the groups used among
# them, lose their wires and are routed again in full; the others gain a
# branch. The router's own settings for these nets come from
# ECO_ROUTING_TCL: every net that the change joins lies within about 60 um
# of groups 0 and 1, so they can stay on M2 to M4 and leave the masks above
# alone.
foreach net $eco_cut_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[info exists ::env(ECO_ROUTING_TCL)] && $::env(ECO_ROUTING_TCL) ne ""} {
  source $::env(ECO_ROUTING_TCL)
}
global_route -end_incremental

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) {*}$route_args -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco2_antenna.log

# Record
# Each rerouted net with its routed length and the layers its wires use
proc wire_summary {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list 0.0 {}]
  }
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set length [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list $length [lsort -unique $layers]]
}

puts "ECO: spares used [llength $eco_spares]: [lmap inst $eco_spares {$inst getName}]"
foreach entry $eco_functions {
  lassign $entry name group master function output inputs
  lassign [wire_summary [$block findNet $output]] length layers
  puts [format "ECO: spare %s group %d %s drives %s (%.1f um on %s), %s, from %s" \
    $name $group $master $output $length [join $layers ,] $function [join $inputs " "]]
}
set all_layers {}
foreach net $eco_touched_nets {
  lassign [wire_summary $net] length layers
  puts [format "ECO: net %s %.1f um on %s" [$net getName] $length [join $layers ,]]
  set all_layers [lsort -unique [concat $all_layers $layers]]
}
puts "ECO: nets rerouted [llength $eco_touched_nets]: [lmap net $eco_touched_nets {$net getName}]"
puts "ECO: layers of the rerouted nets: [join $all_layers { }]"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
