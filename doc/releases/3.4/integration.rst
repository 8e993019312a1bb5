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

Release 3.4 is release 3.3 with the top's dispatch mended. ``ID`` still reads
0x4154_5503 (see *Marseillaise-ATU interface*, section Revisions), and
``core_clk`` runs at 800 MHz. The top now sends a command (``TEARDOWN`` or
``CTX_WRITE``) to each slice in the first cycle in which that slice has an
input-queue credit, drives a kind of its own to each slice, and holds only
the requests to slices that have not yet taken the command. The top of
release 3.3 sent a command only in a cycle in which all eight slices had a
credit, and held every request until then. While one tenant's misses filled
one slice's input queue, a teardown of another tenant or a context write
therefore held every tenant in every slice until those walks ended. In the
testbench another tenant waited 7,329 cycles behind such a teardown and 7,281
cycles behind such a context write, against the bound of one read latency and
100 cycles (400 cycles in the testbench). On the RTL of release 3.4 it waits 5
and 1 cycles (run r34-dispatch-command, and *Marseillaise-ATU design review*,
DR-49).

A parent that moves from release 3.3 to 3.4 changes nothing at the ports.
The ports, pins, outline, slice places, bump sites, registers, clocks, resets
and port budgets are those of release 3.3, and the top's LEF abstract is byte
for byte the same. Every other view of the top is written again from its new
layout and must be taken again, the SDCs among them for their new reference
pins. The test program must also take the lengths of the top's scan chains
again, and the polarity of one of them (see `Scan`_). The slice's views are
byte for byte those of release 3.3.

The rest of the behaviour is that of release 3.3. Until the first slice takes
a command, and in every cycle that sends it, the top drives the command's
tenant on the slice bus and its kind to each slice still waiting, with
``in_valid`` only where it is sent. A slice takes a teardown there (kind 2)
as its notice with or without ``in_valid``, so a tenant under teardown whose
requests fill a slice's queues does not hold that slice for its whole walks
(DR-48). A teardown or context write still waits for the walks of a tenant
whose misses fill a slice's input queue, because the command enters that
queue behind them, but only that slice's requests wait with it. A walker
response that has waited eight cycles for the slice's output register holds
the slice's input queue for one cycle, so behind a stream of requests to one
slice in every cycle its miss responses leave one every ten cycles, and the
slice takes nine requests in ten cycles while any wait. Commands leave the
input queue without a response credit or a free miss-queue slot.
*Marseillaise-ATU interface*, sections Latency and throughput and Commands,
gives what is seen at the ports. Hits spread over the slices keep their
latency of seven cycles and the rate of one request per cycle (runs
r34-slice-full and r34-top-full).

The slice of release 3.4 is that of release 3.3, with the same netlist, layout
and views. Its RTL differs from that of 3.3 by one comment, and equivalence
proves the placed 3.3 slice equal to the 3.4 slice RTL (``make
r34-slice-equivalence``). By sign-off's count the slice has 26,905 cells at
synthesis, and the synthesis report counts 26,914. The top is synthesized
again from the changed sources, with 11,402 cells by sign-off's count (11,295
in release 3.3) and 11,410 in the synthesis report. It is laid out with the
settings of release 3.1, in the outline of release 3.0 with its pins, macro
and slice places and bump sites, with one change. Placement starts from the
6,048 registers and clock gates that the 3.2 top also has, at their places in
the 3.2 layout, holds them through global placement and then releases them for
resizing and detailed placement (``flow/top_34``). A first layout without that
step drew 5.6828 mW of own power, most of the excess in the clock trees below
the gates (run r34-top-power), against the goal of at most 5.5730 mW. With it
the top draws 5.5608 mW (runs r34-top-power-b and r34-top-full). The ECO top
of release 3.3 is not part of release 3.4. The hand-off SDCs are written as in
releases 3.2 and 3.3. Each names the reference of its port budgets as a
register clock pin, so a parent flow reads them without the sign-off
installation (see `Port budgets`_).

