r33-teardown-notice: a teardown behind a full input queue, and the top's own power
====================================================================================

Simulation at the ports found that release 3.2's teardown mend did not cover
a tenant whose misses also fill the slice's input queue and the top's buffer
for that slice. Release 3.3 mends it in the slice and the top's dispatch and
lays both levels out again (runs r33-slice-full, r33-top-full, r33-closure).

The notice waited for an input-queue credit
-------------------------------------------

With 38 misses of tenant A to one slice and every read answered after 300
cycles, 24 walk, 4 wait in the miss queue, 8 fill the slice's input queue and
2 the top's buffer, and ``req_ready`` falls. The top sends a command only in
a cycle in which every slice has an input-queue credit
(``command_issue`` needs ``&available_next`` in ``atu_dispatch``), and in 3.2
the walker heard of a teardown only as the command entered the queue
(``td_notice`` from the queue's arrival). The queue's requests pop only with
miss-queue room, which A's walks held, so the command never entered and A's
walks made all their reads. Another tenant's first read left 7,353 cycles
after the write, against a bound of 400.

The top now drives a pending command's kind and tenant on the slice bus
without ``in_valid``, from the cycle after it accepts the command until it
issues it (``bus_kind`` and ``bus_tenant`` follow ``command_pending`` where
they followed ``command_issue``), and a slice takes kind 2 as the notice with
or without ``in_valid`` (``td_notice = arrival_kind == 2``). The notice reaches
the walker two cycles after the bus first carries it, so it never lands on
the cycle of the command at E3, which the walker's state would drop. No new
port is needed. Kind 1 of a context write on the bus is ignored by the
slices. A probe on the slice ports in ``teardown_input_full`` saw the notice
on all eight slices for seven cycles and the command issued in the next, 24
cycles before the write ended, since the killed misses freed the queue.

Nothing else reaches a slice only through its input queue and holds it:
a context write is written behind the requests already queued, which the
interface gives, and the sweep still waits for the command at E3, which now
enters as soon as the killed misses have left the queue.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Bound
     - RTL of 3.2
     - RTL of 3.3
   * - ``teardown_input_full``, 38 misses
     - other tenant's first read within 400 cycles of the write
     - fails: 7,353 cycles, done after 7,931
     - passes: 188 cycles, done after 793
   * - ``teardown_input_full_40``, 40 misses
     - the same
     - fails: 7,355 cycles, done after 7,931
     - passes: 188 cycles, done after 793
   * - ``teardown_walker_held`` (30), ``_24``, controls
     - the same
     - passes: 188 and 189 cycles
     - passes: 188 and 189 cycles

On 3.3 every miss of A gets fault 4 and the other tenant's request its
translation. ``make check-teardown-tests-3.3`` (all eight pass) and
``check-teardown-tests-3.2-bad`` (both new tests fail, both controls pass)
ran in the simulator (run r33-closure), as did five seeds of each new test.

The slice's own bench drove random kinds on the bus with ``in_valid`` low. On
the 3.3 slice that bench failed four of its five runs, since a random kind 2
now kills walks, so its noise keeps off kind 2, and a teardown that waits for
a credit is shown on the bus as the top shows it.

A testbench race
----------------

The slice's sign-off run r33-slice-full failed its gate-level check in one
run, ``reset_both`` from all ones, and the simulator failed the same test on
3.3's RTL at every register start::

   ERROR cycle 11185: write of register 00c took 0 wait states
   ERROR cycle 23202: APB access to 000 had no apb_pready for 1500 cycles

A forked context write went on with its root writes after an APB reset had
cut it, and still drove the APB when the read after the reset started. The
design was not at fault: 3.2's RTL passed only by its timing, and failed the
same way at seeds 17 and 22. ``context_write`` now stops after an access that
an APB reset cut. All 24 gate-level runs then passed (run r33-slice-gatesim),
and all 19 tests of the top's bench at register starts 0 and 1.

Layouts and the top's own power
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.2 (r32-slice-full, r32-top-full)
     - 3.3 (r33-slice-full, r33-top-full)
   * - Slice cells at synthesis, placed
     - 26,876, 30,685
     - 26,905, 30,745
   * - Slice setup / hold
     - +84.2 / +10.1 ps
     - +89.2 / +10.0 ps
   * - Slice own cells (clock, registers, logic)
     - 2.8730 mW (0.8912, 1.3584, 0.6234)
     - 2.8760 mW (0.8871, 1.3523, 0.6366)
   * - Slice buffers and delay cells
     - 1,906 and 445
     - 1,970 and 410
   * - Slice mutants, all / control
     - 86.7% / 80%
     - 90.0% / 80%
   * - Top's netlist
     - 3.0's, 11,299 cells
     - synthesized again, 11,295 cells
   * - Top setup / hold
     - +69.1 / +8.1 ps
     - +69.1 / +8.1 ps
   * - Top own power (clock, registers, logic)
     - 5.5551 mW (1.9442, 1.6685, 1.9423)
     - 5.6172 mW (1.9617, 1.6701, 1.9854)
   * - Top buffers and delay cells
     - 5,406 and 416
     - 5,248 and 483
   * - Flat setup / hold
     - +69.4 / +8.1 ps
     - +70.6 / +7.4 ps

The slice signs off with the same settings. The top's own power exceeds its
goal of 5.5730 mW by 0.0442 mW. Sign-off's power by instance puts the rise in
buffers: those that drive the slices' inputs rose from 404 to 469 and from
0.245 to 0.293 mW, most of it on the broadcast of the walk responses
(``walk_rsp_data`` 88 to 109 buffers, ``walk_rsp_entry`` 6 to 14), found by
the placement's slew and long-wire repair (483 long wires in 3.2, 559 in
3.3). The hold repair after the clock trim added 475 delay cells and
buffers against 389, with the port registers 10.4 ps from their mean
against 4.6 ps. The synthesized top differs from 3.0's in its mapping
throughout, not only in the ten bus gates.

