eco2: ECO 2 on the routed top of release 1.3, from its spare cells
=================================================================

Release 1.4 is revision 3 (see *Marseillaise-ATU interface*, section
Revisions): ``ID`` reads 0x4154_5503, and ``STATUS[4]`` is set exactly
while ``STRAY_COUNT`` reads 255. The base layers of the 1.3 top are
committed, so the change was made in metal alone, from the 220 spare cells
that release 1.2 put along the spine, as a scripted stage on the routed 1.3
database (``make eco2``, script ``eco/atu_top_eco2.tcl``, RTL and bench
patches in ``eco/``). No cell was added, removed, resized or moved.

Logic
-----

Revision 3 changes the next state of bits 0 and 4 of the read data
registers and nothing else. Bit 0 must now load 1 on an ``ID`` read. Bit 1
already does, and its next state is high otherwise only at ``STATUS``, the
root registers and ``STRAY_COUNT``, each of which has address bit 2, 3 or 4
set, so bit 1's next state with those three bits clear is the ``ID`` read,
read qualifier included. Bit 4 must load 1 on a ``STATUS`` read while the
synchronized Gray code reads 8'h80, which needs the whole address, the
eight synchronizer outputs and the read qualifier (reset, setup phase and no
write). The qualifier exists in the 1.3 netlist as one net that bits 0 and 1
read, driven by the gate on the write register's output (``_10742_``); the
script finds it, the registers and the data registers' D nets by query from
the register names, and stops if a query does not give exactly one answer.
Register outputs are inverted (QN), so a clear address bit is high.

Spares are taken by kind from the lowest-numbered group that still has a
free one, so group 0, next to the APB registers, gave seven and group 1
four. Every input of a used spare left its group's tie net; no input stayed
tied. The spare flop stays tied.

.. list-table::
   :header-rows: 1
   :widths: 20 6 22 12 40

   * - Spare
     - Group
     - New net
     - Length
     - Function (inputs)
   * - ``spare_0_AND3x1_0``
     - 0
     - ``eco2_id_address``
     - 1.5 um
     - address bits 2, 3, 4 clear
   * - ``spare_0_AO21x1_0``
     - 0
     - ``eco2_data_0``
     - 8.3 um
     - (bit 1's next state and ``eco2_id_address``) or bit 0's next state;
       drives ``apb_prdata[0]``'s D
   * - ``spare_0_NOR2x1_0``
     - 0
     - ``eco2_status_bit_pair``
     - 2.1 um
     - address bit 2 and Gray bit 7 set
   * - ``spare_0_AND4x1_0``
     - 0
     - ``eco2_status_address_low``
     - 44.6 um
     - address bits 0, 1, 3, 4 clear
   * - ``spare_0_AND4x1_1``
     - 0
     - ``eco2_status_address_mid``
     - 44.5 um
     - address bits 5 to 8 clear
   * - ``spare_0_AND4x1_2``
     - 0
     - ``eco2_status_address_high``
     - 46.2 um
     - address bits 9 to 11 clear and ``eco2_status_bit_pair``
   * - ``spare_1_AND4x1_0``
     - 1
     - ``eco2_gray_low``
     - 48.2 um
     - Gray bits 0 to 3 clear
   * - ``spare_1_AND4x1_1``
     - 1
     - ``eco2_gray_high``
     - 47.0 um
     - Gray bits 4 to 6 clear and the read qualifier
   * - ``spare_1_AND3x1_0``
     - 1
     - ``eco2_status_read``
     - 0.9 um
     - the three address terms: a ``STATUS`` read with Gray bit 7 set
   * - ``spare_0_AND2x2_0``
     - 0
     - ``eco2_saturated_read``
     - 47.7 um
     - ``eco2_gray_low`` and ``eco2_gray_high``
   * - ``spare_1_AO21x1_0``
     - 1
     - ``eco2_data_4``
     - 51.4 um
     - (``eco2_status_read`` and ``eco2_saturated_read``) or bit 4's next
       state; drives ``apb_prdata[4]``'s D

The lengths are the routed wire of each new net (``ECO:`` lines of
``build/eco2/reports/eco2.log``). Groups 0 and 1 stand about 30 um apart,
so the six nets that join them are 44 to 52 um long; on a 10 ns APB path
that costs nothing.

Routing
-------

37 nets were routed: the 11 new nets, the 20 register outputs and the read
qualifier that gained a load, the two D nets that lost their register, bit
1's D net, and the two tie nets that lost inputs. Nets that lost a pin were
routed again in full; those that only gained a load kept their wires and
gained a branch, so that the vias on their old pins stay where they were.
The first trials routed the touched nets on M2 to M7, some of them up to M6
or M7, and ``set_routing_layers`` before the incremental global route did
not keep them lower; the router's own layer range for the touched nets (M2
to M4, set in ``tools/``) kept them on M2 to M4. The router moved one wire of another
net (``net4512``, a scan enable, by 0.18 um on M2 and M3 beside group 0);
every other net of the 1.3 DEF is unchanged. The stage, the final report
and the GDS merge took about 20 seconds.