Both levels are timed at 1.25 ns. The slice's sign-off run r34-slice-full
gives +89.2 ps of setup at SS and +10.0 ps of hold at FF, and the same slack,
clock, power and drop figures as release 3.3. It passed 29 checks, with five
not applicable, the gate-level simulation among them with all 24 of its runs,
and signs off the slice.

The top's run with those slices in place (r34-top-full) gives +69.7 ps of
setup at SS and +8.4 ps of hold at FF, and its goals check finds the top's own
power at 5.5608 mW, within its goal (see `Supplies`_). Its levels check reads
the report of run r34-slice-full, which says PASS. The frozen checks of both
runs find the ports, pins, pin order and outline of release 3.0 unchanged.
The run passed 30 checks, with three not applicable, and failed one, the check
of the planted fault. Its patch put the fault (``STATUS[4]`` held at 0, as in
revision 2) into the copy of release 3.3's RTL, which the 3.4 testbench does
not read, so no test could fail. The configuration now plants it in 3.4's
copy, and that check alone, run again (r34-top-faults), passed: the
testbench failed on the fault as it must.

The clean release run of 3.3 (release-3.3) signed off the slice that
release 3.4 keeps at the release bars, and failed the top on its own-power
goal alone (5.6172 mW), so the top of release 3.3 was never signed off. The
3.4 top replaces it. The runs of release 3.4 are runs of the working build,
and no clean release run of 3.4 has been made.

The twelve teardown tests of releases 3.2 to 3.4 run on the top's testbench
as a check of the project's own (``make check-teardown-tests-3.4``), because
sign-off's design check allows at most twelve runs of the testbench and
sign-off counts further runs only towards coverage and mutants. All twelve
pass on the RTL of release 3.4. One of them
(``+test=teardown_sweep_share``) holds a teardown's sweep to one cycle in
eight of a slice that another tenant's hits keep busy, and fails on a sweep
that forces a slot in every cycle in which it is not granted (``make
check-sweep-share-bad``). On the RTL of release 3.3 the two tests of a
command behind another tenant's full input queue
(``+test=teardown_other_input_full`` and
``+test=context_write_other_input_full``) fail, and the three controls pass
(``+test=teardown_other_input_full_35``, which leaves one input-queue slot
free, and the two tests of release 3.3's own fault), as they must (``make
check-teardown-tests-3.3-bad``, run r34-closure).

The project's own checks ran on both layouts as 37 steps of ``make
signoff-checks-3.4`` (run r34-closure). 34 passed. Three ran before their
inputs were there: the checks of each level's drop against its share, which
need the reports of runs r34-slice-full and r34-top-full, and ``make
correlation-top-3.4``, which needs run r34-top-full's parasitics. All three
passed when run again once those runs had reported. ``make
correlation-slice-3.4`` passed at all 3,176 ends of the slice and ``make
correlation-top-3.4`` at all 1,305 ends of the top, and at every end the
flow's parasitics read the same slack as sign-off's.

Unless a run is named, the figures below are those of release 3.4: the
slice's from run r34-slice-full, the top's from run r34-top-full, and the rest
from the 3.4 layouts and the project's own checks on them (run r34-closure).
As in releases 3.1 to 3.3, the flow and those checks read the same parasitics
as sign-off, since the SPEF of each level's final layout equals the one that
sign-off extracted from it, apart from its date line. Figures of release 3.3
are those of its notes (runs r33-slice-full, r33-top-full and r33-closure).

Outline and pins
----------------

The outline and the places of the slices are those of releases 3.0 to 3.3.
The die is 619.380 x 250.830 um (155,359.0854 um2), and its core is the whole
die. The slices stand in four columns 157.248 um apart, with channels of
9.612 um between them, the south row (``u_slice0`` to ``u_slice3``) mirrored
about X so that its pins face north, and the north row (``u_slice4`` to
``u_slice7``) in R0 from y = 145.53 um. The spine between them runs from
y = 105.30 to 145.53 um.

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
0.384 um pitch, placed eastward from x = 1.0 um and stepped over the M7
supply straps of release 3.0. They sit under the southwest slice and reach
the spine over it on M7. In all there are 380 signal pins.

