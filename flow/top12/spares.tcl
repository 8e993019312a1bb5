# Spare cells along the spine for metal-only changes

# Groups and their cells
# Each group holds the last ECO's eleven gates (two OR4, three AND4, NOR2, OR2, AND3, NAND3, AND2,
# AO21) with room to spare. The library has no 2:1 mux, so an AO22 with one of the inverters on its
# select serves as one.
set group_count 10
set group_cells {
  NAND2x1 1  NOR2x1 1  AND2x2 1  OR2x2 1  NAND3x1 1  NOR3x1 1  AND3x1 1  OR3x1 1
  AND4x1 3  OR4x1 2  AO21x1 1  OA21x2 1  AO22x1 1  XOR2x1 1  INVx1 2  BUFx2 1  DFFHQNx1 1
}
set cell_suffix _ASAP7_75t_L
set tie_cell TIELOx1
set longest_gap 100.0
set anchor_modules {u_apb_regs.* u_teardown*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spine between the two rows of slices
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $middle_y} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } elseif {[$box yMin] >= $middle_y} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}

# Logic on the spine
# Cells inside the port regions are left out, and so no group is placed there: the legaliser
# keeps every cell outside a region's group out of it.
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc fenced {fences x y} {
  foreach fence $fences {
    lassign $fence x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y > $spine_bottom && $y < $spine_top && ![fenced $fences $x $y]} {
    lappend logic [list $x $y [$inst getName]]
  }
}
if {![llength $logic]} {
  utl::error FLW 801 "no placed cells on the spine"
}
set logic [lsort -integer -index 0 $logic]
set logic_west [lindex $logic 0 0]
set logic_east [lindex $logic end 0]

proc centroid {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 0]}]
    set y [expr {$y + [lindex $member 1]}]
  }
  list [expr {round($x / [llength $members])}] [expr {round($y / [llength $members])}]
}

# Groups beside the named modules
set anchors {}
foreach pattern $anchor_modules {
  set members [lsearch -all -inline -glob -index 2 $logic $pattern]
  if {![llength $members]} {
    utl::error FLW 802 "no placed cells match $pattern"
  }
  lappend anchors [centroid $members]
  utl::info FLW 803 "[llength $members] cells of $pattern, centre at [format {%.1f %.1f} \
    {*}[lmap value [lindex $anchors end] {expr {$value / double($dbu)}}]] um"
}
set anchors [lsort -integer -index 0 $anchors]
if {$group_count < [llength $anchors]} {
  utl::error FLW 804 "$group_count groups are fewer than the [llength $anchors] modules that need one"
}

# Other groups along the spine
# Each group goes to the stretch with the widest spacing. An end stretch counts double, since
# its last group stands half a spacing from the end of the logic.
set anchor_x [lmap anchor $anchors {lindex $anchor 0}]
set bounds [concat $logic_west $anchor_x $logic_east]
set last [expr {[llength $bounds] - 2}]
set added [lrepeat [expr {$last + 1}] 0]
proc stretch_spacing {bounds added stretch last} {
  set length [expr {[lindex $bounds [expr {$stretch + 1}]] - [lindex $bounds $stretch]}]
  set count [lindex $added $stretch]
  if {$stretch == 0 || $stretch == $last} {
    return [expr {$length / ($count + 0.5)}]
  }
  expr {$length / ($count + 1.0)}
}
for {set group [llength $anchors]} {$group < $group_count} {incr group} {
  set widest 0
  for {set stretch 1} {$stretch <= $last} {incr stretch} {
    if {[stretch_spacing $bounds $added $stretch $last] > [stretch_spacing $bounds $added $widest $last]} {
      set widest $stretch
    }
  }
  lset added $widest [expr {[lindex $added $widest] + 1}]
}

set window [expr {round($longest_gap * $dbu / 4)}]
set points $anchors
for {set stretch 0} {$stretch <= $last} {incr stretch} {
  set from [lindex $bounds $stretch]
  set length [expr {[lindex $bounds [expr {$stretch + 1}]] - $from}]
  set count [lindex $added $stretch]
  for {set i 0} {$i < $count} {incr i} {
    if {$stretch == 0} {
      set x [expr {$from + $length * ($i + 0.5) / ($count + 0.5)}]
    } elseif {$stretch == $last} {
      set x [expr {$from + $length * ($i + 1.0) / ($count + 0.5)}]
    } else {
      set x [expr {$from + $length * ($i + 1.0) / ($count + 1)}]
    }
    set x [expr {round($x)}]
    set near {}
    foreach member $logic {
      if {abs([lindex $member 0] - $x) <= $window} {
        lappend near $member
      }
    }
    set y [expr {[llength $near] ? [lindex [centroid $near] 1] : ($spine_bottom + $spine_top) / 2}]
    lappend points [list $x $y]
  }
}
set points [lsort -integer -index 0 $points]

set previous ""
foreach point $points {
  if {$previous ne "" && [lindex $point 0] - $previous > $longest_gap * $dbu} {
    utl::error FLW 805 "spare groups [expr {([lindex $point 0] - $previous) / double($dbu)}] um apart"
  }
  set previous [lindex $point 0]
}

# Rows by height
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lsort -integer -index 0 $rows]

proc nearest_row {rows y x width} {
  set best ""
  foreach entry $rows {
    lassign $entry row_y row
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x + $width} {
      continue
    }
    if {$best eq "" || abs($row_y - $y) < abs([lindex $best 0] - $y)} {
      set best $entry
    }
  }
  return [lindex $best 1]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 806 "no master $name"
  }
  return $master
}

# Cells of each group
# The cells are set down in a block of four rows around the group's point, overlapping whatever
# stands there, and the detailed placer then moves them to free sites nearby.
set tie_master [find_master $tie_cell$cell_suffix]
set stack 4
set group 0
foreach point $points {
  lassign $point centre_x centre_y
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  foreach term [$tie getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $tie_net
    }
  }

  set insts [list $tie]
  foreach {cell count} $group_cells {
    set master [find_master $cell$cell_suffix]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${group}_${cell}_$n]
      foreach term [$inst getITerms] {
        if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND}} {
          $term connect $tie_net
        }
      }
      lappend insts $inst
    }
  }

  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / $stack}]
  set row_height [$tie_master getHeight]
  set x [expr {$centre_x - $row_width / 2}]
  set y [expr {$centre_y - $stack * $row_height / 2}]
  set used 0
  foreach inst $insts {
    set master [$inst getMaster]
    if {$used > 0 && $used + [$master getWidth] > $row_width} {
      set y [expr {$y + $row_height}]
      set used 0
    }
    set row [nearest_row $rows $y [expr {$x + $used}] [$master getWidth]]
    lassign [$row getOrigin] row_x row_y
    set site [$row getSpacing]
    set cell_x [expr {$row_x + (($x + $used - $row_x) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus PLACED
    incr used [$master getWidth]
  }

  # The flop stays free of dont_touch, which would stop the tree builder. The tie net is dont_touch,
  # so an ECO must clear it, and the spare's own, before it moves a pin (ODB-0370, ODB-0372).
  foreach inst $insts {
    if {![string match DFF* [[$inst getMaster] getName]]} {
      set_dont_touch [$inst getName]
    }
  }
  $tie_net setDoNotTouch 1
  utl::info FLW 807 "spare group $group: [llength $insts] cells at [format {%.1f %.1f} \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] um"
  incr group
}

global_connect
