# atu_top of release 1.3: the layout of release 1.2 with the clock pads of the mostly-off gates
# behind them, apb_clk balanced only as far as its bar asks, SLVT cells returned to LVT where the
# slack allows, and the routed repairs held to the goals' setup and hold margins. Only what
# differs is set here.

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../top12/config.mk

# Gates whose pads go behind them: those open on fewer than a quarter of the workload's clock
# edges, from a simulator run of revision 2 before the layout (tools/top13.mk,
# scripts/gates_behind.py)
export CLOCK_GATES_BEHIND = $(REPO_DIR)/build/top13/gates_behind.txt

# apb_clk's groups are padded to within this much of the latest (ps); its bar is 50 ps.
export CLOCK_APB_WINDOW = 20

# SLVT cells go back to LVT where the worst path through them keeps this setup slack (ps) at SS,
# above the goals of +150 ps at the top and +220 ps across the boundary.
export VT_RECOVERY_FLOOR = 240

# Hold repair on the routed layout
# The trim's hold repair pads only the ends under its margin (the router's setting in tools/), so
# the worst end lands on the margin rather than past it. The allowance for the sign-off
# extraction is raised from 3 to 5 ps to keep the same room: sign-off read hold about 2 ps under
# the flow on layout r10.
export HOLD_EXTRACTION_ALLOWANCE = 5

# Setup on the routed layout
# The repair after the tree works to a margin of 0 and leaves the rest to chance: in layout r21 it
# had sized the buffers of the context bus to the slices down to BUFx2 and BUFx3 (BUFx12f in
# release 1.2), and the routed bus came out at +178 ps in the flow and +204 ps flat across the
# boundary, under the goal of +220 ps; the hold repair then took the top's worst path from +178 to
# +150 ps by sizing an input buffer. The trim therefore repairs setup on the extracted routes up to
# this margin, and its hold repair keeps it.
export ROUTED_SETUP_MARGIN = 200

# Hold at the input ports
# Sign-off's extraction times the long double-width runs to the port taps later at FF than the
# flow's: in run top13-record the west registers' tap came 10 ps later against the port budgets'
# reference, and hold from rsp_ready read +4.6 ps in sign-off against +15.6 ps in the flow, with the
# other worst ends of sign-off's hold also on input ports (req_valid +6.3 ps, walk_rsp_tag +7.7 ps).
# The routed hold repair therefore times the registers that capture from an input port with this
# hold uncertainty (the constraints' 8 ps plus 12 ps).
export HOLD_INPUT_UNCERTAINTY = 20
