release-3.3: make signoff at the release bars, release 3.3
==========================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
73745e9 with an empty build folder of its own, at 8 threads, in a folder
beside the reference limits, so the lock check applied. It builds 3.0's
slice and top (the frozen starts), the patched sources, synthesizes both 3.3
levels, lays them out, runs the whole sign-off of both at 1.25 ns, builds the
hand-off, and runs the project's own checks. CI ran beside it on a fresh
clone with an empty environment.

Release run
-----------

The run took 2 h 36 min (9,336 s) and gave 48 steps passed and one failed::

   passed  signoff-run-r33-slice      SIGNOFF PASS atu_slice_33: 30 passed; not applicable: antenna, rebuilt, levels, faults
   failed  signoff-run-r33-top        SIGNOFF FAIL atu_top_33 (not signed off): 31 passed; failed: goals; not applicable: antenna, rebuilt
   passed  check-teardown-tests-3.3   PASS teardown tests on atu_top_33: every test gave its expected verdict
   passed  check-teardown-tests-3.2-bad PASS teardown tests on atu_top_32: every test gave its expected verdict
   passed  check-handoff-sdc-3.3      PASS handoff sdc: ... (4 of 4)
   passed  check-handoff-sdc-3.3-bad  FAIL handoff sdc: atu_top/atu_top_shift.sdc: 8 problems
   passed  correlation-top-3.3        PASS correlation flow against signoff: 1305 ends, 0 failures

The top's run failed its goals check alone, on its own power::

   FAIL  goals        9 of 10 items passed
           fail own_power_mw: 5.6172 (at most 5.573) [open: ...]

At the release bars a row in ``signoff/pending`` does not turn the verdict to
open. The slice's and the top's record checks passed, the lock check passed
at both levels, and the fault planted in the top's configuration was caught.
The slice's mutants were judged on the bench's twelve runs, 26 of 30 and 16 of
20 in control logic, the bars. The clone's synthesized netlists and routed
DEFs of both levels equal the working build's byte for byte, so the figures
of runs r33-slice-full, r33-top-full and r33-closure stand for the release.

The ECO top
-----------

After the release run had started, the third attempt at the top's own power,
an ECO on the routed 3.2 top (run r33-teardown-notice), was built with
``make r33-top-eco`` and signed off in the working build with
``signoff/atu_top_33_eco.toml`` (run r33-top-eco-full), reading the slice's
report of this release run, whose slice equals the working build's::

   SIGNOFF PASS atu_top_33_eco: 31 passed; not applicable: antenna, rebuilt, record

It gives setup +66.6 ps, hold +7.6 ps, own power 5.5650 mW (clock 1.9509,
registers 1.6685, logic 1.9456), a spread of 25.8 ps and a drop of 1.6684%,
with its mutants at 29 of 30 and 16 of 20. That run was not made at the
release bars and is not a step of ``make signoff``. The project's own checks
and the hand-off have not run on it.

CI
--

``.ci/run`` on a fresh clone of 73745e9 with an empty environment passed 12
of 12 steps in 1,746 s, among them the 3.3 bench, the teardown tests of 3.2
and 3.3, the placement of both slices and the equivalence of the placed 1.x,
3.2 and 3.3 slices.
