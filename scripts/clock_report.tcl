# core_clk insertion delay and skew over the whole hierarchy at SS

set insertion_limit 595.0
set skew_limit 100.0
set port_spread_limit 25.0

proc fail {text} {
  puts "FAIL clock report: $text"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name does not name a readable file"
  }
  return $::env($name)
}

# Design
# LEFs are read only where the timer wants a technology before it links.
if {[info exists ::env(CLOCK_LEFS)]} {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(CLOCK_LIBERTY) {
  if {![file readable $lib]} {
    fail "cannot read $lib"
  }
  read_liberty $lib
}
read_verilog [input_file CLOCK_TOP_NETLIST]
read_verilog [input_file CLOCK_SLICE_NETLIST]
link_design -hier atu_top
read_sdc [input_file CLOCK_SDC]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The slices may be linked flat, so they are found by their cells' names.
set slices {}
foreach cell [get_cells u_slice*] {
  if {[regexp {^(u_slice\d+)/} [get_full_name $cell] -> slice]} {
    dict set slices $slice 1
  }
}
set slices [dict keys $slices]
if {[llength $slices] != 8} {
  fail "[llength $slices] slices with cells in the linked design"
}

# Parasitics
# Without them the figures are estimates, printed but never passed.
set estimate 0
if {[info exists ::env(CLOCK_TOP_SPEF)] && [info exists ::env(CLOCK_SLICE_SPEF)]} {
  read_spef [input_file CLOCK_TOP_SPEF]
  foreach slice $slices {
    read_spef -path $slice [input_file CLOCK_SLICE_SPEF]
  }
} else {
  set estimate 1
  puts "note: no parasitics given, figures are estimates"
}

report_clock_latency -clock core_clk

# Clock arrival of a pin, rising core_clk, late
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    fail "no core_clk arrival at [get_full_name $pin]"
  }
  return $value
}

# Slice registers and macros
set sinks [get_pins -quiet -hierarchical -filter "is_register_clock == 1" u_slice*/*]
if {![llength $sinks]} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    if {[string match u_slice* [get_full_name $pin]]} {
      lappend sinks $pin
    }
  }
}
foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
}
if {[llength $sinks] < 8} {
  fail "only [llength $sinks] register and macro clock pins found in the slices"
}

# Skew is taken as the spread of late arrivals; the early and late derates
# on the shared trunk would otherwise count twice without path reconvergence.
set latest -1e9
set earliest 1e9
foreach pin $sinks {
  set value [arrival $pin]
  if {$value > $latest} {
    set latest $value
    set latest_pin [get_full_name $pin]
  }
  if {$value < $earliest} {
    set earliest $value
    set earliest_pin [get_full_name $pin]
  }
}
set skew [expr {$latest - $earliest}]

# Port registers
# Every register that launches a path to a fabric or walk output, or
# captures one from such an input, has its clock pin compared with the
# group's mean.
set port_names {req_valid req_ready req_addr[*] req_tenant[*] req_tag[*] rsp_valid rsp_ready
  rsp_addr[*] rsp_tag[*] rsp_fault[*] walk_req_valid walk_req_ready walk_req_addr[*]
  walk_req_tag[*] walk_flush walk_rsp_valid walk_rsp_tag[*] walk_rsp_data[*] walk_rsp_err}
set port_registers {}
foreach port [get_ports $port_names] {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 64 -endpoint_path_count 1]
    set end endpoint
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    set end startpoint
  }
  foreach path $paths {
    set cell [get_cells -of_objects [get_property $path $end]]
    if {[get_property $cell is_sequential]} {
      dict set port_registers [get_full_name $cell] $cell
    }
  }
}
if {![dict size $port_registers]} {
  fail "no port registers found"
}
set port_arrivals {}
dict for {name cell} $port_registers {
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
    dict set port_arrivals [get_full_name $pin] [arrival $pin]
  }
}
set total 0.0
dict for {name value} $port_arrivals {
  set total [expr {$total + $value}]
}
set mean [expr {$total / [dict size $port_arrivals]}]
set spread 0.0
dict for {name value} $port_arrivals {
  if {abs($value - $mean) > $spread} {
    set spread [expr {abs($value - $mean)}]
    set spread_pin $name
  }
}

# Figures
set failures 0
proc figure {label value limit where} {
  upvar #0 failures failures
  set verdict [expr {$value <= $limit ? "met" : "over"}]
  if {$verdict eq "over"} {
    incr failures
  }
  puts [format "  %-40s %8.1f ps  (limit %5.1f, %s)  %s" $label $value $limit $verdict $where]
}
puts "core_clk at SS, 5% derates, [llength $sinks] slice clock pins, [dict size $port_arrivals] port registers"
figure "insertion delay to the slices" $latest $insertion_limit $latest_pin
figure "skew across all slices" $skew $skew_limit "earliest $earliest_pin"
figure [format "port registers from their mean %.1f ps" $mean] $spread $port_spread_limit $spread_pin

if {$failures} {
  fail "$failures of 3 figures over their limit"
}
if {$estimate} {
  fail "figures met, but without parasitics"
}
puts "PASS clock report: insertion, skew and port registers within their limits"
