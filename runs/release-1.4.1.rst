release-1.4.1: make signoff at the release bars, the 1.4 layout with the frozen check's except list
===================================================================================================

Release 1.4.1 is the layout of release 1.4, unchanged, signed off with the
frozen check's ``except`` list. In run release-1.4 the check's ``layer/M1``
item failed with 31 changes, each a VIA12 where the routed 1.3 top had none.
The check names such a change by its net, and its ``except`` list takes
names as the failure prints them, so the 31 nets are now listed in
``signoff/atu_top_eco2.toml`` with the reason, and the 'tool:' row of
``atu_top_eco2`` has left ``signoff/pending``. ``layers`` keeps M1.

The excepted names
------------------

The failure prints five names and a count. We ran the frozen check alone
(``signoff run signoff/atu_top_eco2.toml --only frozen``, runs
eco2-except) on the working build, whose ECO 2 DEF is the one of run
release-1.4 (same MD5), first with the 1.4 configuration, which printed
the release run's failure (``31 changes: _05344_ (VIA12 new at 73.845
142.749), ...``), and then with the printed names added to ``except`` after
each run until nothing was left. Three of those runs added nothing, since
a slip in our edit of the list had put in fragments of names; the
fragments were taken out. The last run printed:

::

   PASS  frozen       22 of 22 items passed, 57 s
           note: layer/M1: frozen.except allows 31 changes

31 names for 31 changes, so each net carries one new via, and the list is
exactly the failure list of run release-1.4. The command's ``listed`` item
(no excepted name that matches no change) passed in the release run below.

