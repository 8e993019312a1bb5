# Clock pads of every clock gate of the top, ahead of it and behind it, on a layout database
#
# Reads GATE_PADS_DB and prints one line a clock gate:
#   GATE <gate> <tap or driver> ahead <n> <pads ...> behind <n> <pads ...>
# A pad is a buffer of the clock script or the clock trim (clock_pad_*, clock_trim_*) on a chain of
# single loads from the gate's clock input up, or from its output down; a tap's delays
# (clock_*_delay*) serve all of the tap's gates and are listed once a tap:
#   TAP <tap> delays <n> <delays ...>
# The last line is 'PASS gate pads: ...', or 'FAIL gate pads: ...' with a non-zero exit.

proc fail {text} {
  puts "FAIL gate pads: $text"
  exit 1
}

if {![info exists ::env(GATE_PADS_DB)] || ![file readable $::env(GATE_PADS_DB)]} {
  fail "GATE_PADS_DB is not set or not readable"
}
if {[catch {read_db $::env(GATE_PADS_DB)} message]} {
  fail "reading $::env(GATE_PADS_DB): $message"
}
set block [ord::get_db_block]

proc is_pad {inst} {
  regexp {^clock_(pad|trim)_} [$inst getName]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

set gates 0
set taps {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  # Ahead: from the clock input up, through single-load nets driven by pads
  set ahead {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_pad $driver] || [llength [$net getITerms]] != 2} {
      break
    }
    lappend ahead [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  set source [expr {$net eq "NULL" ? "none" : ([driver_of $net] eq "" ? [$net getName] : [[driver_of $net] getName])}]
  # Behind: from the output down, while the only load is a pad
  set behind {}
  set net [[$inst findITerm GCLK] getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        lappend loads [$term getInst]
      }
    }
    if {[llength $loads] != 1 || ![is_pad [lindex $loads 0]]} {
      break
    }
    lappend behind [[lindex $loads 0] getName]
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
  puts "GATE [$inst getName] $source ahead [llength $ahead] [join $ahead] behind [llength $behind] [join $behind]"
  # The tap's own delays, up from the tap's input
  if {[regexp {^clock_} $source] && ![dict exists $taps $source]} {
    set delays {}
    set tap [$block findInst $source]
    if {$tap ne "NULL" && [$tap findITerm A] ne "NULL"} {
      set net [[$tap findITerm A] getNet]
      while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {_delay\d*$} [$driver getName]]} {
          break
        }
        lappend delays [$driver getName]
        set net [[$driver findITerm A] getNet]
      }
    }
    dict set taps $source $delays
  }
}
dict for {tap delays} $taps {
  puts "TAP $tap delays [llength $delays] [join $delays]"
}
if {!$gates} {
  fail "no clock gate in $::env(GATE_PADS_DB)"
}
puts "PASS gate pads: $gates clock gates, [dict size $taps] taps"
