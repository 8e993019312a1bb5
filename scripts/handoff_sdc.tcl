# Hand-off SDC of one mode: the project's SDC with its port references resolved on the final layout

proc fail {text} {
  puts "FAIL handoff sdc: $text"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set source [required HANDOFF_SDC_SOURCE]
set tables [required HANDOFF_SDC_TABLES]
set output [required HANDOFF_SDC_OUTPUT]
set drivers [required HANDOFF_SDC_DRIVERS]
if {$drivers ni {keep drop}} {
  fail "HANDOFF_SDC_DRIVERS is $drivers, not keep or drop"
}
foreach file [concat $source $tables] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Arrival tables
# Each holds one sign-off session of the mode at one corner: the helper's answer to every
# at_mean_arrival of the SDC, in order, with the corner's mean and the rising latency of every
# register that it ranked.
set corners {}
set mode ""
foreach table $tables {
  set handle [open $table]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  lassign [split [lindex $lines 0] \t] kind session corner unit
  if {$kind ne "session"} {
    fail "$table does not begin with its session"
  }
  if {$mode eq ""} {
    set mode $session
    set time_unit $unit
  } elseif {$session ne $mode || $unit != $time_unit} {
    fail "$table is of mode $session in units of $unit, the first table of mode $mode in $time_unit"
  }
  if {$corner in $corners} {
    fail "corner $corner is given twice"
  }
  lappend corners $corner
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      call {
        lassign $fields - number clock reference mean count
        dict set calls $number $corner [dict create clock $clock reference $reference mean $mean count $count pins {}]
      }
      pin {
        lassign $fields - number pin latency
        dict set calls $number $corner pins $pin $latency
      }
      default {
        fail "$table: cannot read the line '$line'"
      }
    }
  }
}
if {![info exists calls]} {
  set calls {}
}
if {abs($time_unit - 1e-12) > 1e-15} {
  fail "the sessions' time unit is $time_unit s, not 1 ps"
}

# References
# In a session of one corner the helper names the register clock pin nearest that corner's mean.
# The hand-off names one pin for every corner, which is what the helper gives in a session of
# several: the pin whose largest distance from the mean over the corners is least, by name on a
# tie. Each session's own answer is checked against the same ranking first.
proc nearest {pins means} {
  set ranked {}
  dict for {pin latencies} $pins {
    set off 0
    foreach latency $latencies mean $means {
      set off [expr {max($off, abs($latency - $mean))}]
    }
    lappend ranked [list $off $pin]
  }
  lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0
}

# Comment lines of at most 100 characters
proc comment {text} {
  set lines {}
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length "$line $word"] > 100} {
      lappend lines $line
      set line "#"
    }
    append line " " $word
  }
  lappend lines $line
  join $lines \n
}

set resolved {}
dict for {number sessions} $calls {
  if {[dict size $sessions] != [llength $corners]} {
    fail "call $number is answered at [dict size $sessions] of the [llength $corners] corners"
  }
  set clocks [lsort -unique [lmap corner $corners {dict get $sessions $corner clock}]]
  if {[llength $clocks] != 1} {
    fail "call $number asks for clocks [join $clocks {, }] at different corners"
  }
  set clock [lindex $clocks 0]
  foreach corner $corners {
    if {[dict size [dict get $sessions $corner pins]] != [dict get $sessions $corner count]} {
      fail "$clock at $corner: the table lists [dict size [dict get $sessions $corner pins]] of its\
        [dict get $sessions $corner count] registers"
    }
  }
  set references [lmap corner $corners {dict get $sessions $corner reference}]
  if {"-" in $references} {
    if {[llength [lsort -unique $references]] != 1} {
      fail "$clock has a reference at some corners and none at others"
    }
    dict set resolved $number [dict create clock $clock pin "" text [comment "$clock reaches no register\
      through a built tree in sign-off's sessions, so its budgets count from the clock's edge."]]
    continue
  }

  set common {}
  set first [lindex $corners 0]
  dict for {pin latency} [dict get $sessions $first pins] {
    set latencies {}
    foreach corner $corners {
      if {![dict exists $sessions $corner pins $pin]} {
        fail "$clock: $pin is ranked at $first but not at $corner"
      }
      lappend latencies [dict get $sessions $corner pins $pin]
    }
    dict set common $pin $latencies
  }
  foreach corner $corners {
    if {[dict size [dict get $sessions $corner pins]] != [dict size $common]} {
      fail "$clock: the corners rank different registers"
    }
  }

  set means [lmap corner $corners {dict get $sessions $corner mean}]
  set at 0
  foreach corner $corners mean $means {
    set alone [dict map {pin latencies} $common {lindex $latencies $at}]
    lassign [nearest $alone [list $mean]] off pin
    if {$pin ne [dict get $sessions $corner reference]} {
      fail "$clock at $corner: the helper named [dict get $sessions $corner reference], the ranking here $pin"
    }
    incr at
  }
  lassign [nearest $common $means] off pin
  if {[regexp {[{}\\*?]} $pin]} {
    fail "$clock: the pin name $pin cannot be written as it is"
  }
  set figures {}
  foreach corner $corners mean $means {
    lappend figures "[format %.2f $mean] ps at $corner"
  }
  set figures "[join [lrange $figures 0 end-1] {, }] and [lindex $figures end]"
  set text [comment "$clock's mean arrival at its registers in sign-off's sessions of this layout is\
    $figures. The reference is the register clock pin nearest that mean at every corner,\
    [format %.2f $off] ps off at most."]
  dict set resolved $number [dict create clock $clock pin $pin off $off means $means text $text]
}

