Marseillaise-ATU integration notes
==================================

``atu_top`` is delivered as one hard macro of 619.38 x 250.83 um, and the
controller places it twice, once for each x16 port. Both copies are the same
block with the same views. Each needs its own clocks, resets, scan ports and
bump sites. Inside, eight hardened slices (``atu_slice``) of 147.636 x
105.3 um sit in two rows of four, and the top's logic runs in a 40.23 um
spine between the rows, at the height of the west and east ports. What the
block does at its ports and registers is given in *Marseillaise-ATU
interface*. This note gives what the parent needs to place, connect, time,
power and test it.

Release 3.0 is the compact derivative of the block. It is revision 3 of the
design, as releases 1.4, 1.4.1 and 2.0 are (``ID`` reads 0x4154_5503, see
*Marseillaise-ATU interface*, section Revisions), and it runs ``core_clk`` at
800 MHz as releases 1.0 to 1.4.1 do. The function, the memories, the
constraints and the order of the ports along each edge are those of release
1.4.1. The slices start at 65% utilization instead of 52%, which makes the
die 18% smaller than that of 1.4.1, and both levels are synthesized and laid
out again in the smaller outline. *Marseillaise-ATU specification*, section
The compact derivative, derives the sizes.

Both levels are signed off at 1.25 ns on the layouts described here. The
slice is signed off on slice layout r2 (run compact-slice-s1), with
+118.8 ps of setup at SS and +12.4 ps of hold at FF in the sign-off command's
extraction. The top is signed off on top layout r1 with those slices in place
(run compact-top-s1), with +156.7 ps of setup at SS and +9.1 ps of hold at
FF. The project's own checks of the release (``make signoff-checks-3.0``)
passed all 25 steps on the same layouts (run compact-closure).

Unless a run is named, the figures below are those of release 3.0: the
slice's from run compact-slice-s1, and the top's from run compact-top-s1, or
from top layout r1 and the project's own checks on it (run compact-closure),
which read the flow's extraction with the slices of slice layout r2 in
place. Figures of release 1.4.1 are those of its 1.3 layout (run
top13-layout, r23, and its sign-off run top13-record) unless a run is named.

Outline and pins
----------------

The die is 619.380 x 250.830 um (155,359 um2, aspect 2.47), within the goal
of 161,000 um2, and its core is the whole die. The slices stand in four
columns 157.248 um apart, with the south row (``u_slice0`` to ``u_slice3``)
mirrored about X so that its pins face north, and the north row
(``u_slice4`` to ``u_slice7``) in R0 from y = 145.53 um. The spine between them runs from y = 105.30 to 145.53 um.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.4.1
     - Release 3.0
   * - Die
     - 688.824 x 275.130 um (189,516 um2)
     - 619.380 x 250.830 um (155,359 um2)
   * - Slice
     - 164.7 x 117.45 um
     - 147.636 x 105.3 um
   * - Column pitch, channels
     - 174.72 um, 10.02 um
     - 157.248 um, 9.612 um
   * - Spine
     - 40.23 um
     - 40.23 um

Every signal pin sits on the die edge, and the supply pins are the M9 straps
(see `Supplies`_). Positions are measured from the southwest corner on the
routed layout. Along the west and east edges the ports follow the order of
the table from the north side of the spine down, and along the south edge
from the corner eastward, each bus lowest bit first. The LEF abstract gives
the exact place of every bit.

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
     - y 127.932 to 143.532
   * - Response
     - ``rsp_valid``, ``rsp_ready``, ``rsp_fault``, ``rsp_tag``,
       ``rsp_addr``
     - west
     - M4
     - y 113.772 to 127.692
   * - Walk read request
     - ``walk_flush``, ``walk_req_valid``, ``walk_req_ready``,
       ``walk_req_tag``, ``walk_req_addr``
     - east
     - M4
     - y 130.572 to 143.532
   * - Walk read response
     - ``walk_rsp_valid``, ``walk_rsp_err``, ``walk_rsp_tag``,
       ``walk_rsp_data``
     - east
     - M4
     - y 112.812 to 130.332
   * - Clocks and resets
     - ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n``
     - south
     - M7
     - x 0.976 to 2.128
   * - APB3
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``,
       ``apb_pslverr``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``
     - south
     - M7
     - x 2.512 to 46.096
   * - Scan
     - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - south
     - M7
     - x 46.480 to 66.640

