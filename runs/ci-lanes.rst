ci-lanes: CI time
=================

The CI of the first release ran its steps one after another and took about
23 minutes on a fresh clone (1,436 s on the last landing), against an aim
of 20. Most of it was the two sign-off runs of the testbench with coverage
and mutants, each at 8 jobs, one after the other, followed by the slice
flow.

``make ci`` now runs three lanes side by side: the top's testbench at 9
jobs, the slice's testbench at 6, and the slice flow with the quick checks,
equivalence and the early runs. No step was dropped. Two makes reading the
rules at once removed a content stamp (each wrote the same temporary file),
which the first trial showed as ``No rule to make target
.../stamps/platform``; each make now writes its own temporary file.

A fresh clone of commit 172a902 ran ``.ci/run`` with an empty home in
727 s, while the last minutes of a whole top sign-off run (its DRC) were
still using two cores:

::

   CI step ci-bench-top passed in 723 s
   CI step ci-bench-slice passed in 509 s
   CI step ci-checks passed in 10 s
   CI step ci-slice passed in 37 s
   CI step ci-equivalence passed in 7 s
   CI step ci-early passed in 167 s
   6 passed, 0 failed

The top's testbench lane now sets the time, and its mutants take most of it.

With the ECO's testbench added after the top's in the same lane
(``ci-bench-eco1``, bench only), ``.ci/run`` on a fresh clone of commit
cb76526 with an empty environment passed in 973 s:

::

   CI step ci-bench-top passed in 787 s
   CI step ci-bench-eco1 passed in 183 s
   CI step ci-bench-slice passed in 504 s
   CI step ci-checks passed in 10 s
   CI step ci-slice passed in 46 s
   CI step ci-equivalence passed in 9 s
   CI step ci-early passed in 174 s
   7 passed, 0 failed

With the 1.2 top's make rules included (CI runs none of them), ``.ci/run``
on a fresh clone of commit 585ac1a with an empty environment passed in
1,068 s, while nothing else ran on the machine:

::

   CI step ci-bench-top passed in 864 s
   CI step ci-bench-eco1 passed in 200 s
   CI step ci-bench-slice passed in 624 s
   CI step ci-checks passed in 14 s
   CI step ci-slice passed in 46 s
   CI step ci-equivalence passed in 10 s
   CI step ci-early passed in 246 s
   7 passed, 0 failed

ECO 2's testbench (``ci-bench-eco2``, bench only) runs at the end of the
lane of the slice flow, the quick checks, equivalence and the early runs,
which had the most room. ``.ci/run`` on a fresh clone of commit 2a9b417
with an empty environment passed in 1,053 s, while nothing else ran on the
machine:

::

   CI step ci-bench-top passed in 843 s
   CI step ci-bench-eco1 passed in 206 s
   CI step ci-bench-slice passed in 601 s
   CI step ci-checks passed in 13 s
   CI step ci-slice passed in 50 s
   CI step ci-equivalence passed in 10 s
   CI step ci-early passed in 200 s
   CI step ci-bench-eco2 passed in 220 s
   8 passed, 0 failed

The lane of the top's benches still sets the time (1,049 s); the lane with
ECO 2's bench ended after 493 s.
