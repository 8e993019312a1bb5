# atu_top, scan shift mode of the 900 MHz grade (ps, fF): release 1.x's, with the crossings' bound at the grade's core_clk period

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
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
# Held high: every scan flop takes its scan input, and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# core_clk: scan chains 0 to 18
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay {*}$core_edge -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]

# apb_clk: scan chain 19
set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[19]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[19]}]

# Functional ports
# They keep the functional mode's clocks. The tester holds them steady through the shift, and no scan
# path reaches them, so we drop their paths in this mode.
set core_inputs [get_ports {req_valid req_addr[*] req_tenant[*] req_tag[*] rsp_ready
  walk_req_ready walk_rsp_valid walk_rsp_tag[*] walk_rsp_data[*] walk_rsp_err}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs

set core_outputs [get_ports {req_ready rsp_valid rsp_addr[*] rsp_tag[*] rsp_fault[*]
  walk_req_valid walk_req_addr[*] walk_req_tag[*] walk_flush}]
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Inputs held steady by the tester through the shift
set_false_path -from [concat $core_inputs $apb_inputs]
# Outputs that no scan path reaches while scan_en is high
set_false_path -to [concat $core_outputs $apb_outputs]

# Resets
# Each reset enters through its domain's two-flop reset pipeline, which takes it like an asynchronous
# input, so we bound it to one period of its clock and take hold off.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# The pipeline's first stage may capture the reset a cycle late, which costs nothing.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Crossings between apb_clk and core_clk
# No chain crosses between the clocks, which stay asynchronous in shift. The functional crossings
# keep the bound of functional mode, one core_clk period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold means nothing between unrelated clocks; the synchronizer absorbs an early change.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The same bound from core_clk to apb_clk.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold means nothing here either, for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
