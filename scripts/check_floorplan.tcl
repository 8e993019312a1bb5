# Floorplan and scan check of the placed atu_slice, from a DEF

set failures 0

proc result {ok text} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# Utilization window after placement, from the caller (percent)
foreach {name variable} {lowest FLOORPLAN_UTILIZATION_LOWEST highest FLOORPLAN_UTILIZATION_HIGHEST} {
  if {![info exists ::env($variable)] || ![string is double -strict [string trim $::env($variable)]]} {
    puts "FAIL floorplan: $variable is not set to a number"
    exit 1
  }
  set utilization_$name [string trim $::env($variable)]
}
if {$utilization_lowest > $utilization_highest} {
  puts "FAIL floorplan: the utilization window $utilization_lowest% to $utilization_highest% is empty"
  exit 1
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Flow settings
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Design
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set cell_area [expr {$cell_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
result [expr {$utilization >= $utilization_lowest && $utilization <= $utilization_highest}] \
  [format "utilization %.1f%% (%g%% to %g%% after placement)" $utilization $utilization_lowest $utilization_highest]

# Routing layers
result [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M6"}] "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER]"
result [expr {[dict get $settings MIN_ROUTING_LAYER] in {M1 M2}}] "MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER]"
set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
        set highest [$layer getRoutingLevel]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest} {
        set highest [[$box getTechLayer] getRoutingLevel]
      }
    }
  }
}
result [expr {$highest <= 6}] "pins and supply wires reach M$highest (at most M6)"

# Keep-outs
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  set value [dict get $settings $name]
  result [expr {$value <= 5.0}] "$name $value um (at most 5)"
}
foreach value [dict get $settings MACRO_PLACE_HALO] {
  result [expr {$value <= 5.0}] "MACRO_PLACE_HALO $value um (at most 5)"
}

# The rows stop short of each macro, and the widest such gap on any side is
# the keep-out. A gap that another macro fills is a channel, not a keep-out.
proc macro_between {x1 y1 x2 y2} {
  foreach macro $::macros {
    set box [$macro getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      return 1
    }
  }
  return 0
}

set widest 0.0
foreach macro $macros {
  set box [$macro getBBox]
  set nearest {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] >= [$box yMin] && [$rbox yMax] <= [$box yMax]} {
      if {[$rbox xMax] <= [$box xMin]} {
        set key "west [$rbox yMin]"
        set gap [expr {[$box xMin] - [$rbox xMax]}]
        set between [list [$rbox xMax] [$rbox yMin] [$box xMin] [$rbox yMax]]
      } elseif {[$rbox xMin] >= [$box xMax]} {
        set key "east [$rbox yMin]"
        set gap [expr {[$rbox xMin] - [$box xMax]}]
        set between [list [$box xMax] [$rbox yMin] [$rbox xMin] [$rbox yMax]]
      } else {
        continue
      }
    } elseif {[$rbox xMin] < [$box xMax] && [$rbox xMax] > [$box xMin]} {
      set left [expr {max([$rbox xMin], [$box xMin])}]
      set right [expr {min([$rbox xMax], [$box xMax])}]
      if {[$rbox yMin] >= [$box yMax]} {
        set key north
        set gap [expr {[$rbox yMin] - [$box yMax]}]
        set between [list $left [$box yMax] $right [$rbox yMin]]
      } elseif {[$rbox yMax] <= [$box yMin]} {
        set key south
        set gap [expr {[$box yMin] - [$rbox yMax]}]
        set between [list $left [$rbox yMax] $right [$box yMin]]
      } else {
        continue
      }
    } else {
      continue
    }
    if {[macro_between {*}$between]} {
      continue
    }
    if {![dict exists $nearest $key] || $gap < [dict get $nearest $key]} {
      dict set nearest $key $gap
    }
  }
  dict for {key gap} $nearest {
    set widest [expr {max($widest, [um $gap])}]
  }
}
result [expr {$widest <= 5.0}] [format "widest row keep-out beside a macro %.2f um (at most 5)" $widest]

