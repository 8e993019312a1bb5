Skew across slices
==================

The project's clock report gives the skew across all slices as the spread of
late ``core_clk`` arrival over the clock pins of every register and SRAM in
the eight slice instances, timed flat at SS with 5% derates and each level's
routed SPEF. It read 36.5 ps on release 1.3 (``make
clock-report-top13-routed``) and 54.4 ps on release 2.0 (``make
check-clock-g900``), against a limit of 100 ps:

::

    1.3  insertion delay to the slices   503.3 ps  (limit 595.0, met)  u_slice0/u_walker.u_pending.resp_addr[19]$_DFF_P_/CLK
         skew across all slices           36.5 ps  (limit 100.0, met)  earliest u_slice7/u_walker.u_pending.priority_mask[15]$_SDFFE_PP0P_/CLK
    2.0  insertion delay to the slices   508.3 ps  (limit 595.0, met)  u_slice4/u_teardown.td_tenant[2]$_DFF_P_/CLK
         skew across all slices           54.4 ps  (limit 100.0, met)  earliest u_slice7/u_walker.u_pending.free_pick[17]$_SDFF_PP0_/CLK

To find where the 17.9 ps came from, we split each instance's arrival into
the top's path from the corner pin to the slice's clock pin and the slice's
own tree below it (``make clock-skew-1.3`` and ``make clock-skew-2.0``,
which read the same files and constraints as the clock report). The split
gives the same insertion and skew as the clock report on both releases:

::

    1.3  skew across all slices           36.5 ps  earliest u_slice7/u_walker.u_pending.priority_mask[15]$_SDFFE_PP0P_/CLK
         of which the top's paths          6.0 ps  (u_slice0 pin 311.8 ps, u_slice7 pin 305.8 ps)
         and the slices' own trees        30.4 ps  (latest 191.5 ps below its pin, earliest 161.0 ps)
    2.0  skew across all slices           54.4 ps  earliest u_slice7/u_walker.u_pending.free_pick[17]$_SDFF_PP0_/CLK
         of which the top's paths          9.6 ps  (u_slice4 pin 313.4 ps, u_slice7 pin 303.8 ps)
         and the slices' own trees        44.8 ps  (latest 194.9 ps below its pin, earliest 150.1 ps)

Cause
-----

Most of the skew lies inside the slices, and most of the rise too. All eight
instances share one netlist and one SPEF, so each instance has the same
earliest and latest register, and the skew is the spread of one slice's own
tree plus the spread of the slice clock pins at the top. Of the 17.9 ps rise,
about 14.4 ps is in the grade slice's own tree (30.2 ps to 44.6 ps in one
instance) and 3.6 ps is in the top's tree (6.0 ps to 9.6 ps).

The grade slice's tree is one level deeper and wider than the 1.x slice's.
Both were built with the same settings (SLVT buffers from BUFx4f to
BUFx12f, ``-max_skew 25``, ``-max_slew 60``), and the tree builder let both pass,
but its log of the grade slice (``make g900-slice``) shows a sixth level
and 18% more wire:

::

    1.x    Max level of the clock tree: 5.    Path depth 4 - 5
           Latency 178.3 - 198.8 ps, skew 20.4 ps, largest slew at a register 60.0 ps, wire 19687 um
    grade  Max level of the clock tree: 6.    Path depth 4 - 6
           Latency 169.1 - 198.5 ps, skew 29.5 ps, largest slew at a register 59.8 ps, wire 23242 um

In the flat timing the spread grew at both ends. The 1,018 registers and
SRAMs without a clock gate come 8 ps earlier on average, and the earliest
of them is now reached through BUFx12f and BUFx8 leaves where 1.3 had
BUFx6f and BUFx4f. At the late end, eight gated groups with 454 registers
sit behind a sixth cell, and the teardown's tenant gate, at 176.1 ps in
1.3, became the latest group at 194.8 ps. The group that was latest in 1.3,
the pending buffer's response gate, moved earlier. The slice's own slow
timing model agrees: at 40 ps input slew its ``min_clock_tree_path`` falls
from 145.8 to 139.8 ps and its ``max_clock_tree_path`` rises from 187.4 to
191.2 ps. Means below the slice's clock pin, from the instance with the
latest register:

