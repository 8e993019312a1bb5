# The held registers move again from resizing and detailed placement on

set block [ord::get_db_block]
set file [open $::env(REGISTER_PLACES)]
set released 0
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set inst [$block findInst [lindex $line 0]]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
close $file
utl::info FLW 542 "$released held registers and clock gates released"

source [file join [file dirname [info script]] .. top12 spares.tcl]
