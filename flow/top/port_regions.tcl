# Port cells at their edges

# The placer pulls port registers toward their logic, up to 300 ps of wire from their pins. We keep
# every cell on a fabric or walk port's net within reach of its edge, in the spine, so that the port
# registers sit next to their pins and can share clock taps.
set reach 30.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set slice_height [[[ord::get_db] findMaster atu_slice] getHeight]
set spine_bottom [expr {[$die yMin] + $slice_height}]
set spine_top [expr {[$die yMax] - $slice_height}]
set depth [expr {round($reach * $dbu)}]

# The cells on a net and, through buffers and inverters, those behind them. Output registers have
# only QN here, so an output port sits behind an inverter.
proc port_cells {net depth} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set cells [$inst getName] $inst
    if {$depth == 0 || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {[$other getSigType] eq "SIGNAL" && $next ne "NULL" && $next ne $net} {
        set cells [dict merge $cells [port_cells $next [expr {$depth - 1}]]]
      }
    }
  }
  return $cells
}

foreach {edge patterns x0 x1} [list \
  west {req_* rsp_*} [$die xMin] [expr {[$die xMin] + $depth}] \
  east {walk_*} [expr {[$die xMax] - $depth}] [$die xMax]] {
  set region [odb::dbRegion_create $block ${edge}_ports]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $spine_bottom $x1 $spine_top
  set group [odb::dbGroup_create $region ${edge}_ports]

  set members {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    set net [$bterm getNet]
    if {!$matched || $net eq "NULL"} {
      continue
    }
    set members [dict merge $members [port_cells $net 2]]
  }
  # A port register behind a clock gate brings its gate along, or the gate's tree would reach across
  # the spine to it.
  foreach inst [dict values $members] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict set members [[$driver getInst] getName] [$driver getInst]
    }
  }
  foreach inst [dict values $members] {
    $group addInst $inst
  }
  utl::info FLW 601 "[dict size $members] port cells kept within $reach um of the $edge edge"
}
