release-3.0: make signoff at the release bars, the compact derivative, and 2.0 remade
=====================================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
b22ec36 with an empty build folder of its own, at 8 threads, in 1 h 22 min
(4,906 s). It built the 1.x slice and the 1.0 top (the frozen starts of the
compact levels), the compact slice from RTL and revision 3's sources,
synthesized and laid out the compact top on the compact slice's views, ran
the whole sign-off of both compact levels at 1.25 ns and then the own checks
of 3.0. Beside it, ``make signoff-2.0 SIGNOFF_FLAGS=--release`` ran on a
fresh clone of the same commit.

::

   passed  signoff-run-compact-slice  SIGNOFF PASS atu_slice_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   passed  signoff-run-compact-top    SIGNOFF PASS atu_top_compact: 32 passed; not applicable: antenna, rebuilt
   ...
   passed  check-handoff-2.0          PASS hand-off: 20 files, all equal to .../doc/releases/2.0/manifest.tsv but atu_top/atu_top.gds
   passed  cells-by-class-slice-compact see .../logs/cells-by-class-slice-compact.log
   failed  cells-by-class-top-compact FAIL cells by class: cannot read DEF .../build/eco2/flow/results/asap7/atu_top/eco2/6_final.def: No such file or directory
   33 passed, 1 failed

Both compact levels are signed off at the release bars, with the record
check comparing every figure with ``runs/signoff.csv`` (runs
compact-slice-s1 and compact-top-s1), and the clone's routed DEFs of both
levels and the slice's GDS equal the working build's (SHA-256 e04fcf6b for
the slice's DEF, 92affd74 for the top's). All 24 own checks on the compact
layouts passed, check-handoff-2.0 among them. The one failure was ours: the
cells of the top by class compare the compact top with release 1.4.1's,
which is ECO 2's layout on the 1.3 top, and ``make signoff`` of 3.0 builds
neither. Commit 42b54fa makes ECO 2's top first in that step. Run in the
same clone at 42b54fa, the step built the 1.3 top and ECO 2 and passed.

A second clean ``make signoff SIGNOFF_FLAGS=--release``, on a fresh clone of
42b54fa, passed all 34 steps in 1 h 14 min (4,461 s), both compact levels
SIGNOFF PASS with the same figures, and its routed DEFs equal the first
run's::

   passed  signoff-run-compact-slice  SIGNOFF PASS atu_slice_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   passed  signoff-run-compact-top    SIGNOFF PASS atu_top_compact: 32 passed; not applicable: antenna, rebuilt
   passed  check-handoff-2.0          PASS hand-off: 20 files, all equal to .../doc/releases/2.0/manifest.tsv but atu_to...
   passed  cells-by-class-top-compact ...
   34 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS / hold FF
     - Own power
     - Drop VDD / VSS
   * - ``atu_slice_compact``
     - SIGNOFF PASS, 30 checks
     - +118.8 / +12.4 ps
     - 2.9776 mW of cells, 38.31 mW in all
     - 0.43% / 0.46%
   * - ``atu_top_compact``
     - SIGNOFF PASS, 32 checks
     - +156.7 / +9.1 ps
     - 5.5730 mW, 312.1 mW for the die
     - 1.56% / 1.72%

``make handoff`` in the same clone gave the 3.0 views in
``build/handoff-3.0`` (20 files). Its manifest is committed as
``doc/releases/3.0/manifest.tsv``, and it equals the working build's in
every row but the top's GDS, whose merge writes its dates.

``make signoff-2.0 SIGNOFF_FLAGS=--release`` of b22ec36 took 1 h 24 min
(5,047 s) and passed all 31 steps: the grade slice and top SIGNOFF PASS at
1.111 ns (29 and 32 checks), the 20 own checks on the grade's layouts, among
them its utilization (55.1%, 50% to 56%) and floorplan checks with the
windows now passed by their caller, and check-handoff-1.4 (21 files equal to
1.4.1's manifest but the top's GDS). Release 2.0 is remade at the release
bars.

CI
--

``.ci/run`` on a fresh clone of 01f73cf, started with an empty environment
(``env -i``, with only ``PATH`` kept), passed all 8 steps in 973 s beside
the second release run. A first attempt at b22ec36 stopped in four steps
at the platform copy, since ``FLOW_HOME`` came only from the machine's
environment; e6e2235 gives it the flow's default install. The compact slice's
placement step read::

    PASS utilization 67.1% (64.5% to 70% after placement)
    CI step ci-slice passed in 43 s
    8 passed, 0 failed
