Marseillaise-ATU integration notes
==================================

``atu_top`` is delivered as one hard macro of 688.8 x 275.1 um, and the
controller places it twice, once for each x16 port. Both copies are the same
block with the same views. Each needs its own clocks, resets, scan ports and
bump sites. Inside, eight hardened slices (``atu_slice``) sit in two rows of
four, and the top's own logic runs in a 40.2 um spine between the rows, at
the height of the west and east ports. What the block does at its ports and
registers is given in *Marseillaise-ATU interface*. This note gives what the
parent needs to place, connect, time, power and test it.

Release 2.0 is the 900 MHz grade of the block, with ``core_clk`` at 1.111 ns
in functional mode. It is revision 3 of the design, as releases 1.4 and 1.4.1
are (``ID`` reads 0x4154_5503, see *Marseillaise-ATU interface*, section
Revisions), and both of its levels are synthesized and laid out again at that
period. The slice keeps the outline, pins and macro places of the 1.x slice.
The top is its own synthesis of revision 3, laid out with the outline, pins,
slice places, supply sites, padded clock gates and the 220 spare cells in ten
groups of release 1.3. The slice is signed off at 1.111 ns on slice layout r3
(run g900-slice-s2), with +30.8 ps of setup at SS and +9.7 ps of hold at FF in
the sign-off command's extraction. The top is signed off at 1.111 ns on top
layout r2 (run g900-top-s1), with +79.2 ps of setup at SS and +9.0 ps of hold
at FF. Unless a release or run is named, the figures below are those of
release 2.0: the slice's from run g900-slice-s2, and the top's from run
g900-top-s1, or from top layout r2 and the project's own checks on it, which
read the flow's extraction with the grade's slices in place.

Releases 1.0 to 1.4.1 run ``core_clk`` at 800 MHz, and both of their levels
are signed off. Release 1.4.1 is the layout of release 1.4, unchanged, signed
off with the frozen check's except list: the 31 nets on which ECO 2 put a via
onto a cell's M1 pin where 1.3 had none, which the check counts as changes of
M1 although the M1 mask is unchanged (see `Masks`_). Release 1.4 went out with
that item open; its views are the same. Release 1.4 is revision 3 of the
design: the routed top of release 1.3 with ECO 2, a change in the metal layers
alone that sets ``ID`` to 0x4154_5503 and adds ``STATUS[4]``. ECO 2 takes 11
of the top's spare cells and routes their nets on M2 to M4; no cell is added,
removed, resized or moved (see `Spare cells`_). Release 1.3 is revision 2 with
the slices of release 1.0 and the top laid out again as in release 1.2, for
less power: its clock gates' trees are balanced against each other, with the
delay buffers of the gates that are mostly closed behind the gate rather than
ahead of it, its scan chains are ordered by clock gate, and it carries the
spare cells of release 1.2 for metal-only changes. The outline, the slices'
places, the pins and the supply sites are those of release 1.0 in every
release, 2.0 included. Figures of releases 1.3 to 1.4.1 are from the 1.3
layout of run top13-layout (r23) and its whole sign-off run top13-record
unless a run is named. ECO 2 moves none of the timing, clock and drop figures
given here (runs eco2-record and release-1.4).

Outline and pins
----------------

The die is 688.824 x 275.130 um, and its core is the whole die. Every signal
pin sits on the die edge, and the supply pins are the M9 straps (see
`Supplies`_). Positions are measured from the southwest corner on the routed
layout. Along the west and east edges the ports follow the order of the table
from the north side of the spine down, and along the south edge from the
corner eastward, each bus lowest bit first. The LEF abstract gives the exact
place of every bit.

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 10 24

   * - Pins
     - Ports
     - Edge
     - Layer
     - Position (um)
   * - Fabric request
     - ``req_valid``, ``req_ready``, ``req_tenant``, ``req_tag``,
       ``req_addr``
     - west
     - M4
     - y 140.076 to 155.676
   * - Response
     - ``rsp_valid``, ``rsp_ready``, ``rsp_fault``, ``rsp_tag``,
       ``rsp_addr``
     - west
     - M4
     - y 125.916 to 139.836
   * - Walk read request
     - ``walk_flush``, ``walk_req_valid``, ``walk_req_ready``,
       ``walk_req_tag``, ``walk_req_addr``
     - east
     - M4
     - y 142.716 to 155.676
   * - Walk read response
     - ``walk_rsp_valid``, ``walk_rsp_err``, ``walk_rsp_tag``,
       ``walk_rsp_data``
     - east
     - M4
     - y 124.956 to 142.476
   * - Clocks and resets
     - ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n``
     - south
     - M7
     - x 1.680 to 2.832
   * - APB3
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``,
       ``apb_pslverr``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``
     - south
     - M7
     - x 3.216 to 45.136
   * - Scan
     - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - south
     - M7
     - x 45.520 to 67.280

