# Pin placement of atu_slice on the south (spine) edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set ::pin_layer M5
set ::track_offset 0.012
set ::track_pitch 0.048
set ::pin_size {0.024 0.192}

# Ports of a bus, lowest bit first
proc ports_of {names} {
  set found {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[regexp {^(.+)\[(\d+)\]$} $port -> base bit] && $base eq $name} {
        lappend bits [list $bit $port]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 201 "no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

# Spreads ports evenly between two x positions, on tracks
proc place_row {ports x_start x_end} {
  set count [llength $ports]
  set step [expr {($x_end - $x_start) / max(1, $count - 1)}]
  if {$step < 2 * $::track_pitch} {
    utl::error FLW 202 "[llength $ports] pins do not fit between $x_start and $x_end"
  }
  set x $x_start
  foreach port $ports {
    set track [expr {round(($x - $::track_offset) / $::track_pitch)}]
    place_pin -pin_name $port -layer $::pin_layer -location [list [expr {$::track_offset + $track * $::track_pitch}] 0] \
      -pin_size $::pin_size -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set middle [expr {$die_width / 2.0}]
set edge_margin 3.0
set centre_gap 6.0

# Response and request side
# The west half faces the top's response merge and request dispatch.
place_row [ports_of {
  rsp_valid rsp_marker rsp_fault rsp_tag rsp_addr rsp_credit
  in_credit in_valid in_kind in_tenant in_tag in_addr
  ctx_data cmd_done
}] $edge_margin [expr {$middle - $centre_gap - 3.0}]

# Clock, reset and scan
# core_clk takes the middle, where the top's clock leaf meets the slice.
place_pin -pin_name core_clk -layer $::pin_layer \
  -location [list [expr {$::track_offset + round(($middle - $::track_offset) / $::track_pitch) * $::track_pitch}] 0] \
  -pin_size $::pin_size -force_to_die_boundary
place_row [ports_of {core_rst_n scan_en scan_in}] [expr {$middle - $centre_gap}] [expr {$middle - 1.0}]
place_row [ports_of {scan_out init_done stray}] [expr {$middle + 1.0}] [expr {$middle + $centre_gap}]

# Walk side
# The east half faces the top's walk arbiter.
place_row [ports_of {
  walk_credit walk_valid walk_entry walk_addr
  walk_rsp_valid walk_rsp_err walk_rsp_entry walk_rsp_data
}] [expr {$middle + $centre_gap + 3.0}] [expr {$die_width - $edge_margin}]