Every signal pin has the place, shape and layer that it has in releases 3.0
to 3.3, which the frozen check of run r34-top-full confirms, so a parent that
has routed to the pins of release 3.0 changes nothing. The project's pin check
finds all 254 fabric and walk pins within the spine's height, the nearest to
its edge (``req_valid``) 1.986 um inside. The M7 straps are those of releases
3.1 to 3.3, further east than 3.0's (see `Layers and keep-outs`_). The south
pins are still placed against 3.0's straps, and every one of them keeps at
least 0.152 um from those of 3.1 to 3.4.

Clocks
------

``core_clk`` enters at the southwest corner (x = 0.976 um) and drives an
H-tree along the spine that feeds the eight slices and the top's registers.
``apb_clk`` enters beside it (x = 1.744 um) and serves only the APB registers
and the synchronizers at the spine's west end. The two clocks are
asynchronous. In functional mode the parent supplies ``core_clk`` at 800 MHz
(1.25 ns) and ``apb_clk`` at 100 MHz, as for every earlier release. In scan
shift both run at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 45 19 19 17

   * - ``core_clk`` at SS with 5% derates
     - Release 3.3
     - Release 3.4
     - Limit
   * - Insertion from the pin to the slice registers (flat)
     - 497.8 ps
     - 508.3 ps
     - 595 ps
   * - Pin to the slice clock pins, derated (before derate)
     - 295.7 (281.7) ps
     - 306.2 (291.6) ps
     - 330 ps before derate
   * - Skew across the registers of all slices
     - 42.7 ps
     - 48.7 ps
     - 100 ps
   * - Spread of arrival at the eight slice clock pins
     - 6.6 ps
     - 12.5 ps
     -
   * - Mean arrival at the 329 port registers
     - 492.2 ps
     - 499.4 ps
     -
   * - Port registers from their mean
     - 10.4 ps
     - 9.1 ps
     - 25 ps
   * - Spread of arrival over the top's registers
     - 24.2 ps
     - 25.2 ps
     - 35 ps
   * - The same on ``apb_clk``
     - 17.3 ps
     - 25.5 ps
     - 50 ps

The insertion, the skew and both port register rows come from the project's
clock report, which times the routed top with every slice's routed netlist
and parasitics. The rows on the slice clock pins come from the flow's routed
timing report, and the last two rows from the project's register skew script
on the top alone. All of them read sign-off's extraction. The 3.4 top's tree
reaches the slice clock pins and the slice registers 10.5 ps later than that
of 3.3, still 86.7 ps inside the limit. The split of the skew into its part
between slices and its part inside one slice has not been made for 3.4.

The slice's own insertion at SS is 184.9 ps at sign-off and its skew 31.2 ps,
as in release 3.3 (run r34-slice-full). Its Liberty views carry that
insertion in their arcs.

The sign-off run r34-top-full measured the mean arrival of ``core_clk`` at the
top's registers as 470.9 ps at SS, 368.2 ps at TT and 312.4 ps at FF, and that
of ``apb_clk`` as 189.9 ps at SS. The 329 ``core_clk`` port registers lay
within 12.9 ps of that mean at the worst corner (FF), against the command's
bar of 5% of the period, 62.5 ps. The command's own skew figure for the top is
24.5 ps (23.0 ps in release 3.3), within its goal of 50 ps. The flow's routed
timing report puts the mean over the same registers at 503.4 ps at SS, and
that over the port registers at 499.4 ps at SS and 335.0 ps at FF, with every
port register within 9.1 ps and 10.5 ps of it. Both read the same
parasitics, and the difference between the two has not been traced for these
notes.

