# Macro placement of atu_slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros by name
# Each pattern must find exactly one macro, and every macro must be found.
# Names are matched without the escapes of the flattened netlist.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 101 "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set way0 [find_macro {g_way\[0\]\.u_way\.}]
set way1 [find_macro {g_way\[1\]\.u_way\.}]
set way2 [find_macro {g_way\[2\]\.u_way\.}]
set way3 [find_macro {g_way\[3\]\.u_way\.}]
set context [find_macro {context.*\.u_macro$}]
set s1_way0 [find_macro {s1.*0.*\.u_macro$}]
set s1_way1 [find_macro {s1.*1.*\.u_macro$}]
set s2_way0 [find_macro {s2.*0.*\.u_macro$}]
set s2_way1 [find_macro {s2.*1.*\.u_macro$}]

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 9} {
  utl::error FLW 102 "expected 9 macros, found $macro_count"
}

# Rows
# Macro edges go on row boundaries. The way macros are 42 um tall, which is no
# whole number of rows, so the north pair sits up to one row above the south.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc row_above {y} {
  upvar 1 core_bottom bottom row_height row
  expr {$bottom + ceil(($y - $bottom) / $row - 1e-6) * $row}
}

proc row_below {y} {
  upvar 1 core_bottom bottom row_height row
  expr {$bottom + floor(($y - $bottom) / $row + 1e-6) * $row}
}

# Way block
# The four ways face a central column of 24 um, which holds the compare, the
# way select and the macros' hold buffers. An R0 or MY macro has its read data
# at the bottom and an R180 or MX one at the top, so all four read ports meet
# at the block's centre line. That line sits 55% up the core, which leaves the
# wider strip along the pin edge for the queues.
lassign [macro_size $way0] way_width way_height
set column_width 24.0
set centre_x [expr {($core_left + $core_right) / 2.0}]
set centre_y [expr {$core_bottom + 0.55 * ($core_top - $core_bottom)}]
set west_x [expr {$centre_x - $column_width / 2.0 - $way_width}]
set east_x [expr {$centre_x + $column_width / 2.0}]
set south_y [row_below [expr {$centre_y - $way_height}]]
set north_y [row_above [expr {$south_y + $way_height}]]

place_macro -macro_name [$way0 getName] -location [list $west_x $north_y] -orientation MY
place_macro -macro_name [$way1 getName] -location [list $west_x $south_y] -orientation R180
place_macro -macro_name [$way2 getName] -location [list $east_x $north_y] -orientation R0
place_macro -macro_name [$way3 getName] -location [list $east_x $south_y] -orientation MX

# West column
# Stage-1 walk cache and tenant context, pins toward the walker. They sit
# flush with the core edge, since a row stub beside a macro gets no tap.
# Stacked macros keep a row apart: their end pins lie 48 nm from the edge,
# and the router cannot reach them past an abutting macro.
lassign [macro_size $context] context_width context_height
lassign [macro_size $s1_way0] walk_width walk_height
set stack_y [row_below [expr {$centre_y - ($context_height + 2 * $walk_height) / 2.0}]]

foreach inst [list $s1_way1 $s1_way0 $context] {
  place_macro -macro_name [$inst getName] -location [list $core_left $stack_y] -orientation MY
  set stack_y [row_above [expr {$stack_y + [lindex [macro_size $inst] 1] + $row_height}]]
}

# East column
# Stage-2 walk cache, pins toward the walker.
set east_edge_x [expr {$core_right - $walk_width}]
set stack_y [row_below [expr {$centre_y - $walk_height}]]

foreach inst [list $s2_way1 $s2_way0] {
  place_macro -macro_name [$inst getName] -location [list $east_edge_x $stack_y] -orientation R0
  set stack_y [row_above [expr {$stack_y + $walk_height + $row_height}]]
}
