# Cells and power of the top's own logic by origin, from a routed database

proc fail {text} {
  puts "FAIL top classes: $text"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name does not name a readable file"
  }
  return $::env($name)
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

if {![info exists ::env(CLASSES_OUT)] || $::env(CLASSES_OUT) eq ""} {
  fail "CLASSES_OUT names no output folder"
}
set out_dir $::env(CLASSES_OUT)
file mkdir $out_dir
foreach name {cells.csv power.csv other.tsv summary.txt} {
  file delete -force [file join $out_dir $name]
}

# Power is left out only when asked for by name, as for a layout with no
# sign-off run of its own.
if {[info exists ::env(CLASSES_POWER)] && $::env(CLASSES_POWER) eq "none"} {
  set power_file ""
} else {
  set power_file [input_file CLASSES_POWER]
}

# Synthesized netlist
# The layout's cells keep the flat names of this netlist, with the
# backslashes of escaped names dropped.
set netlist_file [input_file CLASSES_NETLIST]
set netlist [open $netlist_file r]
set modules 0
set synth_master [dict create]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*module\s} $line]} {
    incr modules
    continue
  }
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]} {
    dict set synth_master [plain $name] $cell
  }
}
close $netlist
if {$modules != 1} {
  fail "$netlist_file holds $modules modules, a flat netlist of one was expected"
}
if {[dict size $synth_master] == 0} {
  fail "no instances found in $netlist_file"
}

# Layout
read_db [input_file CLASSES_DB]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

proc function_of {cell} {
  if {[regexp {^(.+?)x[0-9p]+f?_} $cell -> stem]} {
    return $stem
  }
  return $cell
}

proc is_register {cell} {
  return [regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL)} $cell]
}

# Classes
# Name patterns are those of the clock script, the tree builder and the
# repair commands. An ECO cell takes the eco<N>_ prefix of its script.
set classes {
  synth_register {registers from synthesis} registers
  synth_clock_gate {clock gates ICG from synthesis} clock
  synth_logic {other logic from synthesis} logic
  clock_script {clock tree of the clock script (clock_*)} clock
  clock_builder {clock tree of the tree builder (clkbuf_* clkinv_*)} clock
  hold {hold repair buffers (hold*)} repeaters
  design_repair {design repair buffers (load_slew* max_length* wire* fanout* max_cap*)} repeaters
  setup_buffer {setup repair buffers (rebuffer* split*)} repeaters
  setup_gate {setup repair gates (remap* clone*)} other
  port {port buffers (input* output*)} repeaters
  tie {tie cells (TIE*)} other
  eco {ECO cells (eco<N>_*)} other
  unclassified {cells of no class} other
}
set physical_classes {
  filler {fillers (FILLER*)}
  decap {decaps (DECAP*)}
  tap {tap and end cells}
  antenna {antenna diodes}
}
foreach {class label power_class} $classes {
  dict set count $class 0
  dict set area $class 0.0
}
foreach {class label} $physical_classes {
  dict set count $class 0
  dict set area $class 0.0
}
set resized_sizing 0
set resized_scan 0
set wrong_function {}
set block_names {}
set block_masters {}
set block_area 0.0
set resized [dict create]
set instance_class [dict create]
set instance_master [dict create]

foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set cell_area [master_area $master]

  if {$type eq "BLOCK"} {
    lappend block_names $name
    lappend block_masters $cell
    set block_area [expr {$block_area + $cell_area}]
    continue
  }

  set class ""
  switch -glob -- $type {
    CORE_SPACER {
      set class [expr {[string match DECAP* $cell] ? "decap" : "filler"}]
    }
    CORE_WELLTAP - ENDCAP* {
      set class tap
    }
    CORE_ANTENNACELL {
      set class antenna
    }
  }
  if {$class ne ""} {
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + $cell_area}]
    dict set instance_class $name $class
    continue
  }

  if {[regexp {^eco[0-9]+_} $name]} {
    set class eco
  } elseif {[string match TIE* $cell]} {
    set class tie
  } elseif {[dict exists $synth_master $name]} {
    set synth_cell [dict get $synth_master $name]
    if {[string match ICG* $cell]} {
      set class synth_clock_gate
    } elseif {[is_register $cell]} {
      set class synth_register
    } else {
      set class synth_logic
    }
    if {$synth_cell ne $cell} {
      if {[function_of $synth_cell] eq [function_of $cell]} {
        incr resized_sizing
        dict incr resized $class
      } elseif {[is_register $synth_cell] && [is_register $cell]} {
        incr resized_scan
        dict incr resized $class
      } else {
        lappend wrong_function "$name ($synth_cell, now $cell)"
      }
    }
  } elseif {[string match clock_* $name]} {
    set class clock_script
  } elseif {[regexp {^(clkbuf|clkinv|clkload|delaybuf)_} $name]} {
    set class clock_builder
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set class hold
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set class port
  } elseif {[regexp {^(load_slew|max_length|wire|fanout|max_cap)[0-9]+$} $name]} {
    set class design_repair
  } elseif {[regexp {^(rebuffer|split)[0-9]+$} $name]} {
    set class setup_buffer
  } elseif {[regexp {^(remap|clone)[0-9]+$} $name]} {
    set class setup_gate
  } else {
    set class unclassified
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + $cell_area}]
  dict set instance_class $name $class
  dict set instance_master $name $cell
}