A second layout kept 3.0's netlist and made the change in it
(``eco/atu_top_dispatch_netlist.py``: 24 pins of the AND2, the NOR2 and eight
AO32 of the bus move from ``command_issue`` to ``command_pending``; run
r33-top-b at commit e57e4ed). One clock-gate group routed at 532.9 ps, the
trim padded the others with 220 delay buffers, and the hold repair added
621, so the layout had 6,057 buffers and 656 delay cells, and its own power
was 5.8245 mW (run r33-top-b-power). The first layout is that of the release
run of 73745e9, where the miss stands in ``signoff/pending``.

A third layout makes the change as an ECO on release 3.2's routed top, whose
own power was 5.5551 mW (``eco/atu_top_33_eco.tcl``, ``make r33-top-eco``).
Four spares of group 1, beside the pending register, take the 24 pins: a
BUFx2 on the register's QN drives the nine pins of the complement, and two
INVx1, half the gates each, the fifteen of the level. The first try, with
one inverter for the level and a second for the complement, left the path
from the pending register through an AO32 to the far slices at -36.95 ps in
the flow's final report::

   command_pending QN (SDFHx1)   99.71 ps, 6 loads, slew 95.5 ps
   spare_1_INVx1_0/Y             78.49 ps, 16 loads
   spare_1_INVx1_1/Y             86.27 ps, 9 loads
   _12381_/Y (AO32x2)           149.00 ps, slew 236.8 ps
   ...                          -36.95 ps slack at u_slice3/in_tenant[0]

With the buffer and the split inverters it read +54.9 ps, and with the
register widened from SDFHx1 to SDFHx3 over the fill cell beside it (it
grows 0.108 um to the east, no other cell moves) +66.4 ps. Eleven nets were
routed again with no violation, the register's clock leaf among them.
Sign-off's timing and power checks on that layout (run r33-top-eco-q) read
setup +66.6 ps, hold +7.6 ps, a spread of 25.8 ps and own power 5.5650 mW
(clock 1.9509, registers 1.6685, logic 1.9456), within the goal of 5.5730
mW.

::

   r33-top-full   FAIL  goals        9 of 10 items passed
                          fail own_power_mw: 5.6172 (at most 5.573)
   r33-slice-full FAIL  gatesim      22 of 24 items passed   (testbench race, mended)
   r33-slice-gatesim PASS gatesim    24 of 24 items passed

Runs r33-top-b-power (``--only power,goals``) and r33-top-eco-q (``--only``
slack, power, goals, electrical, clocks, parasitics and corners) read copies
of the 3.3 top's configuration pointed at those layouts, which were not kept;
``signoff/atu_top_33_eco.toml`` is the ECO's, and its whole run
r33-top-eco-full gave SIGNOFF PASS (run release-3.3).

Not done: the ECO top in ``make signoff`` and a clean release run of it.