The west and east pins are 0.084 x 0.024 um on a 0.24 um pitch, and all of
them lie within the spine's height (y 117.45 to 157.68). The south pins are
0.032 x 0.070 um on a 0.384 um pitch, which steps over the M7 supply straps.
They sit under the southwest slice and reach the spine over it on M7. In all
there are 380 signal pins.

Clocks
------

``core_clk`` enters at the southwest corner (x = 1.680 um) and drives an
H-tree along the spine that feeds the eight slices and the top's registers.
``apb_clk`` enters beside it (x = 2.448 um) and serves only the APB registers
and the synchronizers at the spine's west end. The two clocks are
asynchronous. In functional mode the parent supplies ``core_clk`` at 900 MHz
(1.111 ns) for release 2.0 and at 800 MHz for releases 1.0 to 1.4.1, and
``apb_clk`` at 100 MHz for all of them. In scan shift both run at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 37 16 16 16 15

   * - ``core_clk`` at SS with 5% derates
     - Release 2.0
     - Release 1.3
     - Release 1.2
     - Limit
   * - Insertion from the pin to the slice registers (flat)
     - 508.3 ps
     - 503.3 ps
     - 503.8 ps
     - 595 ps
   * - Pin to the slice clock pins, derated (before derate)
     - 308.9 (294.2) ps
     - 307.8 (293.2) ps
     - 308.3 (293.6) ps
     - 330 ps before derate
   * - Skew across the registers of all slices
     - 54.4 ps
     - 36.5 ps
     - 39.9 ps
     - 100 ps
   * - Mean arrival at the 329 port registers
     - 509.4 ps
     - 499.0 ps
     - 497.0 ps
     -
   * - Port registers from their mean
     - 11.4 ps
     - 7.1 ps
     - 11.2 ps
     - 25 ps
   * - Spread of arrival over the top's own registers
     - 26.7 ps
     - 24.7 ps
     - 29.4 ps
     - 35 ps
   * - The same on ``apb_clk``
     - 28.1 ps
     - 30.7 ps
     - 15.2 ps
     - 50 ps

The insertion, the skew and both port register rows come from the project's
clock report, which times the routed top with every slice's routed netlist
and parasitics. The insertion to the slice clock pins comes from the flow's
routed timing report, and the last two rows from the project's register skew
script on the top alone. All of them read the flow's extraction. The 2.0
figures are those of top layout r2 with the slices of slice layout r3, and
the 1.2 figures those of run release-1.2. The
``apb_clk`` groups are balanced only to within 20 ps of the latest, since
their bar is 50 ps. The sign-off run top13-record measured the mean arrival at the ``core_clk`` port registers as
483.7 ps at SS, 380.8 ps at TT and 325.4 ps at FF, and at the ``apb_clk``
port registers as 208.1 ps at SS; the ``core_clk`` port registers lay within
14.5 ps of their mean at SS and 22.7 ps at FF. On the 2.0 top the flow's
extraction puts the mean arrival at the ``core_clk`` port registers at
509.4 ps at SS and 339.4 ps at FF, with every port register within 11.4 ps
and 8.4 ps of it (top layout r2). The sign-off run g900-top-s1 measured that
mean as 491.8 ps at SS, 386.9 ps at TT and 330.3 ps at FF, and at the
``apb_clk`` port registers as 215.0 ps at SS, with the ``core_clk`` port
registers within 16.3 ps of their mean at the worst corner. The sign-off
command's bar on port registers is 5% of the period, 55.6 ps at 1.111 ns.

