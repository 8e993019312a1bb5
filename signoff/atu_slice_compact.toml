# Slice partition of the compact derivative (release 3.0): the 1.x slice's function and constraints in
# a smaller outline, with the specification's limits. Implementation settings of its own; nothing here
# names the 1.x slice's build folder but the frozen start.
include = "signoff/atu_slice.limits.toml"
design = "designs/atu_slice_compact.json"

[files]
synth = "build/slice_compact/synth/atu_slice.v"
def = "build/slice_compact/flow/results/asap7/atu_slice/base/6_final.def"
gds = "build/slice_compact/flow/results/asap7/atu_slice/base/6_final.gds"

# The top joins the compact slice with the same ports in the same order along its pin edge as the
# 1.x slice. Outline and pin places are new.
[frozen]
start = "build/slice/flow/results/asap7/atu_slice/base/6_final.def"
keep = ["ports", "pin_order"]
reason = "the top's netlist and spine order stay those of revision 3; only the outline and the pin places change"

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
files = ["model/macros/fakeram_256x64.sv", "model/macros/fakeram7_128x64.sv", "model/atu_ref_model.sv", "tb/atu_tb_pkg.sv", "tb/ICGx1_ASAP7_75t_L.sv", "tb/atu_fabric_model.sv", "tb/atu_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=hit", "+test=fill_race", "+test=stray", "+test=mix", "+test=teardown_race"]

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

# Goals of the compact slice

# The chosen outline: 147.636 x 105.3 um
[[goal]]
figure = "die_area_um2"
max = 15547

# Hold repair works to +15 ps in the flow, and the top's flat timing reads a block's hold 4 to 6 ps
# worse than alone, so the slice keeps at least +5 ps at FF in both modes.
[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The slice's own cells (clock network, registers, logic) on the workload, as the top's own-power
# goal counts them: at most 1.05 x release 1.3's 2.9185 mW (0.9273 + 1.3263 + 0.6649) = 3.0644 mW.
# The macros' fixed allowance and the SRAMs' own power are left out.
[[goal]]
figure = "own_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 3.0644

[[goal]]
figure = "bench_translations_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7
