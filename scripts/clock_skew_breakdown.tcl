# core_clk arrival at each slice, split into the top's path and the slice's own tree

proc fail {text} {
  puts "FAIL clock skew breakdown: $text"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name does not name a readable file"
  }
  return $::env($name)
}

if {![info exists ::env(SLICE_SKEW_OUT)] || ![file isdirectory $::env(SLICE_SKEW_OUT)]} {
  fail "SLICE_SKEW_OUT does not name a folder"
}
set out $::env(SLICE_SKEW_OUT)

# Design
# The same reading as the clock report, so that the two give the same insertion and skew.
foreach name {SLICE_SKEW_LEFS SLICE_SKEW_LIBERTY} {
  if {![info exists ::env($name)] || ![llength $::env($name)]} {
    fail "$name names no files"
  }
}
foreach lef $::env(SLICE_SKEW_LEFS) {
  if {![file readable $lef]} {
    fail "cannot read $lef"
  }
  read_lef $lef
}
foreach lib $::env(SLICE_SKEW_LIBERTY) {
  if {![file readable $lib]} {
    fail "cannot read $lib"
  }
  read_liberty $lib
}
read_verilog [input_file SLICE_SKEW_TOP_NETLIST]
read_verilog [input_file SLICE_SKEW_SLICE_NETLIST]
link_design -hier atu_top
read_sdc [input_file SLICE_SKEW_SDC]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set slices {}
foreach cell [get_cells -quiet u_slice*] {
  if {[get_property $cell is_hierarchical]} {
    lappend slices [get_full_name $cell]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
  fail "[llength $slices] slice instances in the linked design"
}

# Parasitics
# Both levels' extractions are required, since the split would otherwise rest on wire load estimates.
read_spef [input_file SLICE_SKEW_TOP_SPEF]
foreach slice $slices {
  read_spef -path $slice [input_file SLICE_SKEW_SLICE_SPEF]
}

# Late rising arrival, as the clock report takes it
# A pin that no clock reaches reads as infinite, which Tcl takes for a number.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no core_clk arrival at [get_full_name $pin]"
  }
  return $value
}

# Driver of a net: a leaf output pin, the top port, or nothing at a slice boundary
proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
      return [list pin $pin]
    }
  }
  # A net inside a slice has no port of the top to look for.
  if {[string first / [get_full_name $net]] >= 0} {
    return {}
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      return [list port $port]
    }
  }
  return {}
}

# Clock input of a tree cell
proc clock_input {cell} {
  foreach name {A CLK} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin]} {
      return $pin
    }
  }
  fail "no clock input on [get_full_name $cell] ([get_property $cell ref_name])"
}

# Cells from the start of a net's tree down to a pin, as {cell ref input output} arrivals
# The walk stops at the top port, or at the slice's boundary where the net has no driver inside.
proc tree_stages {pin} {
  set stages {}
  set load $pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $load]
    if {![llength $net]} {
      fail "[get_full_name $load] is on no net"
    }
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} {
      return [list $stages [expr {$kind eq "port" ? [get_full_name $driver] : ""}]]
    }
    set cell [get_cells -of_objects $driver]
    set input [clock_input $cell]
    set stages [linsert $stages 0 [list [get_full_name $cell] [get_property $cell ref_name] \
      [arrival $input] [arrival $driver]]]
    set load $input
  }
  fail "no start of the clock tree above [get_full_name $pin]"
}

