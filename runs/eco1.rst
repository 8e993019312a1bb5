eco1: ECO 1 on the routed top of release 1.0
============================================

Release 1.1 changes two registers of the top (see *Marseillaise-ATU
interface*, section Revisions). ``STRAY_COUNT`` holds at 255 instead of
wrapping, and ``ID`` reads 0x4154_5502. The layout of release 1.0 is frozen,
so the change was made as a scripted stage on its routed database
(``make eco1``, script ``eco/atu_top_eco1.tcl``), from the RTL patch in
``eco/``.

How the cells were found
------------------------

The RTL patch changes the next state of the stray count, its Gray copy and
bits 0 and 1 of the read data, and nothing else. Both count registers load
count + (|stray & ~full), so the only new term is the increment's gate. We
traced the registers' fan-in in the 1.0 database and found that the increment
exists there once, as its complement: an AND5 and AND4 of the eight stray
registers' inverted outputs, carried to the count through two repeaters
(``rebuffer3735``, ``rebuffer3736``). The read data registers' D inputs each
come through a hold buffer. The script finds all of these by query from the
register names, and maps the two equations by hand.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - New cell
     - Cell
     - Function
   * - ``eco1_full_low_gate``, ``eco1_full_high_gate``
     - OR4x1
     - any of count[3:0] or count[7:4] clear (outputs are inverted)
   * - ``eco1_full_gate``
     - NOR2x1
     - the count is 255
   * - ``eco1_hold_gate``
     - OR2x2
     - no increment when no stray came or the count is full, at the end of
       the repeater chain beside the count
   * - ``eco1_address_low_gate``, ``_mid_gate``, ``_high_gate``
     - AND4x1
     - address bits clear, four at a time
   * - ``eco1_id_read_gate``, ``eco1_id_read_n_gate``
     - AND3x1, NAND3x1
     - the captured address is 0, and its complement
   * - ``eco1_id_bit_0_gate``
     - AND2x2
     - bit 0 as in 1.0 except at address 0
   * - ``eco1_id_bit_1_gate``
     - AO21x1
     - bit 1 as in 1.0, or bit 0's 1.0 value at address 0 (that is, the ID
       read)

Bit 0's 1.0 next value at address 0 is the read strobe itself, since ID bit 0
was 1 in revision 1, so no other read-enable term was needed. Each new cell
replaces a run of abutting filler and decap cells of exactly its width, the
nearest to the cells on its nets. The 17 filler and decap cells taken out
leave no gap, so no new filler was needed. The wires of every net whose pins
changed were removed and the nets routed again, after an incremental global
route. The stage, the final report and the GDS merge took about 30 seconds.

Sign-off's ``equiv`` check proves the ECO netlist against the synthesis of
the patched RTL, and its ``rtl`` check against the patched RTL itself. Both
passed (run eco1-full).

Frozen items and goals
----------------------

The ECO's configuration (``signoff/atu_top_eco1.toml``) has the top's limits
and a ``[frozen]`` table whose start is the routed 1.0 DEF. It keeps the
ports, pins, pin order, outline, clock tree and placement.

.. list-table::
   :header-rows: 1

   * - Figure (frozen check)
     - Goal
     - ECO 1
   * - cells_added
     - at most 30
     - 11
   * - cells_moved
     - at most 0
     - 0
   * - cells_removed
     -
     - 0
   * - cells_resized
     -
     - 0
   * - nets_rerouted
     -
     - 34

The frozen check does not count the filler and decap cells that the new
cells replaced.

Before and after
----------------