The top's clock gates sit at the centre of their registers. Each gate's tree
is padded with delay buffers until its registers' mean arrival is within
15 ps of the latest gate's, first on estimates and then on the routed and
extracted layout. The 85 gates that are open on fewer than a quarter of the
clock's edges on the testbench's workload carry their delay buffers behind
the gate, between its output and its tree, where they switch only while the
gate is open; the other 26 carry them ahead. The 2.0 top pads the same
gates in the same way. On the routed 1.3 layout the
slices' registers see the clock at 491.5 ps and the top's gate groups from
492.3 to 513.0 ps (SS, flow extraction), so paths from the top into the
slices lose up to about 22 ps of setup margin against a top clocked with
the slices, and paths the other way gain it. On the 2.0 top the means of
the gate groups run from 501.9 to 527.5 ps (SS, flow extraction, top layout
r2). The flat timing check gives the slack of the paths between the levels
(see `Estimates`_).

Resets
------

Both resets are active low and synchronous to their own clock, and both
clocks must run while either is asserted. Each enters a two-flop reset
pipeline at the southwest corner, so the timing only bounds the path from
the pin to that pipeline and checks no hold. What each reset clears, when it
takes effect and how the ports behave after it are given in
*Marseillaise-ATU interface*, section Reset and initialisation.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - Reset
     - Minimum length
     - Bound from the pin (functional, shift)
     - After it rises
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - 1111 ps (1250 ps in 1.x), 10 ns
     - ``req_ready`` rises and ``walk_flush`` falls 256 to 300 ``core_clk``
       cycles later
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - 10 ns, 10 ns
     - an access may start in any cycle and waits for ``apb_pready``

Port budgets
------------

Every output leaves a register next to its pin, and every data input goes
straight into one, so the budgets below are the parent's share of a cycle.
A budget counts from the mean clock arrival at the block's port registers,
not from the clock pin, which is about 510 ps later at SS in release 2.0 and
about 500 ps later in releases 1.0 to 1.4.1 (see `Clocks`_).
The parent should therefore clock the registers that talk to these ports with
about the same insertion, or move the budgets by the difference. Both SDCs
find that mean with a helper that the sign-off tooling installs
(``at_mean_arrival``), so a parent flow without it must set the reference
itself. The block assumes a ``BUFx4_ASAP7_75t_L`` driving each input and
4 fF on each output, 40 ps of setup and 8 ps of hold uncertainty, and 5% OCV
derates.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Interface
     - Clock
     - Input delay (max)
     - Output delay (max)
     - Scan shift mode
   * - Fabric request and response (``req_*``, ``rsp_*``)
     - ``core_clk``
     - 500 ps
     - 625 ps
     - not timed, held by the tester
   * - Walk read port (``walk_*``)
     - ``core_clk``
     - 600 ps
     - 550 ps
     - not timed, held by the tester
   * - APB3 (``apb_p*``)
     - ``apb_clk``
     - 4.0 ns
     - 4.0 ns
     - not timed, held by the tester
   * - ``scan_en``
     - ``core_clk``
     - 500 ps
     -
     - held high
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``core_clk``
     - not timed
     - not timed
     - 4.0 ns in and out
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``apb_clk``
     - not timed
     - not timed
     - 4.0 ns in and out

Every minimum input and output delay is 0. In functional mode the period of
``core_clk`` is 1111 ps in release 2.0 and 1250 ps in releases 1.0 to 1.4.1,
and that of ``apb_clk`` is 10 ns. In shift mode both are 10 ns. The budgets
are the same in every release, so the 139 ps by which the 2.0 cycle is
shorter comes out of the block's own share. *Marseillaise-ATU
specification*, section The 900 MHz grade, gives what each port group keeps
at 1.111 ns. Scan data is not timed in functional mode because none moves
with ``scan_en`` low, and in shift mode the functional ports are held steady
by the tester and no scan path reaches them. The hand-off SDCs hold every
exception with its reason.

Scan
----

The block has 20 scan chains, each in one clock domain, with no chain ending
on the first stage of a synchronizer. In shift mode ``scan_en`` is high, both
clocks run at 100 MHz, and every clock gate is open. The table gives the
lengths traced on the routed netlists. A chain marked inverted delivers the
complement of each bit shifted into it. The slice chains are fixed inside
the slice's layout, but the top's four are stitched by placement, so their
lengths and polarity must be taken again from the netlist of any later
build. Since release 1.2 each of the top's chains keeps the flops that it
held in 1.1 and runs through them one clock gate's registers at a time, so
that 193 of its 5,937 links join registers behind different gates (4,627 in
1.1); the order of the flops inside a chain is therefore not that of 1.1.
Release 1.3 keeps release 1.2's chains and order. In release 2.0 both levels
are stitched again on their own placement, by clock gate in the top as in
1.2, so the order of the flops is new in both, while every chain keeps the
length and polarity of the table.

