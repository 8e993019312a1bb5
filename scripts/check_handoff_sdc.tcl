# A hand-off SDC read in a plain sta session, with no sign-off installation, against the project's SDC

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL handoff sdc: $name is not set"
    exit 1
  }
  return $::env($name)
}

set file [required CHECK_SDC_FILE]
set source [required CHECK_SDC_SOURCE]
set top [required CHECK_SDC_TOP]
set netlist [required CHECK_SDC_NETLIST]
set libraries [required CHECK_SDC_LIBERTY]
set work [required CHECK_SDC_WORK]
set script [file normalize [info script]]
set listing [expr {[info exists ::env(CHECK_SDC_ROLE)] && $::env(CHECK_SDC_ROLE) eq "source"}]
set label [file join [file tail [file dirname $file]] [file tail $file]]
set problems {}

proc fail {text} {
  puts "FAIL handoff sdc: $::label: $text"
  exit 1
}

foreach input [concat $file $source $netlist $libraries] {
  if {![file readable $input]} {
    fail "cannot read $input"
  }
}
file mkdir $work

# Commands of a file with the line that each starts on, comments left out
proc commands {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set found {}
  set command ""
  set number 0
  foreach line $lines {
    incr number
    if {$command eq ""} {
      if {[string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#"} {
        continue
      }
      set start $number
    }
    append command $line \n
    if {[info complete $command]} {
      lappend found $start $command
      set command ""
    }
  }
  if {$command ne ""} {
    lappend found $start $command
  }
  return $found
}

# Text of the hand-off file
# What a plain session cannot carry is found in the text first, so that it is reported even where
# reading would stop before it.
if {!$listing} {
  foreach {number command} [commands $file] {
    foreach {pattern what} {
      {\msource\M} "sources a file"
      {::env\M|\menv\(|SCAN_EN_FREE} "reads the environment"
      {/opt/signoff} "names the sign-off installation"
      {at_mean_arrival|mean_clock_arrival|clock_arrival::} "calls the sign-off helper"
      {\mexec\M|\mopen\M} "runs or opens a file"
    } {
      if {[regexp $pattern $command]} {
        lappend problems "line $number $what: [string trim [lindex [split $command \n] 0]]"
      }
    }
  }
}

# Design
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "reading $library: $message"
  }
}
if {[catch {read_verilog $netlist} message] || [catch {link_design $top} message]} {
  fail "linking $top from $netlist: $message"
}

