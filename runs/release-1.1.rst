release-1.1: make signoff at the release bars, slice, 1.0 top and ECO top
==========================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
d7e869d with an empty build folder of its own, at 8 threads, with nothing
else reading or writing that checkout. It rebuilt the slice, the 1.0 top and
ECO 1 from the committed files, ran the three whole sign-off runs and then
the project's own checks on the 1.0 and the ECO layouts. It took 2 h 15 min
(8,115 s), and every step passed:

::

   passed  signoff-run-slice          SIGNOFF PASS atu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   passed  signoff-run-top            SIGNOFF PASS atu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   passed  signoff-run-eco1           SIGNOFF PASS atu_top_eco1: 32 passed; not applicable: antenna, rebuilt
   passed  check-flat-timing-eco1     PASS flat timing
   25 passed, 0 failed

The first attempt
-----------------

The same command on a fresh clone of aa70a46 signed off the slice and the
1.0 top, and failed the ECO top (``SIGNOFF FAIL atu_top_eco1: 17 passed;
failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros,
power, ir, levels, goals, faults, record``). The cause was in make, not in
the design: ``design`` reported ``38 named files do not exist:
build/eco1/source/rtl/common/atu_clock_gate.sv ...``, and every later check
that reads the sources or their synthesis followed. ``make eco1`` built the
ECO stage, which reads only the 1.0 database, and never the patched sources
and their synthesis that the ECO's configuration names. The working build
had them from earlier steps, so run eco1-full did not show it. The 256x128
check failed on the same missing netlist. Commit 25e4236 makes ``eco1``
build them, and the whole run was made again from a new clone of d7e869d.

Figures
-------

Setup and hold at SS and FF in both modes, in ps, from each run's
``report.json``:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS func / shift
     - Setup FF func / shift
     - Hold SS func / shift
     - Hold FF func / shift
   * - atu_slice
     - +104.2 / +5747.6
     - +196.5 / +5838.8
     - +25.6 / +25.6
     - +12.6 / +12.6
   * - atu_top (1.0)
     - +164.0 / +982.2
     - +356.6 / +1081.4
     - +11.4 / +11.4
     - +2.0 / +2.0
   * - atu_top_eco1 (1.1)
     - +164.0 / +982.2
     - +356.6 / +1081.4
     - +11.4 / +11.4
     - +2.0 / +2.0

The ECO top's frozen check found no change to the ports, pins, pin order,
outline, clock tree or placement against the 1.0 routed DEF, with
``cells_added`` 11 (goal at most 30), ``cells_moved`` 0 (goal at most 0),
``cells_removed`` 0, ``cells_resized`` 0 and ``nets_rerouted`` 34. The
whole run's faults check planted the wrap of ``STRAY_COUNT`` and the bench
caught it:

::

   stray_count_wraps pass caught by bench:run/test=apb: BENCH FAIL, after: ERROR cycle 31197: STRAY_COUNT 0 after 256 strays, expected 255

The slice's run ran the top's twelve bench runs, ``cache_maintenance`` with
the last case of release 1.0 (commit 172a902, a teardown's sweep meeting
another tenant's fills) among them, all passing. The ECO top's bench is the
patched one: mutants 100% of 30 and 85% of 20 control mutants (bars 85% and
70%; survivors 95, 100 and 102, as in release 1.0), lines 100% and
branches 99.8%.

.. list-table::
   :header-rows: 1

   * - Figure
     - atu_slice
     - atu_top (1.0)
     - atu_top_eco1
   * - Static IR drop, worst rail
     - 0.40%
     - 1.69%
     - 1.69%
   * - Power on the workload
     - 38.3 mW
     - 312.0 mW
     - 312.0 mW
   * - DRC violations (stock markers not judged)
     - 0 (19,554)
     - 0 (546,515)
     - 0 (546,514)
   * - LVS (metal traced to the pins)
     - pass
     - pass
     - pass, 0 of 21,917 nets open
   * - Record check against ``runs/signoff.csv``
     - pass
     - pass
     - pass, 18 of 18

No recorded figure moved beyond the record check's bounds, so
``runs/signoff.csv`` stays as it was. The project's own checks all passed,
the flat timing of the ECO top with the 1.0 slices among them (ps):

::

   flat ss func setup_wns=80.0 hold_wns=9.3 inside_setup=80.0 inside_hold=34.4 boundary_setup=233.6 boundary_hold=33.9 top_setup=166.3 top_hold=9.3
   flat ff func setup_wns=359.5 hold_wns=2.4 inside_setup=598.0 inside_hold=13.9 boundary_setup=665.5 boundary_hold=11.5 top_setup=359.5 top_hold=2.4

The DRC windows
---------------

At this size the kit's deck runs on a drawn fifth of the die's 10 um
squares: 387 of 1,932 here (69 by 28 squares). ``make eco1-drc-windows``
(``scripts/eco_drc_windows.py``) places each window file that the run wrote
on its square and looks up the ECO's cells and rerouted nets, as the ECO
stage's log names them, in the final DEF. It reads the run's files and runs
no deck.

::

   387 windows drawn, 378 squares (69 x 28 in the die)
   cell eco1_full_low_gate: window91
   cell eco1_full_gate: window63
   cell eco1_hold_gate: window80
   cell eco1_address_low_gate: window68
   net net3732: window119, window145, window80
   45 of 11 cells and 34 nets lie in a window

All 11 cells and all 34 nets lie in drawn windows (58, 63, 67, 68, 78, 80,
81, 85, 91, 119 and 145, near the west end of the spine). The
draw favours squares that hold more wires, and the same windows were drawn
in the first attempt. Nine pairs of window files land on the same square,
so for those the square is uncertain by one step. All of them lie over the
slices, away from the ECO. So the kit's deck did see the ECO's cells in this
run, and found nothing to report there. The detailed router's markers (0
after the ECO's route), the antenna check and LVS looked at them too.