.. list-table::
   :header-rows: 1
   :widths: 22 28 16 16 18

   * - Scan bit
     - Chain
     - Clock
     - Flops
     - Polarity
   * - 2k (k = 0 to 7)
     - first chain of ``u_slice``\ k
     - ``core_clk``
     - 3588
     - same
   * - 2k + 1
     - second chain of ``u_slice``\ k
     - ``core_clk``
     - 3587
     - inverted
   * - 16
     - top
     - ``core_clk``
     - 1898
     - same
   * - 17
     - top
     - ``core_clk``
     - 1898
     - same
   * - 18
     - top
     - ``core_clk``
     - 1897
     - inverted
   * - 19
     - top
     - ``apb_clk``
     - 245
     - inverted

The longest chain takes 3588 shift cycles, about 36 us at 100 MHz. A shift
simulation of the routed netlists has pushed 96 bits through each of the 20
chains, in release 2.0 on top layout r2 with the netlist of slice layout r3.
No test patterns are delivered.

Supplies
--------

The block has one supply pair, VDD and VSS, whose pins are the M9 straps.
The parent feeds them at bump sites on a 50 um pitch for each rail, with the
two rails offset by 25 um. Each site lands on the M9 strap under it, and the
drop analysis takes its sources there.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Rail
     - Bump sites (um from the southwest corner)
     - Sites
     - Average current a site (1.3 to 1.4.1)
   * - VDD
     - x = 27.5 + 50 i (i = 0 to 13), y = 25 + 50 j (j = 0 to 4)
     - 70
     - 6.4 mA
   * - VSS
     - x = 52.5 + 50 i (i = 0 to 12), y = 25 + 50 j (j = 0 to 4)
     - 65
     - 6.9 mA

The bump sites are the same in every release. For releases 1.3 to 1.4.1 the
power check gives 312 mW on the testbench's sustained workload at the typical
corner (run top13-record), which is 446 mA per rail at 0.70 V. A parent that
supplies 0.63 V at the same power should plan for 495 mA. The figure counts
every SRAM about twice (see `Estimates`_), so it is pessimistic. In release
2.0 each slice takes 41.2 mW at 900 MHz, against 38.3 mW at 800 MHz (run
slice-signoff), and its own cells take 3.4147 mW of it against their bound of
3.4475 mW (run g900-slice-s2). The whole 2.0 die takes 335.8 mW on the same
workload (run g900-top-s1), 480 mA per rail at 0.70 V and 533 mA at 0.63 V,
or 6.9 mA a VDD site and 7.4 mA a VSS site on average, and the top's own
cells take 6.5862 mW of it against their bound of 7.02 mW.

The specification's static drop of 3% per rail is shared between the levels,
because their drops add. It gives 1.0% to the slice and 2.0% to the top,
counted from ideal supplies at the bump sites, so by that split the parent's
own drop up to the bumps has no share of it. Measured at 0.70 V, the two
levels of releases 1.3 to 1.4.1 leave the margin below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Rail
     - Top (run top13-record)
     - Slice (run slice-signoff)
     - Sum of the two
     - Left of 3%
   * - VDD
     - 1.45% (10.1 mV)
     - 0.40% (2.8 mV)
     - 1.85%
     - 1.15% (8.1 mV)
   * - VSS
     - 1.69% (11.8 mV)
     - 0.39% (2.7 mV)
     - 2.08%
     - 0.92% (6.4 mV)

The top's drops are those of releases 1.1 and 1.2 to the first decimal
(1.4487% and 1.6879% against 1.4493% and 1.6883% in 1.1), since the grid, the
bump sites and the slices are unchanged and the top's own cells draw
5.94 mW of the 312 mW.

In release 2.0 the slice's drop is 0.47% (3.26 mV) on VDD and 0.55%
(3.86 mV) on VSS, within its 1.0% (run g900-slice-s2), and the top's is
1.56% (10.9 mV) on VDD and 1.82% (12.7 mV) on VSS, within its 2.0% (run
g900-top-s1). The sums are 2.02% and 2.37%, which leaves 0.98% and 0.63% of
the 3%. The top's drop rises with the die's power, from 312 to 335.8 mW.

