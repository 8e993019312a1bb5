# Slice partition of release 3.4: the netlist and layouts of the 3.3 slice, whose RTL differs in 3.4
# by one comment, with the specification's limits
include = "signoff/atu_slice.limits.toml"
design = "designs/atu_slice_34.json"

[files]
synth = "build/slice_33/synth/atu_slice.v"
def = "build/slice_33/flow/results/asap7/atu_slice/base/6_final.def"
gds = "build/slice_33/flow/results/asap7/atu_slice/base/6_final.gds"

# Release 3.4 keeps the ports, pin shapes, pin order and outline of 3.0 to 3.3, so the top's die, spine
# and bump sites stay as they are.
[frozen]
start = "build/slice_compact/flow/results/asap7/atu_slice/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 3.3 slice takes the place of the earlier slices in the same top outline; only the logic of the teardown mends, the clock tree, repairs and routing change"

[[mode]]
name = "func"
sdc = ["constraints/atu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_slice_shift.sdc"]

# Slice boundary budgets of 1.x, kept: the compact crossing is shorter (specification, section The
# compact derivative), and the difference is margin
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database"

# The slice's own bench, beside the top's bench at u_slice0
[[extra_bench]]
top = "atu_slice_tb"
files = ["build/r34/source/model/macros/fakeram_256x64.sv", "build/r34/source/model/macros/fakeram7_128x64.sv", "build/r34/source/model/atu_ref_model.sv", "build/r34/source/tb/atu_tb_pkg.sv", "build/r34/source/tb/ICGx1_ASAP7_75t_L.sv", "build/r34/source/tb/atu_fabric_model.sv", "build/r34/source/tb/atu_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=hit", "+test=fill_race", "+test=stray", "+test=mix", "+test=teardown_race"]

# The teardown tests of releases 3.2 to 3.4 and the sweep's share of a busy slice, on the top's
# bench in a second set of runs, since one bench takes twelve runs at most
[[extra_bench]]
top = "atu_top_tb"
files = ["build/r34/source/rtl/top/atu_apb_regs.sv", "build/r34/source/rtl/top/atu_command_core.sv", "build/r34/source/rtl/top/atu_dispatch.sv", "build/r34/source/rtl/top/atu_init_status.sv", "build/r34/source/rtl/top/atu_output_stage.sv", "build/r34/source/rtl/top/atu_request_port.sv", "build/r34/source/rtl/top/atu_reset_pipe.sv", "build/r34/source/rtl/top/atu_response_merge.sv", "build/r34/source/rtl/top/atu_round_robin.sv", "build/r34/source/rtl/top/atu_spine_queue.sv", "build/r34/source/rtl/top/atu_stray_counter.sv", "build/r34/source/rtl/top/atu_teardown.sv", "build/r34/source/rtl/top/atu_top.sv", "build/r34/source/rtl/top/atu_walk_arbiter.sv", "build/r34/source/rtl/top/atu_walk_response.sv", "build/r34/source/model/macros/fakeram_256x64.sv", "build/r34/source/model/macros/fakeram7_128x64.sv", "build/r34/source/model/atu_ref_model.sv", "build/r34/source/tb/atu_tb_pkg.sv", "build/r34/source/tb/ICGx1_ASAP7_75t_L.sv", "build/r34/source/tb/atu_apb_driver.sv", "build/r34/source/tb/atu_fabric_model.sv", "build/r34/source/tb/atu_request_driver.sv", "build/r34/source/tb/atu_response_monitor.sv", "build/r34/source/tb/atu_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=teardown_stream", "+test=teardown_stream_own", "+test=teardown_walker_held", "+test=teardown_walker_held_28", "+test=teardown_walker_held_24", "+test=context_write_walker_held", "+test=teardown_input_full", "+test=teardown_input_full_40", "+test=teardown_other_input_full", "+test=teardown_other_input_full_35", "+test=context_write_other_input_full",
  "+test=teardown_sweep_share"]

# Table entries carry more than the walker reads
[[allow]]
what = "unread_input"
names = [
  "walk_rsp_data[1]", "walk_rsp_data[2]", "walk_rsp_data[3]", "walk_rsp_data[4]", "walk_rsp_data[5]",
  "walk_rsp_data[6]", "walk_rsp_data[7]", "walk_rsp_data[8]", "walk_rsp_data[9]", "walk_rsp_data[10]",
  "walk_rsp_data[11]", "walk_rsp_data[44]", "walk_rsp_data[45]", "walk_rsp_data[46]", "walk_rsp_data[47]",
  "walk_rsp_data[48]", "walk_rsp_data[49]", "walk_rsp_data[50]", "walk_rsp_data[51]", "walk_rsp_data[52]",
  "walk_rsp_data[53]", "walk_rsp_data[54]", "walk_rsp_data[55]", "walk_rsp_data[56]", "walk_rsp_data[57]",
  "walk_rsp_data[58]", "walk_rsp_data[59]", "walk_rsp_data[60]", "walk_rsp_data[61]", "walk_rsp_data[62]",
  "walk_rsp_data[63]"
]
reason = "a table entry's valid bit and page number (bits 0 and 43:12) are all the walk uses; the other bits are ignored by the specification, and the port keeps the full 64-bit entry of the walk read interface"

# Goals of the 3.3 slice, those of 3.1

# The chosen outline: 147.636 x 105.3 um
[[goal]]
figure = "die_area_um2"
max = 15547

# Setup at SS at least 5% of the period, since every SRAM path rests on typical-only views
[[goal]]
figure = "setup_slack_ns"
min = 0.0625

# The routed hold repair works to +10 ps on parasitics that agree with sign-off's within 3 ps, and
# the top's flat timing reads the slice's hold up to 2 ps lower than alone.
[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The slice's own cells (clock network, registers, logic) on the workload, as the top's own-power
# goal counts them: at most release 1.3's 2.9185 mW (0.9273 + 1.3263 + 0.6649). The macros' fixed
# allowance and the SRAMs' own power are left out.
[[goal]]
figure = "own_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 2.9185

[[goal]]
figure = "bench_translations_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7