# The project's SDC, one command at a time
# Comments and commands pass as they are, except four kinds. set_driving_cell is kept or left out
# as the earlier hand-offs have it (the slice's views are written without). The source of the
# helper is left out, and each at_mean_arrival becomes its resolved words. A branch on the
# environment becomes the branch that sign-off takes, where the layout flow's SCAN_EN_FREE is unset.
set handle [open $source]
set lines [split [read $handle] \n]
close $handle
if {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}

set written {}
set command ""
set start 0
set number 0
set branches 0
set line_number 0
foreach line $lines {
  incr line_number
  if {$command eq ""} {
    if {[string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#"} {
      lappend written $line
      continue
    }
    set start $line_number
    set command $line
  } else {
    append command \n $line
  }
  if {![info complete $command]} {
    continue
  }
  set text $command
  set command ""
  set where "[file tail $source]:$start"

  if {$drivers eq "drop" && [regexp {^\s*set_driving_cell\M} $text]} {
    continue
  }
  if {[regexp {^\s*source\s+(\S+)\s*$} $text -> path]} {
    if {[string match /opt/signoff/* $path]} {
      continue
    }
    fail "$where: sources $path, which a hand-off cannot carry"
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text -> variable clock]} {
    incr number
    if {![dict exists $resolved $number]} {
      fail "$where: at_mean_arrival $clock is call $number, which the sessions did not answer"
    }
    set answer [dict get $resolved $number]
    if {[dict get $answer clock] ne $clock} {
      fail "$where: call $number asks for $clock, the sessions answered [dict get $answer clock]"
    }
    lappend written {*}[split [dict get $answer text] \n]
    if {[dict get $answer pin] eq ""} {
      lappend written "set $variable \[list -clock $clock\]"
    } else {
      lappend written "set $variable \[list -clock $clock -reference_pin \[get_pins {[dict get $answer pin]}\]\]"
    }
    continue
  }
  if {[regexp {^\s*if\M} $text] && [regexp {::env\M|\menv\(} $text]} {
    if {[catch {lrange $text 0 end} words] || [lindex $words 0] ne "if"} {
      fail "$where: cannot read the branch"
    }
    set judge [interp create -safe]
    set taken ""
    set at 1
    while {$at < [llength $words]} {
      set word [lindex $words $at]
      if {$word eq "else"} {
        set taken [lindex $words $at+1]
        break
      }
      if {$word eq "elseif"} {
        incr at
        set word [lindex $words $at]
      }
      if {[catch {$judge eval [list expr $word]} holds]} {
        fail "$where: cannot judge the condition $word: $holds"
      }
      set body [lindex $words $at+1]
      if {$body eq "then"} {
        set body [lindex $words $at+2]
        incr at
      }
      if {$holds} {
        set taken $body
        break
      }
      incr at 2
    }
    interp delete $judge
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|::env\M|\menv\(|\msource\M} $taken]} {
      fail "$where: the branch that sign-off takes needs more than its lines copied"
    }
    set body [split [string trim $taken \n] \n]
    set indent 1000
    foreach part $body {
      if {[string trim $part] ne ""} {
        set indent [expr {min($indent, [string length $part] - [string length [string trimleft $part]])}]
      }
    }
    foreach part $body {
      lappend written [string range $part $indent end]
    }
    incr branches
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|::env\M|\menv\(|\msource\M} $text]} {
    fail "$where: cannot resolve the command '[lindex [split $text \n] 0]'"
  }
  lappend written {*}[split $text \n]
}
if {$command ne ""} {
  fail "[file tail $source]:$start: the command does not end"
}
if {$number != [dict size $resolved]} {
  fail "the SDC asks for $number references, the sessions answered [dict size $resolved]"
}

# Written SDC
file mkdir [file dirname $output]
set handle [open $output.new w]
puts $handle [join $written \n]
close $handle
file rename -force $output.new $output
dict for {number answer} $resolved {
  set pin [dict get $answer pin]
  puts "reference $mode [dict get $answer clock]: [expr {$pin eq "" ? "the clock's edge" : "$pin, [format %.3f [dict get $answer off]] ps off the mean at most"}]"
}
puts "wrote $output from [file tail $source]: [dict size $resolved] references at [join $corners {, }], $branches branches on the environment"
