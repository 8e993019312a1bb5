# Registers and clock gates at their places in the 3.2 top, held through global placement

set block [ord::get_db_block]
set file [open $::env(REGISTER_PLACES)]
set placed 0
set absent 0
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr absent
    continue
  }
  $inst setOrient $orient
  $inst setOrigin $x $y
  $inst setPlacementStatus FIRM
  incr placed
}
close $file
if {$placed == 0} {
  utl::error FLW 541 "no register of $::env(REGISTER_PLACES) in this netlist"
}
utl::info FLW 540 "$placed registers and clock gates placed as in the 3.2 top, $absent of its names not in this netlist"

source [file join [file dirname [info script]] .. top12 scan_order.tcl]