# A cell of the netlist that changed function under its own name means
# that the netlist is not the one this layout was built from.
if {[llength $wrong_function]} {
  fail "[llength $wrong_function] cells of the netlist have another function in the layout, so the layout was not built from $netlist_file (first: [lrange $wrong_function 0 2])"
}
if {[llength $block_names] == 0} {
  fail "no block instances in the layout"
}

# Netlist cells that the flow removed
set synth_cells 0
set removed 0
set removed_area 0.0
dict for {name cell} $synth_master {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    fail "master $cell of $name is not in the layout's libraries"
  }
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  incr synth_cells
  if {![dict exists $instance_class $name]} {
    incr removed
    set removed_area [expr {$removed_area + [master_area $master]}]
  }
}

# Power of each instance
set power_classes {clock {clock network} registers {registers} logic {combinational logic from synthesis}
  repeaters {repeaters} other {other}}
foreach {power_class label} $power_classes {
  foreach column {cells internal switching leakage total} {
    dict set power $power_class $column 0
  }
}
set instance_power [dict create]
set physical_rows 0
set physical_power 0.0
set block_rows 0
set block_power 0.0
set block_cell_rows 0
set block_cell_power 0.0
set strangers {}
set master_changed {}

if {$power_file ne ""} {
  set table [open $power_file r]
  gets $table header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$power_file has the header \"$header\""
  }
  set block_pattern "^([join $block_names |])\[./\]"
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    set name [plain $name]
    if {[dict exists $instance_master $name]} {
      if {[dict get $instance_master $name] ne $cell} {
        lappend master_changed "$name ($cell, layout [dict get $instance_master $name])"
      }
      dict set instance_power $name [list $internal $switching $leakage $total]
    } elseif {[dict exists $instance_class $name]} {
      incr physical_rows
      set physical_power [expr {$physical_power + $total}]
    } elseif {$name in $block_names} {
      incr block_rows
      set block_power [expr {$block_power + $total}]
    } elseif {[regexp $block_pattern $name]} {
      incr block_cell_rows
      set block_cell_power [expr {$block_cell_power + $total}]
    } else {
      lappend strangers $name
    }
  }
  close $table

  if {[llength $strangers]} {
    fail "[llength $strangers] instances of $power_file are not in the layout (first: [lrange $strangers 0 2])"
  }
  if {[llength $master_changed]} {
    fail "[llength $master_changed] instances of $power_file have another cell than in the layout (first: [lrange $master_changed 0 2])"
  }
  set unpowered {}
  dict for {name cell} $instance_master {
    if {![dict exists $instance_power $name]} {
      lappend unpowered $name
    }
  }
  if {[llength $unpowered]} {
    fail "[llength $unpowered] cells of the layout have no row in $power_file (first: [lrange $unpowered 0 2])"
  }

  foreach {class label power_class} $classes {
    set class_power($class) $power_class
    dict set class_total $class 0.0
  }
  dict for {name values} $instance_power {
    set class [dict get $instance_class $name]
    dict set class_total $class [expr {[dict get $class_total $class] + [lindex $values 3]}]
    set power_class $class_power($class)
    dict set power $power_class cells [expr {[dict get $power $power_class cells] + 1}]
    foreach column {internal switching leakage total} value $values {
      dict set power $power_class $column [expr {[dict get $power $power_class $column] + $value}]
    }
  }
}

# Power table
if {$power_file ne ""} {
  set total_power 0.0
  dict for {power_class values} $power {
    set total_power [expr {$total_power + [dict get $values total]}]
  }
  set csv [open [file join $out_dir power.csv] w]
  puts $csv "class,cells,internal_mw,switching_mw,leakage_mw,total_mw,share_percent"
  set all {cells 0 internal 0.0 switching 0.0 leakage 0.0 total 0.0}
  foreach {power_class label} $power_classes {
    set values [dict get $power $power_class]
    puts $csv [format {"%s",%d,%.4f,%.4f,%.4f,%.4f,%.1f} $label [dict get $values cells] \
      [expr {1e3 * [dict get $values internal]}] [expr {1e3 * [dict get $values switching]}] \
      [expr {1e3 * [dict get $values leakage]}] [expr {1e3 * [dict get $values total]}] \
      [expr {$total_power > 0 ? 100.0 * [dict get $values total] / $total_power : 0.0}]]
    foreach column {cells internal switching leakage total} {
      dict set all $column [expr {[dict get $all $column] + [dict get $values $column]}]
    }
  }
  puts $csv [format {"all own cells",%d,%.4f,%.4f,%.4f,%.4f,100.0} [dict get $all cells] \
    [expr {1e3 * [dict get $all internal]}] [expr {1e3 * [dict get $all switching]}] \
    [expr {1e3 * [dict get $all leakage]}] [expr {1e3 * [dict get $all total]}]]
  close $csv
}

