release-1.3: make signoff at the release bars, slice and 1.3 top
================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
606496d with an empty build folder of its own, at 8 threads. It rebuilt the
slice from RTL, the 1.0 top as the frozen check's start, revision 2's sources
and synthesis, the simulator's gate duty run and the 1.3 top, ran the whole
sign-off of the slice and of the 1.3 top, and then the project's 17 own
checks on the 1.3 layout. It took 1 h 16 min
(4,561 s). Both levels were signed off and every own check passed:

::

   passed  signoff-run-slice          SIGNOFF PASS atu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   passed  signoff-run-top13          SIGNOFF PASS atu_top_rel13: 31 passed; not applicable: antenna, rebuilt, faults
   23 passed, 0 failed

The 1.3 top passed every check at the release bars: lock (the locked files
unchanged, and 1.2's pending row on the locked list, with no row of the
slice or the 1.3 top), frozen (ports, pins, pin order and outline unchanged
against the 1.0 routed DEF), equivalence with revision 2's synthesis, the
RTL check, structure, crossings, the bench, coverage, mutants and gate-level
simulation on revision 2's bench, placement, grid, routing, DRC (the kit's
deck, 258 rules), LVS, timing in both modes at three corners, power, IR
drop, levels, its nine goals and the record check (20 of 20 figures within
2% of ``runs/signoff.csv``, which run top13-record wrote).

The 1.3 top's routed DEF equals that of layout r23 in the working build
(run top13-layout), and its routed picture equals the one committed as
``doc/images/atu_top_rel13_routed.png`` before scaling.

Hand-offs and release 1.2
-------------------------

``make handoff-manifests`` in the same clone afterwards (2 min 25 s) built
the hand-offs of all four releases. ``doc/releases/1.3/manifest.tsv`` is the
1.3 manifest of that build. The manifests of 1.2, 1.1 and 1.0 equal the
committed ones in every row but the top's GDS, whose merge dates differ, so
release 1.2 is remade as its hand-off stands, and so are 1.1 and 1.0; the
committed manifests of those three are kept.

``make signoff-1.2`` ran in the working build while this run went on, at
the lowest scheduling priority, and took 1 h 17 min: the slice SIGNOFF PASS
(29 checks), the 1.2 top SIGNOFF OPEN (30 passed; open: goals, own power
6.0475 mW as listed in ``signoff/pending``; setup +166.3 ps, hold +11.5 ps,
as in run release-1.2), and its 13 own checks passed.

Figures
-------

Setup and hold at SS and FF in both modes, in ps, from each run's
``report.json``:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS func / shift
     - Setup FF func / shift
     - Hold SS func / shift
     - Hold FF func / shift
   * - atu_slice
     - +104.2 / +5747.6
     - +288.8 / +5838.8
     - +25.6 / +25.6
     - +12.6 / +12.6
   * - atu_top_rel13 (1.3)
     - +187.4 / +1073.8
     - +348.1 / +1156.5
     - +20.1 / +20.1
     - +8.8 / +8.8

The 1.3 top's goals, from the run:

==============================  ===============  ==================
Goal                            Measured         Bound
==============================  ===============  ==================
``setup_slack_ns``              0.18743          at least 0.15
``hold_slack_ns``               0.008761         at least 0.005
``clock_skew_ns``               0.034692         at most 0.05
``ir_drop_pct``                 1.6879           at most 1.6883
``own_power_mw``                5.9441           at most 6
``own_cells_without_spares``    17,982           at most 18,223
hit latency, throughput, die    7, 1, 189,516    8, 1, 189,516
==============================  ===============  ==================

The own checks of the run, the last four for goals that the command gives no
figure for:

::

   passed  check-four-state-eco1      PASS four-state: 12 runs of 2 levels
   passed  check-scan-top13-routed    PASS scan shift: 20 chains, 96 bits each through chains of up to 3588 flops
   passed  check-slvt-top13-routed    PASS SLVT share 14.2% (2579 of 18202, at most 28%)
   passed  check-slvt-design-top13-routed PASS SLVT share 3.0% (8347 of 274290, at most 28%)
   passed  check-channels-top13-routed PASS channels: 6 channels between 8 slices, widest 10.020 um (at most 12 um)
   passed  check-slice-places-top13   PASS slice places: the eight slices of .../top13/.../6_final.def stand as in .../top/.../6_final.def
   passed  check-no-256x128-top13     PASS .../top13/views/atu_top_fast.lib: library atu_top_fast, cells atu_top, no fakeram_256x128
   passed  clock-report-top13-routed  PASS clock report: insertion, skew and port registers within their limits
   passed  check-flat-timing-top13    PASS flat timing
   passed  check-register-skew-top13  PASS register skew
   passed  check-spares-top13         PASS spares: every group has a tie cell and a flop, and every free spare's inputs are tied
   passed  check-utilization-routed   PASS utilization: atu_slice 54.8% (target 52%, 50% to 56%)
   passed  check-floorplan-routed     check_floorplan: all passed
   passed  check-slvt-count-top13     PASS SLVT count 2579 (at most 3413)
   passed  check-hold-buffers-top13   PASS hold-buffers: 1 of 1 passed
   passed  check-flat-floors-top13    PASS flat-floors: 4 of 4 passed
   passed  check-ir-rails-top13       PASS ir-rails: 2 of 2 passed

