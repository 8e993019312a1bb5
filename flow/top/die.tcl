# Die from the slice abstract

# Four columns of slices with three channels, and two rows with the spine between them
set channel_width 10.0
set spine_height 40.0

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice [$db findMaster atu_slice]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]

# The core is the whole die, rounded up to whole sites and rows so that no slice falls outside it.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set die_width [expr {ceil((4 * $slice_width + 3 * $channel_width) / $site_width) * $site_width}]
set die_height [expr {ceil((2 * $slice_height + $spine_height) / $row_height) * $row_height}]
puts "Die [format {%.3f x %.3f} $die_width $die_height] um from slices of $slice_width x $slice_height um"

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
