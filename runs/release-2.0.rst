release-2.0: make signoff at the release bars, the 900 MHz grade, and 1.4.1 remade
==================================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
8522507 with an empty build folder of its own, at 8 threads, in 1 h 33 min
(5,575 s). It built the grade slice from RTL, the 1.0 top (the frozen start
of the grade top and the reference of the slices' places) and revision 3's
sources, synthesized and laid out the grade top on the grade slice's views,
ran the whole sign-off of both levels at 1.111 ns and then the own checks of
2.0. Beside it, ``make signoff-1.4 SIGNOFF_FLAGS=--release`` and ``make
check-handoff-1.4`` ran on a fresh clone of commit 51ab488, whose make files,
configurations and 1.x inputs are those of 8522507 (the commits between them
add the grade's documents, records and figures only).

::

   passed  signoff-run-g900-slice     SIGNOFF PASS atu_slice_g900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   passed  signoff-run-g900-top       SIGNOFF PASS atu_top_g900: 32 passed; not applicable: antenna, rebuilt
   ...
   passed  check-ir-rails-top-g900    PASS ir-rails: 2 of 2 passed
   failed  check-handoff-1.4          PASS spares: every spare in use has all its inputs off the tie net, and every free spare's inputs are tied
   passed  cells-by-class-slice       see .../logs/cells-by-class-slice.log
   passed  cells-by-class-top         see .../logs/cells-by-class-top.log
   30 passed, 1 failed

Both levels of the grade are signed off at the release bars at 1.111 ns,
with the record check comparing every figure with ``runs/signoff.csv``
(runs g900-slice-s2 and g900-top-s1), and the clone's routed DEFs of both
levels equal the working build's. All 20 own checks on the grade's layouts
passed. The one failure was ours: ``check-handoff-1.4`` rebuilds release
1.4.1's hand-off, whose ``masks.txt`` compares ECO 2's GDS with the 1.3 top's
GDS, and only the 1.3 top's own rules make that GDS. ``make signoff-1.4``
makes the 1.3 top as a step, ``make signoff`` of 2.0 does not, so make
stopped with no rule for it:

::

   make[2]: *** No rule to make target '.../build/top13/flow/results/asap7/atu_top/rel13/6_final.gds', needed by '.../build/eco2/reports/masks.txt'.  Stop.

Commit 36cb49c makes the 1.3 top first in ``check-handoff-1.4``. Run in the
same clone at 36cb49c, the check passed in 5 min 56 s:

::

   PASS hand-off: 21 files, all equal to .../doc/releases/1.4.1/manifest.tsv but atu_top/atu_top.gds

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Level
     - Verdict
     - Setup SS / hold FF
     - Own power
     - Drop, worst rail
   * - ``atu_slice_g900``
     - SIGNOFF PASS
     - +30.8 / +9.7 ps
     - 3.4147 mW (cells), 41.156 mW in all
     - 0.5517% (VSS), at most 1.0%
   * - ``atu_top_g900``
     - SIGNOFF PASS
     - +79.2 / +9.0 ps
     - 6.5862 mW
     - 1.8153% (VSS), at most 2.0%

Both report a period of 1.111 ns for ``core_clk`` and meet every goal of
their configurations (DR-30, DR-31): the slice's 6 and the top's 9, the
bench's throughput of 1.000 and hit latency of 7 cycles among them, and the
power and IR checks ran at 1.111 ns. The top's run reads the slice's run
report of this clone.

1.4.1 remade
------------

``make signoff-1.4 SIGNOFF_FLAGS=--release`` (commit 51ab488, 1 h 30 min,
5,403 s) gave SIGNOFF PASS for the 1.x slice (29 checks) and the ECO 2 top
(32 checks, the frozen check with its 31 excepted nets), and all 19 own
checks passed, as in run release-1.4.1. ``make check-handoff-1.4`` then gave
release 1.4.1's hand-off equal to its committed manifest in all 21 files but
the top's GDS, whose merge writes its dates (DR-34). The clone's routed 1.x
slice and ECO 2 DEFs equal the working build's.

Hand-off
--------

``make handoff`` in the 2.0 clone wrote release 2.0 in
``build/handoff-2.0``, 20 files, whose manifest is committed as
``doc/releases/2.0/manifest.tsv``. It names the clone's absolute folder in
its header, since the rule names the folder from the repository's root.

Second run at 36cb49c
---------------------

The whole of ``make signoff SIGNOFF_FLAGS=--release`` ran again on a fresh
clone of 36cb49c, in 1 h 33 min (5,583 s):

::

   passed  signoff-run-g900-slice     SIGNOFF PASS atu_slice_g900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   passed  signoff-run-g900-top       SIGNOFF PASS atu_top_g900: 32 passed; not applicable: antenna, rebuilt
   passed  check-handoff-1.4          PASS hand-off: 21 files, all equal to .../doc/releases/1.4.1/manifest.tsv but atu_top/atu_top.gds
   31 passed, 0 failed

Both levels signed off and every own check passed, with the same routed
DEFs of both levels as the first run and the working build.
