# Mean clock arrivals that a mode's SDC asks for, at one corner, in a session loaded as sign-off's

proc fail {text} {
  puts "FAIL handoff sdc arrival: $text"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {name} {
  set files [required $name]
  foreach file $files {
    if {![file readable $file]} {
      fail "$name: cannot read $file"
    }
  }
  return $files
}

set mode [required HANDOFF_SDC_MODE]
set corner [required HANDOFF_SDC_CORNER]
set sources [readable HANDOFF_SDC_SOURCES]
set lefs [readable HANDOFF_SDC_LEFS]
set layout [readable HANDOFF_SDC_DEF]
set parasitics [readable HANDOFF_SDC_SPEF]
set helper [readable HANDOFF_SDC_HELPER]
set root [required HANDOFF_SDC_ROOT]
set table [required HANDOFF_SDC_TABLE]
set work [file dirname $table]
set here [pwd]
file mkdir $work

# Sign-off reads the SDC with the layout flow's variable unset, so that scan_en is held.
if {[info exists ::env(SCAN_EN_FREE)]} {
  fail "SCAN_EN_FREE is set in the environment"
}
switch -glob -- $corner {
  SS* { set role slow }
  TT* { set role typical }
  FF* { set role fast }
  default { fail "corner $corner is none of SS, TT and FF" }
}

# Libraries
# As sign-off reads them: the kit's five files of each threshold flavour that the layout uses, RVT
# always and first, then the macros' views. Sign-off reads a mended copy of every Liberty file
# that has the clock gates' conditional falling arc, since with the condition a gate held open
# passes no rising edge, so we mend it the same way.
set kit [required HANDOFF_SDC_KIT]
set flavours RVT
foreach {suffix flavour} {L LVT SL SLVT SRAM SRAM} {
  if {![catch {exec grep -q -E "_ASAP7_75t_${suffix}\\b" $layout}]} {
    lappend flavours $flavour
  }
}
set libraries {}
foreach flavour $flavours {
  foreach {part stem} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $kit/lib/NLDM/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$stem
  }
}
lappend libraries {*}[readable HANDOFF_SDC_MACRO_LIBERTY]

set copies [file rootname $table].liberty
file mkdir $copies
set mended 0
suppress_message STA 1212
foreach library $libraries {
  if {![file readable $library]} {
    fail "cannot read $library"
  }
  if {[file extension $library] eq ".lib"} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set library $copies/[file tail $library]
      set handle [open $library w]
      puts -nonewline $handle $text
      close $handle
      incr mended
    }
  }
  read_liberty $library
}
puts "libraries $corner: [join $flavours {, }] and [llength [readable HANDOFF_SDC_MACRO_LIBERTY]] macro views, $mended mended"

# Layout and parasitics
# Sign-off reads the final DEF with the kit's and the macros' LEFs.
foreach lef $lefs {
  read_lef $lef
}
read_def $layout
set gates 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$instance getMaster] getName]]} {
    incr gates
  }
}
if {$mended && !$gates} {
  fail "the layout has no clock gate, so sign-off would read the Liberty as it is"
}
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $parasitics] 1]
read_spef $parasitics
sta::set_path_divider /

# Sign-off's helper, and sign-off's own wrappers of three timer commands
# A clock latency on a pin is dropped, since sign-off takes it as a wish to the tree builder, and
# a port load is kept off the supply ports, on which it crashes the timer.
source $helper
set ::clock_tree_built 1
rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin eq "NULL"} {
    ::sta::real_clock_latency_cmd $clock $pin {*}$args
  }
}
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::real_$command
  proc ::sta::set_$command {port args} [format {
    if {[port_direction $port] ni {power ground}} {
      ::sta::real_%s $port {*}$args
    }
  } $command]
}

# Every call of the SDC is answered by the helper, and the registers that it ranked are kept with
# their rising latency and the mean of this corner. The SDC sources the helper again, which
# defines the procedure anew, so the stand-in goes back in after each source.
set calls {}
proc recorded {clock} {
  set words [::clock_arrival::signoff_at_mean_arrival $clock]
  lassign [::clock_arrival::measure $clock] name pins means
  set reference [expr {[llength $words] > 2 ? [get_full_name [lindex $words 3]] : "-"}]
  set mean [expr {[dict size $means] ? [sta::time_sta_ui [lindex [dict values $means] 0]] : "-"}]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $name]} {
      lappend ranked [get_full_name $pin] [sta::time_sta_ui [lindex [dict values [dict get $rising $name]] 0]]
    }
  }
  lappend ::calls [list $name $reference $mean [dict size $means] $ranked]
  return $words
}

proc stand_in {} {
  if {[info commands ::clock_arrival::signoff_at_mean_arrival] ne ""} {
    rename ::clock_arrival::signoff_at_mean_arrival {}
  }
  rename ::at_mean_arrival ::clock_arrival::signoff_at_mean_arrival
  interp alias {} ::at_mean_arrival {} ::recorded
}
stand_in

rename ::source ::real_source
proc ::source {args} {
  set result [uplevel 1 [list ::real_source {*}$args]]
  if {[file normalize [lindex $args end]] eq [file normalize $::helper]} {
    stand_in
  }
  return $result
}

# Constraints of the mode, from the project's root as sign-off reads them
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE $role
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_MODE) $mode
cd $root
foreach file $sources {
  if {[catch {uplevel #0 [list source $file]} message]} {
    fail "$file: $message"
  }
}
cd $here

# One row per call, then one per ranked register clock pin
set handle [open $table.new w]
puts $handle [join [list session $mode $corner [sta::unit_scale time]] \t]
set number 0
foreach call $calls {
  lassign $call clock reference mean corners ranked
  incr number
  if {$corners > 1} {
    fail "the helper measured $clock at $corners corners in a session of one"
  }
  puts $handle [join [list call $number $clock $reference $mean [expr {[llength $ranked] / 2}]] \t]
  foreach {pin latency} $ranked {
    puts $handle [join [list pin $number $pin [format %.6f $latency]] \t]
  }
}
close $handle
file rename -force $table.new $table
file delete -force $copies
puts "arrivals $mode $corner: [llength $calls] calls, table $table"