The top's clock gates sit at the centre of their registers, and each gate's
tree is padded with delay buffers of about 12 ps toward a window 15 ps wide
below the latest gate's mean arrival, with the buffers of the mostly closed
gates behind the gate, as in release 3.0. On the 3.4 top the means of the 107
gate groups run from 493.1 to 513.7 ps (SS), by the register skew script.
Where the top's registers see the clock later than the slices' registers,
paths from the top into the slices lose setup margin against a top clocked
with the slices, and paths the other way gain it. The flat timing check gives
the slack of the paths between the levels (see `Estimates`_).

Resets
------

The resets are those of release 3.0. Both are active low and synchronous to
their own clock, and both clocks must run while either is asserted. Each
enters a two-flop reset pipeline at the southwest corner, so the timing only
bounds the path from the pin to that pipeline and checks no hold. What each
reset clears, when it takes effect and how the ports behave after it are
given in *Marseillaise-ATU interface*, section Reset and initialisation.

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
They are those of releases 1.4.1 to 3.3. A budget counts from the mean arrival
of its clock at the block's registers, not from the clock pin. The hand-off
SDCs name that reference as one register clock pin (``-reference_pin``), the
one nearest the mean at every corner in sign-off's sessions of the final 3.4
layout, and give the means in a comment above it. They source no file of the
sign-off installation and read no environment variable, so a parent flow
reads them as they are. The functional and shift SDC of a level name the same
pins.

.. list-table::
   :header-rows: 1
   :widths: 11 11 40 24 14

   * - Level
     - Clock
     - Reference pin
     - Mean arrival at SS, TT, FF
     - Pin from the mean
   * - ``atu_top``
     - ``core_clk``
     - ``u_teardown.g_group[8].bits[0]$_SDFFE_PP0P_/CLK``
     - 470.92, 368.21, 312.43 ps
     - 0.18 ps at most
   * - ``atu_top``
     - ``apb_clk``
     - ``u_apb_regs.s2_root[28]$_SDFF_PP0_/CLK``
     - 189.86, 139.16, 111.07 ps
     - 1.78 ps at most
   * - ``atu_slice``
     - ``core_clk``
     - ``u_lookup.e3_page[0]$_DFF_P_/CLK``
     - 184.94, 138.14, 113.10 ps
     - 0.10 ps at most

At SS the top's ``core_clk`` reference lies 470.9 ps after the clock pin,
against 460.3 ps in release 3.3 (see `Clocks`_). The slice's reference pin and
means are those of release 3.3. The parent should
therefore clock the registers that talk to these ports with about the same
insertion, or move the budgets by the difference. The block assumes a
``BUFx4_ASAP7_75t_L`` driving each input and 4 fF on each output, 40 ps of
setup and 8 ps of hold uncertainty, and 5% OCV derates.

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
exception with its reason. Inside the block the slices keep their budgets of
800 ps in and 900 ps out, as in releases 3.1 to 3.3, and nothing of these
reaches the parent's budgets.

Scan
----

The block has 20 scan chains, each in one clock domain, with no chain ending
on the first stage of a synchronizer. In shift mode ``scan_en`` is high, both
clocks run at 100 MHz, and every clock gate is open. The slice is that of
release 3.3, with 7,189 flops, and its two chains keep their order, lengths
and polarity. The top is placed again and stitched on its own placement, so
its chains differ from those of release 3.3. It has 5,945 scan flops where the
3.3 top had 5,938, its three ``core_clk`` chains hold 1,900 flops each (1,898,
1,898 and 1,897 in release 3.3), and the chain on scan bit 18 no longer
inverts. The table gives every chain as traced on the routed netlists of
release 3.4. A chain marked inverted delivers the complement of each bit
shifted into it. The slice chains are fixed inside the slice's layout, but the
top's four are stitched by placement, so their lengths and polarity must be
taken again from the netlist of any later build.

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
     - 3595
     - inverted
   * - 2k + 1
     - second chain of ``u_slice``\ k
     - ``core_clk``
     - 3594
     - same
   * - 16
     - top
     - ``core_clk``
     - 1900
     - same
   * - 17
     - top
     - ``core_clk``
     - 1900
     - same
   * - 18
     - top
     - ``core_clk``
     - 1900
     - same
   * - 19
     - top
     - ``apb_clk``
     - 245
     - inverted

