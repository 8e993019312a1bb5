# ECO 2 on the routed top of release 1.3 (revision 3: ID reads 0x4154_5503, STATUS[4] shows the
# saturated stray count), made from the 1.3 top's spare cells alone, with the top's limits
include = ["signoff/atu_top.limits.toml", "signoff/atu_top_common.toml"]
design = "designs/atu_top_eco2.json"
patience = 3

# The netlist for equivalence is revision 3's synthesis, with the settings of release 1.0.
[files]
synth = "build/eco2/synth/atu_top.v"
def = "build/eco2/flow/results/asap7/atu_top/eco2/6_final.def"
gds = "build/eco2/flow/results/asap7/atu_top/eco2/6_final.gds"

# A change in the metal layers alone. The base layers of 1.3 are committed, so every cell, the spare
# cells among them, keeps its master and place, and the clock tree, ports, pins and outline stay.
# The spares' new nets are routed on M2 to M4 with their vias (V1 to V3), and every other layer
# keeps its masks: V0 and M1, which hold the cells' contacts and pins and no routing, and M5 and
# above with their vias. The check reads M1 from the DEF's via records, so a VIA12 that lands a new
# connection on a cell's M1 pin counts as a change of M1: those vias' nets are excepted by name,
# each as the check printed it in the runs eco2-except (release 1.4.1), and no other.
[frozen]
start = "build/top13/flow/results/asap7/atu_top/rel13/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V0", "M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = [
  "_05344_", "_05345_", "_05346_", "_05347_", "_05348_", "_05349_", "_05350_", "_05451_",
  "_05453_", "_05454_", "_05455_", "_05457_", "_05458_", "_05461_", "_10742_", "_10753_",
  "_10757_", "_10769_", "spare_0_low", "spare_1_low",
  "eco2_data_0", "eco2_data_4", "eco2_gray_high", "eco2_gray_low", "eco2_id_address",
  "eco2_saturated_read", "eco2_status_address_high", "eco2_status_address_low",
  "eco2_status_address_mid", "eco2_status_bit_pair", "eco2_status_read"
]
reason = "release 1.3's base layers and upper metal are committed: ECO 2 rewires spare cells on M2 to M4 and V1 to V3. Excepted: the 31 nets on which the check finds a VIA12 where 1.3 had none, one via each: the 11 nets that the ECO stage created (eco2_*), the 18 nets of 1.3 that it connected to spare inputs or routed again, and the tie nets of spare groups 0 and 1. Each via's M1 landing lies inside an M1 pin of a cell on its net (29 pins of spare cells, 2 of 1.3 cells on rerouted nets), so the M1 mask is unchanged, as make check-masks-eco2 finds on the 1.3 and 1.4 GDS"

# A metal-only change adds, removes, resizes and moves no cell: the spares give every gate.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.3's goals, held. Hold buffers, SLVT cells, the drop on each rail, the flat floors and the
# spread over the top's registers are the project's own checks in make signoff.
[[goal]]
figure = "setup_slack_ns"
min = 0.150

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "clock_skew_ns"
max = 0.050

[[goal]]
figure = "ir_drop_pct"
max = 1.6883

[[goal]]
figure = "own_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 6.00

[[goal]]
figure = "own_cells_without_spares"
value = "placed_cells - 220"
max = 18223

# The drawn mutants seldom touch the one new field, so revision 2's STATUS is planted once by hand.
# The bench's STATUS checks must catch a bit 4 that stays 0.
[[fault]]
name = "status_saturated_missing"
patch = "tests/cases/eco2_status_saturated_missing.patch"
fails = "bench"
