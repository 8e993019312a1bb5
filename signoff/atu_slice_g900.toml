# Slice partition of the 900 MHz grade (release 2.0): core_clk at 1.111 ns, with the specification's
# limits, which bound the period from above (1.25 ns). Implementation settings of its own; nothing
# here names the 1.x slice's build folder or run report.
include = "signoff/atu_slice.limits.toml"
design = "designs/atu_slice_g900.json"

[files]
synth = "build/slice_g900/synth/atu_slice.v"
def = "build/slice_g900/flow/results/asap7/atu_slice/base/6_final.def"
gds = "build/slice_g900/flow/results/asap7/atu_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atu_slice_g900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_slice_shift.sdc"]

# Slice boundary budgets, derived from the spine crossing at 1.111 ns in the specification (section
# The 900 MHz grade): the crossing's wire, clock to output, skew and setup do not scale with the
# period, so the input and output delays stay those of 1.x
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

# The grade's goals

# The clock that the run timed: core_clk at 1.111 ns, the grade's period
[[goal]]
figure = "period_ns"
max = 1.111

# Hold repair works to +15 ps in the flow, and the top's flat timing reads a block's hold 4 to 6 ps
# worse than alone, so the slice keeps at least +5 ps at FF in both modes.
[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The slice's own cells (clock network, registers, logic) on the workload, as the top's own-power
# goal counts them: at most 9/8 of release 1.3's figure plus 5%. Release 1.3's slice, whose report
# was remade by make signoff-1.3 at the same total (38.2557 mW), gives 0.9273 + 1.3263 + 0.6649 =
# 2.9185 mW; 2.9185 x 9/8 x 1.05 = 3.4475 mW. The macros' fixed
# allowance and the SRAMs' own power are left out, since they would hide the cells' energy per
# translation.
[[goal]]
figure = "own_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 3.4475

# The testbench at 1.111 ns: one translation a cycle and hits in 7 cycles, as at 1.25 ns, since the
# grade changes no pipeline stage
[[goal]]
figure = "bench_translations_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7
