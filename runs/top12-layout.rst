top12-layout: the top laid out again at revision 2
===================================================

Release 1.2 lays out the top again from revision 2's synthesis, with the
slices, outline, ports and clock entry of release 1.0. The layout is the flow
variant ``rel12`` (``flow/top12``, ``make top12``). We judged each attempt on
the routed layout with the flow's extraction: ``make top12-timing`` for
slack, ``make check-register-skew-top12`` for the spread of clock arrival
over the top's own registers at SS (late rise, derated), and ``make
analysis`` for the cells by class. Every run here took 60 to 85 s to GDS at
8 threads, so each idea went through to routing.

Clock
-----

In release 1.1 the trees behind the 106 clock gates were built one by one,
and the top's registers spread by 81.2 ps on ``core_clk`` and 99.2 ps on
``apb_clk`` (the same measurement on the 1.1 layout). The spread under any
one gate is small (at most 6.7 ps in every run below), so the spread is
between the gates. The clock script (``flow/top12/clock_tree.tcl``) now
places each gate at the centre of its registers, splits each column's gates
over taps of eight, and pads each gate with delay buffers up to the slices'
registers. The clock trim (``flow/top12/clock_trim.tcl``) then measures
every gate group on the extracted routes and pads the early ones again.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Run
     - core_clk
     - apb_clk
     - gate means
     - setup SS
     - hold FF
   * - r1: gates padded on placement estimates
     - 39.9 ps
     - 33.5 ps
     - 36.7 ps
     - +179.2 ps
     - +1.4 ps
   * - r2: padded again on global routes
     - 34.8 ps
     - 15.3 ps
     - 32.5 ps
     - +141.4 ps
     - +2.6 ps
   * - r5: ICGx3, padded to the latest group on global routes
     - 46.7 ps
     - 9.5 ps
     - 44.6 ps
     - +157.7 ps
     - -0.2 ps
   * - r6: clock trim on the extracted routes
     - 25.2 ps
     - 9.5 ps
     - 20.0 ps
     - +157.7 ps
     - -6.3 ps
   * - r8: clock trim, one hold repair on the extracted routes
     - 26.5 ps
     - 9.5 ps
     - 21.7 ps
     - +154.7 ps
     - +6.1 ps

Estimates did not serve. On global routes the gate groups of r5 spread
over 22 ps, and the extracted routes gave 44.6 ps, with the walk arbiter's
gates at the east end 20 to 30 ps earlier than estimated. The trim, which
measures on the routes it changes, brings the means within 20 ps with 28
delay buffers in three rounds:

.. code-block:: text

   [INFO FLW-0720] routed: latest group 517.6 ps, slices' registers 484.9 ps, target 502.6 ps
   [INFO FLW-0721] clock trim round: 30 delay buffers, 71 nets routed again
   [INFO FLW-0721] clock trim round: 2 delay buffers, 3 nets routed again

The latest groups are the response queues' gates in column 1, whose trees
are deepest. A gate can only be padded, so the trim brings every group to
within 15 ps of the latest, which puts the top's registers about 17 ps
after the slices' registers. Hanging each column's gate taps on one buffer
at the leaf (r4) brought the slices' clock pins from 18.4 ps to 10.7 ps of
spread, but made the column 1 gates later still (56.2 ps); r5 and later keep
it, with ICGx3 in place of ICGx1, since a stronger gate shortens the deep
trees most.

Hold
----

With a hold margin of +5 ps, almost every shift path from one register's
output to the next one's scan input needs a delay cell: the repair after
the tree found 2,560 ends under the margin, against 859 at -1 ps in 1.1.
Repairing at every stage stacks cells, because each stage's parasitics
differ and the cells of the earlier stage stay.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Run
     - after the tree
     - global route
     - after routing
   * - r1: delay cells free everywhere
     - 3,171
     - 1,744
     - 
   * - r2: the same, second clock balance
     - 3,229
     - 2,820
     - 
   * - r3: delay cells for hold only, global route sizing only failing paths
     - 3,612
     - 1,684
     - 
   * - r7: and a hold repair after the trim
     - 3,378
     - 2,104
     - 2,918
   * - r8: one hold repair, after the trim, on the extracted routes
     - 16
     - 23
     - 3,900

