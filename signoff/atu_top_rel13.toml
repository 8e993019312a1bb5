# Top of release 1.3: revision 2 laid out again with the clock pads of the mostly-off gates behind
# them, with the top's limits
include = ["signoff/atu_top.limits.toml", "signoff/atu_top_common.toml"]
design = "designs/atu_top_eco1.json"
patience = 3

# Revision 2's sources and synthesis are those of ECO 1.
[files]
synth = "build/eco1/synth/atu_top.v"
def = "build/top13/flow/results/asap7/atu_top/rel13/6_final.def"
gds = "build/top13/flow/results/asap7/atu_top/rel13/6_final.gds"

# The chip fixes the outline and the ports with their pins and order. The
# rest of the top is laid out again.
[frozen]
start = "build/top/flow/results/asap7/atu_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip fixes the outline, the ports and their pins; release 1.3 lays out the top's logic again"

# The goals that the command judges. The other goals of release 1.3 (hold
# buffers, SLVT cells, the drop on each rail, the flat floors and the spread
# over the top's registers) are the project's own checks in make signoff.

# A new layout moves paths by a few ps, and more than 1% of the period below
# release 1.1's +164.0 ps would be margin given away (as in release 1.2).
[[goal]]
figure = "setup_slack_ns"
min = 0.150

# The hold repair works to a margin of +5 ps, and the layout must keep it.
[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The largest spread over the top's registers of any clock: apb_clk may
# spread by 50 ps, core_clk by 35 ps, which the project's skew script checks.
[[goal]]
figure = "clock_skew_ns"
max = 0.050

# The drop on the worst rail may not rise over release 1.1's, 1.6883% on VSS
# in its release run.
[[goal]]
figure = "ir_drop_pct"
max = 1.6883

# The top's own power on the workload (clock network, registers, logic) at
# most release 1.1's 6.0005 mW, measured as in releases 1.1 and 1.2.
[[goal]]
figure = "own_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 6.00

# The top's own cells without the 220 spare cells, no more than release
# 1.2's 18,223.
[[goal]]
figure = "own_cells_without_spares"
value = "placed_cells - 220"
max = 18223