The west and east pins are 0.084 x 0.024 um on a 0.24 um pitch, except that
every ninth east pin from ``walk_req_tag[1]`` down sits 0.048 um above its
step (14 pins). They are placed from 2 um below the north row downward, so
all of them lie within the spine, and the lowest (``walk_rsp_data[63]``) is
7.5 um above the south row. The south pins are 0.032 x 0.070 um on a
0.384 um pitch, which steps over the M7 supply straps. They sit under the
southwest slice and reach the spine over it on M7. In all there are 380
signal pins. Their order is that of release 1.4.1, but every pin has moved
with the outline. The west and east columns are about 12.1 um lower, and the
south pins have moved by up to 1 um along the edge, since the M7 straps that
they step over have moved.

Clocks
------

``core_clk`` enters at the southwest corner (x = 0.976 um) and drives an
H-tree along the spine that feeds the eight slices and the top's registers.
``apb_clk`` enters beside it (x = 1.744 um) and serves only the APB registers
and the synchronizers at the spine's west end. The two clocks are
asynchronous. In functional mode the parent supplies ``core_clk`` at 800 MHz
(1.25 ns) and ``apb_clk`` at 100 MHz, as for releases 1.0 to 1.4.1. In scan
shift both run at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 45 19 19 17

   * - ``core_clk`` at SS with 5% derates
     - Release 3.0
     - Release 1.4.1
     - Limit
   * - Insertion from the pin to the slice registers (flat)
     - 478.4 ps
     - 503.3 ps
     - 595 ps
   * - Pin to the slice clock pins, derated (before derate)
     - 282.5 (269.0) ps
     - 307.8 (293.2) ps
     - 330 ps before derate
   * - Skew across the registers of all slices
     - 37.6 ps
     - 36.5 ps
     - 100 ps
   * - of which the spread of the slice clock pins
     - 4.7 ps
     - 6.0 ps
     -
   * - and the spread inside one slice
     - 32.9 ps
     - 30.4 ps
     -
   * - Mean arrival at the 329 port registers
     - 475.1 ps
     - 499.0 ps
     -
   * - Port registers from their mean
     - 6.9 ps
     - 7.1 ps
     - 25 ps
   * - Spread of arrival over the top's registers
     - 24.1 ps
     - 24.7 ps
     - 35 ps
   * - The same on ``apb_clk``
     - 17.5 ps
     - 30.7 ps
     - 50 ps

The insertion, the skew and both port register rows come from the project's
clock report, which times the routed top with every slice's routed netlist
and parasitics, and the split of the skew from its breakdown by slice
(``make clock-skew-3.0``), which reads the same files and gives the same
insertion and skew. The insertion to the slice clock pins comes from the
flow's routed timing report, and the last two rows from the project's
register skew script on the top alone. All of them read the flow's
extraction. The 3.0 figures are those of top layout r1 with the slices of
slice layout r2 (run compact-closure), and the 1.4.1 figures those of run
top13-layout and of ``make clock-skew-1.3`` (run clock-skew-slices).

The sign-off run compact-top-s1 measured the mean arrival at the 329
``core_clk`` port registers as 455.3 ps at SS, 356.9 ps at TT and 303.4 ps
at FF, and at the 81 ``apb_clk`` port registers as 180.0 ps at SS. The
``core_clk`` port registers lay within 21.5 ps of their mean at the worst
corner (FF), against the command's bar of 5% of the period, 62.5 ps. The
flow's extraction puts that mean at 475.1 ps at SS and 314.3 ps at FF, with
every port register within 6.9 ps and 8.9 ps of it.

The top's clock gates sit at the centre of their registers, and each gate's
tree is padded with delay buffers until its registers' mean arrival is
within 15 ps of the latest gate's, with the buffers of the mostly closed
gates behind the gate, as in release 1.3. On the compact top the slices'
registers see the clock at 458.0 to 463.4 ps on average in each instance,
and the means of the top's 106 gate groups run from 468.9 to 485.9 ps (SS,
flow extraction). Paths from the top into the slices therefore lose up to
about 28 ps of setup margin against a top clocked with the slices, and paths
the other way gain it. The flat timing check gives the slack of the paths
between the levels (see `Estimates`_).