The longest chain takes 3595 shift cycles, about 36 us at 100 MHz. A shift
simulation of the routed netlists of both 3.4 levels has pushed 96 bits
through each of the 20 chains (run r34-closure). The project's scan enable
check times both levels flat and launches ``scan_en`` from the register clock
pin nearest the mean arrival of ``core_clk`` in that session (458.8 ps at SS),
with propagated clocks and the shift mode's 40 ps of uncertainty. It finds
``scan_en`` reaching all 64,457 scan enable pins (63,457 scan flops and 1,000
clock gates) within 1,838.0 ps of that launch. The latest pin is the scan
enable of a flop in the response merge's queues
(``u_response_merge.g_queue[1].u_queue.g_slot[3].word[47]``). The tightest
is that of a clock gate in the same queues
(``u_response_merge.g_queue[6].u_queue.g_slot[0].u_gate.u_icg``), reached
after 1,824.3 ps with 7,945.3 ps of slack against its limit of 9,769.6 ps. No
test patterns are delivered.

Supplies
--------

The block has one supply pair, VDD and VSS, whose pins are the M9 straps.
The parent feeds them at bump sites on a pitch of about 50 um for each rail,
with the VSS sites 25 um east of the VDD sites. Each site lands on the M9
strap under it, and the drop analysis takes its sources there. The sites are
those of release 3.0, and the map generated from the routed 3.4 top equals
the one that the sign-off configuration holds.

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
edge.

Power is given at the typical corner on the testbench's sustained workload.
The whole die takes 311.3 mW (run r34-top-full), which is 445 mA per rail at
0.70 V, or 7.4 mA a site on average, as in release 3.3. A parent that supplies
0.63 V at the same power should plan for 494 mA.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Power at TT on the workload
     - Release 3.3
     - Release 3.4
     - Goal of 3.4
   * - One slice
     - 38.21 mW
     - 38.21 mW
     -
   * - Its own cells
     - 2.8760 mW
     - 2.8760 mW
     - 2.9185 mW at most
   * - of which the clock network
     - 0.8871 mW
     - 0.8871 mW
     -
   * - of which the registers
     - 1.3523 mW
     - 1.3523 mW
     -
   * - of which the logic
     - 0.6366 mW
     - 0.6366 mW
     -
   * - The top's own cells
     - 5.6172 mW
     - 5.5608 mW
     - 5.5730 mW at most
   * - of which the clock network
     - 1.9617 mW
     - 1.9428 mW
     -
   * - of which the registers
     - 1.6701 mW
     - 1.6730 mW
     -
   * - of which the logic
     - 1.9854 mW
     - 1.9450 mW
     -
   * - Whole die
     - 311.3 mW
     - 311.3 mW
     -

The goals are those of release 3.1. The slice's is the own power of the 1.x
slice, and the top's that of release 3.0. The slice's figures are those of
release 3.3. The top's own cells take 0.0564 mW less than in release 3.3,
0.0404 mW less in the logic and 0.0189 mW less in the clock network, with
0.0029 mW more in the registers. That leaves them 0.0122 mW (0.2%) under
their goal, so the goals check of run r34-top-full passes. The figures count
every SRAM about twice (see `Estimates`_), so they are pessimistic.

The specification's static drop of 3% per rail is shared between the levels,
because their drops add. It gives 1.0% to the slice and 2.0% to the top,
counted from ideal supplies at the bump sites, so by that split the parent's
own drop up to the bumps has no share of it. Measured at 0.70 V, the two
levels of release 3.4 leave the margin below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Rail
     - Top (run r34-top-full)
     - Slice (run r34-slice-full)
     - Sum of the two
     - Left of 3%
   * - VDD
     - 1.668% (11.7 mV)
     - 0.460% (3.2 mV)
     - 2.128%
     - 0.872% (6.1 mV)
   * - VSS
     - 1.562% (10.9 mV)
     - 0.386% (2.7 mV)
     - 1.948%
     - 1.052% (7.4 mV)

