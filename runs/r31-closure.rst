r31-closure: release 3.1 laid out and closed at both levels
===========================================================

Release 3.1 lays out release 3.0's netlists again in 3.0's outline, with 3.0's
macro places, pins and bump sites, so that hold closes on parasitics that
agree with sign-off's and the margin that frees comes back as cells and
power (``make r31-slice``, ``make r31-top``, settings in ``flow/slice_31``
and ``flow/top_31``). "Flow" is the layout flow's report of a stage and
"sign-off" a whole sign-off run. Setup is at SS and hold at FF with the 5%
derates.

Extraction
----------

Run correlation traced the gap between the flow's parasitics and sign-off's
to the router's own extraction engine, which gives about 8% more
capacitance than OpenRCX from the same rules. Both 3.1 levels therefore
extract their routed layout with OpenRCX in openroad, as sign-off does
(``flow/common/extract_routed.tcl``), in the slice's routed hold repair, in
the top's clock trim and in both final reports
(``flow/common/extract_routed_hook.tcl``). The SPEFs that the hand-off
carries are that extraction.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - r1
     - 3.0's settings, the input captures' 20 ps of hold uncertainty
       dropped, hold mended again on the routed layout to +10 ps
     - flow +76.9 / +11.7 ps; 3,643 buffers (hold 1,657)
   * - r2
     - buffers behind the gates and ahead of the free-running registers
       to LVT, setup only after the tree and after global routing, hold
       only on the routed layout with the delay cells free
     - 1,869 buffers and 348 delay cells; own cells estimated 2.8865 mW
       on the router's parasitics (run r31-slice-clock-power)
   * - r3
     - the routed repair and the final report extract as sign-off does
     - sign-off's timing +78.1 / +9.0 ps (the run was stopped after its
       timing checks)
   * - r4
     - hold margin +14.3 ps: +8 ps and the 6.2 ps by which the top's flat
       timing read the 3.0 slice's ends below sign-off alone (run
       flat-alone-hold)
     - SIGNOFF PASS, +77.8 / +13.2 ps, own cells 2.8345 mW; the top on its
       views took 6,155 buffers and delay cells, over the goal
   * - r5
     - hold margin +10 ps, since in one timer flat reads the slice's ends
       no lower than alone (make flat-alone-hold-same-timer-3.0, at most
       0.001 ps), so the 6.2 ps is the two timers' disagreement
     - SIGNOFF PASS (run r31-slice-full), the release layout

The 6.2 ps of r4's margin came from comparing the router's flat timing with
sign-off's report of the slice alone. Timed in the router alone with the
same SPEF, flat is never more than 0.003 ps below alone on 3.0 or 3.1, and
sign-off's openroad reads the miss queue's worst end 6.2 ps higher than the
router, on one AO32x1 arc. The routed repair runs in the router and so sees
the lower figure. On r3 with a margin of +10 ps, sign-off read the worst
end at +9.0 ps, 1.0 ps under the margin.

Sign-off of r5 (``signoff run signoff/atu_slice_31.toml --record``)::

   PASS  frozen       4 of 4 items passed, 68 s
   PASS  power        3 of 3 items passed
   SIGNOFF PASS atu_slice_31: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Top
---

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - r1
     - 3.0's settings on the 3.1 slice's views (r3), M7 pair centred, the
       trim extracting as sign-off does without the 20 ps at the input
       captures, hold to +8 ps, setup to +80 ps
     - flow +152.7 / +7.7 ps, 5,332 buffers and 569 delay cells
   * - r3
     - on slice r4's views, SLVT cells back to LVT down to +80 ps
     - 5,658 buffers and 497 delay cells (6,155, over the goal); a rebuild
       found that the slice's views were not an input of the top's layout
       stages, so r1's layout had stood through slice r4 (fixed in
       ``tools/r31.mk``)
   * - r4
     - on slice r5's views
     - sign-off failed the frozen pins (121 south pins had moved with the
       centred straps) and the die goal, which rounded 3.0's die down;
       setup +80.4 ps, hold +7.7 ps, own power 5.5665 mW, drop VDD 1.68%,
       VSS 1.48%
   * - r5
     - the south pins placed against 3.0's straps, the centred straps
       0.416 um wide, setup margin and SLVT floor 68.5 ps from the
       correlation, die goal at 3.0's full precision
     - SIGNOFF PASS (run r31-top-full): setup +69.1 ps, hold +8.0 ps, own
       power 5.5440 mW, 5,247 buffers and 505 delay cells; every signal pin
       equal to 3.0's

The pin script steps the south pins over the M7 straps with 0.3 um to
spare, so the centred straps moved every pin that stood east of one. With
3.0's pin places and centred straps of 0.544 um, 11 pins would stand 0.02
um from a strap, under the 0.072 um that M7 needs beside a wide wire, while
straps of 0.416 um keep 0.152 um (``flow/top_31/pdn.tcl``,
``flow/top_31/pins.tcl``). Every signal pin of r5 equals 3.0's.

Drop of the centred grid
------------------------

The drop was read before the grid was final, on layout r4 with centred
0.544 um straps, and then on r5 with 0.416 um straps. The bound on VSS is
3.0's figure at full precision from its sign-off report (1.7245714285714284%).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - 3.0, pair 0.27 um west of the middles, 0.544 um (compact-top-full)
     - 1.5607%
     - 1.7246%
   * - centred, 0.544 um (r4)
     - 1.68%
     - 1.48%
   * - centred, 0.416 um (r5, r31-top-full)
     - 1.6663%
     - 1.5596%

