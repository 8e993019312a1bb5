# Spare cells of the top with their places

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(SPARES_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spares by group
# A spare whose output drives a net has been taken by an ECO, so its inputs are no longer tied.
set faults {}
set ties {}
set members {}
set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {[regexp {^spare_(\d+)_tie$} $name -> group]} {
    dict set ties $group $inst
    dict lappend members $group
  } elseif {[regexp {^spare_(\d+)_.+_\d+$} $name -> group]} {
    dict lappend members $group $inst
  } else {
    continue
  }
  set state [expr {[dict exists $ties $group] && [dict get $ties $group] eq $inst ? "tie" : "free"}]
  foreach term [$inst getITerms] {
    if {$state eq "free" && [$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set state used
    }
  }
  lassign [$inst getLocation] x y
  lappend lines [list $group $name $cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [$inst getPlacementStatus] $state]
}

puts [format "%-26s %-24s %5s %9s %9s  %-7s %s" name cell group x y status state]
foreach line [lsort -integer -index 0 [lsort -index 1 $lines]] {
  lassign $line group name cell x y status state
  puts [format "%-26s %-24s %5d %9.3f %9.3f  %-7s %s" $name $cell $group $x $y $status $state]
}

# Ties and flops
if {![dict size $members]} {
  lappend faults "no spare cells"
}
foreach group [lsort -integer [dict keys $members]] {
  set tie_net NULL
  if {![dict exists $ties $group]} {
    lappend faults "group $group has no tie cell"
  } else {
    foreach term [[dict get $ties $group] getITerms] {
      if {[$term isOutputSignal]} {
        set tie_net [$term getNet]
      }
    }
    if {$tie_net eq "NULL"} {
      lappend faults "tie cell of group $group drives no net"
    }
  }

  set flops 0
  foreach inst [dict get $members $group] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      incr flops
    }
    set used 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$term getMTerm] getName] is unconnected"
      } elseif {$net ne $tie_net} {
        lappend faults "[$inst getName]/[[$term getMTerm] getName] is on [$net getName], not on the group's tie net"
      }
    }
  }
  if {!$flops} {
    lappend faults "group $group has no flop"
  }
  set count [expr {[llength [dict get $members $group]] + [dict exists $ties $group]}]
  puts [format "group %2d: %3d cells, %d flop" $group $count $flops]
}
puts "spare cells: [llength $lines] in [dict size $members] groups"

foreach fault $faults {
  puts "FAIL spares: $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "PASS spares: every group has a tie cell and a flop, and every free spare's inputs are tied"
