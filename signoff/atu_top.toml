# Top level with the eight slices placed: implementation settings beside the specification's limits
include = "signoff/atu_top.limits.toml"
design = "designs/atu_top.json"
patience = 3

[files]
synth = "build/top/synth/atu_top.v"
def = "build/top/atu_top_placed.def"

[[mode]]
name = "func"
sdc = ["constraints/atu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_top_shift.sdc"]

[[macro]]
name = "atu_slice"
lef = "build/slice/views/atu_slice.lef"
lib = { slow = "build/slice/views/atu_slice_slow.lib", typical = "build/slice/views/atu_slice_typ.lib", fast = "build/slice/views/atu_slice_fast.lib" }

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

