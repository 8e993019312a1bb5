# Verilog netlist of a saved stage
read_db $::env(NETLIST_SOURCE_DB)
set block [ord::get_db_block]

# Cells without signal pins (taps, fill) carry no function and are left out.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[lsearch -exact $physical $name] >= 0} {
    continue
  }
  set signal_pins 0
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_TARGET)

# Copy without the named ports
# A check that leaves ports out reads this copy. The nets stay, now driven
# only inside the block.
if {[info exists ::env(NETLIST_PORTLESS_TARGET)]} {
  foreach pattern $::env(NETLIST_REMOVE_PORTS) {
    foreach port [$block getBTerms] {
      if {[string match $pattern [$port getName]]} {
        odb::dbBTerm_destroy $port
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST_PORTLESS_TARGET)
}
