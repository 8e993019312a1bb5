# Latest arrival of scan_en at every scan enable pin, flat at the slow corner with propagated clocks

set top_module atu_top
set slice_module atu_slice
set slice_count 8

proc fail {text} {
  puts "FAIL scan_en arrival: $text"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_files {name} {
  set files [required $name]
  foreach file $files {
    if {![file readable $file]} {
      fail "$name: cannot read $file"
    }
  }
  return $files
}

proc guarded {what script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$what: $message"
  }
}

proc picoseconds {seconds} {
  expr {[sta::time_sta_ui $seconds]}
}

set reports [required SCAN_EN_REPORTS]
file mkdir $reports

# Libraries of the slow corner
foreach lef [input_files SCAN_EN_LEFS] {
  guarded "reading $lef" {read_lef $lef}
}
foreach liberty [input_files SCAN_EN_LIBERTY] {
  guarded "reading $liberty" {read_liberty $liberty}
}
set cell_libraries [lmap library [get_libs *] {get_name $library}]
foreach library $cell_libraries {
  if {![string match -nocase "*_ss_*" $library]} {
    fail "cell library $library is not of the slow corner"
  }
}
foreach liberty [input_files SCAN_EN_MACRO_LIBERTY] {
  guarded "reading $liberty" {read_liberty $liberty}
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fail "the time unit is [sta::unit_scale time] s, not 1 ps"
}

# Netlists
# The hierarchy is kept so that each slice's parasitics can be read under its instance, and the
# linker names each further copy of the slice atu_slice_u_sliceN.
set top_netlist [input_files SCAN_EN_TOP_NETLIST]
set slice_netlist [input_files SCAN_EN_SLICE_NETLIST]
guarded "reading the top netlist" {read_verilog $top_netlist}
guarded "reading the slice netlist" {read_verilog $slice_netlist}
guarded "linking $top_module" {link_design -hier $top_module}