Both levels are within their shares, by the drop checks of runs
r34-slice-full (0.45957% and 0.38614%) and r34-top-full (1.6684% and
1.5616%). The project's own checks of the drops against the shares passed
once those runs had reported (run r34-closure). The sum adds
the worst point of each level, which need not lie in the same place, so the
margin left is if anything larger. The top's worst points lie in ``u_slice7``
on VDD and in ``u_slice0`` on VSS, and the slice's at a walk cache macro on
VSS and at a logic cell in the middle column on VDD, all as in release 3.3.
The top's VSS drop also stays under 3.0's 1.7246%, the bound that release 3.1
set on it. The sums of release 3.3 were 2.128% on VDD and 1.947% on VSS.

Layers and keep-outs
--------------------

The slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
the top's supply mesh. Both the M7 straps and the M8 and M9 mesh extend over
the whole die, so the parent must keep all of its own wires off the block on
M1 to M9 and connect only at the edge pins and the bump sites. The layers are
used as in releases 3.1 to 3.3.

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
       0.416 um straps 0.096 um apart every 5.824 um (centres at 3.672 and
       4.184 um for the first pair), one pair centred on each slice
   * - M8
     - none
     - supply mesh, 1.66 um straps every 5.4 um for each rail
   * - M9
     - none
     - supply mesh and supply pins, 2.0 um straps every 7.143 um for each
       rail, one under every bump site

