# Scan chains of the top's own flops

set block [ord::get_db_block]

# First placement
# The pins are fixed with the floorplan, so the flow skips its placement without them. We place
# here because the chains follow the cells' locations.
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -density $::env(PLACE_DENSITY)
}

# The clock port behind a flop, through the clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      break
    }
    set net [[$gate findITerm CLK] getNet]
  }
  utl::error FLW 501 "no clock port behind [$inst getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Serpentine order through bands of rows; a chain must not end on the first stage of a
# synchronizer, which the crossing check would see as an unsynchronized capture. Names in the
# database keep the netlist's escapes, so the pattern allows a backslash before each bracket.
proc chain_order {members band_height} {
  set keyed {}
  foreach member $members {
    lassign $member x y inst
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set order [lmap member [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $member 2}]
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [regexp {(^|\.)meta(\\?\[\d+\\?\])?([.$]|$)} [[lindex $order $last] getName]]} {
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }
  return $order
}

# Joins the flops from scan_in[chain] to scan_out[chain] and drops the RTL's tie on the output.
proc stitch {chain order} {
  set block [ord::get_db_block]
  set previous [net_of [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_chain${chain}_$position"]
    incr position
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $tied
  }
  utl::info FLW 502 "scan chain $chain: [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Chains 16 to 18 take the core_clk flops, split by location into three of nearly equal length from
# west to east, and chain 19 takes the apb_clk flops. Chains 0 to 15 run inside the slices.
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  switch [clock_port $inst] {
    core_clk { lappend core_flops [list $x $y $inst] }
    apb_clk  { lappend apb_flops [list $x $y $inst] }
  }
}

set band_height [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set core_flops [lsort -integer -index 0 $core_flops]
set chain_length [expr {int(ceil([llength $core_flops] / 3.0))}]
for {set part 0} {$part < 3} {incr part} {
  set members [lrange $core_flops [expr {$part * $chain_length}] [expr {($part + 1) * $chain_length - 1}]]
  stitch [expr {16 + $part}] [chain_order $members $band_height]
}
stitch 19 [chain_order $apb_flops $band_height]