The sum adds the worst point of each level, which need not lie in the same
place, so the margin left is if anything larger.

Layers and keep-outs
--------------------

The slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
the top's supply mesh. Both the M7 straps and the M8 and M9 mesh extend over
the whole die, so the parent must keep all of its own wires off the block on
M1 to M9 and connect only at the edge pins and the bump sites.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Layer
     - Slices
     - Top
   * - M1, M2
     - cell rails, signals on M2
     - cell rails in the spine, signals on M2
   * - M3 to M6
     - signals, M5 straps, M6 straps that are the slice's supply pins
     - signals, the clock tree on M6, M5 and M6 straps in the spine
   * - M7
     - none
     - signals and the clock trunk, the south pins, a VDD and VSS pair of
       0.544 um straps every 5.824 um
   * - M8
     - none
     - supply mesh, 1.66 um straps every 5.4 um for each rail
   * - M9
     - none
     - supply mesh and supply pins, 2.0 um straps every 7.143 um for each
       rail, one under every bump site

Spare cells
-----------

The top carries 220 spare cells in ten groups of 22 along the spine, for
changes in the metal layers alone. Each group has two-input NAND, NOR, AND
and OR gates, three-input NAND, NOR, AND and OR gates, three AND4, two OR4,
an AO21, an OA21, an AO22 (with an inverter on one select, a 2:1
multiplexer), an XOR2, two inverters, a buffer and a ``DFFHQNx1`` flop, all
``_ASAP7_75t_L``, and one ``TIELOx1`` that ties every input of the group.
The outputs are open. The group holds the 11 gates of ECO 1 with room to
spare. The spares are not in the scan chains, the flop's clock is tied low
with its other inputs until a change connects it, and the layout flow may
neither move nor resize them (they are marked dont-touch). Their names are ``spare_<group>_<cell>_<n>``,
the tie cell ``spare_<group>_tie`` and its net ``spare_<group>_low``.
Release 2.0 carries the same groups, placed again by its own layout next to
the same logic.

.. list-table::
   :header-rows: 1
   :widths: 10 13 13 13 13 38

   * - Group
     - 2.0 centre x (um)
     - 2.0 centre y (um)
     - 1.3 centre x (um)
     - 1.3 centre y (um)
     - Next to
   * - 0
     - 45.7
     - 125.2
     - 43.8
     - 126.2
     - the APB registers (``u_apb_regs``)
   * - 1
     - 62.5
     - 142.1
     - 73.2
     - 142.6
     - the teardown sequencer (``u_teardown``)
   * - 2
     - 132.5
     - 140.3
     - 142.1
     - 137.6
     - the spine's logic
   * - 3
     - 202.6
     - 136.2
     - 210.9
     - 134.3
     - the spine's logic
   * - 4
     - 272.6
     - 136.7
     - 279.7
     - 137.4
     - the spine's logic
   * - 5
     - 342.8
     - 137.9
     - 348.6
     - 136.1
     - the spine's logic
   * - 6
     - 413.2
     - 134.9
     - 417.3
     - 137.3
     - the spine's logic
   * - 7
     - 483.1
     - 140.1
     - 486.3
     - 139.5
     - the spine's logic
   * - 8
     - 553.4
     - 136.5
     - 555.1
     - 136.0
     - the spine's logic
   * - 9
     - 623.3
     - 130.6
     - 624.1
     - 128.2
     - the spine's logic

Neighbouring groups stand at most 70.3 um apart along the spine in release
2.0 and 69 um in 1.3. The centres are the mean places of each group's cells
in the routed layout, of top layout r2 for 2.0 and of run top13-layout (r23)
for 1.3. The 1.3 centres are the same to 0.1 um as in release 1.2; three
spares of group 4 moved by up to 0.16 um. The hand-off's ``spare_cells.txt``
lists every spare with its cell, group, place (lower left corner, um) and
state. It comes from ``make g900-top-spares`` in release 2.0
(``build/top_g900/reports/spare_cells.txt``), from ``make eco2-spares`` in
releases 1.4 and 1.4.1 and from ``make top13-spares`` in 1.3. Its last lines
check that every group has its tie cell and flop, that every free spare's
inputs are on the group's tie net and, in 1.4 and 1.4.1, that no input of a
spare in use is left there. In release 2.0 all 210 spares are free, because
revision 3's change is part of the synthesized logic there.

