r34-dispatch-command: a command held every tenant behind one full input queue
==============================================================================

Simulation at the ports found a fault with the cause of release 3.3's: while
one tenant's misses fill a slice's input queue, a teardown of any other
tenant, or a context write, holds the requests of every tenant in every slice
until that tenant's walks end. Release 3.4 mends it in the top's dispatch and
lays the top out again on the 3.3 slices (runs r34-slice-full, r34-top-full,
r34-closure).

Every tenant waited for one slice
---------------------------------

With 36 misses of tenant A to slice s and every read answered after 300
cycles, 24 walk, 4 wait in the miss queue and 8 fill the slice's input queue.
The dispatch sent a command only in a cycle in which every slice had an
input-queue credit (``command_issue`` needed ``&available_next``) and held
every request while the command was pending (``send`` needed
``~command_pending``). Slice s had no credit until A's walks ended, so B's
requests to the seven other slices waited 7,329 cycles behind a teardown of
the idle tenant C, and 7,281 behind a context write, against a bound of 400.
Release 3.3's notice does not help here, since the command is not for A.

The dispatch now sends a command to each slice in the first cycle in which
that slice has a credit, and keeps a bit for each slice that has taken it
(``taken``, on a clock gate that runs only while a command is pending).
Requests are held only to slices still waiting, whose credits therefore only
come back, and those to slices that have taken the command go behind it in
their queues. ``command_issue`` goes to the command core as the last slice
takes the command. Each slice now has its own ``in_kind``: until the first
slice takes the command, and in each cycle that sends it, the bus carries the
command's tenant and the kind goes to every slice still waiting, so a full
slice still hears a teardown's notice. A slice that has taken the command sees
kind 0 from then on, because a second notice after its sweep would leave the
walker's teardown state set, and one on the cycle of the command at E3 would
drop it.

The order that the interface gives still holds. A request taken after the
write ends is dispatched to its slice after that slice has taken the command,
so it meets the command in its queue, as before. The slice's netlist and
layouts are 3.3's, whose RTL differs in 3.4 by one comment (``make
r34-slice-equivalence``: equivalent).

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Bound
     - RTL of 3.3
     - RTL of 3.4
   * - ``teardown_other_input_full``, 36 misses, teardown of C
     - B's longest wait at the port at most 400 cycles
     - fails: 7,329 cycles, done after 7,955
     - passes: 5 cycles, done after 7,907
   * - ``context_write_other_input_full``, 36 misses, context write
     - the same
     - fails: 7,281 cycles, write 7,353 cycles long
     - passes: 1 cycle, write 7,353 cycles long
   * - ``teardown_other_input_full_35``, control
     - the same
     - passes: 2 cycles
     - passes: 1 cycle

In all three, every miss of A is translated, C's four requests taken after
the write get fault 4, and D's four after the context write use the new
context. The teardown of C still ends only when A's walks end, because its
command enters slice s's queue behind A's requests, and the interface now
says so. ``make check-teardown-tests-3.4`` (all eleven pass) and
``check-teardown-tests-3.3-bad`` (both new tests fail, the control and the
two tests of 3.3's own fault pass) ran in the simulator, and five seeds of
each new test gave the same verdicts. The workload run prints 1.000
translations a cycle and a 7-cycle hit on 3.4's RTL.

The top's own power
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.2 top (r33-top-eco-full, with 3.3's ECO)
     - 3.4, flow of 3.1 (r34-top-power)
     - 3.4, 3.2's register places (r34-top-power-b)
   * - Own power
     - 5.5650 mW
     - 5.6828 mW
     - 5.5608 mW
   * - Clock buffers, their power
     - 446, 1.0549 mW
     - 499, 1.1628 mW
     - 449, 1.0537 mW
   * - Leaf buffers below the clock gates
     - 303
     - 342
     - 309
   * - Hold buffers
     - 391
     - 524
     - 432
   * - Repair buffers (rebuffer, load, long wire), their power
     - 4,413, 1.4695 mW
     - 4,403, 1.4591 mW
     - 3,971, 1.4406 mW

The top synthesized again for the change, laid out by the flow of 3.1, drew
5.6828 mW against the goal of at most 5.5730 mW. Sign-off's power by
instance put the excess in the clock tree: the flops behind each of the 64
gates of the response queues spread wider, and the trees below the gates
took 39 more leaf buffers. The placer now starts from the 3.2 top's 6,048
registers and clock gates, which both netlists have, at their 3.2 places and
held through global placement, and releases them for resizing and detailed
placement (``flow/top_34``). The tree then comes out within a few buffers of
3.2's (449 against 446), and the top draws 5.5608 mW in sign-off's power
check.

Sign-off and the project's own checks
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.3 (r33-slice-full, r33-top-full, r33-closure)
     - 3.4 (r34-slice-full, r34-top-full, r34-closure)
   * - Slice
     - SIGNOFF PASS at the release bars (release-3.3)
     - the same netlist and layout, SIGNOFF PASS in the working build, 29 checks
   * - Top's netlist
     - synthesized again, 11,295 cells
     - synthesized again, 11,402 cells
   * - Top setup / hold
     - +69.1 / +8.1 ps
     - +69.7 / +8.4 ps
   * - Top own power
     - 5.6172 mW, over the goal
     - 5.5608 mW (goal at most 5.5730)
   * - Top buffers and delay cells
     - 5,248 and 483
     - 4,971 and 443
   * - Top mutants, all / control
     - 96.7% / 80%
     - 96.7% / 80%
   * - Flat setup / hold
     - +70.6 / +7.4 ps
     - +70.5 / +8.4 ps
   * - Insertion, skew across slices
     - 497.8 / 42.7 ps
     - 508.3 / 48.7 ps
   * - Drop per rail, top VDD / VSS
     - 1.6683% / 1.5613%
     - 1.6684% / 1.5616%
   * - Correlation, flow against sign-off
     - 0.00 ps at 3,176 and 1,305 ends
     - 0.00 ps at 3,176 and 1,305 ends

The top's whole run r34-top-full passed 30 checks and failed one, the planted
fault: its patch still named 3.3's copy of the RTL, so the bench of 3.4 never
saw the fault::

   FAIL  faults       0 of 1 items passed, 1381 s
           fail status_saturated_missing: no item of bench went from pass to fail

The configuration now plants it in 3.4's copy
(``tests/cases/r34_status_saturated_missing.patch``), and the fault check
alone, run again (r34-top-faults), passed: the bench failed on the fault as it must. The project's own checks
ran as the 37 steps of ``make signoff-checks-3.4``. 34 passed at once, and the
three that read the runs' reports or parasitics (the drop checks of both
levels and the top's correlation table) failed for want of them and passed
when run again once the runs had reported.
