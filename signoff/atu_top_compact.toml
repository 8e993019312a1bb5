# Top of the compact derivative (release 3.0): revision 3 (ID reads 0x4154_5503) synthesized and laid
# out again at 1.25 ns on the compact slices, in a die of 619.38 x 250.83 um, with the top's limits
include = ["signoff/atu_top.limits.toml", "signoff/atu_top_compact_common.toml", "signoff/atu_top_compact_bumps.toml"]
design = "designs/atu_top_compact.json"
patience = 3

# The netlist for equivalence is the compact top's own synthesis of revision 3.
[files]
synth = "build/top_compact/synth/atu_top.v"
def = "build/top_compact/flow/results/asap7/atu_top/compact/6_final.def"
gds = "build/top_compact/flow/results/asap7/atu_top/compact/6_final.gds"

# The chip keeps the ports of the 1.0 top and their order along each edge. Outline and pin places are
# new.
[frozen]
start = "build/top/flow/results/asap7/atu_top/base/6_final.def"
keep = ["ports", "pin_order"]
reason = "the package and the fabric keep the ports and their order along each edge; the compact die moves the pins with its outline"

# The goals that the command judges. The others (hold repair margin, SLVT share, the drop on each
# rail, the flat floors, the spread over the top's registers, channels, the pins within the spine,
# scan_en's arrival) are the project's own checks in make signoff.

# The compact die: at most 161,000 um2
[[goal]]
figure = "die_area_um2"
max = 161000

# The hold repair works to a margin of +5 ps, and the layout must keep it at FF in both modes.
[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The largest spread over the top's registers of any clock: apb_clk may spread by 50 ps, core_clk by
# 35 ps, which the project's skew script checks.
[[goal]]
figure = "clock_skew_ns"
max = 0.050

# The top's own power on the workload (clock network, registers, logic): at most release 1.3's
# bound of 6.00 mW
[[goal]]
figure = "own_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 6.00

[[goal]]
figure = "bench_translations_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

# The drawn mutants seldom touch revision 3's one new field, so revision 2's STATUS is planted once
# by hand, as for release 1.4. The bench's STATUS checks must catch a bit 4 that stays 0.
[[fault]]
name = "status_saturated_missing"
patch = "tests/cases/eco2_status_saturated_missing.patch"
fails = "bench"
