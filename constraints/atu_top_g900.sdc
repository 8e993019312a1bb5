# atu_top, functional mode of the 900 MHz grade (ps, fF): release 1.x's constraints with core_clk at 1,111 ps

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 40 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable
# Sign-off holds scan_en low in this mode. The layout flow leaves it free (SCAN_EN_FREE), so that the
# shift paths get hold repair, and drops the paths from scan_en itself, which settles over several
# shift cycles before a capture.
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_false_path -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# core_clk: fabric request and response, west edge
set fabric_inputs [get_ports {req_valid req_addr[*] req_tenant[*] req_tag[*] rsp_ready}]
set_input_delay {*}$core_edge -max 500 $fabric_inputs
set_input_delay {*}$core_edge -min 0 $fabric_inputs

set fabric_outputs [get_ports {req_ready rsp_valid rsp_addr[*] rsp_tag[*] rsp_fault[*]}]
set_output_delay {*}$core_edge -max 625 $fabric_outputs
set_output_delay {*}$core_edge -min 0 $fabric_outputs

# core_clk: walk read port, east edge
set walk_inputs [get_ports {walk_req_ready walk_rsp_valid walk_rsp_tag[*] walk_rsp_data[*] walk_rsp_err}]
set_input_delay {*}$core_edge -max 600 $walk_inputs
set_input_delay {*}$core_edge -min 0 $walk_inputs

set walk_outputs [get_ports {walk_req_valid walk_req_addr[*] walk_req_tag[*] walk_flush}]
set_output_delay {*}$core_edge -max 550 $walk_outputs
set_output_delay {*}$core_edge -min 0 $walk_outputs

# core_clk: scan enable, south edge
# It has no budget of its own in this mode, so it takes the fabric port's.
set_input_delay {*}$core_edge -max 500 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# apb_clk: APB3, south edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan data, south edge
# Chains 0 to 18 shift on core_clk and chain 19 on apb_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay {*}$core_edge -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 625 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]

set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[19]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[19]}]

# Scan data moves only in shift mode, which times these ports at 4 ns. With scan_en low the inputs
# carry nothing, so sign-off drops their paths in this mode. The layout flow, which leaves scan_en
# free, keeps their hold checks, so that hold repair covers the first flop of each chain.
if {[info exists ::env(SCAN_EN_FREE)]} {
  # Setup of the scan inputs is judged in shift mode alone.
  set_false_path -setup -from [get_ports {scan_in[*]}]
} else {
  # No scan data moves with scan_en low.
  set_false_path -from [get_ports {scan_in[*]}]
}
# The outputs are dropped alike; the slices' chains reach the far corner in more than a core_clk cycle.
set_false_path -to [get_ports {scan_out[*]}]

# Resets, south edge
# Each reset enters through its domain's two-flop reset pipeline at the corner, which takes it like an
# asynchronous input, so we bound it to one period of its clock and take hold off.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
# The pipeline's first stage may capture the reset a cycle late, which costs nothing.
set_false_path -hold -from [get_ports core_rst_n]
# The APB reset's bound is its own clock's period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
# The same late capture is harmless in the APB pipeline.
set_false_path -hold -from [get_ports apb_rst_n]

# Crossings between apb_clk and core_clk
# Every crossing ends in a two-flop synchronizer, or is a word held stable while a synchronized request
# or acknowledge travels. We bound both directions to one core_clk period, so a held word settles and a
# Gray count moves one bit at a time within the two stages.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold means nothing between unrelated clocks; the synchronizer absorbs an early change.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Same bound from core_clk to apb_clk: status levels, the acknowledge and the Gray stray count.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold means nothing here either, for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
