# Clock queries shared by the clock tree script and the routed report

# Register clock pins below a clock net, through buffers and clock gates
proc tap_registers {net_name} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      lappend pins {*}[tap_registers [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]]]]
    } elseif {[get_property $pin is_register_clock]} {
      lappend pins $pin
    } elseif {[string match BUF* $master]} {
      lappend pins {*}[tap_registers [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]]
    }
  }
  return $pins
}

# Mean late rising arrival over pins
proc clock_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# Port registers of one edge: those that capture from its fabric or walk inputs or launch to its
# outputs, as register clock pins
proc port_registers {side} {
  set names [dict get {
    west {req_valid req_ready req_addr[*] req_tenant[*] req_tag[*] rsp_valid rsp_ready rsp_addr[*] rsp_tag[*] rsp_fault[*]}
    east {walk_req_valid walk_req_ready walk_req_addr[*] walk_req_tag[*] walk_flush walk_rsp_valid walk_rsp_tag[*]
          walk_rsp_data[*] walk_rsp_err}
  } $side]
  set registers {}
  foreach port [get_ports $names] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $clock_pin] && ![string match ICG* [get_property $cell ref_name]]} {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $registers]
}

# Latency inside the slice from its clock pin to its registers, from the max_clock_tree_path table of
# its slow model at the given slew
proc slice_latency {slew} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {![string match *atu_slice* [file tail $lib]]} {
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first {pin("core_clk")} $text]
    set end [string first {pin(} $text [expr {$start + 10}]]
    if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} \
          [string range $text $start $end] -> template values]} {
      return 0.0
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      return [lindex $values 0]
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"}]
    regexp $pattern $text -> index
    set index [split $index ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    lassign [lrange $index [expr {$i - 1}] $i] x0 x1
    lassign [lrange $values [expr {$i - 1}] $i] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return 0.0
}

# Mean late arrival and slew at the slices' clock pins
proc slice_clock {} {
  set pins [get_pins u_slice*/core_clk]
  set slew 0.0
  foreach pin $pins {
    set slew [expr {$slew + [get_property $pin slew_max_rise] / [llength $pins]}]
  }
  list [clock_arrival $pins] $slew
}
