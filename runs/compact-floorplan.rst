compact-floorplan: the compact outline from floorplan to global route
=====================================================================

Release 3.0 lays both levels out again in a smaller outline (``make
compact-slice``, ``make compact-top``, settings in ``flow/slice_compact`` and
``flow/top_compact``). The sizes are derived in the specification, section
The compact derivative. The function, constraints and clocks are those of
release 1.4.1, at 1.25 ns. Setup is at SS and hold at FF with the 5% derates.
Each idea was judged at placement and global route before detailed routing.

Slice floorplan
---------------

The slice's core is 145.476 x 103.14 um, and the project's utilization check
reads it at the floorplan after the scan swap (``make
check-utilization-slice-compact``)::

      cells    26850      4791.6 um2
      macros       9      4955.8 um2
      core               15004.4 um2 (145.48 x 103.14 um)
    PASS utilization: atu_slice 65.0% (target 65%, 64.5% to 66%)

The macro script (``flow/slice_compact/macros.tcl``) finds the nine macros by
instance name and places the way block with its north pair against the core's
top edge, the context and stage-1 walk cache flush with the west and top
edges, and the stage-2 walk cache on the east edge about the read line. The
floorplan log gives each place::

    [INFO FLW-0114] u_lookup.g_way\[0\].u_way.u_macro at 45.098 62.100 MY
    [INFO FLW-0114] u_lookup.g_way\[1\].u_way.u_macro at 45.098 19.980 R180
    [INFO FLW-0114] u_walker.u_tables.u_context.u_macro at 1.080 62.100 MY
    [INFO FLW-0114] u_walker.u_tables.u_s2_way0.u_macro at 129.836 62.370 R0

Slice placement and global route
--------------------------------

One placement was made (layout r1), with a target density of 0.70 against
0.62 in 1.x. The placer ended at an overflow of 0.098 with a least feasible
density of 0.643. With ideal clocks and before repair, the worst setup slack
was +50.0 ps (``make compact-slice-report``), against +102.7 ps for the 1.x
slice at the same stage. Hold at FF read -11.8 ps, which the repair after the
tree takes. After placement the floorplan check reads 67.1%.

.. image:: ../doc/images/atu_slice_compact_placed.png
   :width: 600

Global route of r1 left the same 12 edges of overflow on M6 as the 1.x
slice, which routed clean, and no layer was above 42% of its capacity. The
router's report of each run gives the figures below.

.. list-table::
   :header-rows: 1

   * - Layer
     - 1.x slice usage
     - Compact r1 usage
     - Compact r2 usage
   * - M2
     - 15.6%
     - 19.8%
     - 19.8%
   * - M3
     - 32.3%
     - 41.5%
     - 41.7%
   * - M4
     - 31.1%
     - 37.8%
     - 38.1%
   * - M5
     - 26.3%
     - 31.9%
     - 31.9%
   * - M6
     - 35.1%
     - 39.1%
     - 39.2%
   * - Overflow (H / V / edges)
     - 1 / 0 / 12
     - 1 / 0 / 12
     - 2 / 1 / 15
   * - Tightest cell
     - 105%, 0.1% of die above 100%
     - 105% at (73.0, 58.1) um, 0.4% above 100%
     - 106% at (74.1, 33.1) um, 0.3% above 100%

The tightest cells lie in the way block's central column, where the compare
meets the four read buses, as the macro placement note expects. The router
ended detailed routing of both layouts with no violation. Layout r2 differs
from r1 only in its hold repair after the tree (run compact-closure).

Top floorplan
-------------

The die script (``flow/top_compact/die.tcl``) sets the columns 27 M7 strap
pitches apart and the power grid script centres a strap pair over each
slice::

    Die 619.380 x 250.830 um from slices of 147.636 x 105.3 um, column pitch 157.248 um
    M7 strap pairs every 5.824 um from 3.340 um
    Placement blockage 1 from y = 0 to 105.3 um
    Placement blockage 2 from y = 145.53000000000003 to 250.83 um

The spine keeps its 40.23 um, and the port pins take the same 0.24 um step
as in 1.x. The project's pin check on the routed top reads every fabric and
walk pin inside the spine, 105.300 to 145.530 um, the nearest 1.986 um from
its edge (``make check-port-pins-compact``).

Top placement and global route
------------------------------

The top's cells fill the spine at 15% (least feasible density 0.149), and the
placer ended at an overflow of 0.096. Global route left 11 edges of overflow
(6 on M2, 5 on M4) where release 1.3's top left one, with the tightest cell at
98% and none above 100%. The spine's horizontal layers are about as full as
in 1.3 (M4 35.2% against 34.4%, M6 35.4% against 34.7%) over a shorter die, so
their demand fell with the wire. Detailed routing finished with no
violation, and the flow's routed report reads +150.4 ps of setup at SS and
+10.2 ps of hold at FF.

.. image:: ../doc/images/atu_top_compact_routed.png
   :width: 700

Not checked
-----------

No congestion map was drawn; the router's congestion report and its
tightest cell stand for it. Only one placement of each level was made,
since each met its timing at global route.
