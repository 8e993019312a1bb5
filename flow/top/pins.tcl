# Port placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set slice_height [expr {[[[ord::get_db] findMaster atu_slice] getHeight] / double($dbu)}]

# The port names of each bus, lowest bit first
proc port_bits {args} {
  set names {}
  foreach pattern $args {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

# Places ports one after another along an edge, stepping over the intervals in blocked.
proc place_along_edge {names layer edge edge_position start step {blocked {}}} {
  set position $start
  foreach name $names {
    foreach interval $blocked {
      lassign $interval low high
      if {$position > $low && $position < $high} {
        set position $high
      }
    }
    if {$edge eq "south"} {
      set location [list $position $edge_position]
    } else {
      set location [list $edge_position $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$edge eq "south" ? $position + $step : $position - $step}]
  }
}

# West edge, within the spine, from its north side down: request, then response
set spine_top [expr {[$die dy] / double($dbu) - $slice_height - 2.0}]
set fabric [concat \
  [port_bits req_valid req_ready req_tenant* req_tag* req_addr*] \
  [port_bits rsp_valid rsp_ready rsp_fault* rsp_tag* rsp_addr*]]
place_along_edge $fabric M4 west 0 $spine_top 0.24

# East edge, within the spine: walk request, then walk response
set walk [concat \
  [port_bits walk_flush walk_req_valid walk_req_ready walk_req_tag* walk_req_addr*] \
  [port_bits walk_rsp_valid walk_rsp_err walk_rsp_tag* walk_rsp_data*]]
place_along_edge $walk M4 east $die_width $spine_top 0.24

# South edge from the west corner: clocks and resets, then APB and scan
# These ports reach the spine over the south-west slice, which leaves M7 free, so they sit on M7
# between the supply straps.
set blocked {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box yMin] < $dbu} {
        lappend blocked [list [expr {[$box xMin] / double($dbu) - 0.3}] [expr {[$box xMax] / double($dbu) + 0.3}]]
      }
    }
  }
}
set blocked [lsort -real -index 0 $blocked]

set south [concat \
  [port_bits core_clk core_rst_n apb_clk apb_rst_n] \
  [port_bits apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_paddr* apb_pwdata* apb_prdata*] \
  [port_bits scan_en scan_in* scan_out*]]
place_along_edge $south M7 south 0 1.0 0.384 $blocked
