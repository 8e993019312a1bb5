# Registers and clock gates of a placed top, with their places, for REGISTER_PLACES

read_db $::env(PLACES_DB)
set block [ord::get_db_block]
set file [open $::env(PLACES_FILE) w]
puts $file "# Registers and clock gates of a placed top: name, x and y in database units, orientation"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![string match ICG* [$master getName]]} {
    continue
  }
  if {[string match u_slice* [$inst getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getOrigin] x y
  puts $file [list [$inst getName] $x $y [$inst getOrient]]
  incr count
}
close $file
if {$count == 0} {
  puts "FAIL no register in $::env(PLACES_DB)"
  exit 1
}
puts "PASS $count registers and clock gates listed"
