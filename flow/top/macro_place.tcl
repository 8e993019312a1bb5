# Slices in two rows of four, pins facing the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set slice [[ord::get_db] findMaster atu_slice]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set channel_width [expr {($die_width - 4 * $slice_width) / 3}]

# Slice k sits in column k%4. The south row is mirrored about X so that its pins face north.
for {set k 0} {$k < 8} {incr k} {
  set x [expr {($k % 4) * ($slice_width + $channel_width)}]
  if {$k < 4} {
    place_macro -macro_name u_slice$k -location [list $x 0] -orientation MX
  } else {
    place_macro -macro_name u_slice$k -location [list $x [expr {$die_height - $slice_height}]] -orientation R0
  }
}

# Keep the top's cells in the spine
foreach {y0 y1} [list 0 $slice_height [expr {$die_height - $slice_height}] $die_height] {
  set blockage [odb::dbBlockage_create $block 0 [expr {round($y0 * $dbu)}] [$die xMax] [expr {round($y1 * $dbu)}]]
  puts "Placement blockage [$blockage getId] from y = $y0 to $y1 um"
}
