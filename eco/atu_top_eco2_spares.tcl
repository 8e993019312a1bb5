# Spare cells of the ECO 2 top, with the function and nets of each one in use

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(SPARES_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Logic of the spare kinds, by input pin
set functions {
  NAND2x1 {~(A & B)}  NOR2x1 {~(A | B)}  AND2x2 {A & B}  OR2x2 {A | B}
  NAND3x1 {~(A & B & C)}  NOR3x1 {~(A | B | C)}  AND3x1 {A & B & C}  OR3x1 {A | B | C}
  AND4x1 {A & B & C & D}  OR4x1 {A | B | C | D}  AO21x1 {(A1 & A2) | B}  OA21x2 {(A1 | A2) & B}
  AO22x1 {(A1 & A2) | (B1 & B2)}  XOR2x1 {A ^ B}  INVx1 {~A}  BUFx2 {A}  DFFHQNx1 {QN <= ~D}
}

# Spares by group
# A spare is in use once its output drives a net. Every input of a spare in use must have left the
# group's tie net, and every input of a free one must still be on it.
set ties {}
set members {}
set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_tie$} $name -> group]} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        dict set ties $group [$term getNet]
      }
    }
    dict lappend members $group
    lassign [$inst getLocation] x y
    lappend lines [list $group $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] [$inst getPlacementStatus] tie -]
  } elseif {[regexp {^spare_(\d+)_(.+)_\d+$} $name -> group kind]} {
    dict lappend members $group $inst
  }
}

# Registers and gates of the design that drive a spare's input, by name
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      if {[string match spare_* [$inst getName]]} {
        return ""
      }
      return "[regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]/[[$term getMTerm] getName]"
    }
  }
  return ""
}

set faults {}
set used_count 0
foreach group [lsort -integer [dict keys $members]] {
  set tie NULL
  if {![dict exists $ties $group] || [dict get $ties $group] eq "NULL"} {
    lappend faults "group $group has no tie net"
  } else {
    set tie [dict get $ties $group]
  }
  set flops 0
  foreach inst [dict get $members $group] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    regexp {^spare_\d+_(.+)_\d+$} $name -> kind
    if {[[$inst getMaster] isSequential]} {
      incr flops
    }
    set output NULL
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$term isOutputSignal]} {
        set output [$term getNet]
      } elseif {[$term isInputSignal]} {
        lappend inputs [[$term getMTerm] getName] [$term getNet]
      }
    }
    set state [expr {$output eq "NULL" ? "free" : "used"}]
    set tied {}
    set connected {}
    foreach {pin net} $inputs {
      if {$net eq "NULL"} {
        lappend faults "$name/$pin is unconnected"
        continue
      }
      if {$net eq $tie} {
        lappend tied $pin
      } else {
        lappend connected $pin [$net getName]
      }
    }
    if {$state eq "free"} {
      foreach {pin net} $connected {
        lappend faults "$name/$pin is on $net, not on the tie net of group $group, but the spare is free"
      }
      set function -
    } else {
      incr used_count
      foreach pin $tied {
        lappend faults "$name/$pin is left on the tie net of group $group, but the spare drives [$output getName]"
      }
      set expression [dict get $functions $kind]
      foreach {pin net} [concat $connected [join [lmap pin $tied {list $pin tie}]]] {
        set expression [regsub -all "\\m$pin\\M" $expression $net]
      }
      set sources {}
      foreach {pin net} $connected {
        set driver [driver_of [$block findNet $net]]
        if {$driver ne ""} {
          lappend sources "$net from $driver"
        }
      }
      set function "[$output getName] = $expression[expr {[llength $sources] ? " ([join $sources {, }])" : ""}]"
    }
    lassign [$inst getLocation] x y
    lappend lines [list $group $name $cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [$inst getPlacementStatus] $state $function]
  }
  if {!$flops} {
    lappend faults "group $group has no flop"
  }
  set count [expr {[llength [dict get $members $group]] + 1}]
  set used [llength [lsearch -all -index 6 [lsearch -all -inline -index 0 $lines $group] used]]
  set group_lines($group) [format "group %2d: %3d cells, %d flop, %d in use" $group $count $flops $used]
}

puts [format "%-22s %-22s %5s %9s %9s  %-7s %-5s %s" name cell group x y status state function]
foreach line [lsort -integer -index 0 [lsort -index 1 $lines]] {
  lassign $line group name cell x y status state function
  puts [format "%-22s %-22s %5d %9.3f %9.3f  %-7s %-5s %s" $name $cell $group $x $y $status $state $function]
}
foreach group [lsort -integer [array names group_lines]] {
  puts $group_lines($group)
}
puts "spare cells: [llength $lines] in [dict size $members] groups, $used_count in use"

foreach fault $faults {
  puts "FAIL spares: $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "PASS spares: every spare in use has all its inputs off the tie net, and every free spare's inputs are tied"
