release-1.4: make signoff at the release bars, slice and ECO 2 top
==================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
42e32cc with an empty build folder of its own, at 8 threads. It rebuilt the
slice from RTL, the 1.0 top (the slices' places are checked against it),
revision 2's sources and synthesis, the simulator's gate duty run and the
1.3 top as ECO 2's frozen start, revision 3's sources and synthesis and ECO
2, ran the whole sign-off of the slice and of the ECO 2 top, and then the
project's 19 own checks on the 1.4 layout. It took 1 h 36 min (5,746 s),
with ``make signoff-1.3`` running beside it in the working build at the
lowest priority.

::

   passed  signoff-run-slice          SIGNOFF PASS atu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   failed  signoff-run-eco2           SIGNOFF FAIL atu_top_eco2 (not signed off): 31 passed; failed: frozen; not applicable: antenna, rebuilt
   25 passed, 1 failed

The slice was signed off, and every own check passed. The ECO 2 top passed
31 checks and failed one item of one: the frozen check's ``layer/M1``, with
31 changes, all of them vias at new places on the nets that the change
touches. The item is listed in ``signoff/pending`` with a reason that
starts with 'tool:' (the check reads the vias' DEF records; a used spare's
output pin had no via in 1.3, so no use of a spare can pass it; the M1 mask
is unchanged), and ``--release`` allows no open item, so the ECO 2 top is not
signed off at the release bars. Release 1.4.1 supersedes that row: the
check's own ``except`` list names the 31 nets, and the same layout is signed
off (run release-1.4.1). Every other item of the frozen check
passed: ports, pins, pin order, outline, clock tree, placement, base layers,
and the layers V0 and V4 to Pad unchanged against the routed 1.3 DEF that
this clone rebuilt. The other checks passed: lock, equivalence with revision
3's synthesis, the RTL check, structure, crossings, the bench, coverage,
mutants and gate-level simulation on revision 3's bench, the planted fault
(revision 2's ``STATUS``, caught), placement, grid, routing, DRC (258
rules), LVS, timing in both modes at three corners, power, IR drop, levels,
its 13 goals and the record check (20 of 20 figures within 2% of
``runs/signoff.csv``, which run eco2-record wrote).

The clone's routed 1.3 DEF equals that of release 1.3 and of the working
build, and its ECO 2 DEF equals the working build's (the layout of run
eco2-record).

Own checks
----------

::

   passed  check-four-state-eco2      PASS four-state: 12 runs of 2 levels
   passed  check-scan-eco2-routed     PASS scan shift: 20 chains, 96 bits each through chains of up to 3588 flops
   passed  check-slvt-eco2-routed     PASS SLVT share 14.2% (2579 of 18202, at most 28%)
   passed  check-slvt-design-eco2-routed PASS SLVT share 3.0% (8347 of 274290, at most 28%)
   passed  check-channels-eco2-routed PASS channels: 6 channels between 8 slices, widest 10.020 um (at most 12 um)
   passed  check-utilization-routed   PASS utilization: atu_slice 54.8% (target 52%, 50% to 56%)
   passed  check-floorplan-routed     check_floorplan: all passed
   passed  check-slice-places-eco2    PASS slice places: the eight slices of .../eco2/6_final.def stand as in .../base/6_final.def
   passed  check-no-256x128-eco2      PASS .../eco2/views/atu_top_fast.lib: library atu_top_fast, cells atu_top, no fakeram_256x128
   passed  clock-report-eco2-routed   PASS clock report: insertion, skew and port registers within their limits
   passed  check-flat-timing-eco2     PASS flat timing
   passed  check-register-skew-eco2   PASS register skew
   passed  check-spares-eco2          PASS spares: every spare in use has all its inputs off the tie net, and every free spare's inputs are tied
   passed  check-slvt-count-eco2      PASS SLVT count 2579 (at most 3413)
   passed  check-hold-buffers-eco2    PASS hold-buffers: 1 of 1 passed
   passed  check-flat-floors-eco2     PASS flat-floors: 4 of 4 passed
   passed  check-ir-rails-eco2        PASS ir-rails: 2 of 2 passed
   passed  check-masks-eco2           PASS masks: the frozen layers (M1) are unchanged
   passed  check-handoff-1.3          PASS hand-off: 20 files, all equal to .../doc/releases/1.3/manifest.tsv but atu_top/atu_top.gds

