# atu_slice functional mode of the 900 MHz grade (ps, fF)

# core_clk
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views exist at the typical corner only, so their delays take 10%
# either way in place of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Scan enable
# Sign-off holds scan_en low in this mode. The flow leaves it free
# (SCAN_EN_FREE=1) so that the shift paths into the scan pins get hold repair.
# There its setup into the 7,000 scan and gate enables would be timed against
# 271 ps, a path that sign-off times in neither mode (held low here, high in
# shift mode), so the flow drops it for setup alone.
if {![info exists ::env(SCAN_EN_FREE)] || $::env(SCAN_EN_FREE) ne "1"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Flow only: scan_en's setup, which neither sign-off mode times
  set_false_path -setup -from [get_ports scan_en]
}

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Spine inputs
# Each input goes straight into a register at the pin edge. The top launches
# it from a register at its own end of the spine, and the far column needs
# about 660 ps derated to cross. With about 70 ps of clock to output and the
# same again for skew between the top's leaf and ours, it arrives at 800 ps
# as at 1,250 ps, since none of these scales with the period. That leaves
# 271 ps inside the slice (410 ps at 1,250 ps).
set spine_inputs [get_ports {core_rst_n scan_en scan_in* in_valid in_kind* in_addr* in_tenant* in_tag* ctx_data* rsp_credit walk_credit walk_rsp_valid walk_rsp_entry* walk_rsp_data* walk_rsp_err}]
set_input_delay {*}$outside -max 800 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Spine outputs
# Each output comes from a register at the pin edge. The top needs 900 ps of
# the cycle for the same 660 ps crossing, its 40 ps of uncertainty, up to
# 100 ps of skew between the two registers and its setup time, none of which
# scales with the period, so an output must leave the slice within 211 ps of
# the mean clock (350 ps at 1,250 ps), less our own 40 ps of uncertainty.
set spine_outputs [get_ports {scan_out* in_credit cmd_done rsp_valid rsp_marker rsp_addr* rsp_tag* rsp_fault* walk_valid walk_addr* walk_entry* stray init_done}]
set_output_delay {*}$outside -max 900 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
