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
    foreach iterm [$net getITerms] {
      dict set members [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  foreach inst [dict values $members] {
    $group addInst $inst
  }
  utl::info FLW 601 "[dict size $members] port cells kept within $reach um of the $edge edge"
}