.. list-table::
   :header-rows: 1

   * - Group in the slice
     - Sinks
     - Cells deep, 1.3 / 2.0
     - 1.3 (ps)
     - 2.0 (ps)
   * - No clock gate
     - 1,018
     - 4 / 4 to 5
     - 168.6 (161.3 to 178.1)
     - 160.4 (150.3 to 192.0)
   * - ``u_walk_port.u_request_gate``
     - 49
     - 4 / 5
     - 162.4
     - 180.1
   * - ``u_walker.u_pending.u_resp_gate``
     - 65
     - 5 / 5
     - 186.9 (latest 191.5)
     - 179.2
   * - ``u_input_queue.g_slot[6].u_gate``
     - 66
     - 5 / 6
     - 180.3
     - 192.0
   * - ``u_teardown.u_tenant_gate``
     - 8
     - 5 / 6
     - 176.1
     - 194.8 (latest 194.9)

The top does not balance the slices against each other. Its clock script
hangs the two clock pins of each column straight on that column's leaf of
the H-tree, and the tap delays, both balance passes and the routed trim pad
only the top's own registers and gates, up to the slices' mean register
arrival. The trunk buffers stand at the same fixed places in both releases,
and the tree is symmetric in its geometry (each half buffer 174.7 um from the
root, each leaf 86 to 88 um from its half). Its loads are not. Leaf 3
drives only ``u_slice3`` and ``u_slice7``, because no top register outside
the east port group (85 registers and gates on taps of their own) lies
nearest column 3, while leaves 0 to 2 also drive their column's register
and gate taps. The west half's net
also carries more wire than the east one. Column 3 therefore comes earliest
and column 0 latest in both releases. In 2.0 the router gave the west half
a little more wire and the east half less (``core_clk_half0`` 25.1 fF
against 24.6 fF, ``core_clk_half1`` 21.0 fF against 22.6 fF,
``core_clk_half1_1`` 10.5 fF against 11.6 fF), which added the 3.6 ps:

.. list-table::
   :header-rows: 1

   * - Late arrival (ps)
     - 1.3, column 0
     - 1.3, column 3
     - 2.0, column 0
     - 2.0, column 3
   * - ``clock_root`` output
     - 182.1
     - 182.1
     - 178.4
     - 178.4
   * - Half buffer output
     - 259.7
     - 257.3
     - 259.3
     - 254.5
   * - Leaf buffer input
     - 272.3
     - 268.8
     - 272.6
     - 265.6
   * - Leaf buffer output
     - 300.8
     - 294.7
     - 301.6
     - 291.5
   * - Slice clock pin
     - 311.8
     - 305.8
     - 313.4
     - 303.8

Every slice's path from the corner pin has seven BUFx12f_ASAP7_75t_SL
(``clock_entry``, ``clock_root_1``, ``clock_root_2``, ``clock_root``, the
two buffers of its half and its leaf). The timer gives a slice's clock pin
the arrival at the slice's first clock buffer (``clkbuf_0_core_clk``), so
the wire inside the slice from its pin to that buffer (7.2 fF in the 1.x
slice, 8.0 fF in the grade slice) is counted with the top's part. That wire
is the same in every instance of a release, so it does not move the split
of the skew.

Per instance
------------

Late rising arrival at SS with 5% derates, in ps. "Own" is the slice's
tree, from its clock pin to its 7,184 register and SRAM clock pins (the
same count in every instance). Cell and wire delays are those of the top's
path.

Release 1.3 (``make clock-skew-1.3``, the 1.3 top over the 1.x slice):

