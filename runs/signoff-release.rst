signoff-release: make signoff at the release bars from a clean checkout
=======================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
3e5ea0c with an empty build folder. At a release the sign-off command runs
every check, counts the top's testbench alone (the slice's own testbench no
longer counts) and compares the main figures with ``runs/signoff.csv``.

A first attempt on commit e514247 passed ``--record`` and ``--release``
together. Both whole runs stopped at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``,
while the own checks passed. The bench figures that the new run
``cache_maintenance`` could have moved were then renewed with
``--only lock,design,bench --record`` at both levels, and came out
unchanged, so the record stayed as signoff-clean wrote it.

It took 77 minutes 57 seconds at a peak of 10.4 GB. Both levels signed off
at the release bars, and all twelve of the project's own checks passed.

::

   passed  signoff-run-slice          SIGNOFF PASS atu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   passed  signoff-run-top            SIGNOFF PASS atu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   passed  check-four-state           PASS four-state: 12 runs of 2 levels
   passed  check-scan-top-routed      PASS scan shift: 20 chains, 96 bits each through chains of up to 3588 flops
   passed  check-slvt-design-routed   PASS SLVT share 2.5% (6847 of 276823, at most 28%)
   passed  check-channels-routed      PASS channels: 6 channels between 8 slices, widest 10.020 um (at most 12 um)
   passed  check-no-256x128           PASS .../build/top/views/atu_top_fast.lib: library atu_top_fast, cells atu_top, no fakeram_256x128
   passed  clock-report-routed        PASS clock report: insertion, skew and port registers within their limits
   passed  check-flat-timing          PASS flat timing
   16 passed, 0 failed

The layouts are those of signoff-clean, and the timing, power and drop
figures repeat it exactly. What changed is the testbench and the checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-clean (4e13d00)
     - signoff-release (3e5ea0c)
   * - Slice mutants by the top's bench alone, all and control
     - 83.3%, 55.0%
     - 90.0%, 85.0%
   * - Top mutants, all and control
     - 90.0%, 85.0%
     - 90.0%, 85.0%
   * - Slice lines and branches by the top's bench alone
     - 100%, 99.7%
     - 100%, 99.7%
   * - Top bench, twelve runs on the RTL
     - 24.8 s (eleven runs)
     - 34.3 s
   * - Own checks in make signoff
     - 11
     - 12 (flat timing added, four-state of both levels with their
       registers, 256x128 of both GDS and the hand-off views)

The survivors at the top were 2, 15, 19, 95, 100 and 102 of its draw. The
two cases added to ``miss_merge`` after this run catch 2 and 15; the
others are listed with their reasons in the verification note.

Release commit
--------------

The same command on a fresh clone of commit 18ccd16, which adds the two
``miss_merge`` cases, the CI lanes and the concurrency fix of the content
stamps, took 66 minutes 42 seconds at a peak of 10.0 GB and gave the same
verdicts: SIGNOFF PASS atu_slice (29 checks) and atu_top (30 checks) at the
release bars, and 16 steps passed, 0 failed. The top's mutants read 96.7%
and 85.0% there.

Commit 172a902 then added one case to ``cache_maintenance`` (a teardown's
sweep against fills of another tenant), which changes only the testbench.
It was judged by the checks that read the testbench, not by a whole run:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - tb5-top
     - top: lock, design, bench, coverage, mutants
     - pass; mutants 100% and 85.0%, lines 100%, branches 99.8%
   * - final-bench-top
     - top: lock, design, bench, gatesim
     - pass; 24 of 24 gate-level runs
   * - final-bench-slice
     - slice with the top's testbench alone: lock, design, bench,
       coverage, mutants, gatesim
     - pass; mutants 90.0% and 85.0%, lines 100%, branches 99.7%
