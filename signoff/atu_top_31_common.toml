# Parts of the top level's sign-off for releases 3.1 and 3.2: the two modes of 1.x at 1.25 ns and the
# parts of release 3.0 that do not depend on the slice's layout (scan, crossings), carried over
# unchanged. Each release's file names its own slice views and run report.

[[mode]]
name = "func"
sdc = ["constraints/atu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_top_shift.sdc"]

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
