# Parts of the top level's sign-off for the 900 MHz grade (release 2.0): its own two modes at 1.111 ns,
# the grade slice's views and run report, and the parts of release 1.x that do not depend on the clock
# (scan, power sources, crossings), carried over unchanged

[[mode]]
name = "func"
sdc = ["constraints/atu_top_g900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_top_g900_shift.sdc"]

[[macro]]
name = "atu_slice"
lef = "build/slice_g900/views/atu_slice.lef"
gds = "build/slice_g900/views/atu_slice.gds"
lib = { slow = "build/slice_g900/views/atu_slice_slow.lib", typical = "build/slice_g900/views/atu_slice_typ.lib", fast = "build/slice_g900/views/atu_slice_fast.lib" }
report = "build/signoff-runs/g900-slice-full/report.json"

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

# Bump sites on a 50 um pitch for each rail, the two rails offset by 25 um, fed on the M9 strap under each
[power]
sources.VDD = [
  ["M9", 27.5, 25], ["M9", 27.5, 75], ["M9", 27.5, 125], ["M9", 27.5, 175], ["M9", 27.5, 225],
  ["M9", 77.5, 25], ["M9", 77.5, 75], ["M9", 77.5, 125], ["M9", 77.5, 175], ["M9", 77.5, 225],
  ["M9", 127.5, 25], ["M9", 127.5, 75], ["M9", 127.5, 125], ["M9", 127.5, 175], ["M9", 127.5, 225],
  ["M9", 177.5, 25], ["M9", 177.5, 75], ["M9", 177.5, 125], ["M9", 177.5, 175], ["M9", 177.5, 225],
  ["M9", 227.5, 25], ["M9", 227.5, 75], ["M9", 227.5, 125], ["M9", 227.5, 175], ["M9", 227.5, 225],
  ["M9", 277.5, 25], ["M9", 277.5, 75], ["M9", 277.5, 125], ["M9", 277.5, 175], ["M9", 277.5, 225],
  ["M9", 327.5, 25], ["M9", 327.5, 75], ["M9", 327.5, 125], ["M9", 327.5, 175], ["M9", 327.5, 225],
  ["M9", 377.5, 25], ["M9", 377.5, 75], ["M9", 377.5, 125], ["M9", 377.5, 175], ["M9", 377.5, 225],
  ["M9", 427.5, 25], ["M9", 427.5, 75], ["M9", 427.5, 125], ["M9", 427.5, 175], ["M9", 427.5, 225],
  ["M9", 477.5, 25], ["M9", 477.5, 75], ["M9", 477.5, 125], ["M9", 477.5, 175], ["M9", 477.5, 225],
  ["M9", 527.5, 25], ["M9", 527.5, 75], ["M9", 527.5, 125], ["M9", 527.5, 175], ["M9", 527.5, 225],
  ["M9", 577.5, 25], ["M9", 577.5, 75], ["M9", 577.5, 125], ["M9", 577.5, 175], ["M9", 577.5, 225],
  ["M9", 627.5, 25], ["M9", 627.5, 75], ["M9", 627.5, 125], ["M9", 627.5, 175], ["M9", 627.5, 225],
  ["M9", 677.5, 25], ["M9", 677.5, 75], ["M9", 677.5, 125], ["M9", 677.5, 175], ["M9", 677.5, 225],
]
sources.VSS = [
  ["M9", 52.5, 25], ["M9", 52.5, 75], ["M9", 52.5, 125], ["M9", 52.5, 175], ["M9", 52.5, 225],
  ["M9", 102.5, 25], ["M9", 102.5, 75], ["M9", 102.5, 125], ["M9", 102.5, 175], ["M9", 102.5, 225],
  ["M9", 152.5, 25], ["M9", 152.5, 75], ["M9", 152.5, 125], ["M9", 152.5, 175], ["M9", 152.5, 225],
  ["M9", 202.5, 25], ["M9", 202.5, 75], ["M9", 202.5, 125], ["M9", 202.5, 175], ["M9", 202.5, 225],
  ["M9", 252.5, 25], ["M9", 252.5, 75], ["M9", 252.5, 125], ["M9", 252.5, 175], ["M9", 252.5, 225],
  ["M9", 302.5, 25], ["M9", 302.5, 75], ["M9", 302.5, 125], ["M9", 302.5, 175], ["M9", 302.5, 225],
  ["M9", 352.5, 25], ["M9", 352.5, 75], ["M9", 352.5, 125], ["M9", 352.5, 175], ["M9", 352.5, 225],
  ["M9", 402.5, 25], ["M9", 402.5, 75], ["M9", 402.5, 125], ["M9", 402.5, 175], ["M9", 402.5, 225],
  ["M9", 452.5, 25], ["M9", 452.5, 75], ["M9", 452.5, 125], ["M9", 452.5, 175], ["M9", 452.5, 225],
  ["M9", 502.5, 25], ["M9", 502.5, 75], ["M9", 502.5, 125], ["M9", 502.5, 175], ["M9", 502.5, 225],
  ["M9", 552.5, 25], ["M9", 552.5, 75], ["M9", 552.5, 125], ["M9", 552.5, 175], ["M9", 552.5, 225],
  ["M9", 602.5, 25], ["M9", 602.5, 75], ["M9", 602.5, 125], ["M9", 602.5, 175], ["M9", 602.5, 225],
  ["M9", 652.5, 25], ["M9", 652.5, 75], ["M9", 652.5, 125], ["M9", 652.5, 175], ["M9", 652.5, 225],
]

# Crossings between apb_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_command_core.ack", "u_init_status.core_ready", "u_stray_counter.count_gray", "u_teardown.phase"]
reason = "command request and acknowledge levels of the four-phase channel, core_ready, the Gray-coded stray count and the Gray-coded teardown phase, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_data", "u_apb_regs.request_tenant", "u_apb_regs.request_teardown"]
reason = "the command word is held stable from before the request rises until the acknowledge falls, and the core captures it only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_command_core.ack_error"]
reason = "the core holds the error bit stable while the acknowledge is high, and the APB side reads it only under the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "apb_rst_n"]
reason = "each reset enters its own domain's two-flop reset pipeline and reaches the logic only from there"

# Scan data
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
reason = "scan data reaches only the scan inputs of the chains' first flops, which take it only while scan_en is high in shift mode"