# The file is read with a source that refuses the sign-off installation and an unknown that
# refuses every command the session lacks. In the reading of the project's SDC, for the list of
# what it constrains, the helper's source is answered by a stand-in whose reference is the
# clock's edge.
unset -nocomplain ::env(SCAN_EN_FREE)
set unresolved {}
rename ::source ::check_source
proc ::source {args} {
  set path [file normalize [lindex $args end]]
  if {[string match /opt/signoff/* $path]} {
    if {$::listing} {
      proc ::at_mean_arrival {clock} { list -clock $clock }
      return
    }
    error "refused to source $path from the sign-off installation"
  }
  error "refused to source $path"
}
rename ::unknown ::check_unknown
proc ::unknown {args} {
  lappend ::unresolved [lindex $args 0]
  error "invalid command name \"[lindex $args 0]\""
}

set read_file [expr {$listing ? $source : $file}]
sta::redirect_string_begin
set stopped [catch {uplevel #0 [list ::check_source $read_file]} message]
set output [sta::redirect_string_end]

rename ::unknown {}
rename ::check_unknown ::unknown
rename ::source {}
rename ::check_source ::source

if {$stopped} {
  set where ""
  regexp {\(file "[^"]*" line (\d+)\)} $::errorInfo -> where
  lappend problems "reading stopped[expr {$where eq "" ? "" : " at line $where"}]: $message"
}
foreach line [split $output \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend problems "the timer says: $line"
  }
}
foreach name [lsort -unique $unresolved] {
  lappend problems "unresolved command $name"
}

set written [file join $work [expr {$listing ? "source.sdc" : "handoff.sdc"}]]
write_sdc -no_timestamp -digits 6 $written

if {$listing} {
  if {[llength $problems]} {
    puts "FAIL handoff sdc: [file tail $source] cannot be read for the list: [join $problems {; }]"
    exit 1
  }
  puts "listed [file tail $source]"
  exit 0
}

# The project's SDC, read in a session of its own
set expected [file join $work source.sdc]
file delete -force $expected
set child [list env CHECK_SDC_ROLE=source sta -no_init -exit $script]
if {[catch {exec {*}$child > [file join $work source.log] 2>@1} message] || ![file exists $expected]} {
  fail "the project's SDC could not be listed (see [file join $work source.log]): $message"
}

# Constraint families
# The timer's own writing of both is compared line by line in each family. A port delay is
# compared without its -reference_pin, which only the hand-off names, and drivers are left out,
# since the slice's hand-off drops them.
proc families {path} {
  set handle [open $path]
  set lines [split [regsub -all {\\\n\s*} [read $handle] " "] \n]
  close $handle
  set found {clocks {} input_delays {} output_delays {} exceptions {} case_analysis {} other {}}
  set references {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set family other
    switch -regexp -- $line {
      {^create_(generated_)?clock\M} { set family clocks }
      {^set_input_delay\M} { set family input_delays }
      {^set_output_delay\M} { set family output_delays }
      {^set_(false_path|multicycle_path|max_delay|min_delay)\M} { set family exceptions }
      {^set_case_analysis\M} { set family case_analysis }
      {^(set_driving_cell|set_input_transition|current_design)\M} { continue }
    }
    if {[regexp {(-reference_pin \[get_pins \{([^\}]*)\}\]) ?} $line -> words pin]} {
      regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $line -> clock
      dict set references $pin $clock 1
      set line [string map [list "$words " "" $words ""] $line]
    }
    dict lappend found $family $line
  }
  list $found $references
}

lassign [families $expected] want -
lassign [families $written] have references
set summary {}
dict for {family lines} $want {
  set lines [lsort -unique $lines]
  set given [lsort -unique [dict get $have $family]]
  set missing {}
  foreach line $lines {
    if {$line ni $given} {
      lappend missing $line
    }
  }
  set added {}
  foreach line $given {
    if {$line ni $lines} {
      lappend added $line
    }
  }
  if {[llength $missing]} {
    lappend problems "$family: [llength $missing] of the project's [llength $lines] missing, first: [lindex $missing 0]"
  }
  if {[llength $added]} {
    lappend problems "$family: [llength $added] not in the project's SDC, first: [lindex $added 0]"
  }
  lappend summary "[llength $given] $family"
}
foreach way {input output} {
  set ports {}
  foreach line [dict get $have ${way}_delays] {
    if {[regexp {\[get_ports \{([^\}]*)\}\]$} $line -> port]} {
      dict set ports $port 1
    }
  }
  lappend summary "$way delays on [dict size $ports] ports"
}

# Each reference pin must be reached by its clock, or the ports that count from it go untimed.
set reached 0
dict for {pin clocks} $references {
  set objects [get_pins -quiet $pin]
  if {[llength $objects] != 1} {
    lappend problems "reference pin $pin matches [llength $objects] pins"
    continue
  }
  set arriving [lmap clock [get_property $objects clocks] {get_name $clock}]
  foreach clock [dict keys $clocks] {
    if {$clock ni $arriving} {
      lappend problems "$clock does not reach its reference pin $pin"
    } else {
      incr reached
    }
  }
}
lappend summary "$reached references reached"

if {[llength $problems]} {
  puts "FAIL handoff sdc: $label: [llength $problems] problems"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if {[llength $problems] > 20} {
    puts "  and [expr {[llength $problems] - 20}] more"
  }
  exit 1
}
puts "PASS handoff sdc: $label: [join $summary {, }]"
