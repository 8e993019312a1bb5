# Flat setup and hold of atu_top with every slice timed from its routed netlist

set top_module atu_top
set slice_module atu_slice
set slice_count 8

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL flat timing: $name is not set"
    exit 1
  }
  return $::env($name)
}

set corner [required FLAT_CORNER]
set mode [required FLAT_MODE]
set session "$corner $mode"
set reports [required FLAT_REPORTS]
file mkdir $reports
set prefix [file join $reports ${corner}_$mode]

proc fail {text} {
  puts "FAIL flat timing: $::session: $text"
  exit 1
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

# Libraries of the corner
foreach lef [input_files FLAT_LEFS] {
  guarded "reading $lef" {read_lef $lef}
}
foreach liberty [input_files FLAT_LIBERTY] {
  guarded "reading $liberty" {read_liberty $liberty}
}
set cell_libraries [lmap library [get_libs *] {get_name $library}]
foreach library $cell_libraries {
  if {![string match -nocase "*_${corner}_*" $library]} {
    fail "cell library $library is not of corner $corner"
  }
}

# The SRAM views are read after the cells, whose Liberty sets the time unit (ps).
foreach liberty [input_files FLAT_MACRO_LIBERTY] {
  guarded "reading $liberty" {read_liberty $liberty}
}
set macro_libraries {}
foreach library [get_libs *] {
  if {[get_name $library] ni $cell_libraries} {
    lappend macro_libraries [get_name $library]
  }
}
if {[sta::unit_scale time] != 1e-12} {
  fail "the time unit is [sta::unit_scale time] s, not 1 ps"
}

# Netlists
# The hierarchy is kept so that each slice's parasitics can be read under its
# instance. Every cell is still timed, none through a Liberty model.
guarded "reading the top netlist" {read_verilog [input_files FLAT_TOP_NETLIST]}
guarded "reading the slice netlist" {read_verilog [input_files FLAT_SLICE_NETLIST]}
guarded "linking $top_module" {link_design -hier $top_module}

# Slice instances
# The linker gives every further copy of the slice a module name of its own
# (atu_slice_u_slice1 and so on). A copy without a netlist stays a black box.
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
puts "slices: [join $slices {, }]"

# Parasitics
guarded "reading the top parasitics" {read_spef [input_files FLAT_TOP_SPEF]}
set slice_spef [input_files FLAT_SLICE_SPEF]
foreach slice $slices {
  guarded "reading the parasitics of $slice" {read_spef -path $slice $slice_spef}
}

# Derates the constraints set on the whole design
set design_derates {}
proc note_derate {command_line operation} {
  set side ""
  set kinds {}
  set value ""
  set narrowed 0
  foreach word [lrange $command_line 1 end] {
    switch -- $word {
      -early - -late {set side [string range $word 1 end]}
      -cell_delay {lappend kinds cell}
      -net_delay {lappend kinds net}
      -rise - -fall - -clock - -data - -cell_check {set narrowed 1}
      default {
        if {$value eq "" && [string is double -strict $word]} {
          set value $word
        } else {
          set narrowed 1
        }
      }
    }
  }
  if {$narrowed || $side eq "" || $value eq ""} {
    return
  }
  if {![llength $kinds]} {
    set kinds {cell net}
  }
  foreach kind $kinds {
    dict set ::design_derates $side,$kind $value
  }
}

# Constraints of the mode
# Port budgets count from the mean clock arrival at the registers, which the
# constraints measure only once the tree is marked as built. At the top's
# sign-off the slices are macros and their registers do not count, so they
# are kept from all_registers while the constraints are read. Sign-off holds
# scan_en at its mode's value, so the layout flow's free scan enable is
# taken off.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
set register_queries 0
rename all_registers flat_all_registers
proc all_registers {args} {
  incr ::register_queries
  lmap object [flat_all_registers {*}$args] {
    if {[lindex [split [get_full_name $object] /] 0] in $::slices} {
      continue
    }
    set object
  }
}
trace add execution set_timing_derate enter note_derate
guarded "reading the constraints" {read_sdc [input_files FLAT_SDC]}
trace remove execution set_timing_derate enter note_derate
rename all_registers {}
rename flat_all_registers all_registers
if {!$register_queries} {
  puts "note: the constraints did not look up the registers' clock arrival"
}
set_propagated_clock [all_clocks]

# 5% OCV where the constraints leave it out
set weak {}
foreach {key bound} {early,cell 0.95 early,net 0.95 late,cell 1.05 late,net 1.05} {
  if {![dict exists $design_derates $key]} {
    lappend weak $key
  } elseif {[string match early* $key] ? [dict get $design_derates $key] > $bound : [dict get $design_derates $key] < $bound} {
    lappend weak $key
  }
}
if {[llength $weak]} {
  puts "note: the constraints lack 5% derates on [join $weak {, }], so 0.95 and 1.05 are set on cells and wires"
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# The SRAM views exist at the typical corner only, so their cells take 10%
# either way in place of 5%, as in the slice's own constraints.
foreach library $macro_libraries {
  set cells [get_lib_cells $library/*]
  set_timing_derate -early -cell_delay 0.90 $cells
  set_timing_derate -late -cell_delay 1.10 $cells
}

set failures {}

# Nets that a SPEF file describes, by name
proc spef_nets {file} {
  set names {}
  set map {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*D_NET (\S+)} $line -> net]} {
      if {[dict exists $map $net]} {
        set net [dict get $map $net]
      }
      dict set names [string map {\\ {}} $net] 1
    } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set map $index $name
    }
  }
  close $channel
  return $names
}

# Nets across the slice boundary
# Such a net is split between the two files. Where one file lacks its part,
# the timer takes the other file's part for the whole net and still counts
# the net as annotated, so each file is asked for its own part.
set top_spef_nets [spef_nets $::env(FLAT_TOP_SPEF)]
set slice_spef_nets [spef_nets $slice_spef]
set unread {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set port [string range [get_full_name $pin] [string length $slice/] end]
    set inner [get_nets -quiet $slice/$port]
    if {[llength $inner] && [llength [get_pins -quiet -of_objects $inner]] && ![dict exists $slice_spef_nets $port]} {
      lappend unread "$slice/$port inside the slice"
    }
    set outer [get_nets -quiet -of_objects $pin]
    if {![llength $outer]} {
      continue
    }
    set others [expr {[llength [get_pins -quiet -of_objects $outer]] - 1 + [llength [get_ports -quiet -of_objects $outer]]}]
    if {$others > 0 && ![dict exists $top_spef_nets [get_full_name $outer]]} {
      lappend unread "[get_full_name $outer] at $slice/$port"
    }
  }
}
puts "boundary nets: [llength $unread] parts missing from their SPEF"
if {[llength $unread]} {
  lappend failures "[llength $unread] slice boundary nets lack parasitics on one side ([lindex $unread 0])"
}

# Parasitic annotation
# A driver alone on its net (an unused SRAM output, the carry output of a
# full adder that feeds only its own cell, an unloaded tie) has no wire to
# extract, so only drivers with a load count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set listed {unannotated {} partial {}}
set counts {unannotated -1 partial -1}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
    dict set counts $section $count
  } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $section ne ""} {
    dict lappend listed $section $pin
  }
}
dict for {kind count} $counts {
  if {$count != [llength [dict get $listed $kind]]} {
    fail "report_parasitic_annotation gave $count $kind drivers but listed [llength [dict get $listed $kind]]"
  }
}
set without_wire 0
set missing {}
foreach name [dict get $listed unannotated] {
  set pin [get_pins -quiet [string map {\\ {}} $name]]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $pin] == 1 && ![llength $net]} {
    incr without_wire
    continue
  }
  if {[llength $pin] != 1 || [llength $net] != 1} {
    lappend missing $name
    continue
  }
  set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
  if {$loads > 0} {
    lappend missing $name
  } else {
    incr without_wire
  }
}
puts "parasitics: $without_wire drivers without a wire, [llength $missing] with loads but no parasitics,\
  [llength [dict get $listed partial]] partly annotated"
if {[llength $missing]} {
  lappend failures "[llength $missing] loaded nets without parasitics (driver [lindex $missing 0])"
}
if {[llength [dict get $listed partial]]} {
  lappend failures "[llength [dict get $listed partial]] nets partly annotated (driver [lindex [dict get $listed partial] 0])"
}

# Constraint gaps
# An endpoint that only a set_max_delay times is listed by check_setup too,
# so it is looked up again. The rest go to a file: a written exception may
# leave an endpoint untimed in one mode when another mode times it (the
# scan inputs in func, the functional inputs in shift).
with_output_to_variable gaps {check_setup -verbose}
set section ""
set gap_counts {}
set gap_items {}
foreach line [split $gaps \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+?)\.?$} $line -> count what]} {
    set section $what
    dict set gap_counts $what $count
    dict set gap_items $what {}
  } elseif {[regexp {^\s+(\S.*)$} $line -> item] && $section ne ""} {
    dict lappend gap_items $section $item
  } elseif {[string trim $line] ne ""} {
    fail "check_setup line not understood: $line"
  }
}
set untimed {}
dict for {what count} $gap_counts {
  if {$count != [llength [dict get $gap_items $what]]} {
    fail "check_setup gave $count $what but listed [llength [dict get $gap_items $what]]"
  }
  switch -regexp -- $what {
    {^unconstrained endpoints?$} {
      foreach name [dict get $gap_items $what] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
          set pin [get_ports -quiet $name]
        }
        if {![llength $pin] || ![llength [find_timing_paths -to $pin -path_delay max]]} {
          lappend untimed $name
        }
      }
    }
    {^input ports? missing set_input_delay$} {
      puts "note: $count input ports without an input delay: [join [dict get $gap_items $what] {, }]"
    }
    {^unclocked register/latch pins?\.?$} {
      # Spare flops have their clock tied low until a change takes them.
      set unclocked_spares 0
      foreach name [dict get $gap_items $what] {
        if {![string match spare_* $name]} {
          lappend failures "check_setup: unclocked register pin $name"
        } else {
          incr unclocked_spares
        }
      }
      puts "note: $unclocked_spares spare flops without a clock"
    }
    default {
      lappend failures "check_setup: $count $what"
    }
  }
}
set untimed_file $prefix.untimed
set channel [open $untimed_file w]
puts -nonewline $channel [join [concat $untimed {{}}] \n]
close $channel
if {[info exists ::env(FLAT_UNTIMED_JUDGED)] && $::env(FLAT_UNTIMED_JUDGED) eq "1"} {
  puts "untimed: [llength $untimed] endpoints in this mode, judged against the other modes ($untimed_file)"
} elseif {[llength $untimed]} {
  lappend failures "[llength $untimed] unconstrained endpoints ([lindex $untimed 0])"
}

# Path groups by where the startpoint and the endpoint lie
# Leaf cells rather than registers, so that clock gates and macros count too.
set slice_cells {}
set top_cells {}
foreach cell [get_cells -filter "is_hierarchical == 0" *] {
  set name [get_full_name $cell]
  if {[string first / $name] > 0 && [lindex [split $name /] 0] in $slices} {
    lappend slice_cells $cell
  } else {
    lappend top_cells $cell
  }
}
puts "leaf cells: [llength $slice_cells] in the slices, [llength $top_cells] in the top"
set top_starts [concat [all_inputs] $top_cells]
set top_ends [concat [all_outputs] $top_cells]

# Worst path of a group: slack in ps, startpoint and endpoint
proc worst {delay args} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {![llength $found] || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $found
}

proc lesser {first second} {
  if {![llength $first]} {
    return $second
  }
  if {![llength $second] || [lindex $first 0] <= [lindex $second 0]} {
    return $first
  }
  return $second
}

set groups {whole inside boundary top}
set figures {}
set path_file $prefix.paths
file delete $path_file
foreach {check delay} {setup max hold min} {
  dict set figures whole $check [worst $delay]
  dict set figures inside $check [worst $delay -from $slice_cells -to $slice_cells]
  dict set figures boundary $check [lesser [worst $delay -from $top_starts -to $slice_cells] \
    [worst $delay -from $slice_cells -to $top_ends]]
  dict set figures top $check [worst $delay -from $top_starts -to $top_ends]

  foreach {group from to} [list inside $slice_cells $slice_cells boundary $top_starts $slice_cells \
      boundary $slice_cells $top_ends top $top_starts $top_ends] {
    set channel [open $path_file a]
    puts $channel "\n==== $group $check"
    close $channel
    report_checks -path_delay $delay -from $from -to $to -group_path_count 2 -format full_clock_expanded \
      -fields {slew capacitance input_pins} -digits 2 >> $path_file
  }
}

# Every path belongs to one group, so the groups' worst is the design's.
foreach check {setup hold} {
  set whole [dict get $figures whole $check]
  if {![llength $whole]} {
    lappend failures "no $check path was timed"
    continue
  }
  set least {}
  foreach group {inside boundary top} {
    set least [lesser $least [dict get $figures $group $check]]
  }
  if {![llength $least] || abs([lindex $least 0] - [lindex $whole 0]) > 0.005} {
    lappend failures "the worst $check path ([lindex $whole 1] to [lindex $whole 2]) is in no group"
  }
  if {[lindex $whole 0] < 0} {
    lappend failures [format "%s slack %.1f ps from %s to %s" $check [lindex $whole 0] [lindex $whole 1] [lindex $whole 2]]
  }
}

# Figures
foreach group $groups {
  foreach check {setup hold} {
    set path [dict get $figures $group $check]
    if {[llength $path]} {
      puts [format "  %-8s %-5s %8.1f ps  %s -> %s" $group $check {*}$path]
    } else {
      puts [format "  %-8s %-5s     none" $group $check]
    }
  }
}
proc figure {path} {
  if {![llength $path]} {
    return none
  }
  return [format %.1f [lindex $path 0]]
}
set line "flat $corner $mode"
append line " setup_wns=[figure [dict get $figures whole setup]] hold_wns=[figure [dict get $figures whole hold]]"
foreach group {inside boundary top} {
  append line " ${group}_setup=[figure [dict get $figures $group setup]] ${group}_hold=[figure [dict get $figures $group hold]]"
}
append line " untimed=[llength $untimed]"
puts $line

# Hold slack of every end inside the slices
# Written only with FLAT_HOLD_ENDS=1, for the comparison with the slice timed
# alone. Unloaded outputs (an adder's spare carry, unread SRAM bits) end
# paths too but check nothing, so only inputs are listed. The session's
# failures go in as well, and the closing count tells a finished list from
# a cut one.
if {[info exists ::env(FLAT_HOLD_ENDS)] && $::env(FLAT_HOLD_ENDS) eq "1"} {
  set ends_file $prefix.hold_ends
  set channel [open $ends_file w]
  puts $channel "session\t$corner\t$mode"
  puts $channel "parasitics\ttop\t$::env(FLAT_TOP_SPEF)"
  puts $channel "parasitics\tslice\t$slice_spef"
  foreach slice $slices {
    puts $channel "slice\t$slice"
  }
  foreach failure $failures {
    puts $channel "failure\t$failure"
  }
  set written 0
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set parts [split $name /]
    if {[llength $parts] < 2 || [lindex $parts 0] ni $slices || [get_property $pin direction] ne "input"} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      puts $channel [format "end\t%s\t%s\t%.3f" [lindex $parts 0] [join [lrange $parts 1 end] /] $slack]
    } else {
      puts $channel "untimed\t[lindex $parts 0]\t[join [lrange $parts 1 end] /]"
    }
    incr written
  }
  puts $channel "ends\t$written"
  close $channel
  puts "hold ends: $written in the slices ($ends_file)"
}

if {[llength $failures]} {
  fail [join $failures {; }]
}
puts "PASS flat timing: $session"