Resets
------

Both resets are active low and synchronous to their own clock, and both
clocks must run while either is asserted. Each enters a two-flop reset
pipeline at the southwest corner, so the timing only bounds the path from
the pin to that pipeline and checks no hold. What each reset clears, when it
takes effect and how the ports behave after it are given in
*Marseillaise-ATU interface*, section Reset and initialisation. The resets
are those of release 1.4.1.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - Reset
     - Minimum length
     - Bound from the pin (functional, shift)
     - After it rises
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - 1250 ps, 10 ns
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
They are those of release 1.4.1. A budget counts from the mean clock arrival
at the block's port registers, not from the clock pin. At SS that mean is
455 ps (sign-off) to 475 ps (flow) after the clock pin in release 3.0, and
about 500 ps in 1.4.1 (see `Clocks`_). The parent should therefore clock the
registers that talk to these ports with about the same insertion, or move
the budgets by the difference. Both SDCs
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
``core_clk`` is 1250 ps and that of ``apb_clk`` 10 ns. In shift mode both are
10 ns. Scan data is not timed in functional mode because none moves with
``scan_en`` low, and in shift mode the functional ports are held steady by
the tester and no scan path reaches them. The hand-off SDCs hold every
exception with its reason.

Inside the block the compact die shortens the spine crossing to the far
column by 52 to 61 um, to about 600 ps derated against 660 ps in 1.4.1. The
slices keep their 1.4.1 budgets of 800 ps in and 900 ps out, and the 60 ps
on each side is margin inside the block. Nothing of this reaches the
parent's budgets.

Scan
----

The block has 20 scan chains, each in one clock domain, with no chain ending
on the first stage of a synchronizer. In shift mode ``scan_en`` is high, both
clocks run at 100 MHz, and every clock gate is open. Both levels are stitched
again on their own placement, by clock gate in the top as in release 1.3, so
the order of the flops is new in both. Every chain keeps the length and
polarity of release 1.4.1, which the table gives as traced on the routed
netlists of release 3.0. A chain marked inverted delivers the complement of
each bit shifted into it. The slice chains are fixed inside the slice's
layout, but the top's four are stitched by placement, so their lengths and
polarity must be taken again from the netlist of any later build.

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
simulation of the routed netlists of top layout r1 and slice layout r2 has
pushed 96 bits through each of the 20 chains (run compact-closure). The
project's scan enable check finds ``scan_en`` reaching all 64,337 scan
enable pins (63,338 scan flops and 999 clock gates) within 1,795.1 ps at SS,
against the 9,959 ps that the shift period leaves. No test patterns are
delivered.

Supplies
--------

The block has one supply pair, VDD and VSS, whose pins are the M9 straps.
The parent feeds them at bump sites on a pitch of about 50 um for each rail,
with the VSS sites 25 um east of the VDD sites. Each site lands on the M9
strap under it, and the drop analysis takes its sources there. The sites are
new in release 3.0, since the die is smaller. The map is generated from the
routed top, and the sign-off configuration of the top holds it.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Rail
     - Bump sites (um from the southwest corner)
     - Sites
     - Average current a site
   * - VDD
     - x = 20.357 + 50.001 i (i = 0 to 11), y = 25.415 + 50 j (j = 0 to 4)
     - 60
     - 7.4 mA
   * - VSS
     - x = 45.358 + 50.001 i (i = 0 to 11), y = 25.415 + 50 j (j = 0 to 4)
     - 60
     - 7.4 mA

The column pitch of 50.001 um is seven pitches of the M9 straps. The
outermost sites lie 20.4 um from the west edge and 24.0 um from the east
edge. Release 1.4.1 had 70 VDD and 65 VSS sites on its larger die.

Each compact slice takes 38.3 mW on the testbench's sustained workload at
the typical corner, as the 1.x slice does, and its own cells take 2.9776 mW
of it against their bound of 3.0644 mW (run compact-slice-s1). The whole die
takes 312.1 mW (run compact-top-s1), which is 446 mA per rail at 0.70 V, or
7.4 mA a site on average. A parent that supplies 0.63 V at the same power
should plan for 495 mA. The top's own cells take 5.573 mW of it against
their bound of 6.00 mW. Release 1.4.1 took 312 mW on the same workload (run
top13-record), spread over more sites (6.4 mA a VDD site and 6.9 mA a VSS
site). The figure counts every SRAM about twice (see `Estimates`_), so it is
pessimistic.

