# Pins of the 3.1 top, in release 3.0's places

# The west and east pins are placed as in 3.0. The south pins stepped over 3.0's M7 straps, which
# lay 0.272 um west of 3.1's centred ones, so they are placed again against those straps.
source [file join [file dirname [info script]] .. top pins.tcl]

set strap_width 0.544
set strap_spacing 0.096
set strap_pitch 5.824
set slice_width [expr {[[[ord::get_db] findMaster atu_slice] getWidth] / double($dbu)}]
set strap_offset [expr {fmod($slice_width / 2.0 - ($strap_width + $strap_spacing / 2.0), $strap_pitch)}]
set strap_offset [expr {round($strap_offset * 250) / 250.0}]

set blocked {}
for {set centre $strap_offset} {$centre < $die_width} {set centre [expr {$centre + $strap_pitch}]} {
  foreach middle [list $centre [expr {$centre + $strap_width + $strap_spacing}]] {
    lappend blocked [list [expr {$middle - $strap_width / 2.0 - 0.3}] [expr {$middle + $strap_width / 2.0 + 0.3}]]
  }
}
place_along_edge $south M7 south 0 1.0 0.384 $blocked
