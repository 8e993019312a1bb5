# Top of release 3.4: revision 3 (ID reads 0x4154_5503) with each command sent to a slice as it has a
# credit, synthesized again and laid out at 1.25 ns on the 3.3 slices, in 3.0's die of 619.38 x 250.83 um,
# with the top's limits and the settings of release 3.1
include = ["signoff/atu_top.limits.toml", "signoff/atu_top_31_common.toml", "signoff/atu_top_compact_bumps.toml"]
design = "designs/atu_top_34.json"
patience = 3

# The 3.3 slice's views and the report of its run as the 3.4 slice
[[macro]]
name = "atu_slice"
lef = "build/slice_33/views/atu_slice.lef"
gds = "build/slice_33/views/atu_slice.gds"
lib = { slow = "build/slice_33/views/atu_slice_slow.lib", typical = "build/slice_33/views/atu_slice_typ.lib", fast = "build/slice_33/views/atu_slice_fast.lib" }
report = "build/signoff-runs/r34-slice-full/report.json"

[files]
synth = "build/top_34/synth/atu_top.v"
def = "build/top_34/flow/results/asap7/atu_top/r31/6_final.def"
gds = "build/top_34/flow/results/asap7/atu_top/r31/6_final.gds"

# Release 3.4 keeps the ports, pin shapes, pin order, outline and bump sites of 3.0 to 3.3.
[frozen]
start = "build/top_compact/flow/results/asap7/atu_top/compact/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the package and the fabric see the 3.0 die unchanged; only the slices, the dispatch logic, the grid's M7 straps, the trees, repairs and routing change"

# The teardown tests of releases 3.2 to 3.4 and the sweep's share of a busy slice, on the top's
# bench in a second set of runs, since one bench takes twelve runs at most
[[extra_bench]]
top = "atu_top_tb"
files = ["build/r34/source/model/macros/fakeram_256x64.sv", "build/r34/source/model/macros/fakeram7_128x64.sv", "build/r34/source/model/atu_ref_model.sv", "build/r34/source/tb/atu_tb_pkg.sv", "build/r34/source/tb/ICGx1_ASAP7_75t_L.sv", "build/r34/source/tb/atu_apb_driver.sv", "build/r34/source/tb/atu_fabric_model.sv", "build/r34/source/tb/atu_request_driver.sv", "build/r34/source/tb/atu_response_monitor.sv", "build/r34/source/tb/atu_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=teardown_stream", "+test=teardown_stream_own", "+test=teardown_walker_held", "+test=teardown_walker_held_28", "+test=teardown_walker_held_24", "+test=context_write_walker_held", "+test=teardown_input_full", "+test=teardown_input_full_40", "+test=teardown_other_input_full", "+test=teardown_other_input_full_35", "+test=context_write_other_input_full",
  "+test=teardown_sweep_share"]

# The goals that the command judges. The others (hold repair margin, SLVT share, the drop on each
# rail, the flat floors, the spread over the top's registers, channels, the pins within the spine,
# scan_en's arrival) are the project's own checks in make signoff.

# 3.0's die: 155,359.0854 um2 (run release-3.0)
[[goal]]
figure = "die_area_um2"
max = 155359.0854

# Setup at SS at least 5% of the period, since every SRAM path rests on typical-only views
[[goal]]
figure = "setup_slack_ns"
min = 0.0625

# The routed hold repair works to +8 ps on parasitics that agree with sign-off's within 3 ps, and the
# layout must keep +5 ps at FF in both modes.
[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The largest spread over the top's registers of any clock: apb_clk may spread by 50 ps, core_clk by
# 35 ps, which the project's skew script checks.
[[goal]]
figure = "clock_skew_ns"
max = 0.050

# The top's own power on the workload (clock network, registers, logic): at most release 3.0's
# 5.5730 mW
[[goal]]
figure = "own_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 5.5730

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
patch = "tests/cases/r34_status_saturated_missing.patch"
fails = "bench"