The specification's static drop of 3% per rail is shared between the levels,
because their drops add. It gives 1.0% to the slice and 2.0% to the top,
counted from ideal supplies at the bump sites, so by that split the parent's
own drop up to the bumps has no share of it. Measured at 0.70 V, the two
levels of release 3.0 leave the margin below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Rail
     - Top (run compact-top-s1)
     - Slice (run compact-slice-s1)
     - Sum of the two
     - Left of 3%
   * - VDD
     - 1.56% (10.9 mV)
     - 0.43% (3.0 mV)
     - 1.99%
     - 1.01% (7.1 mV)
   * - VSS
     - 1.72% (12.1 mV)
     - 0.46% (3.2 mV)
     - 2.18%
     - 0.82% (5.7 mV)

Both levels are within their shares. The sum adds the worst point of each
level, which need not lie in the same place, so the margin left is if
anything larger. The top's worst points lie in ``u_slice7`` on VDD and in
``u_slice0`` on VSS, and the slice's at a leaf buffer of its clock tree.
Before layout the top's drop had been estimated at about 1.69% on VDD and
1.83% on VSS. In release 1.4.1 the sums were 1.85% and 2.08%, with more
sites on the larger die.

Layers and keep-outs
--------------------

The slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
the top's supply mesh. Both the M7 straps and the M8 and M9 mesh extend over
the whole die, so the parent must keep all of its own wires off the block on
M1 to M9 and connect only at the edge pins and the bump sites. The layers are
used as in release 1.4.1, with the same strap widths and pitches, but the
straps are placed again for the new outline.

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
     - signals and the clock trunk, the south pins, a VSS and VDD pair of
       0.544 um straps 0.096 um apart every 5.824 um (centres at 3.34 and
       3.98 um for the first pair), one pair over the middle of each slice
   * - M8
     - none
     - supply mesh, 1.66 um straps every 5.4 um for each rail
   * - M9
     - none
     - supply mesh and supply pins, 2.0 um straps every 7.143 um for each
       rail, one under every bump site

The column pitch of 157.248 um is 27 pitches of the M7 straps, so the pair
nearest each slice's middle falls at the same place in every column, its
centre 0.27 um west of the middle.

Spare cells
-----------

The top carries 220 spare cells in ten groups of 22 along the spine, for
changes in the metal layers alone. Each group has two-input NAND, NOR, AND
and OR gates, three-input NAND, NOR, AND and OR gates, three AND4, two OR4,
an AO21, an OA21, an AO22 (with an inverter on one select, a 2:1
multiplexer), an XOR2, two inverters, a buffer and a ``DFFHQNx1`` flop, all
``_ASAP7_75t_L``, and one ``TIELOx1`` that ties every input of the group.
The outputs are open. The spares are not in the scan chains, the flop's
clock is tied low with its other inputs until a change connects it, and the
layout flow may neither move nor resize them (they are marked dont-touch).
Their names are ``spare_<group>_<cell>_<n>``, the tie cell
``spare_<group>_tie`` and its net ``spare_<group>_low``. The groups and
their cells are those of release 1.4.1, placed again by the compact layout
next to the same logic.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Group
     - Centre x (um)
     - Centre y (um)
     - Next to
   * - 0
     - 45.4
     - 113.8
     - the APB registers (``u_apb_regs``)
   * - 1
     - 65.2
     - 132.5
     - the teardown sequencer (``u_teardown``)
   * - 2
     - 126.7
     - 127.9
     - the spine's logic
   * - 3
     - 188.3
     - 120.3
     - the spine's logic
   * - 4
     - 249.9
     - 125.5
     - the spine's logic
   * - 5
     - 311.8
     - 123.6
     - the spine's logic
   * - 6
     - 373.1
     - 124.9
     - the spine's logic
   * - 7
     - 434.9
     - 128.1
     - the spine's logic
   * - 8
     - 496.4
     - 124.9
     - the spine's logic
   * - 9
     - 558.1
     - 126.3
     - the spine's logic

