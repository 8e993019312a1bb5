# Slice partition: implementation settings beside the specification's limits
include = "signoff/atu_slice.limits.toml"
design = "designs/atu_slice.json"

[files]
synth = "build/slice/synth/atu_slice.v"
def = "build/slice/flow/results/asap7/atu_slice/base/6_final.def"
gds = "build/slice/flow/results/asap7/atu_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_slice_shift.sdc"]

# Slice boundary budgets, derived from the spine crossing in the specification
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
