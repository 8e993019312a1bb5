# After the clock tree of atu_slice, 900 MHz grade

# Constraints on the built tree
# The port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
puts [format "before repair: setup WNS %.1f  hold WNS %.1f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Hold at the input ports
# A register that captures from an input port sees hold against the mean arrival of all port
# registers, and the gated groups' clocks land up to 20 ps after it. Routing and the sign-off
# extraction took another 11 ps from those ends (ctx_data into context_word read +3.4 ps at FF in
# run g900-slice-s1, against the repair's 15 ps), so the repair times them with this hold
# uncertainty in place of the clock's 8 ps. The clock, reset and scan ports are left out.
set input_captures {}
foreach port [all_inputs] {
  if {[regexp {^(core_clk|core_rst_n|scan_en|scan_in.*)$} [get_full_name $port]]} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {[llength $clock_pin]} {
      dict set input_captures [get_full_name $clock_pin] $clock_pin
    }
  }
}
set_clock_uncertainty -hold $::env(HOLD_INPUT_UNCERTAINTY) [dict values $input_captures]
puts "hold uncertainty $::env(HOLD_INPUT_UNCERTAINTY) ps at [dict size $input_captures] registers that capture from an input port"

# Setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "after repair: setup WNS %.1f  hold WNS %.1f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
