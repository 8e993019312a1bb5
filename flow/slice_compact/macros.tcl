# Macro placement of the compact atu_slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Macros by master and instance name
# Every macro must match exactly one role.
set roles {
  way0 {g_way\[0\]\.u_way\.}
  way1 {g_way\[1\]\.u_way\.}
  way2 {g_way\[2\]\.u_way\.}
  way3 {g_way\[3\]\.u_way\.}
  context {u_context\.u_macro$}
  s1_way0 {u_s1_way0\.u_macro$}
  s1_way1 {u_s1_way1\.u_macro$}
  s2_way0 {u_s2_way0\.u_macro$}
  s2_way1 {u_s2_way1\.u_macro$}
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set matched {}
  foreach {role pattern} $roles {
    if {[regexp $pattern $name]} {
      lappend matched $role
    }
  }
  if {[llength $matched] != 1} {
    utl::error FLW 111 "macro $name matches roles {$matched}"
  }
  if {[dict exists $macros $matched]} {
    utl::error FLW 112 "role $matched matches more than one macro"
  }
  dict set macros $matched $inst
}
if {[dict size $macros] != [llength $roles] / 2} {
  utl::error FLW 113 "found [dict size $macros] of [expr {[llength $roles] / 2}] macros"
}

proc width_of {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc height_of {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc on_row {y direction} {
  upvar 1 core_bottom bottom row_height row
  set rows [expr {($y - $bottom) / $row}]
  set rows [expr {$direction eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  expr {$bottom + $rows * $row}
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  utl::info FLW 114 "[$inst getName] at [format {%.3f %.3f} $x $y] $orientation"
}

# Way block
# The four ways face a central column of 24 um that holds the compare, the way select and the
# macros' hold buffers. Read data leaves an R0 or MY macro at its bottom and an R180 or MX one at its
# top, so the four read ports meet on the block's centre line. The north pair sits against the
# core's top edge, which leaves the widest strip along the pin edge for the queues.
set way_width [width_of [dict get $macros way0]]
set way_height [height_of [dict get $macros way0]]
set column_width 24.0
set centre_x [expr {($core_left + $core_right) / 2.0}]
set north_y [on_row [expr {$core_top - $way_height}] down]
set south_y [on_row [expr {$north_y - $way_height}] down]
set centre_y $north_y
set west_x [expr {$centre_x - $column_width / 2.0 - $way_width}]
set east_x [expr {$centre_x + $column_width / 2.0}]

place [dict get $macros way0] $west_x $north_y MY
place [dict get $macros way1] $west_x $south_y R180
place [dict get $macros way2] $east_x $north_y R0
place [dict get $macros way3] $east_x $south_y MX

# West column
# Tenant context and the stage-1 walk cache, pins toward the walker, flush with the core's west
# and top edges. Stacked macros keep a row apart, since their end pins lie 48 nm from the edge and
# the router cannot reach them past an abutting macro.
set top_y $core_top
foreach role {context s1_way0 s1_way1} {
  set inst [dict get $macros $role]
  set y [on_row [expr {$top_y - [height_of $inst]}] down]
  place $inst $core_left $y MY
  set top_y [expr {$y - $row_height}]
}

# East column
# Stage-2 walk cache on the east edge, pins toward the walker, centred on the way block's read line.
set inst [dict get $macros s2_way0]
set walk_height [height_of $inst]
set y [on_row [expr {$centre_y + $row_height / 2.0}] up]
place [dict get $macros s2_way0] [expr {$core_right - [width_of $inst]}] $y R0
place [dict get $macros s2_way1] [expr {$core_right - [width_of $inst]}] \
  [on_row [expr {$y - $row_height - $walk_height}] down] R0
