release-3.1: make signoff at the release bars, release 3.1, and 3.0 remade
==========================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on fresh clones with empty
build folders of their own, at 8 threads. It sets up the platform, builds
3.0's slice and top (the frozen starts and netlists of 3.1), lays out the 3.1
slice and top, runs the whole sign-off of both 3.1 levels at 1.25 ns and then
the 31 own checks of 3.1, 3.0's hand-off against its manifest among them.
Beside it, ``make signoff-3.0 SIGNOFF_FLAGS=--release`` remade 3.0, and CI ran
on a fresh clone with an empty environment.

First run
---------

The first clean run, of commit bfdefa8, signed off the 3.1 slice with its
record (SIGNOFF PASS, 30 checks) and passed every slice step it reached, but
12 of its 40 steps passed and 28 failed::

   failed  compact-top                make[1]: *** [tools/compact.mk:196: compact-top] Error 2
   passed  signoff-run-r31-slice      SIGNOFF PASS atu_slice_31: 30 passed; not applicable: antenna, rebuilt, levels, faults
   failed  r31-top                    make[1]: *** [tools/r31.mk:184: r31-top] Error 2
   failed  cells-by-class-slice-3.1   FAIL cells by class: cannot read LEF .../build/slice/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
   12 passed, 28 failed

Both tops were laid out and timed, and stopped at their routed pictures,
which read the cell LEFs of the 1.x slice's copy of the platform. 3.0's run
builds the 1.x slice and so has that copy, 3.1's did not. The cells by class
and 3.0's hand-off stopped on the same files. Commit fe15277 makes the copy
first (``slice-platform``). The slice's routed DEF of that run equals the
working build's.

Release run
-----------

The clean run of fe15277 took 1 h 15 min (4,530 s) and gave 41 steps
passed and 0 failed::

   passed  signoff-run-r31-slice      SIGNOFF PASS atu_slice_31: 30 passed; not applicable: antenna, rebuilt, levels, faults
   passed  signoff-run-r31-top        SIGNOFF PASS atu_top_31: 32 passed; not applicable: antenna, rebuilt
   passed  check-strap-centring-3.1   PASS strap centring: the M7 pair over each of 8 blocks is within 0.01 um of its middle
   passed  correlation-top-3.1        PASS correlation flow against signoff: 1313 ends, 0 failures, table .../top-3.1/table-flow.tsv
   passed  check-handoff-3.0          PASS hand-off: 20 files, all equal to .../doc/releases/3.0/manifest.tsv but atu_top/atu_top.gds
   41 passed, 0 failed

Both 3.1 levels are signed off at the release bars with their record checks,
which compared every figure with the rows that runs r31-slice-full and
r31-top-full wrote, and the clone's routed DEFs of both levels equal the
working build's. While the top's sign-off ran, ``make eco2-final
compact-top-views compact-top-spares`` and the two correlation targets'
sessions were made in the same clone by a second make, so that the later
steps found them up to date and the run ended sooner.

3.0 remade
----------

``make signoff-3.0 SIGNOFF_FLAGS=--release`` of commit 9e44538 passed all 34
steps in 1 h 23 min (4,977 s), both compact levels SIGNOFF PASS with their
record checks, and then ``make check-handoff-3.0`` in the same clone rebuilt
3.0's hand-off equal to its committed manifest::

   passed  signoff-run-compact-slice  SIGNOFF PASS atu_slice_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   passed  signoff-run-compact-top    SIGNOFF PASS atu_top_compact: 32 passed; not applicable: antenna, rebuilt
   passed  check-handoff-2.0          PASS hand-off: 20 files, all equal to .../doc/releases/2.0/manifest.tsv but atu_top/atu_top.gds
   34 passed, 0 failed
   PASS hand-off: 20 files, all equal to .../doc/releases/3.0/manifest.tsv but atu_top/atu_top.gds

CI
--

``.ci/run`` on a fresh clone of 69affdb with ``env -i`` (only ``PATH`` kept,
``HOME`` set to a folder that does not exist) passed all 8 steps in 1,019 s
beside both release runs. Its
slice step placed the 3.1 slice and its floorplan check read 67.1%, within
64.5% to 70%::

   CI step ci-bench-top passed in 860 s
   CI step ci-slice passed in 52 s
   CI step ci-early passed in 207 s
   8 passed, 0 failed
