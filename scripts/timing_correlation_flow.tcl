# The flow's routed timing session (both corners, the stage's constraints with scan_en free), with
# one set of parasitics swapped for another

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL correlation: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {text} {
  puts "FAIL correlation: flow session: $text"
  exit 1
}

set stage [required CORRELATION_STAGE]
set parasitics [required CORRELATION_SPEFS]
set output [required CORRELATION_OUT]
foreach {label file} $parasitics {
  if {![file readable $file]} {
    fail "cannot read the parasitics $label ($file)"
  }
}

# Layout and constraints, as the flow's reports load them
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
set corners $::env(CORNERS)
set_cmd_units -time ps

# Ends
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

# Slacks with each set of parasitics, setup at the slow corner and hold at the fast one
set out [open $output w]
puts $out [join [list session flow $stage $corners] \t]
foreach {label file} $parasitics {
  foreach corner $corners {
    read_spef -corner $corner $file
  }
  puts $out [join [list parasitics $label $file] \t]
  foreach {side corner} [list max [lindex $corners 0] min [lindex $corners end]] {
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000] {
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
      set corner [expr {$side eq "max" ? [lindex $corners 0] : [lindex $corners end]}]
      puts "Path to $end with $label"
      report_checks -path_delay $side -scenes $corner -to $end -format full_clock_expanded \
        -fields {cap slew} -digits 2
    }
  }
}
puts $out end
close $out
