# ECO 1 on the routed top of release 1.0 (STRAY_COUNT saturates, ID reads revision 2), with the top's limits
include = ["signoff/atu_top.limits.toml", "signoff/atu_top_common.toml"]
design = "designs/atu_top_eco1.json"
patience = 3

# The netlist for equivalence is the patched RTL's synthesis, with the
# settings of release 1.0.
[files]
synth = "build/eco1/synth/atu_top.v"
def = "build/eco1/flow/results/asap7/atu_top/eco1/6_final.def"
gds = "build/eco1/flow/results/asap7/atu_top/eco1/6_final.gds"

# The change is a late one on a frozen layout. The slices' pins and the
# outline are fixed by the chip, the clock tree is signed off and must not
# move, and the new cells go into free sites, so no 1.0 cell may move or go
# away. The filler and decap cells that the new cells replace are the only
# cells removed.
[frozen]
start = "build/top/flow/results/asap7/atu_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.0 is frozen: an ECO adds gates in free sites and reroutes only the nets it touches"

# No 1.0 cell moves, since the layout is frozen.
[[goal]]
figure = "cells_moved"
max = 0

# The saturation compare and the ID bits need 11 cells, and the bound leaves room for buffers that routing might ask for.
[[goal]]
figure = "cells_added"
max = 30

# The drawn mutants seldom touch the one new term, so the saturation is
# planted out once by hand. The bench's stray cases must catch the wrap.
[[fault]]
name = "stray_count_wraps"
patch = "tests/cases/eco1_stray_count_wraps.patch"
fails = "bench"
