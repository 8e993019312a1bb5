# Die of the compact top from the slice abstract

# Four columns of slices with three channels, and two rows with the spine between them
# The column pitch is a whole number of M7 strap pitches, so that the strap pair over each slice's
# middle lands at the same place in every column. That takes the channels to just under 10 um.
set strap_pitch 5.824
set least_channel 9.0
set spine_height 40.0

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice [$db findMaster atu_slice]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]

# The core is the whole die, on whole sites and rows.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set column_pitch [expr {ceil(($slice_width + $least_channel) / $strap_pitch - 1e-9) * $strap_pitch}]
set die_width [expr {ceil((3 * $column_pitch + $slice_width) / $site_width - 1e-6) * $site_width}]
set die_height [expr {ceil((2 * $slice_height + $spine_height) / $row_height - 1e-6) * $row_height}]
puts "Die [format {%.3f x %.3f} $die_width $die_height] um from slices of $slice_width x $slice_height um,\
  column pitch [format %.3f $column_pitch] um"

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
