# Clock arrival at the top's own registers and the slices' clock pins, routed layout at SS

proc fail {text} {
  puts "FAIL register skew: $text"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set file [required $name]
  if {![file readable $file]} {
    fail "$name: cannot read $file"
  }
  return $file
}

proc guarded {what script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$what: $message"
  }
}

set limits {}
foreach {clock name} {core_clk SKEW_CORE_LIMIT apb_clk SKEW_APB_LIMIT} {
  set limit [required $name]
  if {![string is double -strict $limit] || $limit <= 0} {
    fail "$name is $limit, not a time in ps"
  }
  dict set limits $clock $limit
}

# Slow corner only
foreach lib [required SLOW_LIB_FILES] {
  if {![file readable $lib]} {
    fail "cannot read $lib"
  }
  if {![regexp {_SS_|_slow\.lib$} [file tail $lib]]} {
    fail "$lib is not a slow-corner library"
  }
  guarded "reading $lib" {read_liberty $lib}
}
guarded "reading the layout" {read_db [input_file SKEW_DB]}
if {[sta::unit_scale time] != 1e-12} {
  fail "the time unit is [sta::unit_scale time] s, not 1 ps"
}

# Parasitics, then constraints
# The port budgets sit at the mean clock arrival, which the constraints
# measure only once the tree is marked as built and the wires are read.
# Sign-off reads them with scan_en held low, so the flow's free scan enable
# is taken off.
guarded "reading the parasitics" {read_spef [input_file SKEW_SPEF]}
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
guarded "reading the constraints" {read_sdc [input_file SKEW_SDC]}
foreach clock [dict keys $limits] {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "the constraints define no clock $clock"
  }
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. flow top clock_procs.tcl]

# Late rising arrival at a pin, which must be clocked
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Clock pins of the top's own registers on a clock, with their arrival
proc own_registers {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match atu_slice* $master] || [string match ICG* $master]} {
      continue
    }
    dict set found [get_full_name $pin] [arrival $pin]
  }
  if {![dict size $found]} {
    fail "no top registers on $clock"
  }
  return $found
}

# Nearest clock gate above a register, found through the tree's buffers
set gate_of_net {}
proc clock_gate {pin} {
  set net [get_nets -of_objects $pin]
  set seen {}
  while {1} {
    set name [get_full_name $net]
    if {[dict exists $::gate_of_net $name]} {
      set gate [dict get $::gate_of_net $name]
      break
    }
    lappend seen $name
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      set gate ""
      break
    }
    set cell [get_cells -of_objects [lindex $driver 0]]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gate [get_full_name $cell]
      break
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      fail "[get_full_name $cell] ([get_property $cell ref_name]) in the clock path of [get_full_name $pin]"
    }
    set net [get_nets -of_objects $inputs]
  }
  foreach name $seen {
    dict set ::gate_of_net $name $gate
  }
  return $gate
}

proc instance {pin_name} {
  regsub {/[^/]+$} $pin_name {}
}

# Count, earliest, latest and spread of a set of arrivals
proc spread {label arrivals} {
  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $ranked 0 1] first_pin first
  lassign [lrange $ranked end-1 end] last_pin last
  puts [format "%-34s %6d  %7.1f ps %-62s %7.1f ps %-62s %6.1f ps" $label [dict size $arrivals] \
    $first [instance $first_pin] $last [instance $last_pin] [expr {$last - $first}]]
  expr {$last - $first}
}

puts "Clock arrival at SS, late rise, [file tail $::env(SKEW_DB)] with [file tail $::env(SKEW_SPEF)]"
puts [format "%-34s %6s  %-73s %-73s %6s" group count earliest latest spread]

# Per clock
set results {}
foreach clock [dict keys $limits] {
  set arrivals($clock) [own_registers $clock]
  dict set results $clock [spread $clock $arrivals($clock)]
}

# core_clk with and without clock gates
set ungated {}
set gated {}
set gates {}
dict for {pin time} $arrivals(core_clk) {
  set gate [clock_gate [get_pins $pin]]
  if {$gate eq ""} {
    dict set ungated $pin $time
  } else {
    dict set gated $pin $time
    dict set gates $gate 1
  }
}
foreach {label group} [list "core_clk, without a clock gate" $ungated \
                            "core_clk, behind [dict size $gates] clock gates" $gated] {
  if {![dict size $group]} {
    fail "no registers in the group $label"
  }
  spread $label $group
}

# Each clock gate's registers: their mean and their own spread, to tell a gate that is late as a
# whole from one whose tree is uneven
set per_gate {}
dict for {pin time} $gated {
  dict lappend per_gate [clock_gate [get_pins $pin]] $time
}
set gate_rows {}
dict for {gate times} $per_gate {
  set times [lsort -real $times]
  lappend gate_rows [list $gate [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [expr {[lindex $times end] - [lindex $times 0]}]]
}
set gate_rows [lsort -real -index 2 $gate_rows]
set means {}
set own {}
foreach row $gate_rows {
  lappend means [lindex $row 2]
  lappend own [lindex $row 3]
}
puts [format "%-34s %6d  means %.1f to %.1f ps, spread of the means %.1f ps, largest spread under one gate %.1f ps" \
  "clock gates of core_clk" [llength $gate_rows] [lindex $means 0] [lindex $means end] \
  [expr {[lindex $means end] - [lindex $means 0]}] [tcl::mathfunc::max {*}$own]]
foreach row [concat [lrange $gate_rows 0 4] [lrange $gate_rows end-4 end]] {
  lassign $row gate count mean own_spread
  puts [format "  %-74s %5d registers, mean %.1f ps, spread %.1f ps" $gate $count $mean $own_spread]
}

# Port registers
set port_pins [concat [port_registers west] [port_registers east]]
if {![llength $port_pins]} {
  fail "no port registers"
}
set port_arrivals {}
foreach pin $port_pins {
  dict set port_arrivals [get_full_name $pin] [arrival $pin]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $port_arrivals]] / [dict size $port_arrivals]}]
set furthest 0.0
dict for {pin time} $port_arrivals {
  if {abs($time - $mean) >= $furthest} {
    set furthest [expr {abs($time - $mean)}]
    set furthest_pin $pin
  }
}
spread "port registers" $port_arrivals
puts [format "%-34s %6d  mean %.1f ps, furthest %.1f ps from it at %s" "port registers from their mean" \
  [dict size $port_arrivals] $mean $furthest [instance $furthest_pin]]

# Slice clock pins
set slice_arrivals {}
foreach pin [get_pins -quiet u_slice*/core_clk] {
  dict set slice_arrivals [get_full_name $pin] [arrival $pin]
}
if {[dict size $slice_arrivals] != 8} {
  fail "[dict size $slice_arrivals] slice core_clk pins, 8 expected"
}
spread "slice core_clk pins" $slice_arrivals

# Verdict
set failed {}
dict for {clock value} $results {
  set limit [dict get $limits $clock]
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s %s spread %.1f ps, at most %.1f ps" $verdict $clock $value $limit]
  if {$verdict eq "FAIL"} {
    lappend failed $clock
  }
}
if {[llength $failed]} {
  fail "[join $failed { and }] over the bar"
}
puts "PASS register skew"
