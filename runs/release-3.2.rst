release-3.2: make signoff at the release bars, release 3.2
==========================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
73c44cc with an empty build folder of its own, at 8 threads. It sets up the
platform, builds 3.0's slice and top (the frozen starts of 3.2 and the top's
netlist), the patched sources, synthesizes the 3.2 slice, lays out both 3.2
levels, runs the whole sign-off of both at 1.25 ns, builds the hand-off, and
then runs the own checks of 3.1 on the 3.2 layouts with those of 3.2. CI ran
beside it on fresh clones with an empty environment.

Release run
-----------

The clean run of 73c44cc took 2 h 37 min (9,439 s) and gave 47 steps passed and none failed. Both 3.2 levels were
signed off at the release bars with their record checks::

   passed  signoff-run-r32-slice      SIGNOFF PASS atu_slice_32: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   passed  signoff-run-r32-top        SIGNOFF PASS atu_top_32: 31 passed; not applicable: lock, antenna, rebuilt
   passed  check-teardown-tests-3.2   PASS teardown tests on atu_top_32: every test gave its expected verdict
   passed  check-handoff-sdc-3.2      PASS handoff sdc: atu_top/atu_top_shift.sdc: 2 clocks, 416 input_delays, ...
   passed  check-handoff-sdc-3.2-bad  FAIL handoff sdc: atu_top/atu_top_shift.sdc: 8 problems
   passed  check-handoff-3.0          PASS hand-off: 20 files, all equal to .../doc/releases/3.0/manifest.tsv but atu_top/atu_top.gds

The lock check was not applicable in the clone, which has no reference
folder beside it; in the working build's runs r32-slice-full and r32-top-full
it passed. The clone's synthesized slice and the routed DEFs of both levels
equal the working build's byte for byte, so every figure of runs
r32-slice-full, r32-top-full and r32-closure stands for the release
(setup +84.2 / +69.1 ps, hold +10.1 / +8.1 ps, own power 2.8730 / 5.5551 mW,
top drop 1.6681% / 1.5614%). The fault planted in the top's configuration
(revision 2's ``STATUS``) was caught by the bench, and the slice's mutants
were judged on the bench's twelve runs at the bar, 26 of 30.

That commit ran the teardown tests in a Verilator build of the bench. Commit
954b650 runs them in the simulator of ``tools/sim.mk`` (about two seconds a
test), with the same verdicts on both RTLs, and 05fc9b8 gives the 3.2 slice's
equivalence check a folder of its own (below). Neither changes a layout.

CI
--

CI of 73c44cc gave 9 steps passed and one failed (1,307 s): the 3.2 slice's
equivalence check followed the 1.x slice's in the same folder and read that
check's newer placed netlist, which is not the 3.2 slice::

   [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)
   CI step ci-equivalence FAILED in 55 s

Commit 05fc9b8 gives the 3.2 check a folder of its own. CI of 05fc9b8 gave
10 steps passed and none failed in 1,317 s, both equivalence checks
EQUIVALENT, with the release run using eight cores beside it::

   CI step ci-equivalence passed in 25 s
   CI step ci-teardown-r32 passed in 14 s
   10 passed, 0 failed
