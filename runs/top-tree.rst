top-tree: the top's H-tree and port taps
========================================

The clock enters at the southwest corner and the far leaf sits 605 um east, so
every leaf is about 740 um of wire from the pin whatever the topology; the
H-tree costs nothing over a direct run for the far column. Runs against a
stand-in of the slice (its placed views with 220 ps of latency shifted into
the arcs) chose the method, at SS before derate, against the 330 ps budget
from the corner pin to the slice clock pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slice clock pins (ps)
   * - s1
     - BUFx16f trunk, 110 um runs, root buffer
     - 420 derated
   * - s2, s3
     - BUFx24, 180 um runs, no separate root buffer
     - 389, 385
   * - s4
     - cell and run length compared
     - BUFx12f SLVT with 120 to 140 um runs best at 332; BUFx24 389, BUFx8 425
   * - s8
     - clock nets on M4 and up
     - 347, west half 19 ps late
   * - s9
     - clock nets on M6 and M7, double width on the trunk
     - 307, 8.5 ps apart

Large buffers were slower than BUFx12f at SS because their input load and
intrinsic delay dominate, and the global router had put the trunk on M4
(20 ohm/um). The tree builder does not balance nets behind clock gates
against plain registers on one net and leaves gated nets unbuffered unless
listed, so the top's plain registers came 80 ps before its gated ones (s5).
Separate taps for gates and plain registers, each delayed by its own chain to
the slices' register arrival, put every tap within 9 ps of its target (s7).

On the real slice views, the response port register's net held the inverter
after its QN-only flop, not the flop, so the placer pulled the register 300
um into the spine and its tap came 56 ps late (r1). The port regions now follow
inverters and buffers to the register and take its clock gate along (r2): all
taps within 9 ps, and placed WNS fell from +144 to +0.5 ps, because the
eight-way merge now reaches a register at the west edge. The tree and routing
took it back to +73 and +146 ps.