The narrower straps raised VSS by 0.08 points over r4 and kept it 0.165
points under 3.0's. The worst points stay where 3.0 had them, over
``u_slice0`` for VSS and ``u_slice7`` for VDD.

Sign-off of r5 (``signoff run signoff/atu_top_31.toml --record``)::

   PASS  frozen       4 of 4 items passed, 72 s
   PASS  ir           2 of 2 items passed, 969 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS atu_top_31: 31 passed; not applicable: antenna, rebuilt, record

Own checks
----------

``make signoff-checks-3.1`` without the drop, correlation and 3.0 hand-off
steps (28 steps, among them the two bad inputs) passed on slice r5 and top
r5 in the working build. The goals of 3.1 against 3.0:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - 3.0
     - 3.1
   * - Slice's own cells on the workload
     - at most 2.9185 mW
     - 2.9776 mW
     - 2.8312 mW (clock 0.9113, registers 1.3333, logic 0.5867)
   * - Slice buffers
     - at most 4,090
     - 4,461
     - 1,872 (and 367 delay cells)
   * - Top's own power on the workload
     - at most 5.5730 mW
     - 5.5730 mW
     - 5.5440 mW (clock 1.9602, registers 1.6716, logic 1.9122)
   * - Top's buffers and delay cells
     - fewer than 6,119
     - 6,119
     - 5,752
   * - Setup at SS, slice / top / flat
     - at least +62.5 ps
     - +118.8 / +156.7 / +101.0 ps
     - +78.1 / +69.1 / +69.2 ps
   * - Hold at FF, slice / top / flat, both modes
     - at least +5 ps
     - +12.4 / +9.1 / +10.2 ps
     - +9.0 / +8.0 / +8.1 ps
   * - Drop, slice VDD / VSS
     - at most 1.0%
     - 0.43% / 0.46%
     - 0.40% / 0.39%
   * - Drop, top VDD / VSS
     - 2.0% / 3.0's 1.7246%
     - 1.5607% / 1.7246%
     - 1.6663% / 1.5596%
   * - Insertion, skew across slices
     - at most 595 / 100 ps
     - 478.4 / 37.6 ps
     - 507.4 / 47.1 ps
   * - Spread over the top's registers, core_clk / apb_clk
     - at most 35 / 50 ps
     - 24.1 / 17.5 ps
     - 23.2 / 29.3 ps
   * - SLVT share, slice / top
     - at most 28%
     - 2.3% / 2.3%
     - 0.4% / 0.5%
   * - Slice utilization, floorplan / routed
     - 65.0% / at most 70%
     - 65.0% / 68.7%
     - 65.0% / 67.4%
   * - ``scan_en`` at every scan and gate enable
     - within one shift cycle less setup, from the mean-arrival reference
     - 1,795.1 ps against 9,959.0 ps (ideal clocks)
     - 1,355.1 ps, slack 8,419.8 ps at worst (propagated clocks)

The slice's clock insertion rose with its LVT buffers, so the top's trim
pads its gated groups to later slice registers, and the top's clock network
draws 0.069 mW more than 3.0's. The trim's log of 3.0 read the slices'
registers at 466.3 ps and removed 7 pads; that of r5 reads them at 493.2 ps
and adds 34 delay buffers::

   [INFO FLW-0720] routed: latest group 515.4 ps, latest floor 515.4 ps, slices' registers 493.2 ps, target 500.4 ps
   [INFO FLW-0721] clock trim round: 34 delay buffers, 75 nets routed again

The hold repair's cells at the top fell from 632 to 495, and its logic by
0.096 mW. Not done: the flat timing is the router's, and the flat hierarchy
was not correlated with sign-off. The top's setup margin takes its 1 ps of
session offset from the 3.0 top; the 3.1 top's session never read setup
better than sign-off's way (run correlation).

Cells by class and power
------------------------

``make cells-by-class-slice-3.1`` and ``cells-by-class-top-3.1`` compare the
routed layouts with those of 3.0 and 1.4.1 (standard cells, physical cells
apart). Own power is sign-off's on the workload (runs release-1.3 for the
slice and release-1.4.1 for the top of 1.4.1, compact-slice-full and
compact-top-full for 3.0, r31-slice-full and r31-top-full for 3.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.4.1
     - Slice 3.0
     - Slice 3.1
     - Top 1.4.1
     - Top 3.0
     - Top 3.1
   * - Buffers
     - 3,895
     - 4,461
     - 1,872
     - 5,556
     - 5,486
     - 5,247
   * - Delay cells
     - 0
     - 0
     - 367
     - 791
     - 633
     - 505
   * - Inverters
     - 5,656
     - 5,664
     - 5,705
     - 1,339
     - 1,275
     - 1,277
   * - Combinational
     - 15,161
     - 15,165
     - 15,182
     - 4,443
     - 4,193
     - 4,204
   * - SLVT share of logic cells
     - 2.3%
     - 2.3%
     - 0.4%
     - 14.2%
     - 2.3%
     - 0.5%
   * - Own power (clock, registers, logic), mW
     - 2.9185 (0.9273, 1.3263, 0.6649)
     - 2.9776 (0.9611, 1.3289, 0.6876)
     - 2.8312 (0.9113, 1.3333, 0.5867)
     - 5.9443 (2.0634, 1.6679, 2.2130)
     - 5.5730 (1.8916, 1.6737, 2.0077)
     - 5.5440 (1.9602, 1.6716, 1.9122)
