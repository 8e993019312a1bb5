r31-slice-clock-power: the compact slice's clock power traced against 1.x
=========================================================================

Release 3.0's slice drew 2.9776 mW in its own cells on the workload against
2.9185 mW for the 1.x slice (run release-1.3): clock 0.9611 against
0.9273 mW, registers 1.3289 against 1.3263 mW and logic 0.6876 against
0.6649 mW. With the registers at 3.0's figure and the logic back at 1.x's,
the clock network must come down to 0.9247 mW for the 3.1 goal of 2.9185 mW.
We traced both routed trees with ``scripts/clock_tree_trace.py`` on the
routed DEFs and the per-cell power tables of the sign-off runs (slice-full for
1.x, compact-slice-full for 3.0, and r31-slice-full for 3.1)::

   python3 scripts/clock_tree_trace.py build/slice_compact/flow/results/asap7/atu_slice/base/6_final.def \
     --power build/signoff-runs/compact-slice-full/power/instances.tsv

The tree
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.x slice
     - 3.0 slice
     - 3.1 slice
   * - Levels from the port to a register
     - 5
     - 6
     - 6
   * - Buffers (BUFx12f / x8 / x6f / x4f)
     - 534 (119 / 7 / 64 / 344), all SLVT
     - 585 (126 / 4 / 65 / 390), all SLVT
     - 585 (126 / 4 / 65 / 390), 557 of them LVT
   * - Clock gates
     - 111
     - 111
     - 111
   * - Sinks, mean loads per driven net
     - 7,184, 12.1
     - 7,184, 11.3
     - 7,184, 11.3
   * - Wire of the clock nets
     - 20,337 um
     - 20,329 um
     - 20,292 um
   * - Nets with the tree's non-default rule
     - 2 (the root's)
     - 2
     - 2
   * - Free-running part (cells, mW)
     - 170, 0.8125
     - 173, 0.8275
     - 173, 0.8043
   * - Behind the gates (cells, mW)
     - 475, 0.1149, of which leakage 0.0188
     - 523, 0.1336, of which leakage 0.0201
     - 523, 0.1070, of which leakage 0.0020
   * - Clock network at sign-off
     - 0.9273 mW
     - 0.9611 mW
     - 0.9113 mW

The compact tree is one level deeper than the 1.x tree although its wire is
the same: the tree builder puts one more trunk level of BUFx12f above the
clock gates (3 and then 8 buffers, against 6 and 2 in 1.x). The free-running
part, which switches on every edge, drew 0.015 mW more, most of it in the
BUFx12f trunk (0.30 against 0.21 mW) and less in the leaf BUFx6f. Behind the
gates the leaf BUFx4f (368 against 336) and the BUFx12f after each gate
switch rarely, so their SLVT leakage is 15% of what they draw.

Trials
------

Each trial was laid out in a build folder of its own from 3.0's netlist and
timed with the router's extraction, and its own cells were estimated at TT on
the workload's activity of the 3.0 sign-off run with
``scripts/clock_power_estimate.tcl`` (``make r31-slice-clock-power``). On
3.0's layout and sign-off's SPEF the estimate gives 2.9776 mW, sign-off's
figure, and on the router's SPEF 3.0140 mW, so the router's figures below run
about 1.2% high. Trials with the tree builder's own settings came first, the
swap of finished buffers to LVT after them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock (mW)
     - Own cells (mW)
     - Result
   * - 3.0's settings without the input captures' 20 ps (r1)
     - 0.9794
     - 3.0140
     - 818 fewer hold buffers and only 0.002 mW less logic
   * - Tree of LVT buffers
     - 1.2219
     - not taken
     - 872 buffers, since the slew bound needs more of the slower ones
   * - Sink clustering of 20 within 50 um, with and without LVT
     - 1.0489, 1.0099
     - not taken
     - more leaf buffers
   * - Slew bound 80 ps, skew bound 40 ps, no BUFx12f below the root
     - 1.0354, 1.0086, 1.2031
     - not taken
     - each tree worse than the builder's own
   * - Buffers behind the gates to LVT after the tree
     - 0.9498
     - 2.9744
     - taken
   * - and the last buffer ahead of the free-running registers too
     - 0.9298
     - 2.9576
     - taken, registers 0.006 mW higher on the slower edges
   * - and hold mended only on the routed layout, with the delay cells free
     - 0.9299
     - 2.8865
     - taken: 36 buffers and 325 delay cells in place of 1,028 buffers
   * - Release layout r5 (the above with the hold margin at +10 ps), at
       sign-off
     - 0.9113
     - 2.8312
     - run r31-slice-full

The LVT swap lives in ``flow/slice_31/cts_post.tcl``: it walks the tree from
``core_clk`` and gives every buffer behind a clock gate, and every buffer
that drives only registers, the LVT cell of the same size before the repair
after the tree. It leaves 28 SLVT buffers in the free-running trunk. The
leakage behind the gates fell from 0.0201 to 0.0020 mW. The slower buffers
took the slice's clock insertion at sign-off from 172.9 to 181.7 ps and its
skew from 28.5 to 35.2 ps, which the repair after the tree and the routed hold
repair take in.

Buffers by cause
----------------

``scripts/buffers_by_cause.py`` splits the routed buffers and delay cells by
the step that named them. Of the 566 buffers that 3.0 had over 1.4.1, 522 are
the hold repair's, which timed 634 input captures with 20 ps of uncertainty
after the tree, and 51 are the clock tree's extra level.

.. list-table::
   :header-rows: 1

   * - Cause
     - 1.4.1
     - 3.0
     - 3.1
   * - Clock tree
     - 534
     - 585
     - 585
   * - Hold repair (buffers / delay cells)
     - 1,956 / 0
     - 2,478 / 0
     - 37 / 346
   * - Setup repair
     - 1,094
     - 1,092
     - 967
   * - Input and output ports (buffers / delay cells)
     - 291 / 0
     - 290 / 0
     - 268 / 21
   * - Slew and load repair
     - 20
     - 16
     - 15
   * - Buffers in all (goal at most 4,090)
     - 3,895
     - 4,461
     - 1,872 (and 367 delay cells)

Not done: the deeper tree of 3.0 was not traced to a cause inside the tree
builder, and no trial moved the free-running registers. The estimate reads
the 3.0 workload's activity, so new cells take the rates that the timer
propagates to them. The goal itself was judged only by sign-off.