# Cells table
set own_cells 0
set own_area 0.0
set csv [open [file join $out_dir cells.csv] w]
puts $csv "group,class,cells,area_um2,resized,total_mw"
foreach {class label power_class} $classes {
  set resized_cells [expr {[dict exists $resized $class] ? [dict get $resized $class] : 0}]
  set class_power_mw ""
  if {$power_file ne ""} {
    set class_power_mw [format %.4f [expr {1e3 * [dict get $class_total $class]}]]
  }
  puts $csv [format {own,"%s",%d,%.2f,%d,%s} $label [dict get $count $class] [dict get $area $class] \
    $resized_cells $class_power_mw]
  incr own_cells [dict get $count $class]
  set own_area [expr {$own_area + [dict get $area $class]}]
}
set own_power_mw ""
if {$power_file ne ""} {
  set own_power_mw [format %.4f [expr {1e3 * [dict get $all total]}]]
}
puts $csv [format {own,"all own cells",%d,%.2f,%d,%s} $own_cells $own_area [expr {$resized_sizing + $resized_scan}] \
  $own_power_mw]
set physical_cells 0
set physical_area 0.0
foreach {class label} $physical_classes {
  puts $csv [format {physical,"%s",%d,%.2f,,} $label [dict get $count $class] [dict get $area $class]]
  incr physical_cells [dict get $count $class]
  set physical_area [expr {$physical_area + [dict get $area $class]}]
}
puts $csv [format {block,"block instances (%s)",%d,%.2f,,} [join [lsort -unique $block_masters]] [llength $block_names] $block_area]
close $csv

# Cells counted as other, by name
set other_classes {}
foreach {class label power_class} $classes {
  if {$power_class eq "other"} {
    lappend other_classes $class
    set class_label($class) $label
  }
}
set other_names [dict create]
set listing [open [file join $out_dir other.tsv] w]
puts $listing "instance\tclass\tcell\ttotal_w"
foreach name [lsort -dictionary [dict keys $instance_master]] {
  set class [dict get $instance_class $name]
  if {$class in $other_classes} {
    set total [expr {[dict exists $instance_power $name] ? [lindex [dict get $instance_power $name] 3] : ""}]
    puts $listing "$name\t$class\t[dict get $instance_master $name]\t$total"
    dict lappend other_names $class $name
  }
}
close $listing

# Summary
set all_instances [llength [$block getInsts]]
set text [list \
  "Layout $::env(CLASSES_DB)" \
  "Netlist $netlist_file" \
  "Power [expr {$power_file eq "" ? "not read" : $power_file}]" \
  "" \
  [format "Instances in the layout: %d = %d own cells + %d physical-only cells + %d block instances." \
    $all_instances $own_cells $physical_cells [llength $block_names]] \
  [format "Own cells: %d, %.2f um2. Physical-only: %d fillers, %d decaps, %d tap cells, %d antenna diodes, %.2f um2." \
    $own_cells $own_area [dict get $count filler] [dict get $count decap] [dict get $count tap] \
    [dict get $count antenna] $physical_area] \
  [format "Netlist cells without blocks: %d. In the layout under their own name: %d, of which %d were swapped to scan registers and %d resized. Removed by the flow: %d (%.2f um2 at synthesis)." \
    $synth_cells [expr {$synth_cells - $removed}] $resized_scan $resized_sizing $removed $removed_area] \
]
if {$power_file ne ""} {
  lappend text [format "Power rows matched to own cells: %d of %d, %.4f mW in all. Physical-only rows: %d (%.4f mW). Block rows: %d (%.4f mW). Rows of cells inside the blocks: %d (%.4f mW)." \
    [dict size $instance_power] $own_cells [expr {1e3 * [dict get $all total]}] $physical_rows \
    [expr {1e3 * $physical_power}] $block_rows [expr {1e3 * $block_power}] $block_cell_rows [expr {1e3 * $block_cell_power}]]
}
lappend text ""
foreach class $other_classes {
  if {[dict exists $other_names $class]} {
    set names [dict get $other_names $class]
    set shown [lrange $names 0 11]
    if {[llength $names] > 12} {
      lappend shown "and [expr {[llength $names] - 12}] more"
    }
    lappend text "Other, $class_label($class), [llength $names]: [join $shown {, }]"
  } else {
    lappend text "Other, $class_label($class): none"
  }
}
set summary [open [file join $out_dir summary.txt] w]
puts $summary [join $text \n]
close $summary
puts [join $text \n]

puts "PASS top classes: $own_cells own cells"