The ECO's whole sign-off run (run eco1-full, ``make signoff-run-eco1
SIGNOFF_FLAGS=--record`` in the working build at commit 145fa3e, 53 minutes
on 8 jobs) gave SIGNOFF PASS with 30 checks passed, antenna, rebuilt, faults
and record not applicable. It wrote the ECO's row set into
``runs/signoff.csv``. The 1.0 figures are those of the release runs
(signoff-clean, signoff-release), whose layout is the ECO's start.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top
     - ECO 1 top
   * - Setup slack, func SS
     - +164.0 ps
     - +164.0 ps
   * - Hold slack, func FF
     - +2.0 ps
     - +2.0 ps
   * - Port registers from their mean, core_clk SS
     - 18.4 ps
     - 18.4 ps
   * - Static drop VDD / VSS (limit 2.0%)
     - 1.45% / 1.69%
     - 1.45% / 1.69%
   * - DRC (kit deck) / LVS
     - 0 / pass
     - 0 / pass
   * - Power on the workload
     - 312.0 mW
     - 312.0 mW
   * - Cell area (top's own cells)
     - 3,842.4 um2
     - 3,843.5 um2
   * - Wire length
     - 513,384 um
     - 513,499 um
   * - Cells at synthesis
     - 11,279
     - 11,291 (patched RTL)

The worst paths of the top lie elsewhere, so its slack did not move. The
paths through the new gates (``make eco1-timing``, report
``eco1_paths.txt``, the layout flow's extraction) are at least +329.8 ps for
setup at SS and +8.3 ps for hold at FF. The setup path runs from a stray
register through the repeater chain and the hold gate to the Gray copy:

::

    ECO gates, worst setup slack, slow: 329.8 ps
    ECO gates, worst hold slack, slow: 32.8 ps
    ECO gates, worst setup slack, fast: 730.8 ps
    ECO gates, worst hold slack, fast: 8.3 ps

Flat timing with the 1.0 slices (``make check-flat-timing-eco1``) gave the
figures of release 1.0 in every mode and corner, setup / hold: SS func
+80.0 / +9.3, SS shift +982.5 / +9.3, FF func +359.5 / +2.4, FF shift
+1083.9 / +2.4 ps. The other own checks on the ECO's layout passed too:
four-state on the patched RTL (12 runs at two levels), scan shift through
all 20 chains, SLVT (5.2% of the top, 2.5% overall), channels, the flat clock
report, and no 256x128 in the ECO's netlists, GDS and views.

Lines from the run's report:

::

    PASS  frozen       6 of 6 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  bench        16 of 16 items passed, 507 s
    PASS  ir           2 of 2 items passed, 1294 s
    PASS  mutants      2 of 2 items passed, 2295 s
    PASS  drc          3 of 3 items passed, 3174 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... setup_slack_ns=0.16395 hold_slack_ns=0.002027 ...
    SIGNOFF PASS atu_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Testbench
---------

The testbench patch moves the ``apb`` run's stray cases to revision 2 and
adds a core reset in mid-count. After 100 strays the count reads 100, a core
reset at the minimum length clears it to 0, and ``ID`` reads 0x4154_5502.
Then 300 strays are each followed by a read, which sees 1 to 255 and then
255 for 45 more, and 100 more back to back leave it at 255. The bench
passed, and the mutants reached 100% and 85% (bars 85% and 70%), the same
survivors as in release 1.0 (95, 100 and 102, in the slice's walker).

The drawn mutants touched the stray counter only once (number 28, killed),
with no mutant of the saturation compare. A separate draw limited to the
stray counter, made outside the repository, killed all 30 of its mutants,
among them ``~full`` stuck at 1 (the wrap) and ``full`` inverted. The
configuration therefore plants the wrap as a fault of its own
(``tests/cases/eco1_stray_count_wraps.patch``), which the bench must catch.
The same patched testbench on the unpatched RTL failed the ``apb``,
``reset_apb`` and ``reset_both`` runs (for example "ID reads 41545501" and
"STRAY_COUNT 0 after 256 strays, expected 255").

Not checked
-----------

- The fault was added to the configuration after run eco1-full had started,
  so that run lists no fault. It was judged by ``--only faults`` (run
  eco1-faults, 6.5 minutes), which passed: in the planted copy the ``apb``
  run failed with "STRAY_COUNT 0 after 256 strays, expected 255".
- The kit's DRC deck ran on 387 of the die's 1,932 windows, which the
  sign-off command draws. Whether they held the 11 new cells was not
  determined. The router reported no violation on the rerouted nets, and
  the sign-off routing check (every net against the technology LEF's rules)
  passed on the whole die.
- This was a run in the working build, not a clean ``make signoff`` of
  the three levels from a fresh checkout, and not at the release bars.

Release 1.0 rebuilt
-------------------

The 1.0 databases of both levels are rebuilt by ``make`` from the unchanged
RTL and scripts. The final DEFs of the working build hash to the same values
as those of the clean release runs at 3e5ea0c and 18ccd16 (top
``e0b16e8b77800ce8``, slice ``acca8a77aaafb9e6``, first 16 hex digits of
SHA-256), and the ECO stage starts from a copy of that top database.