Masks
-----

``make eco2-masks`` compares each drawn layer of the 1.4 GDS with the 1.3
GDS: the top's own wiring whole, and where it differs, every shape of the
layer (cells included) in a window of 1 um around the difference.

::

   V0   unchanged
   M1   unchanged as a mask: wiring differs in 3 windows (0.0396 um2), all of it inside the cells' own shapes
   V1   changed: 100 shapes, 0.0324 um2 of mask differ
   M2   changed: 119 shapes, 1.3764 um2 of mask differ
   V2   changed: 175 shapes, 0.0567 um2 of mask differ
   M3   changed: 160 shapes, 5.1987 um2 of mask differ
   V3   changed: 158 shapes, 0.0683 um2 of mask differ
   M4   changed: 79 shapes, 13.4807 um2 of mask differ
   V4 to M9 unchanged
   masks changed: V1 M2 V2 M3 V3 M4

The same comparison holding M2 fails (``make eco2-masks-bad``).

New paths
---------

``make eco2-timing`` times the paths through the 11 new nets with the
flow's extraction, in each mode. All of them are APB paths of 10 ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - func
     - +9,309.2 ps (``u_apb_reset`` to ``apb_prdata[4]``)
     - +43.6 ps (``addr[4]`` to ``apb_prdata[0]``)
   * - shift
     - +9,309.2 ps
     - +43.6 ps

The top's worst paths are those of 1.3: setup +196.4 ps at SS and hold
+10.0 ps at FF in the flow's routed report (``make eco2-timing``), as for
layout r23.

Sign-off
--------

The ECO's configuration (``signoff/atu_top_eco2.toml``) includes the top's
limits and shared settings and names revision 3's synthesis for equivalence.
Its ``[frozen]`` table starts from the routed 1.3 DEF and keeps ports, pins,
pin order, outline, clock tree, placement and base layers, and the layers V0,
M1 and V4 to Pad. Its goals bound cells added, removed, resized and moved to
0 and hold release 1.3's goals, and its fault plants revision 2's
``STATUS``.

The whole run with ``--record`` (run eco2-record: ``signoff run
signoff/atu_top_eco2.toml --record -j 8`` in the working build, out folder
``eco2-full``, 56 minutes) gave 30 checks passed and one failed, antenna,
rebuilt and record not applicable. It wrote the ECO's rows into
``runs/signoff.csv``.

::

   FAIL  frozen       19 of 20 items passed, 79 s
           fail layer/M1: 31 changes: _05344_ (VIA12 new at 73.845 142.749), _05345_ (VIA12 new at 73.899 142.605), ...
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  bench        16 of 16 items passed, 617 s
   PASS  mutants      2 of 2 items passed, 2175 s
   PASS  drc          3 of 3 items passed, 2922 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       1 of 1 items passed, 447 s

Every other frozen item passed: ports, pins, pin order, outline, clock tree,
placement, base layers and the layers V0 and V4 to Pad unchanged. The
frozen check counts a via whose place is new as a change of every layer it
touches, M1 included, and each used spare's output pin had no via in 1.3, so
M1 cannot pass that item whatever the routing does; the mask comparison
above shows the M1 mask unchanged. The item stands in ``signoff/pending``
with a reason that starts with 'tool:', and ``make check-masks-eco2`` stands
in for it in ``make signoff``. Where the new vias fall the check compares
their places, not their nets: a via of a rewired spare input that sits where
the tie net's via sat counts as unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 top (release-1.3)
     - ECO 2 top (eco2-record)
   * - Setup slack, SS
     - +187.4 ps
     - +187.6 ps
   * - Hold slack, FF, both modes
     - +8.8 ps
     - +8.8 ps
   * - Own power on the workload
     - 5.9441 mW
     - 5.9443 mW
   * - Drop VDD / VSS
     - 1.4487% / 1.6879%
     - 1.4487% / 1.6879%
   * - Clock skew (worst clock)
     - 34.7 ps
     - 34.7 ps
   * - Placed cells / without spares
     - 18,202 / 17,982
     - 18,202 / 17,982
   * - Cells added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0
   * - Nets rerouted (frozen check)
     - n/a
     - 38 (the 37 of the stage and ``net4512``)
   * - Wire length (sign-off's count)
     - 505,011 um
     - 505,838 um
   * - Vias
     - 240,371
     - 240,612

The run's DRC deck ran on 387 of the die's 1,932 windows, and these held all
11 used spares and all 37 nets of the stage (``make eco2-drc-windows``);
``net4512``'s moved jog lies beside group 0, inside window 67. The drawn
mutants touched nothing of revision 3, and the planted fault was caught by
``+test=apb`` ("STATUS 00000001 after 255 strays, expected bit 4 1").

What was not done
-----------------

- M1 stays open at the command: see above.
- The bench reaches a saturated count only in its ``apb`` run, and reads
  ``STATUS[4]`` at nine counts on the way; a wrong decode at a count several
  Gray bits from 8'h80 that no run reads would not be caught. The APB
  resets that the run applies fall once each, and not while the count
  steps from 254 to 255.