ECO 2 uses 11 spares in releases 1.4 and 1.4.1, seven of group 0 and four of
group 1, the two groups next to the APB registers. Each used spare keeps its
name, place and ``dont_touch`` mark; its inputs left the tie net and its
output drives a net named ``eco2_*``. The 1.4 list gives each one's function
with its nets.

.. list-table::
   :header-rows: 1
   :widths: 22 8 24 46

   * - Spare
     - Group
     - Output net
     - Function
   * - ``spare_0_AND3x1_0``
     - 0
     - ``eco2_id_address``
     - address bits 2 to 4 clear
   * - ``spare_0_AO21x1_0``
     - 0
     - ``eco2_data_0``
     - read data bit 0: bit 0 of revision 2, or bit 1 on an ``ID`` read
   * - ``spare_0_NOR2x1_0``
     - 0
     - ``eco2_status_bit_pair``
     - address bit 2 and Gray bit 7 set
   * - ``spare_0_AND4x1_0``, ``_1``, ``_2``
     - 0
     - ``eco2_status_address_low``, ``_mid``, ``_high``
     - the other address bits clear, four at a time
   * - ``spare_1_AND4x1_0``, ``_1``
     - 1
     - ``eco2_gray_low``, ``eco2_gray_high``
     - Gray bits 0 to 6 clear, the second with the read qualifier
   * - ``spare_1_AND3x1_0``
     - 1
     - ``eco2_status_read``
     - a ``STATUS`` read with Gray bit 7 set
   * - ``spare_0_AND2x2_0``
     - 0
     - ``eco2_saturated_read``
     - the Gray code reads 8'h80 on a qualified read
   * - ``spare_1_AO21x1_0``
     - 1
     - ``eco2_data_4``
     - read data bit 4: bit 4 of revision 2, or the saturated count on a
       ``STATUS`` read

In 1.4 and 1.4.1 groups 0 and 1 keep 14 and 17 free spares, and groups 2 to
9 all 21 each, flops included.

Masks
-----

This section applies to releases 1.4 and 1.4.1 only. Release 2.0 is a new
layout of both levels rather than a change in the metal layers, so every
mask is new and its hand-off has no ``masks.txt``.

Release 1.4 changes only masks above the base layers, and of those only V1,
M2, V2, M3, V3 and M4, the layers that ECO 2's rerouted nets use on the
routed database (M2 to M4 with their vias). The hand-off's ``masks.txt``
(``make eco2-masks``) compares each drawn layer of the 1.4 GDS with the 1.3
GDS. V0 and M1 and everything from V4 up are unchanged. The new vias down to
the cells' pins land inside the pins' own M1 shapes, so the M1 mask is the
same, although the sign-off command's frozen check, which reads the vias'
records rather than the mask, counts each of them as a change of M1. In
release 1.4.1 the check excepts those 31 nets by name, one via each, and
``make eco2-via-pins`` gives the cell pin under each via from the routed
layout. The cell layers and the slices are those of release 1.3.

Registers
---------

Software reaches the block through seven 32-bit APB3 registers at offsets
0x000 to 0x018, decoded on the whole 12-bit address. Their fields, the access
timing and the commands are given in *Marseillaise-ATU interface*, section
Registers. Each copy of the block needs its own APB select.

Hand-off views
--------------

``make handoff`` collects the views of release 2.0 below in
``build/handoff-2.0/atu_top`` and ``build/handoff-2.0/atu_slice``.
``make handoff-1.4`` collects those of release 1.4.1 (the views of release
1.4 with the 1.4.1 notes) in ``build/handoff``, ``make handoff-1.3``
those of release 1.3 in ``build/handoff-1.3``, ``make handoff-1.2``
those of release 1.2 in ``build/handoff-1.2``, ``make handoff-1.1`` those of
release 1.1 in ``build/handoff-1.1``, and ``make handoff-1.0`` those of release
1.0 in ``build/handoff-1.0``. The parent needs only the folder of the release
it takes, and the slice's views serve a tool that opens the top's hierarchy. Every view is written from the final routed layout. The corners are SS (0.63 V, 100 C), TT
(0.70 V, 25 C) and FF (0.77 V, 0 C).

