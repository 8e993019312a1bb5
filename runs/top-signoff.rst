top-signoff: the top's whole sign-off run
=========================================

``signoff run signoff/atu_top.toml --record`` on the routed top of top-routed,
commit 9f42670, in 60 minutes on 8 cores, after the slice's whole run. It is
the first run that counts each slice with its own run's power (38.3 mW, of
which 35.3 mW in the nine SRAMs), 312 mW for the die in all.

::

   PASS  crossings    7 of 7 items passed, 95 s
   PASS  slack        36 of 36 items passed, 218 s
   PASS  lvs          7 of 7 items passed, 427 s
   PASS  clocks       16 of 16 items passed, 495 s
   FAIL  ir           0 of 2 items passed, 597 s
         fail drop/VDD: 3.7191 % (at most 2), 26 mV at u_slice7 (606.468, 216.357)
         fail drop/VSS: 5.2301 % (at most 2), 36.6 mV at u_slice4 (82.35, 215.973)
   PASS  mutants      2 of 2 items passed, 2166 s
   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL atu_top (not signed off): 27 passed; failed: ir; open: levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup / hold slack
     - +148.5 / +1.0 ps
     - 0
   * - Clock latency, skew of the top's registers, slew
     - 483 ps, 93.8 ps, 22.9 ps
     - 100 ps skew
   * - Power on the workload
     - 312 mW
     -
   * - Static IR drop, VDD / VSS
     - 3.72% / 5.23%
     - 2.0%
   * - Cells in all levels
     - 225,938
     - about 221,000 planned
   * - DRC markers beyond the stock blocks', router markers
     - 0, 0
     - 0

An earlier whole run on the same layout read 0.49% of drop, because the
slices then counted only by their Liberty views. With the slices' own power the
M8 and M9 mesh between the bump sites no longer holds the drop under 2%; the
grid redesign is recorded in top-pdn.
