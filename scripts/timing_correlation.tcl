# One mode and corner timed as sign-off times it, with one set of parasitics swapped for another

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL correlation: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {text} {
  puts "FAIL correlation: $::mode $::corner: $text"
  exit 1
}

set run [required CORRELATION_RUN]
set mode [required CORRELATION_MODE]
set corner [required CORRELATION_CORNER]
set parasitics [required CORRELATION_SPEFS]
set output [required CORRELATION_OUT]
set here [pwd]

# The flow's variable frees scan_en in the constraints, which sign-off holds.
if {[info exists ::env(SCAN_EN_FREE)]} {
  fail "SCAN_EN_FREE is set in the environment"
}

# Sign-off's session
# Its record names the libraries, layout, constraints and variables of this mode and corner. Only
# those lines are read, in an interpreter of their own.
set record [file join $run timing $mode $corner sta.tcl]
if {![file readable $record]} {
  fail "no sign-off session at $record"
}
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set handle [open $record]
foreach line [split [read $handle] \n] {
  if {[regexp {^set ::so::(libs|odb|sdc|vars|root|helper) } $line]} {
    $reader eval $line
  }
}
close $handle
foreach name {libs odb sdc vars root helper} {
  if {[catch {$reader eval [list set ::so::$name]} value]} {
    fail "sign-off's session gives no $name"
  }
  set session($name) $value
}
interp delete $reader

foreach {label file} $parasitics {
  if {![file readable $file]} {
    fail "cannot read the parasitics $label ($file)"
  }
  if {[lindex [exec grep -m1 {^\*DIVIDER} $file] 1] ne "/"} {
    fail "$file does not divide names by /"
  }
}

# Libraries and layout
suppress_message STA 1212
foreach library $session(libs) {
  read_liberty $library
}
read_db $session(odb)

# Constraints
# The parasitics are read ahead of the constraints, whose port delays refer to the mean clock
# arrival, and again behind them, since the timer keeps each net's reduced model from the first
# arrival that the constraints ask for. The first set therefore fixes the port references for both.
set first [lindex $parasitics 1]
read_spef $first
source $session(helper)
set ::clock_tree_built 1
foreach {name value} $session(vars) {
  set ::env($name) $value
  set ::$name $value
}
cd $session(root)
foreach file $session(sdc) {
  source $file
}
cd $here
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $first
set_cmd_units -time ps

# Ends
# The list holds lines "side end". The ends of every path from an input port are added, so that
# the table holds every register that captures from a port in this mode.
set wanted {}
if {[info exists ::env(CORRELATION_ENDS)] && $::env(CORRELATION_ENDS) ne ""} {
  set handle [open $::env(CORRELATION_ENDS)]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      dict set wanted [lindex $line 0] [lindex $line 1] 1
    }
  }
  close $handle
}
set out [open $output w]
puts $out [join [list session signoff $mode $corner] \t]
foreach side {max min} {
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side -group_path_count 10000000] {
    set end [get_full_name [get_property $path endpoint]]
    dict set wanted $side $end 1
    puts $out [join [list port $side $end [get_full_name [get_property $path startpoint]]] \t]
  }
}

# Slacks with each set of parasitics
# A later read replaces only the nets that its file holds, so the table's generator holds the
# files' nets against each other.
proc annotated {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "cannot read report_parasitic_annotation"
  }
  list $unannotated $partial
}

foreach {label file} $parasitics {
  if {$file ne $first || $label ne [lindex $parasitics 0]} {
    read_spef $file
  }
  set nets [exec grep -c {^\*D_NET} $file]
  lassign [annotated] unannotated partial
  puts $out [join [list parasitics $label $file $nets $unannotated $partial] \t]
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000] {
      set end [get_full_name [get_property $path endpoint]]
      if {[dict size $wanted] && ![dict exists $wanted $side $end]} {
        continue
      }
      puts $out [join [list slack $label $corner $side $end [format %.4f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]]] \t]
    }
  }

  # Paths to look into, as "side end" pairs in CORRELATION_REPORT, go to the log.
  if {[info exists ::env(CORRELATION_REPORT)]} {
    foreach {side end} $::env(CORRELATION_REPORT) {
      puts "Path to $end with $label"
      report_checks -path_delay $side -to $end -format full_clock_expanded -fields {cap slew} -digits 2
    }
  }
}
puts $out end
close $out