.. list-table::
   :header-rows: 1
   :widths: 16 30 26 10 18

   * - View
     - Files
     - Corner
     - Mode
     - SDC
   * - GDS
     - ``atu_top.gds`` with the slices merged in, ``atu_slice.gds``
     - all
     - all
     -
   * - Netlist
     - ``atu_top.v`` with the slices as instances, ``atu_slice.v``
     - all
     - all
     -
   * - Parasitics
     - ``atu_top.spef`` for the top's own nets, ``atu_slice.spef``
     - all (the kit has one set of extraction rules)
     - all
     -
   * - SDC
     - ``atu_top.sdc``, ``atu_top_shift.sdc``, ``atu_slice.sdc``
     -
     - functional, shift, functional
     - as used by layout and sign-off, the slice's without
       ``set_driving_cell``
   * - LEF abstract
     - ``atu_top.lef``, ``atu_slice.lef``
     -
     -
     -
   * - Spare cells
     - ``spare_cells.txt`` (releases 1.2 to 2.0)
     -
     -
     -
   * - Masks changed
     - ``masks.txt`` (releases 1.4 and 1.4.1, against 1.3)
     -
     -
     -
   * - Liberty, slow
     - ``atu_top_slow.lib``, ``atu_slice_slow.lib``
     - SS
     - functional
     - the functional SDC without ``set_driving_cell``
   * - Liberty, typical
     - ``atu_top_typ.lib``, ``atu_slice_typ.lib``
     - TT
     - functional
     - the functional SDC without ``set_driving_cell``
   * - Liberty, fast
     - ``atu_top_fast.lib``, ``atu_slice_fast.lib``
     - FF
     - functional
     - the functional SDC without ``set_driving_cell``

Each Liberty view is written in a session of its own with only that corner
loaded, because with several corners loaded every view takes the slow
corner's clock to output. The SDC read there has no ``set_driving_cell``,
which would otherwise be added to every arc. The slice's views keep the
clock's insertion inside the slice in their arcs.

Releases 1.0 to 1.4.1 differ only in the top. Releases 1.1, 1.2 and 1.3 are
revision 2 of the design (``ID`` reads 0x4154_5502, ``STRAY_COUNT`` holds at
255), and releases 1.4 and 1.4.1 are revision 3 (``ID`` reads 0x4154_5503,
``STATUS[4]`` shows the saturated count), the 1.3 top with ECO 2 in its metal
layers; 1.4.1 ships the views of 1.4 with these notes. The top of release 1.1 is the layout of ECO 1, which adds 11 gates to
the 1.0 layout and moves no cell, and the tops of releases 1.2 and 1.3 are
revision 2's synthesis laid out again with the outline, pins, slice places
and supply grid of 1.0; release 1.3 differs from 1.2 in its clock's delay
buffers, its repairs and its cells' thresholds. The slice's views, the SDC
files, the outline and the pins are the same in all five of these releases.
The top's Liberty views differ in their table values, since each is written
from its own layout and extraction, and its LEF abstracts are identical in
all five.
The register changes are given in *Marseillaise-ATU interface*, section
Revisions. A parent moving from 1.2 to 1.3 changes no pin, port budget,
supply or scan chain, but takes the new GDS, netlist, parasitics and
Liberty views of the top. A parent moving from 1.3 to 1.4 takes the top's
new GDS, netlist, parasitics and Liberty views; its masks change only from V1
to M4.