.. list-table::
   :header-rows: 1

   * - Instance
     - Leaf
     - Top cells / wires
     - Clock pin (slew)
     - Own earliest / latest / mean
     - Earliest / latest
   * - ``u_slice0``
     - ``clock_leaf0``
     - 181.1 / 130.7
     - 311.8 (46.9)
     - 161.3 / 191.5 / 175.1
     - 473.1 / 503.3
   * - ``u_slice1``
     - ``clock_leaf1``
     - 180.4 / 130.1
     - 310.6 (49.4)
     - 161.6 / 191.7 / 175.3
     - 472.1 / 502.3
   * - ``u_slice2``
     - ``clock_leaf2``
     - 179.6 / 127.1
     - 306.7 (46.5)
     - 161.3 / 191.5 / 175.0
     - 468.0 / 498.2
   * - ``u_slice3``
     - ``clock_leaf3``
     - 177.5 / 128.3
     - 305.8 (44.3)
     - 161.0 / 191.2 / 174.8
     - 466.9 / 497.0
   * - ``u_slice4``
     - ``clock_leaf0``
     - 181.1 / 130.6
     - 311.7 (46.7)
     - 161.3 / 191.5 / 175.1
     - 473.0 / 503.2
   * - ``u_slice5``
     - ``clock_leaf1``
     - 180.4 / 130.0
     - 310.4 (49.0)
     - 161.5 / 191.7 / 175.3
     - 471.9 / 502.1
   * - ``u_slice6``
     - ``clock_leaf2``
     - 179.6 / 127.0
     - 306.7 (46.4)
     - 161.3 / 191.4 / 175.0
     - 467.9 / 498.1
   * - ``u_slice7``
     - ``clock_leaf3``
     - 177.5 / 128.3
     - 305.8 (44.3)
     - 161.0 / 191.2 / 174.8
     - 466.8 / 497.0

In every instance the earliest sink is
``u_walker.u_pending.priority_mask[15]`` and the latest
``u_walker.u_pending.resp_addr[19]``.

Release 2.0 (``make clock-skew-2.0``, the grade top over the grade slice):

.. list-table::
   :header-rows: 1

   * - Instance
     - Leaf
     - Top cells / wires
     - Clock pin (slew)
     - Own earliest / latest / mean
     - Earliest / latest
   * - ``u_slice0``
     - ``clock_leaf0``
     - 180.8 / 132.6
     - 313.4 (49.6)
     - 150.3 / 194.9 / 177.4
     - 463.6 / 508.3
   * - ``u_slice1``
     - ``clock_leaf1``
     - 179.9 / 131.6
     - 311.5 (51.8)
     - 150.5 / 195.1 / 177.6
     - 462.0 / 506.6
   * - ``u_slice2``
     - ``clock_leaf2``
     - 177.6 / 126.9
     - 304.5 (49.8)
     - 150.3 / 194.9 / 177.4
     - 454.8 / 499.4
   * - ``u_slice3``
     - ``clock_leaf3``
     - 175.5 / 128.4
     - 303.8 (48.1)
     - 150.1 / 194.8 / 177.2
     - 453.9 / 498.6
   * - ``u_slice4``
     - ``clock_leaf0``
     - 180.8 / 132.6
     - 313.4 (49.6)
     - 150.3 / 194.9 / 177.4
     - 463.7 / 508.3
   * - ``u_slice5``
     - ``clock_leaf1``
     - 179.9 / 131.5
     - 311.5 (51.6)
     - 150.5 / 195.1 / 177.6
     - 461.9 / 506.5
   * - ``u_slice6``
     - ``clock_leaf2``
     - 177.6 / 126.8
     - 304.5 (49.8)
     - 150.3 / 194.9 / 177.4
     - 454.8 / 499.4
   * - ``u_slice7``
     - ``clock_leaf3``
     - 175.5 / 128.3
     - 303.8 (48.0)
     - 150.1 / 194.7 / 177.2
     - 453.9 / 498.5

In every instance the earliest sink is ``u_walker.u_pending.free_pick[17]``
and the latest ``u_teardown.td_tenant[2]``.

Release 3.0
-----------

The compact derivative (``make clock-skew-3.0``, on the layouts of runs
compact-slice-s1 and compact-top-s1) reads 478.4 ps of insertion and 37.6 ps
of skew across the slices, of which 4.7 ps is the top's paths and 32.9 ps the
slice's own tree. The compact slice's tree spreads as the 1.x slice's did
(32.2 ps against 30.2 ps), not as the grade slice's, and the top's paths
spread less than in either earlier release. The shorter die took about
20 ps from each slice pin (284.1 ps at ``u_slice0`` against 311.8 ps in 1.3),
and the slew at the pins is sharper (29.0 to 33.0 ps against 44 to 49 ps).
We take both to come from the shorter leaf wires, which was not traced
further.