# Sinks
# Register clock pins and SRAM clock pins of the slices, the set that the clock report measures.
set sinks [get_pins -quiet -hierarchical -filter "is_register_clock == 1" u_slice*/*]
if {![llength $sinks]} {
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
set by_slice {}
set seen {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {![regexp {^(u_slice\d+)/(.*)$} $name -> slice local]} {
    fail "sink $name lies in no slice"
  }
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  dict lappend by_slice $slice [list $local [arrival $pin] $pin]
}
# The eight instances share one netlist, so each must show the same sinks.
set counts {}
foreach slice $slices {
  lappend counts [expr {[dict exists $by_slice $slice] ? [llength [dict get $by_slice $slice]] : 0}]
}
if {[lindex [lsort -integer $counts] 0] < 8 || [llength [lsort -unique $counts]] != 1} {
  fail "clock sinks per slice differ or are too few: [join $counts {, }]"
}

# Per slice
# The timer gives the hierarchical clock pin the arrival of the slice's first load, so the short wire
# inside the slice from its pin to that buffer counts with the top's part.
set summary [open $out/summary.tsv w]
puts $summary [join {slice pin_ps pin_slew_ps sinks earliest_ps latest_ps mean_ps own_earliest_ps own_latest_ps \
  own_mean_ps earliest_sink latest_sink top_cells top_cell_ps top_wire_ps} \t]
set paths [open $out/top_paths.txt w]
set whole_latest -1e9
set whole_earliest 1e9
foreach slice $slices {
  set clock_pin [get_pins $slice/core_clk]
  set pin_arrival [arrival $clock_pin]
  set pin_slew [get_property $clock_pin slew_max_rise]

  set entries [lsort -real -index 1 [dict get $by_slice $slice]]
  lassign [lindex $entries 0] earliest_name earliest earliest_pin
  lassign [lindex $entries end] latest_name latest latest_pin
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 1]}]
  }
  set mean [expr {$total / [llength $entries]}]
  if {$latest > $whole_latest} {
    set whole_latest $latest
    set latest_slice $slice
  }
  if {$earliest < $whole_earliest} {
    set whole_earliest $earliest
    set earliest_slice $slice
  }
  dict set figures $slice [list $pin_arrival $earliest $latest $earliest_pin $latest_pin]

  # Top's path from the corner pin
  lassign [tree_stages $clock_pin] stages start
  if {$start ne "core_clk"} {
    fail "the clock of $slice does not trace back to the core_clk port"
  }
  set cell_sum 0.0
  set wire_sum 0.0
  set previous 0.0
  puts $paths "$slice"
  foreach stage $stages {
    lassign $stage name ref input output
    set wire [expr {$input - $previous}]
    set cell [expr {$output - $input}]
    set wire_sum [expr {$wire_sum + $wire}]
    set cell_sum [expr {$cell_sum + $cell}]
    puts $paths [format "  %-44s %-22s wire %6.1f  cell %6.1f  at %6.1f ps" $name $ref $wire $cell $output]
    set previous $output
  }
  set wire [expr {$pin_arrival - $previous}]
  set wire_sum [expr {$wire_sum + $wire}]
  puts $paths [format "  %-44s %-22s wire %6.1f  %18s at %6.1f ps, slew %.1f ps" "$slice/core_clk" "" $wire "" \
    $pin_arrival $pin_slew]

  puts $summary [join [list $slice [format %.1f $pin_arrival] [format %.1f $pin_slew] [llength $entries] \
    [format %.1f $earliest] [format %.1f $latest] [format %.1f $mean] \
    [format %.1f [expr {$earliest - $pin_arrival}]] [format %.1f [expr {$latest - $pin_arrival}]] \
    [format %.1f [expr {$mean - $pin_arrival}]] $earliest_name $latest_name [llength $stages] \
    [format %.1f $cell_sum] [format %.1f $wire_sum]] \t]
}
close $summary
close $paths

# Slice trees of the two sinks that set the skew
set trees [open $out/slice_paths.txt w]
foreach {label slice index} [list latest $latest_slice 4 earliest $earliest_slice 3] {
  set sink [lindex [dict get $figures $slice] $index]
  set pin_arrival [lindex [dict get $figures $slice] 0]
  lassign [tree_stages $sink] stages start
  puts $trees "$label sink [get_full_name $sink]"
  set previous $pin_arrival
  foreach stage $stages {
    lassign $stage name ref input output
    puts $trees [format "  %-60s %-22s wire %6.1f  cell %6.1f  at %6.1f ps" $name $ref [expr {$input - $previous}] \
      [expr {$output - $input}] $output]
    set previous $output
  }
  puts $trees [format "  %-60s %-22s wire %6.1f  %18s at %6.1f ps" [get_full_name $sink] "" \
    [expr {[arrival $sink] - $previous}] "" [arrival $sink]]
}
close $trees

# Groups of the slice's own tree
# Every sink of the slice with the latest sink is put under the clock gate above it, or under none,
# with its depth in tree cells, so that the slices' own spread can be laid at a gate or a branch.
set pin_arrival [lindex [dict get $figures $latest_slice] 0]
set groups {}
foreach entry [dict get $by_slice $latest_slice] {
  lassign $entry local value pin
  lassign [tree_stages $pin] stages start
  set gate ungated
  foreach stage $stages {
    if {[string match ICG* [lindex $stage 1]]} {
      set gate [string range [lindex $stage 0] [string length $latest_slice/] end]
    }
  }
  dict lappend groups $gate [list [expr {$value - $pin_arrival}] [llength $stages]]
}
set file [open $out/slice_groups.tsv w]
puts $file [join {gate sinks own_earliest_ps own_latest_ps own_mean_ps depth_min depth_max} \t]
set rows {}
dict for {gate members} $groups {
  set values [lsort -real [lmap member $members {lindex $member 0}]]
  set depths [lsort -integer [lmap member $members {lindex $member 1}]]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  lappend rows [list $gate [llength $values] [lindex $values 0] [lindex $values end] \
    [expr {$total / [llength $values]}] [lindex $depths 0] [lindex $depths end]]
}
foreach row [lsort -real -index 4 $rows] {
  lassign $row gate count earliest latest mean shallow deep
  puts $file [join [list $gate $count [format %.1f $earliest] [format %.1f $latest] [format %.1f $mean] $shallow $deep] \t]
}
close $file

# Whole figures and their split
set skew [expr {$whole_latest - $whole_earliest}]
lassign [dict get $figures $latest_slice] latest_pin_arrival
lassign [dict get $figures $earliest_slice] earliest_pin_arrival
set top_part [expr {$latest_pin_arrival - $earliest_pin_arrival}]
puts [format "core_clk at SS, 5%% derates, %d slice clock pins" [dict size $seen]]
puts [format "  insertion delay to the slices  %6.1f ps  %s" $whole_latest [get_full_name [lindex [dict get $figures $latest_slice] 4]]]
puts [format "  skew across all slices         %6.1f ps  earliest %s" $skew [get_full_name [lindex [dict get $figures $earliest_slice] 3]]]
puts [format "  of which the top's paths       %6.1f ps  (%s pin %.1f ps, %s pin %.1f ps)" $top_part \
  $latest_slice $latest_pin_arrival $earliest_slice $earliest_pin_arrival]
puts [format "  and the slices' own trees      %6.1f ps  (latest %.1f ps below its pin, earliest %.1f ps)" \
  [expr {$skew - $top_part}] [expr {$whole_latest - $latest_pin_arrival}] [expr {$whole_earliest - $earliest_pin_arrival}]]
puts ""
set file [open $out/summary.tsv]
puts [read $file]
close $file
puts "PASS clock skew breakdown: 8 slices traced to the core_clk port"