Release 2.0 is revision 3, as 1.4 and 1.4.1 are, and every view of both levels
is new except the LEF abstracts, which are the same bytes as those of 1.x. In
``build/handoff-2.0`` the files ``atu_top.sdc`` and ``atu_top_shift.sdc`` hold
the grade's constraints under the names of 1.x, so a parent can swap the
folder without renaming files, and ``atu_slice.sdc`` is the grade slice's,
again without ``set_driving_cell``. They keep every port budget and exception
of 1.x with ``core_clk`` at 1.111 ns, a period that now also bounds the
crossings between the clocks in both modes and ``core_rst_n`` in functional
mode. A parent moving from 1.4.1 to 2.0 changes no pin, port budget, supply
site, register or scan chain length, but takes every other view of both levels
and supplies ``core_clk`` at 900 MHz.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Folder
     - Revision
     - Top level
   * - ``build/handoff-2.0``
     - 3 (release 2.0)
     - revision 3 synthesized and laid out again at 1.111 ns on the grade's
       slices, with the spare cells of 1.3
   * - ``build/handoff``
     - 3 (release 1.4.1)
     - ECO 2 on the routed 1.3 top, from its spare cells, as in 1.4
   * - ``build/handoff-1.3``
     - 2 (release 1.3)
     - the top laid out again for its own power, with spare cells
   * - ``build/handoff-1.2``
     - 2 (release 1.2)
     - the top laid out again, with spare cells
   * - ``build/handoff-1.1``
     - 2 (release 1.1)
     - ECO 1 on the routed 1.0 top
   * - ``build/handoff-1.0``
     - 1 (release 1.0)
     - the routed 1.0 top

Each folder also holds the notes that went out with its release, kept
unchanged under ``doc/releases`` in the repository, and ``MANIFEST.tsv``,
which lists every file of the folder with its size and SHA-256. The
manifests of a clean build are committed under ``doc/releases``, one for
each release.

In releases 1.0 to 1.4.1 two builds of the same commit gave the same bytes
in every view except the top's GDS. The GDS merge writes the date of the
merge into the header of the library and of each structure, so two copies of
``atu_top.gds`` differ in those date fields and nowhere else (148 records of
each of those releases' two builds, all of them library and structure
headers). The slice's GDS is
written again without dates, so it repeats. A manifest names the commit it
was built from in its header, so its own bytes change with the commit, and it
does not list itself.

The views leave out the following.

- The LEF abstract has no antenna figures and no power view. It blocks M1 to
  M9 over the whole die, and its supply pins are the whole M9 straps only,
  without the stubs where lower straps meet the die's edge.
- The Liberty models describe the functional mode alone, with ``scan_en``
  free as in the layout flow. Shift mode is not modelled, ``scan_en`` has no
  arcs and ``scan_in`` has hold checks only.
- Exceptions given with ``-through`` or ``-to`` cannot be expressed in the
  models. ``scan_out`` therefore keeps its arcs despite its false path, and
  the resets get plain setup checks in place of their bounds from the pin.
- The models hold no input drive, no port delays and no power data. Their
  arcs include the 5% derates, the clock insertion inside the block and the
  routed parasitics.
- The typical model is neither repaired by the layout flow nor judged by
  sign-off, which time only the slow and fast corners.

Estimates
---------

The kit's SRAM views (``fakeram_256x64`` and ``fakeram7_128x64``) exist only
at the typical corner, and every corner uses them. Sign-off therefore derates
their delays by 10% either way instead of 5%, and every slack and Liberty
arc that passes through an SRAM is an estimate.

Power is computed at the typical corner on the testbench's sustained workload,
with activity from a simulation without cell delays, so glitches are left
out. The power check adds the specification's 2.0 mW for every active 256x64
and 1.2 mW for every active 128x64 to each SRAM's own Liberty power, so the
SRAMs count about twice (35.3 of the 38.3 mW of each 1.x slice, and 37.7 of
the 41.2 mW of the 2.0 slice in run g900-slice-s2). The 312 mW of 1.3 to
1.4.1, the 335.8 mW of 2.0 and the currents and drops above rest on it and
are pessimistic estimates.
*Marseillaise-ATU specification*, section Power grid, gives the figures.

The top's slack in sign-off is timed with the slices by their Liberty views.
The project's flat timing check times the whole hierarchy from the routed
netlists and parasitics of both levels, and agrees with the views on the
binding paths (run flat-timing, on the 1.0 top). On the 2.0 top it gives +78.5
ps of setup top to top and +100.6 ps across the boundary at SS func, and +10.1
ps of hold top to top and +16.2 ps across the boundary at FF func (top layout
r2 with the slices of slice layout r3). Inside the slices it gives +55.6 ps of
setup. The slice's own worst paths (+30.8 ps in run g900-slice-s2) run to and
from its pins against the budgets of its constraints, and the flat check times
those paths across the boundary instead. On the 1.3 top it gives +197.6 ps of
setup top to top and +232.2 ps across the boundary at SS func, and +10.3 ps of
hold top to top and +10.6 ps across the boundary at FF func (run top13-layout,
r23).
