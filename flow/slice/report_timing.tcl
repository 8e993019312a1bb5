# Timing, clock insertion and skew of a saved atu_slice stage
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Parasitics
# The finished slice has its extraction, read for each corner. Earlier
# stages are estimated from placement.
set spef $::env(RESULTS_DIR)/6_final.spef
if {$stage eq "6_final" && [file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc worst_and_total {side corner} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] 0]
  if {$path ne ""} {
    set worst [get_property $path slack]
  }
  list $worst $total $failing
}

# Clock arrival at a pin, midway between early and late, for one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list $low $high $mean
}

# Slack
puts "Summary of $stage (parasitics $parasitics)"
foreach corner {slow fast} {
  lassign [worst_and_total max $corner] setup setup_total setup_failing
  lassign [worst_and_total min $corner] hold hold_total hold_failing
  puts [format "  %-5s setup WNS %7.1f ps  TNS %8.1f ps (%d)   hold WNS %7.1f ps  TNS %8.1f ps (%d)" \
    $corner $setup $setup_total $setup_failing $hold $hold_total $hold_failing]
}

# Clock insertion
# Latency is measured without the derates, as the plan budgets it, from the
# clock pin to each register and macro clock pin.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

set register_pins {}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
  } elseif {[string match SDF* [$master getName]]} {
    lappend register_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  }
}

# Port registers: the first behind each data input, the last ahead of each
# output. Scan and the clock are left out, since they reach every register.
set port_registers {}
set inputs [get_ports {core_rst_n in_* ctx_data* rsp_credit walk_credit walk_rsp_*}]
set outputs [get_ports {in_credit cmd_done rsp_* walk_valid walk_addr* walk_entry* stray init_done}]
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] && [string match SDF* [get_property $cell ref_name]]} {
    dict set port_registers [get_full_name $cell] 1
  }
}

foreach corner {slow fast} {
  set registers {}
  set at_ports {}
  foreach pin $register_pins {
    set time [clock_arrival $pin $corner]
    if {$time eq ""} {
      continue
    }
    lappend registers $time
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend at_ports $time
    }
  }
  set macros [lmap pin $macro_pins { clock_arrival $pin $corner }]
  lassign [spread $registers] low high mean
  lassign [spread $macros] macro_low macro_high
  puts [format "  %-5s clock at %d registers %.1f .. %.1f ps (mean %.1f, spread %.1f), at 9 macros %.1f .. %.1f ps" \
    $corner [llength $registers] $low $high $mean [expr {$high - $low}] $macro_low $macro_high]
  if {[llength $at_ports]} {
    set farthest [tcl::mathfunc::max {*}[lmap time $at_ports { expr {abs($time - $mean)} }]]
    puts [format "  %-5s %d port registers at most %.1f ps from the mean" $corner [llength $at_ports] $farthest]
  }
}

# Paths
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
report_clock_skew
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout}
