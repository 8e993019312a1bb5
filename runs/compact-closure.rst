compact-closure: both compact levels closed and signed off at 1.25 ns
=====================================================================

The compact levels of release 3.0 were routed and signed off after the
floorplans of run compact-floorplan. "Flow" is the layout flow's extraction
(``make compact-slice-timing``, ``make compact-top-timing``) and "sign-off"
the sign-off command's own extraction in a whole run. Setup is at SS and hold
at FF with the 5% derates.

Slice
-----

Layout r1 kept every 1.x setting but the outline, the macro script and the
placement density. Routed, it met setup with +84.7 ps in the flow, and the
worst ends were the scan enables of the walker's clock gates, which sign-off
times in no mode. Hold at FF was +8.8 ps in the flow, on the same class of
end that the 900 MHz grade met, the tenant context word captured from
``ctx_data``::

    context_word[56]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  131.02  139.86    8.84 (MET)
    context_word[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  131.02  142.30   11.29 (MET)
    u_input_queue.g_slot[7].entry[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  132.54  145.12   12.58 (MET)

In the grade, ends of this class lost another 11 ps between the flow and
sign-off (run g900-closure), which would have left r1 near the goal of +5 ps.
Layout r2 therefore uses the grade's repair after the tree unchanged, which
times the 634 registers that capture from an input port with 20 ps of hold
uncertainty in place of 8 ps. The tree step's log of r2::

    before repair: setup WNS 35.1  hold WNS -20.7
    hold uncertainty 20 ps at 634 registers that capture from an input port
    after repair: setup WNS 50.3  hold WNS 15.0

Sign-off of r2 (run compact-slice-s1, ``signoff run
signoff/atu_slice_compact.toml --record``) gave SIGNOFF PASS in 29 checks.
Its first whole run, before the project's run table held a row of the
compact slice, failed only the record check.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4.1 slice (run release-1.3)
     - Compact r1 (flow)
     - Compact r2 (flow)
     - Compact r2 (sign-off)
   * - Setup at SS
     - +104.2 ps
     - +84.7 ps
     - +75.0 ps
     - +118.8 ps
   * - Hold at FF
     - +12.6 ps
     - +8.8 ps
     - +12.8 ps at 8 ps uncertainty
     - +12.4 ps
   * - Own cells on the workload
     - 2.9185 mW
     - not run
     - not run
     - 2.9776 mW (goal at most 3.0644)
   * - Drop, VDD / VSS
     - 0.40% worst rail
     - not run
     - not run
     - 0.43% / 0.46%
   * - Utilization, floorplan / routed
     - 52.0% / 54.8%
     - 65.0% / not run
     - 65.0% / 68.7%
     - 69.2% (the command's own count)

The flow's hold figure of r2 carries the 20 ps uncertainty into its report
(+0.8 ps); with the constraints' 8 ps the same end reads +12.8 ps. The own
cells draw 2.0% more than release 1.3's slice (clock 0.9611 against
0.9273 mW, registers 1.3289 against 1.3263, logic 0.6876 against 0.6649).

Top
---

The top is revision 3 synthesized at 1.25 ns against the compact slice's
slow view (11,299 cells) and laid out once (layout r1) with release 1.3's
settings: the clock pads behind mostly-closed gates, balanced gated trees,
220 spare cells in ten groups, the SLVT recovery floor of 240 ps and the
routed setup margin of 200 ps. The flow's routed report gave +150.4 ps of
setup and +10.2 ps of hold, with 4.7 ps of skew across the slices' clock
pins. Sign-off (run compact-top-s1, ``signoff run
signoff/atu_top_compact.toml --record``) gave SIGNOFF PASS in 31 checks,
with the frozen ports and pin order of the 1.0 top::

    PASS  frozen       2 of 2 items passed, 73 s
    PASS  ir           2 of 2 items passed, 775 s
    SIGNOFF PASS atu_top_compact: 31 passed; not applicable: antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4.1 top (run release-1.4.1)
     - Compact r1 (sign-off)
   * - Setup at SS / hold at FF
     - +187.6 / +8.8 ps
     - +156.7 / +9.1 ps
   * - Own power on the workload
     - 5.9443 mW
     - 5.5730 mW (goal at most 6.00)
   * - of which clock, registers, logic
     - 2.0634, 1.6679, 2.2130 mW
     - 1.8916, 1.6737, 2.0077 mW
   * - Power of the die
     - 312.0 mW
     - 312.1 mW
   * - Drop, VDD / VSS
     - 1.69% worst rail (VSS)
     - 1.56% / 1.72%
   * - Wire
     - 505,838 um
     - 473,334 um
   * - Die
     - 189,516 um2
     - 155,359 um2

The worst VSS drop sits over ``u_slice0`` at (73.818, 52.407) um, under the
middle of the south-west slice, and the worst VDD drop over ``u_slice7``.
The review's estimate was 1.83% on VSS, and the layout came out 0.11 points
under it. No other bump map was run, so the share of the centring in that
was not measured.

Cells by class
--------------

``make cells-by-class-slice-compact`` and ``make
cells-by-class-top-compact`` compare the routed layouts with those of
release 1.4.1 (area of standard cells, physical cells apart).

.. list-table::
   :header-rows: 1

   * - Class
     - Slice 1.4.1
     - Slice 3.0
     - Top 1.4.1
     - Top 3.0
   * - buffers
     - 3,895 (414.9 um2)
     - 4,461 (470.8 um2)
     - 5,556 (742.9 um2)
     - 5,486 (635.3 um2)
   * - delay cells
     - 0
     - 0
     - 791 (63.5 um2)
     - 633 (48.7 um2)
   * - inverters
     - 5,656 (288.7 um2)
     - 5,664 (282.4 um2)
     - 1,339 (63.9 um2)
     - 1,275 (59.9 um2)
   * - combinational
     - 15,161 (1,957.5 um2)
     - 15,165 (1,959.5 um2)
     - 4,443 (575.4 um2)
     - 4,193 (537.3 um2)
   * - sequential and clock gates
     - 7,286
     - 7,286
     - 6,059
     - 6,059
   * - SLVT share of logic cells
     - 2.3%
     - 2.3%
     - 14.2%
     - 2.3%

The slice gained 566 buffers, 504 of them BUFx4. They come from the repair
after the tree, which now also pads the input captures; the share of each
cause was not traced. The top lost 107.6 um2 of buffers and 158 delay cells
with the shorter spine, and its SLVT cells fell from 2,579 to 408, since the
recovery floor of 240 ps now finds more paths with slack to spare.

Own checks
----------

``make signoff-checks-3.0`` on these layouts passed all 25 steps once the
top's run had written its report (the drop check of the top had first run
before it). Among them: flat setup +101.0 ps and hold +10.2 ps at worst
(inside the slices +101.0 / +14.1 ps, across the boundary +212.1 / +13.7 ps),
insertion 478.4 ps, skew across slices 37.6 ps, port registers 6.9 ps from
their mean, spread over the top's registers 24.1 ps on ``core_clk`` and
17.5 ps on ``apb_clk``, channels 9.612 um, SLVT 2.3% at each level, the
latest ``scan_en`` arrival 1,795.1 ps against a limit of 9,959.0 ps at
64,337 enable pins, and check-handoff-2.0, which rebuilt release 2.0's
hand-off equal to its manifest but the top's GDS.

Not checked
-----------

The slice was laid out with the 1.x settings' hold margin and the grade's
input uncertainty, without a search for a smaller repair. The sign-off
command's extraction was run only on the final layouts.