The centres are the mean places of each group's cells in the routed layout.
Neighbouring groups stand at most 61.9 um apart along the spine (69 um in
1.4.1). The hand-off's ``spare_cells.txt`` (``make compact-top-spares``,
``build/top_compact/reports/spare_cells.txt``) lists every spare with its
cell, group, place (lower left corner, um) and state. Its last lines check
that every group has its tie cell and flop and that every free spare's inputs
are on the group's tie net. All 210 spares are free, because revision 3's
change (ECO 2 in release 1.4) is part of the synthesized logic here.

Masks
-----

Release 3.0 is a new layout of both levels in a new outline, so every mask is
new and its hand-off has no ``masks.txt``. Nothing of the masks of release
1.4.1 or 2.0 can be reused.

Registers
---------

Software reaches the block through seven 32-bit APB3 registers at offsets
0x000 to 0x018, decoded on the whole 12-bit address, as in release 1.4.1.
Their fields, the access timing and the commands are given in
*Marseillaise-ATU interface*, section Registers. Each copy of the block
needs its own APB select.

Hand-off views
--------------

``make handoff-3.0`` collects the views of release 3.0 in
``build/handoff-3.0/atu_top`` and ``build/handoff-3.0/atu_slice``, with this
note, the note on the macro placement per way and ``MANIFEST.tsv`` beside
them. The parent needs only this folder, and the slice's views serve a tool
that opens the top's hierarchy. Every view is written from the final routed
layout. The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C).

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
     - ``spare_cells.txt``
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

The three SDC files are the constraints of release 1.4.1 as they are, with
``core_clk`` at 1.25 ns, so a parent that swaps the folder for that of 1.4.1
renames no file and changes no budget. Every other view of both levels is
new, the LEF abstracts included, since the outline and the pins have moved.
A parent moving from 1.4.1 to 3.0 keeps its clocks, port budgets, resets,
registers and scan chain lengths, but takes the new outline, pin places, bump
sites and every view.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Folder
     - Revision
     - Top level
   * - ``build/handoff-3.0``
     - 3 (release 3.0)
     - revision 3 synthesized and laid out again at 1.25 ns in the compact
       outline, on the compact slices
   * - ``build/handoff-2.0``
     - 3 (release 2.0)
     - revision 3 laid out again at 1.111 ns in the outline of 1.x
   * - ``build/handoff``
     - 3 (release 1.4.1)
     - ECO 2 on the routed 1.3 top, in the outline of 1.x

``MANIFEST.tsv`` lists every file of the folder with its size and SHA-256.
It names the commit it was built from in its header, so its own bytes change
with the commit, and it does not list itself. The GDS merge writes its date into the headers of the top's GDS, so
two copies of ``atu_top.gds`` differ in those fields. The slice's GDS is
written again without dates. Two builds of release 3.0 have not been
compared.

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

Power is computed at the typical corner on the testbench's sustained
workload, with activity from a simulation without cell delays, so glitches
are left out. The power check adds the specification's 2.0 mW for every
active 256x64 and 1.2 mW for every active 128x64 to each SRAM's own Liberty
power, so the SRAMs count about twice (35.3 of the 38.3 mW of each compact
slice in run compact-slice-s1). The 312.1 mW of the whole die in run
compact-top-s1 (306.5 mW of it in the eight slices) and the currents and
drops above rest on it and are pessimistic estimates. *Marseillaise-ATU
specification*, section Power grid, gives the figures.

The top's slack in sign-off is timed with the slices by their Liberty views.
The project's flat timing check times the whole hierarchy from the routed
netlists and parasitics of both levels. On top layout r1 with the slices of
slice layout r2 it gives +150.7 ps of setup top to top, +212.1 ps across the
boundary and +101.0 ps inside the slices at SS func, and +10.2 ps of hold top
to top, +13.7 ps across the boundary and +14.1 ps inside the slices at FF
func (run compact-closure). The slice's own worst paths (+118.8 ps in run
compact-slice-s1) run to and from its pins against the budgets of its
constraints, and the flat check times those paths across the boundary
instead. The distances from the read-data pins of the way macros to the
compare logic, and the slack of that read, have not been measured on the
compact slice for these notes.
