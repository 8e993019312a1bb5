slice-signoff: the slice's whole sign-off run
=============================================

``signoff run signoff/atu_slice.toml --record`` on the routed slice of
slice-routed, commit 3a1b988, in 18 minutes on 8 cores. All checks but the
mutants pass.

::

   PASS  lvs          7 of 7 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  crossings    2 of 2 items passed, 186 s
   PASS  slack        36 of 36 items passed, 216 s
   PASS  clocks       10 of 10 items passed, 485 s
   PASS  routing      6 of 6 items passed, 576 s
   PASS  drc          3 of 3 items passed, 740 s
   PASS  gatesim      22 of 22 items passed, 814 s
   PASS  ir           2 of 2 items passed, 1003 s
   FAIL  mutants      1 of 2 items passed, 1060 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL atu_slice (not signed off): 26 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, SS / TT / FF (func)
     - +104.2 / +167.0 / +196.5 ps
     - 0
   * - Hold slack, FF / SS
     - +12.6 / +25.6 ps
     - 0
   * - Clock latency, skew, slew
     - 176 ps, 28.8 ps, 42.9 ps
     - slew 60 ps
   * - Port registers from their mean
     - 12.5 ps
     - 30 ps
   * - Power on the workload, of which macros
     - 38.3 mW, 35.3 mW
     -
   * - Static IR drop
     - 0.40% (2.8 mV)
     - 1.0%
   * - DRC markers beyond the stock blocks', router markers
     - 0, 0
     - 0
   * - Cells at synthesis, placed
     - 26,836, 32,011
     - 78,000 (1.5 x 52,000)
   * - Utilization
     - 55.2%
     -

The mutants check draws over the slice's modules and runs the top's bench at
``u_slice0`` together with the slice's own bench. Both bars miss (83.3% of 30
against 85%, and 55% of 20 control mutants against 70%). The survivors are
listed in signoff/pending, each with what a better test must show. The top's
whole run on the same RTL caught 90% and 75% of its own draw.

A second whole run at commit 6104455, after the bench gained the directed
cases for the second review, the model counterexamples and the mutant
survivors, passed every check::

   PASS  ir           2 of 2 items passed, 975 s
   PASS  mutants      2 of 2 items passed, 1073 s
   SIGNOFF PASS atu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its recorded figures equal the first run's, since the layout did not change.
A run of the top's power, IR drop and levels checks then found the levels
check satisfied by this run (top-ir-levels).