The register skew check read 24.7 ps on ``core_clk`` and 30.7 ps on
``apb_clk``, the hold buffer check 774, the flat floors +197.6 ps top to top
and +232.2 ps across the boundary at SS func and +10.3 ps of hold at FF in
both modes, and the drop 1.4487% on VDD and 1.6879% on VSS.

Releases 1.1, 1.2 and 1.3
-------------------------

The top of each release: 1.1 and 1.2 as in run release-1.2 (1.1's cells and
power from run top-cells-power-1.1, its flat figures from run release-1.1),
1.3 from ``make analysis`` and ``make gate-pads`` on the layout of this run
with the run's instance power, the register skew script, the flat
timing check and the SLVT script on the final DEF. Power is at TT on the
testbench's sustained workload, and on its APB run where named.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - Own cells (1.2 and 1.3: 220 spare cells included)
     - 20,746
     - 18,443
     - 18,202
   * - Own cells without the spare cells
     - 20,746
     - 18,223
     - 17,982
   * - Own cell area
     - 3,843.5 um2
     - 3,638.2 um2
     - 3,646.3 um2
   * - Registers / clock gates from synthesis
     - 5,938 / 111
     - 5,938 / 111
     - 5,938 / 111
   * - Other logic from synthesis
     - 5,170
     - 4,983
     - 4,912
   * - Clock buffers: clock script / tree builder
     - 68 / 626
     - 233 / 537
     - 208 / 537
   * - Delay buffers of the clock (pads, tap delays, trim pads)
     - 40 (tap delays)
     - 190
     - 165
   * - Pads at the gates: ahead / behind
     - none
     - 108 / 0
     - 18 / 72
   * - Hold buffers
     - 3,750
     - 1,155
     - 774
   * - Placement and setup repeaters (``rebuffer*``, ``split*``)
     - 4,040
     - 4,050
     - 4,107
   * - Design repair buffers / port buffers
     - 632 / 297
     - 421 / 297
     - 412 / 299
   * - Setup repair gates (``remap*``, ``clone*``)
     - 99
     - 494
     - 680
   * - Tie cells / ECO gates / spare cells
     - 4 / 11 / 0
     - 14 / 0 / 210 (and 10 of the ties)
     - 14 / 0 / 210 (and 10 of the ties)
   * - SLVT cells among the own cells (share)
     - 1,079 (5.2%)
     - 3,413 (18.5%)
     - 2,579 (14.2%)
   * - Power, clock network
     - 1.9558 mW
     - 2.2064 mW
     - 2.0634 mW
   * - Power, of which pads and tap delays at the gates
     -
     - 0.3153 mW
     - 0.1468 mW
   * - Power, registers
     - 1.6706 mW
     - 1.6693 mW
     - 1.6679 mW
   * - Power, combinational logic from synthesis
     - 0.3304 mW
     - 0.3176 mW
     - 0.3096 mW
   * - Power, repeaters (placement, hold, design repair, ports)
     - 2.0274 mW
     - 1.7991 mW
     - 1.8284 mW
   * - Power, other
     - 0.0163 mW
     - 0.0551 mW
     - 0.0748 mW
   * - Own power in all, workload
     - 6.0005 mW
     - 6.0475 mW
     - 5.9441 mW
   * - Own power in all, APB run (runs top12-apb-power, top13-apb-power;
       1.3 on layout r22, with this layout's clock and pads)
     -
     - 4.7220 mW
     - 4.5851 mW
   * - Spread of clock arrival over the top's registers, ``core_clk`` / ``apb_clk``
     - 81.2 / 99.2 ps
     - 29.4 / 15.2 ps
     - 24.7 / 30.7 ps
   * - Clock skew / port skew (sign-off)
     - 90.0 / 55.5 ps
     - 29.7 / 16.7 ps
     - 34.7 / 22.7 ps
   * - Worst setup at SS / hold at FF (sign-off)
     - +164.0 / +2.0 ps
     - +166.3 / +11.5 ps
     - +187.4 / +8.8 ps
   * - Flat setup at SS func, top to top / across the boundary
     - +166.3 / +233.5 ps
     - +166.7 / +264.5 ps
     - +197.6 / +232.2 ps
   * - Flat hold at FF func, top to top
     - +2.4 ps
     - +11.5 ps
     - +10.3 ps
   * - Static drop, VDD / VSS
     - 1.4493% / 1.6883%
     - 1.4487% / 1.6881%
     - 1.4487% / 1.6879%
   * - Wire length
     - 513,499 um
     - 505,819 um
     - 505,011 um

The pads of 1.2 are those of its release layout with run release-1.2's
instance power (``make gate-pads``); 1.1's clock has 40 delay buffers ahead
of its taps and no pads at its gates. The
APB run opens the gates that the workload leaves mostly closed on 9.5% of
their edges against 6.7%, and 1.3 draws 0.137 mW less than 1.2 there, as
0.103 mW less on the workload.

What stays open
---------------

- The flow's extraction times the long double-width clock runs to the port
  taps about 10 ps earlier at FF than sign-off's; the 1.3 flow covers it with
  12 ps more hold uncertainty at the registers that input ports reach, but
  the cause in the two extractions was not traced.
- Release 1.2's top stays at 6.0475 mW with its row in ``signoff/pending``;
  1.3 replaces it.
