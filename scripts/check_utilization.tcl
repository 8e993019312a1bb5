# Utilization of a slice's cells and macros over its core, from a DEF

proc fail {text} {
  puts "FAIL utilization: $text"
  exit 1
}

# Window from the caller (percent)
# Every bound must be given: each release has its own outline and stage.
foreach {name variable} {target UTILIZATION_TARGET lowest UTILIZATION_LOWEST highest UTILIZATION_HIGHEST} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    fail "$variable is not set"
  }
  set value [string trim $::env($variable)]
  if {![string is double -strict $value]} {
    fail "$variable is not a number: $value"
  }
  set $name $value
}
if {$lowest > $target || $target > $highest} {
  fail "target $target% outside the window $lowest% to $highest%"
}

# Design
foreach lef $::env(CHECK_LEFS) {
  if {![file readable $lef]} {
    fail "cannot read $lef"
  }
  read_lef $lef
}
if {![file readable $::env(CHECK_DEF)]} {
  fail "cannot read $::env(CHECK_DEF)"
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$core_area <= 0.0} {
  fail "the DEF has no rows, so no core"
}

# Cells and macros
# Taps, fill and decaps carry no signal pin and are left out.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {$signal} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {!$cells && !$macros} {
  fail "no cells or macros in $::env(CHECK_DEF)"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "  cells   %6d  %10.1f um2" $cells $cell_area]
puts [format "  macros  %6d  %10.1f um2" $macros $macro_area]
puts [format "  core            %10.1f um2 (%.2f x %.2f um)" $core_area \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
set text [format "%s %.1f%% (target %g%%, %g%% to %g%%)" [$block getName] $utilization $target $lowest $highest]
if {$utilization < $lowest || $utilization > $highest} {
  fail $text
}
puts "PASS utilization: $text"