``make eco2-via-pins`` reads the routed 1.4 DEF with the open tools and, for
each via as the check placed it (``eco/atu_top_eco2_frozen_vias.txt``), finds
the pin of a cell on that net whose M1 shapes hold the via's whole M1
landing (the kit's VIA12 M1 rectangle, 18 x 22 nm). It fails when a via
lands on no pin, as ``make eco2-via-pins-bad`` shows with one via moved
off its pin (``4 vias, 1 without a pin``).

.. list-table::
   :header-rows: 1
   :widths: 26 22 30 22

   * - Net
     - Via (um)
     - Cell pin under the via
     - Cell
   * - ``_05344_``
     - 73.845, 142.749
     - ``spare_1_AND4x1_0/B``
     - AND4x1
   * - ``_05345_``
     - 73.899, 142.605
     - ``spare_1_AND4x1_0/C``
     - AND4x1
   * - ``_05346_``
     - 73.953, 142.713
     - ``spare_1_AND4x1_0/D``
     - AND4x1
   * - ``_05347_``
     - 74.223, 142.173
     - ``spare_1_AND4x1_1/A``
     - AND4x1
   * - ``_05348_``
     - 74.277, 142.101
     - ``spare_1_AND4x1_1/B``
     - AND4x1
   * - ``_05349_``
     - 74.331, 142.065
     - ``spare_1_AND4x1_1/C``
     - AND4x1
   * - ``_05350_``
     - 43.713, 125.667
     - ``spare_0_NOR2x1_0/B``
     - NOR2x1
   * - ``_05451_``
     - 44.523, 126.279
     - ``spare_0_AND4x1_0/A``
     - AND4x1
   * - ``_05453_``
     - 38.043, 129.015
     - ``_12942_/C`` (a 1.3 cell on a rerouted net)
     - AND4x1
   * - ``_05454_``
     - 43.497, 125.937
     - ``spare_0_AND3x1_0/B``
     - AND3x1
   * - ``_05455_``
     - 43.443, 125.973
     - ``spare_0_AND3x1_0/C``
     - AND3x1
   * - ``_05457_``
     - 44.793, 126.405
     - ``spare_0_AND4x1_1/B``
     - AND4x1
   * - ``_05458_``
     - 44.739, 126.549
     - ``spare_0_AND4x1_1/C``
     - AND4x1
   * - ``_05461_``
     - 42.687, 127.017
     - ``spare_0_AND4x1_2/B``
     - AND4x1
   * - ``_10742_``
     - 74.385, 142.101
     - ``spare_1_AND4x1_1/D``
     - AND4x1
   * - ``_10753_``
     - 44.415, 126.513
     - ``spare_0_AO21x1_0/B``
     - AO21x1
   * - ``_10757_``
     - 44.253, 126.549
     - ``spare_0_AO21x1_0/A1``
     - AO21x1
   * - ``_10769_``
     - 44.955, 128.979
     - ``_16043_/Y`` (a 1.3 cell on a rerouted net)
     - AO332x1
   * - ``spare_0_low``
     - 43.713, 126.783
     - ``spare_0_OR4x1_0/D`` (a free spare's tied input)
     - OR4x1
   * - ``spare_1_low``
     - 73.467, 142.101
     - ``spare_1_AND2x2_0/B`` (a free spare's tied input)
     - AND2x2
   * - ``eco2_data_0``
     - 44.512, 126.585
     - ``spare_0_AO21x1_0/Y``
     - AO21x1
   * - ``eco2_data_4``
     - 73.942, 143.181
     - ``spare_1_AO21x1_0/Y``
     - AO21x1
   * - ``eco2_gray_high``
     - 74.493, 142.065
     - ``spare_1_AND4x1_1/Y``
     - AND4x1
   * - ``eco2_gray_low``
     - 43.767, 125.937
     - ``spare_0_AND2x2_0/A``
     - AND2x2
   * - ``eco2_id_address``
     - 43.335, 126.009
     - ``spare_0_AND3x1_0/Y``
     - AND3x1
   * - ``eco2_saturated_read``
     - 43.929, 126.045
     - ``spare_0_AND2x2_0/Y``
     - AND2x2
   * - ``eco2_status_address_high``
     - 42.471, 127.053
     - ``spare_0_AND4x1_2/Y``
     - AND4x1
   * - ``eco2_status_address_low``
     - 44.793, 126.315
     - ``spare_0_AND4x1_0/Y``
     - AND4x1
   * - ``eco2_status_address_mid``
     - 44.577, 126.585
     - ``spare_0_AND4x1_1/Y``
     - AND4x1
   * - ``eco2_status_bit_pair``
     - 42.579, 126.945
     - ``spare_0_AND4x1_2/D``
     - AND4x1
   * - ``eco2_status_read``
     - 73.386, 142.515
     - ``spare_1_AND3x1_0/Y``
     - AND3x1

Eleven are the nets that the ECO stage created (``eco2_*``), 18 are nets of
1.3 that it connected to spare inputs or routed again, and two are the tie
nets of spare groups 0 and 1, rerouted once the used spares left them. 29
vias land on spare cells' pins and two on pins of 1.3 cells
(``_12942_/C`` and ``_16043_/Y``) on nets that the stage routed again. No
glob is used. ``make check-masks-eco2`` in the run below found the M1 mask of
the 1.4 GDS equal to 1.3's.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
1b1b5ce with an empty build folder of its own, at 8 threads, in 1 h 31 min
(5,484 s), beside the working build's runs of the 900 MHz grade. It rebuilt
the slice, the 1.0 top, the 1.3 top and ECO 2 from the committed files, ran
the whole sign-off of the slice and of the ECO 2 top, and the project's 19
own checks on the 1.4 layout.

::

   passed  signoff-run-slice          SIGNOFF PASS atu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   passed  signoff-run-eco2           SIGNOFF PASS atu_top_eco2: 32 passed; not applicable: antenna, rebuilt
   ...
   passed  check-masks-eco2           PASS masks: the frozen layers (M1) are unchanged
   passed  check-handoff-1.3          PASS hand-off: 20 files, all equal to .../doc/releases/1.3/manifest.tsv but atu_top/atu_top.gds
   26 passed, 0 failed

Both levels are signed off at the release bars, with no row of theirs in
``signoff/pending``. The frozen check passed all its items, ``layer/M1``
with ``0 changes`` and the note that ``frozen.except allows 31 changes``,
and its figures stayed 0 / 0 / 0 / 0 cells added, removed, resized and
moved with 38 nets rerouted. The top's other figures are those of run
release-1.4: setup +187.6 ps at SS, hold +8.8 ps at FF, own power
5.9443 mW, drop 1.6879% on the worst rail, 17,982 own cells without the
spares. The clone's ECO 2 DEF equals the working build's, and its via table
from ``make eco2-via-pins`` equals the one above.

Hand-off
--------

``make handoff`` in the clone wrote release 1.4.1 (``make handoff-1.4`` from
release 2.0 on), and ``make handoff-against-1.4`` compared its manifest with
release 1.4's:

::

   differs, as allowed: atu_top/atu_top.gds
   differs, as allowed: integration.rst
   PASS hand-off: 21 files, all equal to doc/releases/1.4/manifest.tsv but integration.rst, atu_top/atu_top.gds

Every layout row equals 1.4's. The notes differ by the 1.4.1 opening and the
``Masks`` paragraph, and the top's GDS by the dates that the merge writes.
The manifest is committed as ``doc/releases/1.4.1/manifest.tsv``.
