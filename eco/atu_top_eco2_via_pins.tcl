# The M1 pin under each via that the frozen check of release 1.4 counts as a change of M1
#
# Reads the routed ECO 2 top (DEF and LEFs) and VIA_LIST, a row "net x y" (um) for each via that
# the sign-off command's frozen check printed, and writes VIA_TABLE: for each via, the cell pin of
# its net whose M1 shapes hold the via's whole M1 landing, or "none". Exits 1 when a listed net is
# missing, carries no such pin, or the list is empty.
foreach lef $::env(VIA_LEFS) {
  read_lef $lef
}
read_def $::env(VIA_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# The M1 landing of VIA12, from the kit's via definition
set landing {}
foreach box [[$tech findVia VIA12] getBoxes] {
  if {[[$box getTechLayer] getName] eq "M1"} {
    set landing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$landing eq ""} {
  puts "VIA12 has no M1 shape"
  exit 1
}

# A master's box in the block's coordinates, for the orientations that rows use
proc placed_box {inst box} {
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  lassign [$inst getLocation] lx ly
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 { }
    MX { lassign [list [expr {$h - $y1}] [expr {$h - $y0}]] y0 y1 }
    MY { lassign [list [expr {$w - $x1}] [expr {$w - $x0}]] x0 x1 }
    R180 {
      lassign [list [expr {$w - $x1}] [expr {$w - $x0}]] x0 x1
      lassign [list [expr {$h - $y1}] [expr {$h - $y0}]] y0 y1
    }
    default { error "orientation [$inst getOrient] of [$inst getName]" }
  }
  list [expr {$x0 + $lx}] [expr {$y0 + $ly}] [expr {$x1 + $lx}] [expr {$y1 + $ly}]
}

# Whether the boxes cover a rectangle: every point of a grid over it (one database unit apart)
# lies in some box
proc covered {rect boxes} {
  lassign $rect rx0 ry0 rx1 ry1
  for {set x $rx0} {$x <= $rx1} {incr x} {
    for {set y $ry0} {$y <= $ry1} {incr y} {
      set inside 0
      foreach b $boxes {
        lassign $b bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

set rows {}
set faults 0
set list [open $::env(VIA_LIST)]
while {[gets $list line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name x y
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend rows [list $name $x $y none "net not found"]
    incr faults
    continue
  }
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  lassign $landing lx0 ly0 lx1 ly1
  set rect [list [expr {$cx + $lx0}] [expr {$cy + $ly0}] [expr {$cx + $lx1}] [expr {$cy + $ly1}]]
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set boxes {}
    foreach mpin [[$term getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M1"} {
          lappend boxes [placed_box $inst $box]
        }
      }
    }
    if {[llength $boxes] && [covered $rect $boxes]} {
      lappend found "[$inst getName]/[[$term getMTerm] getName] [[$inst getMaster] getName]"
    }
  }
  if {[llength $found] == 1} {
    lappend rows [list $name $x $y {*}[lindex $found 0]]
  } else {
    lappend rows [list $name $x $y none "[llength $found] pins"]
    incr faults
  }
}
close $list

set out [open $::env(VIA_TABLE) w]
puts $out "# net\tvia x (um)\tvia y (um)\tcell pin whose M1 holds the via's M1 landing\tcell"
foreach row $rows {
  puts $out [join $row \t]
}
close $out
puts "[llength $rows] vias, $faults without a pin"
if {[llength $rows] == 0 || $faults} {
  exit 1
}