The drop on each rail is read from the ECO 2 top's own report of this run.
``check-handoff-1.3`` ran ``make handoff-1.3`` in the clone and compared its
manifest with the committed one: the 1.3 hand-off rebuilt from the
committed files equals release 1.3 in every file but the top's GDS, whose
merge dates differ.

Hand-off and release 1.3
------------------------

``make handoff`` in the same clone afterwards (16 s, every view already
built) collected release 1.4 in ``build/handoff``: the slice's views and the
ECO 2 top's GDS, LEF, three Liberty views, netlist, SPEF, both SDC files,
``spare_cells.txt`` and ``masks.txt``, with the 1.4 notes.
``doc/releases/1.4/manifest.tsv`` is its manifest. The notes' opening said
that both levels were signed off; after this run they were corrected (commit
0f38b21), and ``make handoff`` in the same clone at that commit rewrote the
manifest, in which only the notes' row changed.

``make signoff-1.3`` in the working build (1 h 24 min, 5,058 s) remade
release 1.3: the slice SIGNOFF PASS (29 checks), the 1.3 top SIGNOFF PASS
(31 passed; not applicable: antenna, rebuilt, faults; setup +187.4 ps, hold
+8.8 ps, own power 5.9441 mW, as in run release-1.3), and its 17 own checks
passed.

Figures
-------

From each run's ``report.json`` and the own checks, in ps unless given:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 top (signoff-1.3 beside this run)
     - 1.4 top (this run)
     - Goal of 1.4
   * - Setup SS func / shift
     - +187.4 / +1,073.8
     - +187.6 / +1,073.7
     - at least +150
   * - Setup FF func / shift
     - +348.1 / +1,156.5
     - +348.1 / +1,156.5
     -
   * - Hold SS func / shift
     - +20.1 / +20.1
     - +20.1 / +20.1
     -
   * - Hold FF func / shift
     - +8.8 / +8.8
     - +8.8 / +8.8
     - at least +5
   * - Own power on the workload
     - 5.9441 mW
     - 5.9443 mW
     - at most 6.00 mW
   * - of it clock / registers / logic
     - 2.0634 / 1.6679 / 2.2128 mW
     - 2.0635 / 1.6679 / 2.2130 mW
     -
   * - Drop VDD / VSS
     - 1.4487% / 1.6879%
     - 1.4487% / 1.6879%
     - at most 1.4493% / 1.6883%
   * - Clock skew, worst clock (sign-off)
     - 34.7
     - 34.7
     - at most 50
   * - Spread of the top's registers, core_clk / apb_clk
     - 24.7 / 30.7
     - 24.7 / 30.7
     - at most 35 / 50
   * - Flat setup SS func, top to top / boundary
     - +197.6 / +232.2
     - +197.6 / +232.2
     - at least +150 / +220
   * - Flat hold FF func / shift
     - +10.3 / +10.3
     - +10.3 / +10.3
     - at least +5
   * - Hold buffers
     - 774
     - 774
     - at most 1,155
   * - SLVT cells
     - 2,579
     - 2,579
     - at most 3,413
   * - Placed cells / without spares
     - 18,202 / 17,982
     - 18,202 / 17,982
     - at most 18,223 without spares
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     - 0 each
   * - Nets rerouted (frozen check)
     -
     - 38
     -
   * - Wire length / vias (sign-off's count)
     - 505,011 um / 240,371
     - 505,838 um / 240,612
     -
   * - Masks changed against 1.3
     -
     - V1, M2, V2, M3, V3, M4
     - M1 unchanged
   * - Longest bench run (``apb``)
     - 35,283 cycles
     - 36,244 cycles
     -

The slice's figures are those of every earlier release: setup +104.2 ps,
hold +12.6 ps, drop 0.40%.

DRC windows
-----------

The DRC deck of run eco2-record ran on 387 of the die's 1,932 windows, and
these held all 11 used spares and all 37 nets of the ECO stage
(``make eco2-drc-windows``); ``net4512``, whose jog the router moved, lies in
one of them too (window 67, 39.9 to 49.9 um by 117.9 to 127.7 um). The same
script on this run's DRC folder finds the same: 387 windows, all 11 spares
and 37 nets inside them.

What stays open
---------------

- The ECO 2 top's frozen ``layer/M1`` item (the 'tool:' row above), so the
  ECO 2 top is not signed off at the release bars.
- The bench reaches a saturated count only in its ``apb`` run (see the
  verification note, Release 1.4).