set slices {}
foreach cell [get_cells -quiet -filter "ref_name =~ ${slice_module}*" *] {
  set name [get_full_name $cell]
  set module [get_property $cell ref_name]
  if {[string first / $name] >= 0 || ($module ne $slice_module && $module ne "${slice_module}_$name")} {
    continue
  }
  if {![get_property $cell is_hierarchical] || ![llength [get_cells -quiet $name/*]]} {
    fail "$name is linked without its netlist"
  }
  lappend slices $name
}
if {[llength $slices] != $slice_count} {
  fail "[llength $slices] $slice_module instances ([join $slices {, }]), $slice_count expected"
}

# Parasitics
guarded "reading the top parasitics" {read_spef [input_files SCAN_EN_TOP_SPEF]}
set slice_spef [input_files SCAN_EN_SLICE_SPEF]
foreach slice $slices {
  guarded "reading the parasitics of $slice" {read_spef -path $slice $slice_spef}
}

# Scan enable pins
# Scan flops (SDF*) and clock gates (ICG*) are counted in each netlist file, then found in the
# linked design by their SE pin. The two counts must agree.
proc netlist_counts {file} {
  set counts {flop 0 gate 0}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(SDF|ICG)\w*\s+\S+\s*\(} $line -> prefix]} {
      dict incr counts [expr {$prefix eq "SDF" ? "flop" : "gate"}]
    }
  }
  close $channel
  return $counts
}

set top_counts [netlist_counts $top_netlist]
set slice_counts [netlist_counts $slice_netlist]
set expected 0
foreach kind {flop gate} {
  incr expected [expr {[dict get $top_counts $kind] + $slice_count * [dict get $slice_counts $kind]}]
}
puts "netlists: top [dict get $top_counts flop] scan flops and [dict get $top_counts gate] clock gates,\
  slice [dict get $slice_counts flop] and [dict get $slice_counts gate] in each of $slice_count instances,\
  $expected scan enable pins"

set kind_of {}
set found {top,flop 0 top,gate 0 slice,flop 0 slice,gate 0}
foreach {kind pattern} {flop SDF* gate ICG*} {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern"] {
    set pin [get_pins -quiet [get_full_name $cell]/SE]
    if {[llength $pin] != 1} {
      fail "[get_full_name $cell] ([get_property $cell ref_name]) has no SE pin"
    }
    set level [expr {[lindex [split [get_full_name $cell] /] 0] in $slices ? "slice" : "top"}]
    dict set kind_of [get_full_name $pin] $kind
    dict incr found $level,$kind
  }
}
puts "linked design: top [dict get $found top,flop] scan flops and [dict get $found top,gate] clock gates,\
  slices [dict get $found slice,flop] and [dict get $found slice,gate], [dict size $kind_of] scan enable pins"
if {[dict size $kind_of] != $expected || !$expected} {
  fail "[dict size $kind_of] scan enable pins in the linked design against $expected in the netlists"
}

# Constraints of the shift mode
# The constraints' at_mean_arrival gives a reference pin only once the clock tree is marked as
# built, as in sign-off's sessions, so that is set before they are read. Every input delay is
# noted on the way in, with its clock and reference pin.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
set input_delays {}
proc note_input_delay {command_line operation} {
  set clock ""
  set reference ""
  foreach {option variable} {-clock clock -reference_pin reference} {
    set at [lsearch -exact $command_line $option]
    if {$at >= 0} {
      set $variable [lindex $command_line $at+1]
    }
  }
  if {$clock eq ""} {
    return
  }
  if {![catch {get_clocks $clock} object] && [llength $object] == 1} {
    set clock [get_name $object]
  }
  if {$reference ne "" && ![catch {get_full_name $reference} name]} {
    set reference $name
  }
  set ports [lindex $command_line end]
  if {[catch {lmap port $ports {get_full_name $port}} names]} {
    set names $ports
  }
  foreach name $names {
    lappend ::input_delays [list $name $clock $reference]
  }
}
trace add execution set_input_delay enter note_input_delay
guarded "reading the constraints" {read_sdc [input_files SCAN_EN_SDC]}
trace remove execution set_input_delay enter note_input_delay
guarded "writing the constraints as read" {write_sdc -no_timestamp [file join $reports shift_as_read.sdc]}

set scan_en [get_ports -quiet scan_en]
if {![llength $scan_en]} {
  fail "the top has no scan_en port"
}
set clocks [all_clocks]
if {![llength $clocks]} {
  fail "the constraints define no clock"
}

# The setup uncertainty of each clock, from the constraints as written back
set uncertainty {}
set channel [open [file join $reports shift_as_read.sdc]]
while {[gets $channel line] >= 0} {
  if {[regexp {^set_clock_uncertainty(?:\s+-setup)?\s+([-0-9.e]+)\s+(?:\[get_clocks\s+\{?)?([^][{}\s]+)} $line -> value clock]
    && ![string match "*-hold*" $line]} {
    dict set uncertainty $clock $value
  }
}
close $channel

# Launch of scan_en
# The shift constraints hold scan_en high by case analysis, so no mode times it. Here it switches
# at its clock's mean arrival at the registers, the reference pin from which the constraints launch
# every other shift port, and must reach each SE pin within one period of the capturing clock less
# that pin's setup and the shift mode's uncertainty. Each SE pin is timed from its own clock, so the
# shift mode's bound between the clocks (a functional crossing) is taken off. Only SE pins are timed
# here, so it is taken off between the clocks as a whole.
catch {unset_case_analysis $scan_en}
set_propagated_clock $clocks
set reference_of {}
foreach clock $clocks {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    fail "$name is not propagated"
  }
  if {![dict exists $uncertainty $name]} {
    fail "the constraints give $name no setup uncertainty"
  }

  set references {}
  set scan_en_delays 0
  foreach delay $input_delays {
    lassign $delay port clock_name reference
    if {$clock_name ne $name} {
      continue
    }
    if {$port eq "scan_en"} {
      incr scan_en_delays
      if {$reference eq ""} {
        fail "the constraints launch scan_en on $name at the ideal edge, without a reference pin"
      }
    }
    if {$reference ne "" && $reference ni $references} {
      lappend references $reference
    }
  }
  if {[llength $references] != 1} {
    fail "the constraints give the ports of $name [llength $references] reference pins ([join $references {, }]), one expected"
  }
  set reference [lindex $references 0]
  dict set reference_of $name $reference
  if {$scan_en_delays} {
    puts "note: the constraints give scan_en an input delay on $name"
  } else {
    set_input_delay 0 -clock $clock -reference_pin [get_pins $reference] -add_delay $scan_en
  }

  foreach other $clocks {
    if {$other ne $clock} {
      set_false_path -setup -from $clock -to $other
    }
  }
}

# Clock arrival at each reference pin, the latest rise of the slow corner with its derate
proc reference_arrival {pin clock} {
  set latest ""
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] && $name eq $clock} {
      set time [picoseconds [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# Arrival at every SE pin
# One path to each pin. A pin that no path from scan_en reaches is not checked, which fails.
set pins [lmap name [dict keys $kind_of] {get_pins $name}]
set ends [find_timing_paths -to $pins -path_delay max -group_path_count [expr {2 * [llength $pins]}] \
  -endpoint_path_count 1 -unique_paths_to_endpoint]

set launch_of {}
foreach clock $clocks {
  set name [get_name $clock]
  set latency [reference_arrival [dict get $reference_of $name] $name]
  if {$latency eq ""} {
    fail "no propagated arrival of $name at its reference pin [dict get $reference_of $name]"
  }
  dict set launch_of $name $latency
  puts [format "clock %s: period %.1f ps, propagated, setup uncertainty %.1f ps, launch at reference pin %s, %.1f ps" $name \
    [get_property $clock period] [dict get $uncertainty $name] [dict get $reference_of $name] $latency]
}

set checked {}
set strangers {}
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  set start [get_full_name [get_property $end startpoint]]
  if {$start ne "scan_en"} {
    lappend strangers "$pin from $start"
    continue
  }
  set slack [get_property $end slack]
  set arrival [get_property [lindex [get_property $end points] end] arrival]
  if {![string is double -strict $slack] || ![string is double -strict $arrival]} {
    lappend strangers "$pin without a slack"
    continue
  }
  set clock [get_name [get_property $end endpoint_clock]]
  set launch [dict get $launch_of $clock]
  set setup [picoseconds [$end margin]]
  set capture [picoseconds [$end target_clk_delay]]
  if {[dict exists $checked $pin] && [lindex [dict get $checked $pin] 1] <= $slack} {
    continue
  }
  dict set checked $pin [list [expr {$arrival - $launch}] $slack [expr {$arrival + $slack - $launch}] $setup \
    $capture $clock]
}
if {[llength $strangers]} {
  fail "[llength $strangers] SE paths not from scan_en ([lindex $strangers 0])"
}
set unchecked [lmap name [dict keys $kind_of] {
  if {[dict exists $checked $name]} continue
  set name
}]

# Figures
# Arrival and limit count from the launch at the reference pin. The limit is the period plus the
# capture latency, less the launch latency, the uncertainty and the setup, and it takes any
# reconvergence credit that the timer gives.
set file [open [file join $reports scan_en_arrival.tsv] w]
puts $file "pin\tkind\tclock\tlaunch_ps\tarrival_ps\tcapture_ps\tsetup_ps\tlimit_ps\tslack_ps"
set counts {flop 0 gate 0}
set worst ""
set latest ""
dict for {pin figures} $checked {
  lassign $figures arrival slack limit setup capture clock
  dict incr counts [dict get $kind_of $pin]
  puts $file [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $pin [dict get $kind_of $pin] $clock \
    [dict get $launch_of $clock] $arrival $capture $setup $limit $slack]
  if {$worst eq "" || $slack < [lindex [dict get $checked $worst] 1]} {
    set worst $pin
  }
  if {$latest eq "" || $arrival > [lindex [dict get $checked $latest] 0]} {
    set latest $pin
  }
}
close $file

proc describe {pin} {
  lassign [dict get $::checked $pin] arrival slack limit setup capture clock
  format "%.1f ps from the launch to %s (%s, %s, capture %.1f ps, setup %.1f ps, limit %.1f ps, slack %.1f ps)" \
    $arrival $pin [expr {[dict get $::kind_of $pin] eq "flop" ? "scan flop" : "clock gate"}] $clock $capture $setup $limit $slack
}

puts "checked: [dict size $checked] of $expected scan enable pins, [dict get $counts flop] of scan flops and\
  [dict get $counts gate] of clock gates"
if {$worst ne ""} {
  puts "worst: [describe $worst]"
  puts "latest: [describe $latest]"
  report_checks -to [get_pins $worst] -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 > [file join $reports worst_path.txt]
}
set failures {}
if {[llength $unchecked]} {
  lappend failures "[llength $unchecked] scan enable pins without a path from scan_en ([lindex $unchecked 0])"
}
if {![dict size $checked]} {
  lappend failures "no scan enable pin was timed"
} elseif {[lindex [dict get $checked $worst] 1] < 0} {
  set late [llength [lmap figures [dict values $checked] {
    if {[lindex $figures 1] >= 0} continue
    set figures
  }]]
  lappend failures "$late pins past their limit, worst [describe $worst]"
}
if {[llength $failures]} {
  fail [join $failures {; }]
}
puts [format "PASS scan_en arrival: %d pins (%d scan flops, %d clock gates), worst %s" [dict size $checked] \
  [dict get $counts flop] [dict get $counts gate] [describe $worst]]