# Pins
set off_edge {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  foreach pin [$bterm getBPins] {
    if {[[$pin getBBox] yMin] != [$die yMin]} {
      lappend off_edge [$bterm getName]
    }
  }
}
result [expr {![llength $off_edge]}] "every signal pin on the south edge ([llength $off_edge] elsewhere: [lrange $off_edge 0 4])"
result [expr {[dict keys $supply_layers] eq "M6"}] "supply pins on [dict keys $supply_layers] (M6)"
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_offset [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
result [expr {abs($clock_offset) <= 1.0}] [format "core_clk %.2f um from the middle of the south edge" $clock_offset]

# Macros
proc macro_named {pattern} {
  upvar #0 macros macros
  set found [lsearch -all -inline -regexp [lmap inst $macros { string map {\\ {}} [$inst getName] }] $pattern]
  if {[llength $found] != 1} {
    return ""
  }
  foreach inst $macros {
    if {[string map {\\ {}} [$inst getName]] eq [lindex $found 0]} {
      return $inst
    }
  }
}

result [expr {[llength $macros] == 9}] "[llength $macros] macros (9)"
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set placement {
  {{g_way\[0\]\.u_way\.} MY west north}
  {{g_way\[1\]\.u_way\.} R180 west south}
  {{g_way\[2\]\.u_way\.} R0 east north}
  {{g_way\[3\]\.u_way\.} MX east south}
}
set ways {}
foreach entry $placement {
  lassign $entry pattern orient side half
  set inst [macro_named $pattern]
  if {$inst eq ""} {
    result 0 "one macro matches $pattern"
    continue
  }
  dict set ways $half$side $inst
  set box [$inst getBBox]
  result [expr {[$inst getOrient] eq $orient}] "[$inst getName] in [$inst getOrient] ($orient)"
  set on_side [expr {$side eq "west" ? [$box xMax] <= $centre_x : [$box xMin] >= $centre_x}]
  result $on_side "[$inst getName] $side of the central column"
}
if {[dict size $ways] == 4} {
  set north [expr {min([[[dict get $ways northwest] getBBox] yMin], [[[dict get $ways northeast] getBBox] yMin])}]
  set south [expr {max([[[dict get $ways southwest] getBBox] yMax], [[[dict get $ways southeast] getBBox] yMax])}]
  result [expr {$north >= $south}] "north ways above the south ways"
}
foreach {pattern orient side} {
  {s1.*0.*\.u_macro$} MY west
  {s1.*1.*\.u_macro$} MY west
  {context.*\.u_macro$} MY west
  {s2.*0.*\.u_macro$} R0 east
  {s2.*1.*\.u_macro$} R0 east
} {
  set inst [macro_named $pattern]
  if {$inst eq ""} {
    result 0 "one macro matches $pattern"
    continue
  }
  set box [$inst getBBox]
  set flush [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
  result [expr {[$inst getOrient] eq $orient && $flush}] "[$inst getName] in [$inst getOrient] ($orient) on the $side core edge"
}

# Scan chains
# Each chain is followed from its scan input through the scan pins, across
# any buffers and inverters that placement put in, to its scan output.
proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_count [dict get $settings SCAN_CHAINS]
result [expr {$chain_count == 2}] "SCAN_CHAINS is $chain_count (2)"
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set last ""
  set state broken
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  while {$net ne "NULL" && $length <= $scan_flops} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1 && ![llength $ports]} {
      set last [lindex $flops 0 1]
      incr length
      set net [[$last findITerm QN] getNet]
    } elseif {![llength $flops] && $ports eq [list [list port "scan_out\[$chain\]"]]} {
      set state ends
      break
    } else {
      puts "  chain $chain stops after $length flops at net [$net getName]: $loads"
      break
    }
  }
  result [expr {$state eq "ends" && $length > 0}] "chain $chain from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
  if {$last ne ""} {
    result [expr {![regexp {(^|\.)meta(\\?\[\d+\\?\])?([.$]|$)} [$last getName]]}] "chain $chain ends on [$last getName], no synchronizer's first stage"
  }
  incr chained $length
}
result [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
