# Clock network power of a slice database at the typical corner, on a given activity

foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ESTIMATE_DB)
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics
# A routed database comes with its SPEF. Before routing, clock wires are estimated on M5, as the
# tree builder estimates them.
if {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF) ne ""} {
  read_spef $::env(ESTIMATE_SPEF)
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Activity
# The workload's toggle rates by pin, as the sign-off run of the workload wrote them. Pins that the
# file does not name (new buffers) take the rates that the timer propagates.
# The file's rates are per second, and the timer takes transitions per period of core_clk.
namespace eval ::so {}
set activity_file [open $::env(ESTIMATE_ACTIVITY)]
while {[gets $activity_file line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $activity_file
set period [expr {[get_property [get_clocks core_clk] period] * 1e-12}]
set annotated 0
foreach {objects option} [list [get_pins -hierarchical *] -pins [get_ports *] -input_ports] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {[info exists ::so::activity($name)]} {
      lassign $::so::activity($name) rate duty
      set_power_activity $option $object -activity [expr {$rate * $period}] -duty $duty
      incr annotated
    }
  }
}
puts "activity set on $annotated pins and ports"

# Clock cells by master
set by_master {}
set clock_cells {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![regexp {^(BUF|INV|ICG|HB)} $master]} {
    continue
  }
  set on_clock 0
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      set on_clock 1
    }
  }
  if {!$on_clock} {
    continue
  }
  dict set clock_cells [get_full_name $inst] 1
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  if {![dict exists $by_master $master]} {
    dict set by_master $master {0 0.0 0.0 0.0 0.0}
  }
  lassign [dict get $by_master $master] count sum_internal sum_switching sum_leakage sum_total
  dict set by_master $master [list [incr count] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
}

puts "clock power estimate ($parasitics) of $::env(ESTIMATE_DB)"
set clock_total 0.0
dict for {master figures} $by_master {
  lassign $figures count internal switching leakage total
  puts [format "  %-26s %5d  internal %.4f  switching %.4f  leakage %.4f  total %.4f mW" $master $count \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  set clock_total [expr {$clock_total + $total}]
}
puts [format "clock network total %.4f mW" [expr {$clock_total * 1e3}]]

# Own cells by group: registers, and logic (all but clock cells, registers, macros and physical cells)
set registers 0.0
set logic 0.0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(SDF|DFF)} $master]} {
    set registers [expr {$registers + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  } elseif {![regexp {^(fakeram|FILLER|DECAP|TAPCELL)} $master] && ![dict exists $clock_cells [get_full_name $inst]]} {
    set logic [expr {$logic + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
}
puts [format "own cells %.4f mW: clock %.4f, registers %.4f, logic %.4f" \
  [expr {($clock_total + $registers + $logic) * 1e3}] [expr {$clock_total * 1e3}] [expr {$registers * 1e3}] [expr {$logic * 1e3}]]
report_power

# Every cell's power, where a table is asked for
if {[info exists ::env(ESTIMATE_TABLE)] && $::env(ESTIMATE_TABLE) ne ""} {
  set table [open $::env(ESTIMATE_TABLE) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
}
