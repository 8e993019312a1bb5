# Channel widths between the slice columns of the placed atu_top, from a DEF

set limit 12.0
if {[info exists ::env(CHANNEL_LIMIT)]} {
  set limit $::env(CHANNEL_LIMIT)
}

proc fail {text} {
  puts "FAIL channels: $text"
  exit 1
}

# Design
foreach lef $::env(CHECK_LEFS) {
  if {![file readable $lef]} {
    fail "cannot read $lef"
  }
  read_lef $lef
}
if {![file readable $::env(CHECK_DEF)]} {
  fail "cannot read $::env(CHECK_DEF)"
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slices by row
# A row is every slice whose outline overlaps the first one's in y.
set slices {}
foreach inst [$block getInsts] {
  if {[string match u_slice* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
if {[llength $slices] < 2} {
  fail "[llength $slices] slice macros (u_slice*) in the DEF"
}

set rows {}
foreach slice [lsort -integer -index 1 $slices] {
  lassign $slice x1 y1 x2 y2 name
  set placed 0
  for {set row 0} {$row < [llength $rows]} {incr row} {
    lassign [lindex [lindex $rows $row] 0] rx1 ry1 rx2 ry2
    if {$y1 < $ry2 && $y2 > $ry1} {
      lset rows $row [concat [lindex $rows $row] [list $slice]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend rows [list $slice]
  }
}

# Channels
set widest 0.0
set failures 0
set channels 0
foreach row $rows {
  set row [lsort -integer -index 0 $row]
  for {set i 1} {$i < [llength $row]} {incr i} {
    lassign [lindex $row [expr {$i - 1}]] wx1 wy1 wx2 wy2 west
    lassign [lindex $row $i] ex1 ey1 ex2 ey2 east
    set width [expr {($ex1 - $wx2) / double($dbu)}]
    set widest [expr {max($widest, $width)}]
    incr channels
    if {$width < 0.0 || $width > $limit} {
      set verdict over
      incr failures
    } else {
      set verdict ok
    }
    puts [format "  %-10s %-10s %8.3f um  %s" $west $east $width $verdict]
  }
}

if {!$channels} {
  fail "no two slices side by side"
}
if {$failures} {
  fail [format "%d of %d channels outside 0 to %g um, widest %.3f um" $failures $channels $limit $widest]
}
puts [format "PASS channels: %d channels between %d slices, widest %.3f um (at most %g um)" \
  $channels [llength $slices] $widest $limit]