Freed everywhere, the platform's delay cells (HB1 to HB4) also became port
buffers and setup repeaters, and an HB1 at ``walk_req_ready`` took 23 ps from
the worst path (r2). They are now free only for the hold repair. r8 repairs
hold once, on the extracted routes, with 3,939 hold cells in all, 5% more
than 1.1's 3,750 at a margin of -1 ps. Barring HB1 there gave the same
count with BUFx2 in its place.

Result of r8
------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.1
     - r8
   * - Own cells without the 220 spare cells
     - 20,746
     - 20,959
   * - Own cell area
     - 3,843.5 um2
     - 3,765.0 um2
   * - Hold cells
     - 3,750
     - 3,939
   * - Clock cells (clock script, tree builder)
     - 694
     - 846
   * - Spread, ``core_clk`` / ``apb_clk``
     - 81.2 / 99.2 ps
     - 26.5 / 9.5 ps
   * - Slice clock pins, spread
     - 3.0 ps
     - 9.7 ps
   * - Setup at SS, top (flow extraction)
     - +164.0 ps (sign-off)
     - +154.7 ps
   * - Flat setup SS func, top to top / across the boundary
     - +166.3 / +233.5 ps
     - +156.0 / +214.4 ps
   * - Flat hold FF func, top to top
     - +2.4 ps
     - +3.0 ps

The spare cells (10 groups of 22, ``make top12-spares``) survive routing
and the trim with every input tied. The slices stand as in 1.0
(``check-slice-places-top12``), scan shift passes through all 20 chains,
and the 256x128 check passes on the netlist, GDS and views.

Open
----

- Hold: the flat check finds +3.0 ps top to top at FF func and the sign-off
  command +0.6 ps, under the +5 ps that the job asks, and the top has 189 more hold cells than 1.1. The
  count is set by the shift paths, one cell each. Ordering each chain so
  that a register's successor is clocked no later than itself was not tried.
- Boundary: flat setup across the boundary fell from +233.5 to +214.4 ps,
  since the trim puts the top's registers about 17 ps after the slices'.
  Making the response queues' gated trees faster would let the target come
  down to the slices'.
- Cells: 213 more than 1.1 without the spares, from the hold cells and the
  balancing's 152 clock cells, against 78 um2 less area.
- The sign-off command's own extraction reads hold 5.5 ps worse than the
  flow's, so the hold repair needs that much more margin (see below).

Partial sign-off (top12-partial)
--------------------------------

``signoff run signoff/atu_top_rel12.toml`` ran on r10, which is r8 with the
spare groups' tie nets renamed, in the working build, without the bench,
coverage, mutants, gate-level simulation, RTL and DRC checks. Its first
try stopped in every check that reads the netlist: each group's tie cell and
tie net had the same name (``spare_0_tie``), which the netlist reader
refuses, and the tie nets came out without parasitics. With the nets named
``spare_<group>_low`` the run gave:

::

   SIGNOFF FAIL atu_top_rel12 (not signed off): 20 passed; failed: power, ir, levels, goals
   fail hold_slack_ns: 0.000575 (at least 0.005)

Frozen (ports, pins, pin order, outline), equivalence with revision 2's
synthesis, structure, crossings, placement, grid, routing, LVS, slack and
the electrical checks passed. Setup is +170.6 ps at SS func, hold +0.6 ps at
FF func and +4.2 ps at FF shift, the command's clock skew 33.9 ps and port
skew 21.1 ps. Power, IR drop and the levels check stopped because the
slice's whole run was not in this build, and the goals on them with it.
