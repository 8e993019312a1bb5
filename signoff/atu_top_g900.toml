# Top of the 900 MHz grade (release 2.0): revision 3 (ID reads 0x4154_5503) synthesized and laid out
# again with core_clk at 1.111 ns on the grade's slices, with the top's limits, which bound the period
# from above (1.25 ns)
include = ["signoff/atu_top.limits.toml", "signoff/atu_top_g900_common.toml"]
design = "designs/atu_top_g900.json"
patience = 3

# The netlist for equivalence is the grade's own synthesis of revision 3.
[files]
synth = "build/top_g900/synth/atu_top.v"
def = "build/top_g900/flow/results/asap7/atu_top/g900/6_final.def"
gds = "build/top_g900/flow/results/asap7/atu_top/g900/6_final.gds"

# The chip fixes the outline and the ports with their pins and order. The rest of the top is laid
# out again.
[frozen]
start = "build/top/flow/results/asap7/atu_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip fixes the outline, the ports and their pins; the grade lays out the top's logic again"

# The goals that the command judges. The others (hold repair margin, SLVT share, the drop on each
# rail, the flat floors and the spread over the top's registers) are the project's own checks in
# make signoff.

# The clock that the run timed: core_clk at 1.111 ns, the grade's period
[[goal]]
figure = "period_ns"
max = 1.111

# The hold repair works to a margin of +5 ps, and the layout must keep it at FF in both modes.
[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The largest spread over the top's registers of any clock: apb_clk may spread by 50 ps, core_clk by
# 35 ps, which the project's skew script checks.
[[goal]]
figure = "clock_skew_ns"
max = 0.050

# The top's own power on the workload (clock network, registers, logic): at most 9/8 of release
# 1.3's 5.9441 mW for the faster clock, plus 5%: 5.9441 x 9/8 x 1.05 = 7.02 mW.
[[goal]]
figure = "own_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 7.02

# The testbench at 1.111 ns: one translation a cycle and hits in 7 cycles, as at 1.25 ns, since the
# grade changes no pipeline stage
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
