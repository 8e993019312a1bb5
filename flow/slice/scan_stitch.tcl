# Scan chain stitching of atu_slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band_height [expr {round(5.4 * $dbu)}]

# First placement
# The pins are fixed at the floorplan, so the flow skips its placement
# without them. We place here because the chains follow the cells' locations.
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -density $::env(PLACE_DENSITY)
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {terminal name} {
  set net [$terminal getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $terminal connect $net
  }
  return $net
}

# Removes a net that nothing reads any more, with the tie cells and buffers
# that drove only it
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread $input
  }
}

# Scan flops by location and clock
# The flops are split west to east into SCAN_CHAINS chains of nearly equal
# length. Within a chain, the flops behind one clock gate follow each other,
# so that neighbours share most of their clock path and shift needs few hold
# buffers. Each group runs through bands of rows, turning at every band, and
# the groups follow each other in the same order by their centres.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $x $y $inst]
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 401 "only [llength $flops] scan flops"
}
set flops [lsort -integer -index 0 $flops]
set chain_length [expr {int(ceil([llength $flops] / double($chain_count)))}]

proc serpentine_key {x y} {
  upvar 1 band_height band_height
  set band [expr {$y / $band_height}]
  list $band [expr {$band % 2 ? -$x : $x}]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]

  # Groups by clock net
  set groups {}
  foreach member $members {
    set clock [[[lindex $member 2] findITerm CLK] getNet]
    dict lappend groups [$clock getName] $member
  }
  set keyed_groups {}
  dict for {clock group} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $group {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set count [llength $group]
    lappend keyed_groups [list {*}[serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $group]
  }

  # Serpentine order
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed_groups]] {
    set keyed {}
    foreach member [lindex $entry 2] {
      lassign $member x y inst
      lappend keyed [list {*}[serpentine_key $x $y] $inst]
    }
    lappend order {*}[lmap member [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $member 2 }]
  }

  # Falling-edge flops go last, so that shift needs no lockup latch.
  set rising {}
  set falling {}
  foreach inst $order {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set order [concat $rising $falling]

  # A chain must not end on the first stage of a synchronizer, which the
  # crossing check would see as an unsynchronized capture.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [regexp {(^|\.)meta(\[\d+\])?([.$]|$)} [[lindex $order $last] getName]]} {
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }

  # Stitch
  set previous [net_of [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_chain${chain}_$position"]
    incr position
  }

  # Scan output
  # The RTL ties scan_out to 0, so its tie and buffer go.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL"} {
    remove_unread $tied
  }
  utl::info FLW 402 "scan chain $chain: [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