::

    core_clk at SS, 5% derates, 57472 slice clock pins
      insertion delay to the slices   478.4 ps  u_slice0/u_lookup.e3_page[10]$_DFF_P_/CLK
      skew across all slices           37.6 ps  earliest u_slice7/u_walker.g_entry[2].u_entry.parked[4]$_SDFF_PP0_/CLK
      of which the top's paths          4.7 ps  (u_slice0 pin 284.1 ps, u_slice7 pin 279.3 ps)
      and the slices' own trees        32.9 ps  (latest 194.3 ps below its pin, earliest 161.4 ps)

.. list-table::
   :header-rows: 1

   * - Instance
     - Pin (slew)
     - Own earliest / latest / mean
     - Earliest / latest

   * - ``u_slice0``
     - 284.1 (33.0)
     - 162.1 / 194.3 / 179.3
     - 446.1 / 478.4
   * - ``u_slice1``
     - 281.8 (32.8)
     - 162.0 / 194.2 / 179.3
     - 443.8 / 476.1
   * - ``u_slice2``
     - 280.7 (32.3)
     - 161.9 / 194.1 / 179.2
     - 442.6 / 474.8
   * - ``u_slice3``
     - 279.4 (29.0)
     - 161.4 / 193.6 / 178.6
     - 440.8 / 473.0
   * - ``u_slice4``
     - 283.3 (31.9)
     - 161.9 / 194.1 / 179.1
     - 445.2 / 477.4
   * - ``u_slice5``
     - 281.8 (32.7)
     - 162.0 / 194.2 / 179.2
     - 443.8 / 476.0
   * - ``u_slice6``
     - 280.6 (32.2)
     - 161.9 / 194.1 / 179.2
     - 442.6 / 474.8
   * - ``u_slice7``
     - 279.3 (29.0)
     - 161.4 / 193.6 / 178.6
     - 440.7 / 473.0

In every instance the earliest sink is
``u_walker.g_entry[2].u_entry.parked[4]`` and the latest
``u_lookup.e3_page[10]``. The top's path to each slice is again seven
BUFx12f cells.

Outcome
-------

No layout was changed. All three releases keep the skew inside 100 ps, with
45.6 ps left in 2.0 and 62.4 ps in 3.0. Should a later release need the margin, the slice's own
tree is the larger part to work on (the 1.x tree, logged at 20.4 ps by the
tree builder, gave 30.2 ps flat). At the top, the columns differ only through
the unequal loads of leaf 3 and of the two halves.

The split runs on any routed layout with ``make clock-skew`` and the
variables ``SLICE_SKEW_TOP_NETLIST``, ``SLICE_SKEW_TOP_SPEF``,
``SLICE_SKEW_SLICE_NETLIST``, ``SLICE_SKEW_SLICE_SPEF``, ``SLICE_SKEW_SDC``,
``SLICE_SKEW_PLATFORM`` (the slice's platform copy) and ``SLICE_SKEW_OUT``.
It writes the table above as ``summary.tsv``, the top's path to each slice,
the slice's path to the two sinks that set the skew, and the groups of the
slice's tree. ``make clock-skew-bad`` gives it the 1.3 top with the clock
pin of ``u_slice3`` left open, and it failed as it must (``no core_clk
arrival at u_slice3/u_lookup.g_way[0].u_way.u_macro/clk``).

Not checked
-----------

- Only the late rising arrival at SS was split, as the clock report takes
  it. FF and the early arrivals that hold sees were not.
- The parasitics are the flow's extraction of each level, as in the clock
  report. The sign-off command's own extraction was not used.
- Why the tree builder went a level deeper on the grade slice was not
  traced, and no tree was built again.
- The clock report was not run again. The split reproduces its insertion
  and skew on both releases.
- The clock report counts the 72 SRAM clock pins twice (57,544 pins against
  57,472 distinct), which leaves its figures unchanged.
