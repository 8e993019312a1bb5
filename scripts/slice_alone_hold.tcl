# Hold slack of every end of atu_slice timed alone, with the inputs of flat timing

set slice_module atu_slice

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL slice alone hold: $name is not set"
    exit 1
  }
  return $::env($name)
}

set corner [required ALONE_CORNER]
set mode [required ALONE_MODE]
set session "$corner $mode"
set reports [required ALONE_REPORTS]
file mkdir $reports

proc fail {text} {
  puts "FAIL slice alone hold: $::session: $text"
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

# Sign-off's modes hold scan_en at these values
set held_scan_en [dict create func 0 shift 1]
if {![dict exists $held_scan_en $mode]} {
  fail "mode $mode is not one of [join [dict keys $held_scan_en] {, }]"
}
set roles [dict create ff fast tt typical ss slow]
if {![dict exists $roles $corner]} {
  fail "corner $corner is not one of [join [dict keys $roles] {, }]"
}

# Libraries of the corner
foreach lef [input_files ALONE_LEFS] {
  guarded "reading $lef" {read_lef $lef}
}
foreach liberty [input_files ALONE_LIBERTY] {
  guarded "reading $liberty" {read_liberty $liberty}
}
set cell_libraries [lmap library [get_libs *] {get_name $library}]
foreach library $cell_libraries {
  if {![string match -nocase "*_${corner}_*" $library]} {
    fail "cell library $library is not of corner $corner"
  }
}

# The SRAM views are read after the cells, whose Liberty sets the time unit (ps).
foreach liberty [input_files ALONE_MACRO_LIBERTY] {
  guarded "reading $liberty" {read_liberty $liberty}
}
if {[sta::unit_scale time] != 1e-12} {
  fail "the time unit is [sta::unit_scale time] s, not 1 ps"
}

# Netlist and parasitics
set netlist [input_files ALONE_SLICE_NETLIST]
set spef [input_files ALONE_SLICE_SPEF]
guarded "reading the slice netlist" {read_verilog $netlist}
guarded "linking $slice_module" {link_design $slice_module}
guarded "reading the slice parasitics" {read_spef $spef}

# Parasitic annotation
# A driver alone on its net has no wire to extract, so only drivers with a
# load count.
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
set missing {}
foreach name [dict get $listed unannotated] {
  set object [get_pins -quiet [string map {\\ {}} $name]]
  if {![llength $object]} {
    set object [get_ports -quiet [string map {\\ {}} $name]]
  }
  set net [get_nets -quiet -of_objects $object]
  if {[llength $object] != 1 || [llength $net] > 1} {
    lappend missing $name
  } elseif {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
puts "parasitics: [llength $missing] loaded drivers without parasitics,\
  [llength [dict get $listed partial]] partly annotated"
if {[llength $missing]} {
  fail "[llength $missing] loaded nets without parasitics (driver [lindex $missing 0])"
}
if {[llength [dict get $listed partial]]} {
  fail "[llength [dict get $listed partial]] nets partly annotated (driver [lindex [dict get $listed partial] 0])"
}

# Constraints of the mode, read as sign-off reads them
# Sign-off names the mode and corner in the environment and marks the tree
# as built, so that port budgets count from the mean clock arrival. The
# layout flow's free scan enable is taken off, as in flat timing.
set sdc [input_files ALONE_SDC]
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) [string toupper $corner]
set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
guarded "reading the constraints" {read_sdc $sdc}
set_propagated_clock [all_clocks]

# The constraints as the timer holds them, and the held scan enable
set effective [file join $reports ${corner}_$mode.sdc]
write_sdc -no_timestamp $effective
set channel [open $effective]
set written [read $channel]
close $channel
set expected [dict get $held_scan_en $mode]
if {[lsearch -exact [split $written \n] "set_case_analysis $expected \[get_ports {scan_en}\]"] < 0} {
  fail "scan_en is not held at $expected (see $effective)"
}
puts "scan_en held at $expected"

# Hold ends
# One worst path per end and group, written as sign-off writes its own
# report, each checked against the pin's own hold slack that flat timing
# lists.
set ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
set lowest {}
set objects {}
set rows {}
foreach end $ends {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  dict set objects $name $pin
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) >= 1e20} {
    fail "no slack for the end at $name"
  }
  if {![dict exists $lowest $name] || $slack < [dict get $lowest $name]} {
    dict set lowest $name $slack
  }
  lappend rows [list [$end check_role] [$pin is_top_level_port] $slack $name [get_full_name [get_property $end startpoint]]]
}
if {![llength $rows]} {
  fail "no hold end was timed"
}
set worst [worst_slack -min]
set disagree 0
dict for {name slack} $lowest {
  set own [get_property [dict get $objects $name] slack_min]
  if {abs($own - $slack) > 0.001} {
    incr disagree
    set example "$name path $slack ps, pin $own ps"
  }
}
if {$disagree} {
  fail "$disagree ends read other than their pin's hold slack ($example)"
}

# Report
# Written whole under a temporary name, so a stopped session leaves no list.
set report [file join $reports ${corner}_$mode.alone.tsv]
set channel [open $report.part w]
puts $channel "session\t$corner\t$mode"
puts $channel "netlist\t$netlist"
puts $channel "parasitics\t$spef"
puts $channel "constraints\t$sdc"
foreach row $rows {
  lassign $row role is_port slack name start
  puts $channel [format "slack\tmin\t%s\t%d\t%.6f\t%s\t%s" $role $is_port [expr {$slack / 1000.0}] $name $start]
}
puts $channel [format "worst\tmin\t%.6f" [expr {$worst / 1000.0}]]
puts $channel "ends\t[llength $rows]"
close $channel
file rename -force $report.part $report

puts [format "slice alone %s %s: %d hold ends on %d pins, worst %.3f ps (%s)" $corner $mode [llength $rows] \
  [dict size $lowest] $worst $report]
puts "PASS slice alone hold: $session"