The column pitch of 157.248 um is 27 pitches of the M7 straps, so the pair
over each slice falls at the same place in every column. Its middle lies
0.002 um west of the slice's middle on all eight slices, as in release 3.3
(the project's strap check, run r34-closure). The straps are 0.416 um wide,
where release 3.0 had 0.544 um, because the south pins keep their 3.0 places.
Centred straps of 0.544 um would stand 0.02 um from 11 of those pins, under
the 0.072 um that M7 needs beside a wide wire, while straps of 0.416 um leave
at least 0.152 um. The M8 and M9 mesh is that of release 3.0.

Spare cells
-----------

The spare cells are those of release 3.0, placed again by the 3.4 layout next
to the same logic. The top carries 220 of them in ten groups of 22 along the
spine, for changes in the metal layers alone. Each group has 20 logic gates of
the ``_ASAP7_75t_L`` cells, a ``DFFHQNx1`` flop and one ``TIELOx1`` that ties
every input of the group, with the outputs open. The spares are not in the
scan chains, and the layout flow may neither move nor resize them (they are
marked dont-touch). Their names are ``spare_<group>_<cell>_<n>``, the tie cell
``spare_<group>_tie`` and its net ``spare_<group>_low``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Group
     - Centre x (um)
     - Centre y (um)
     - Next to
   * - 0
     - 45.8
     - 114.0
     - the APB registers (``u_apb_regs``)
   * - 1
     - 60.8
     - 134.6
     - the teardown sequencer (``u_teardown``)
   * - 2
     - 123.0
     - 126.2
     - the spine's logic
   * - 3
     - 185.2
     - 121.6
     - the spine's logic
   * - 4
     - 247.2
     - 125.2
     - the spine's logic
   * - 5
     - 309.1
     - 125.2
     - the spine's logic
   * - 6
     - 371.4
     - 124.9
     - the spine's logic
   * - 7
     - 433.7
     - 128.1
     - the spine's logic
   * - 8
     - 495.8
     - 124.1
     - the spine's logic
   * - 9
     - 557.9
     - 123.8
     - the spine's logic

The centres are the means of the lower left corners of each group's cells in
the routed layout. Neighbouring groups stand at most 62.4 um apart along the
spine (62.2 um in release 3.3). The hand-off's ``spare_cells.txt``
(``make r34-top-spares``, ``build/top_34/reports/spare_cells.txt``) lists
every spare with its cell, group, place (lower left corner, um) and state.
Its last lines check that every group has its tie cell and flop and that
every free spare's inputs are on the group's tie net. All 210 spares are
free (run r34-closure).

Masks
-----

Release 3.4 places and routes the top again, so every mask of the top's own
layout is new and its hand-off has no ``masks.txt``. The slices' shapes are
those of release 3.3.

Registers
---------

The registers are those of release 3.0. Software reaches the block through
seven 32-bit APB3 registers at offsets 0x000 to 0x018, decoded on the whole
12-bit address. Their fields, the access timing and the commands are given
in *Marseillaise-ATU interface*, section Registers. Each copy of the block
needs its own APB select. ``ID`` reads the same in releases 1.4 to 3.4, so
software cannot tell the dispatch of release 3.4 from earlier ones by it.

Hand-off views
--------------

``make handoff`` (or ``make handoff-3.4``) collects the views of release 3.4
in ``build/handoff-3.4/atu_top`` and ``build/handoff-3.4/atu_slice``, with
this note, the note on the macro placement per way and ``MANIFEST.tsv``
beside them. The parent needs only this folder, and the slice's views serve a
tool that opens the top's hierarchy. Every view is written from the final
routed layout, and the views and their names are those of release 3.3. The
corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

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
     - ``atu_top.sdc``, ``atu_top_shift.sdc``, ``atu_slice.sdc``,
       ``atu_slice_shift.sdc``
     -
     - functional, shift, functional, shift
     - the project's, with each port budget's reference written out as a
       pin, the slice's without ``set_driving_cell``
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

The SPEF files are written by the same extraction as sign-off's (OpenRCX with
the platform's rules), and each equals the SPEF that sign-off extracted from
its layout apart from the date line. Each Liberty view is written in a
session of its own with only that corner loaded, because with several corners
loaded every view takes the slow corner's clock to output. The SDC read there
has no ``set_driving_cell``, which would otherwise be added to every arc. The
slice's views keep the clock's insertion inside the slice in their arcs.

The four SDC files are the project's constraints of each level and mode,
written for the hand-off by ``make handoff-3.4`` in ``build/handoff_sdc/3.4``.
Each reference to the mean clock arrival becomes the pin given in `Port
budgets`_, the line that loads the sign-off procedure for it is left out, and
each branch on the environment becomes the branch that sign-off takes, so the
functional SDCs hold ``scan_en`` low by case analysis. Every other command is
the project's as it is, and the slice's files leave out ``set_driving_cell``
as before. Each of the top's files differs from that of release 3.3 only in
its reference pins and the means in the comments above them, and the slice's
files are those of 3.3, so a parent that swaps the folder for that of 3.3
renames no file and changes no budget or exception.

The project's check of the folder (``make check-handoff-sdc-3.4``) reads each
file in a plain timing session with the folder's netlist and slow Liberty,
without the sign-off installation, and compares its clocks, port delays,
exceptions and case analysis with the project's SDC. On the folder built from
the 3.4 layouts it passed all four files, and its counterpart on a folder
holding the SDCs as copied before release 3.2 (``make
check-handoff-sdc-3.4-bad``) failed all four, as it must (run r34-closure).

Every other view of the top is written again from the 3.4 layout. Every
view of the slice is byte for byte that of release 3.3, and the LEF
abstracts of both levels are byte for byte those of release 3.0, since
neither outline nor pins have moved.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Folder
     - Revision
     - Top level
   * - ``build/handoff-3.4``
     - 3 (release 3.4)
     - the 3.3 slices, and the top synthesized again with the mended
       dispatch and laid out with the settings of 3.1 from the 3.2 top's
       register places, with SDCs that name their references
   * - ``build/handoff-3.3``
     - 3 (release 3.3)
     - both levels synthesized again with the teardown notice on the slice
       bus, laid out with the settings of 3.1, and SDCs that name their
       references
   * - ``build/handoff-3.2``
     - 3 (release 3.2)
     - release 3.0's top netlist laid out again on the 3.2 slices with the
       settings of 3.1, and SDCs that name their references
   * - ``build/handoff-3.1``
     - 3 (release 3.1)
     - the netlists of release 3.0 laid out again in the compact outline,
       with hold closed on sign-off's extraction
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

``MANIFEST.tsv`` lists every file of the folder with its size and SHA-256,
each named relative to the folder, 21 files in all. It names the commit it was
built from in its header, so its own bytes change with the commit, and it
does not list itself. The GDS merge writes its date into the headers of the
top's GDS, so two copies of ``atu_top.gds`` differ in those fields. The
slice's files carry the sizes and SHA-256 of release 3.3's manifest. Two
builds of release 3.4 have not been compared.

The views leave out what those of release 3.3 leave out.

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
with activity from a simulation without cell delays, so glitches are left out.
The power check adds the specification's 2.0 mW for every active 256x64 and
1.2 mW for every active 128x64 to each SRAM's own Liberty power, so the SRAMs
count about twice (35.34 of the 38.21 mW of each slice in run r34-slice-full).
The 311.3 mW of the whole die in run r34-top-full (305.7 mW of it in the eight
slices) and the currents and drops above rest on it and are pessimistic
estimates. *Marseillaise-ATU specification*, section Power grid, gives the
figures.

The top's slack in sign-off is timed with the slices by their Liberty views.
The project's flat timing check times the whole hierarchy from the routed
netlists and parasitics of both levels, which are sign-off's extraction. The
table gives its worst slack in each part.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Flat timing, functional mode
     - Setup at SS, 3.3
     - Setup at SS, 3.4
     - Hold at FF, 3.3
     - Hold at FF, 3.4
   * - Top to top
     - +70.6 ps
     - +70.5 ps
     - +7.4 ps
     - +8.4 ps
   * - Across the boundary
     - +255.4 ps
     - +194.7 ps
     - +8.6 ps
     - +16.2 ps
   * - Inside the slices
     - +89.1 ps
     - +89.1 ps
     - +10.1 ps
     - +10.1 ps

The project's floors for the flat check, +62.5 ps of setup at SS and +5 ps of
hold at FF in both modes, are all met (run r34-closure). The top's setup
margin is that of release 3.1. The flow keeps +68.5 ps of routed setup (the
3.4 top's routed report reads +68.9 ps), and its trim returns SLVT cells to
LVT wherever the worst path through them keeps that margin. The margin is the
floor of +62.5 ps, plus the 5 ps by which the flow's parasitics may move an
end's slack against sign-off's, plus 0.87 ps, the most by which the flow's
timing session read an end of the 3.0 top better than sign-off's (run
correlation), rounded up. On the 3.4 top that session read an end at most
0.07 ps better than sign-off's for setup (``make correlation-top-3.4``, run
r34-closure).

Sign-off reads the top's worst setup path (+69.7 ps) in the response merge,
from a queue's read pointer to the response port register, as in release 3.3.
Its worst hold path (+8.4 ps) lies in the APB registers, from a bit of the
write data (``u_apb_regs.wdata[4]``) into the scan input of
``u_apb_regs.apb_pready``.

The slice's worst setup path at sign-off (+89.2 ps in run r34-slice-full) is
an output path, from a register of walker entry 2
(``u_walker.g_entry[2].u_entry.ipa[22]``) to ``scan_out[0]``, where it ends
the first scan chain. The worst path between registers (+89.9 ps) runs in the
walker's step logic, from ``u_walker.u_step.issue_phase[1]`` to
``u_walker.u_step.issue_phase[2]``. The worst hold path (+10.0 ps at FF) runs
from ``u_walker.u_step.priority_mask[1]`` into the scan input of a register
of walker entry 3. The distances from the read-data pins of the way macros to
the compare logic, and the slack of that read, have not been measured on
this slice for these notes.
