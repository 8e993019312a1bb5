signoff-clean: make signoff from a clean checkout
=================================================

A fresh clone of commit 4e13d00 with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record``: the slice from RTL to its views,
the slice's whole sign-off run, the top from RTL to GDS, the top's whole
run, and the project's own checks on the final layouts. It took 71 minutes
50 seconds of wall time at a peak of 9.9 GB, with 8 threads for the layout
and 8 jobs for each sign-off run. Both levels signed off. The layouts are
bit for bit those of the working build (the final DEF and netlist of each
level compare equal), so the layout runs repeat at the pinned thread count.

This is the top's first whole run on the grid of top-pdn, and the first
SIGNOFF PASS of the top.

::

   passed  signoff-run-slice          SIGNOFF PASS atu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   passed  signoff-run-top            SIGNOFF PASS atu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   passed  check-four-state           PASS four-state: 6 runs
   passed  check-scan-top-routed      PASS scan shift: 20 chains, 96 bits each through chains of up to 3588 flops
   passed  check-slvt-design-routed   PASS SLVT share 2.5% (6847 of 276823, at most 28%)
   passed  check-channels-routed      PASS channels: 6 channels between 8 slices, widest 10.020 um (at most 12 um)
   passed  check-utilization-routed   PASS utilization: atu_slice 54.8% (target 52%, 50% to 56%)
   passed  clock-report-routed        PASS clock report: insertion, skew and port registers within their limits
   15 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - atu_slice
     - atu_top
   * - Setup slack, worst mode and corner
     - +104.2 ps
     - +164.0 ps
   * - Hold slack, worst mode and corner
     - +12.6 ps
     - +2.0 ps
   * - Mean clock arrival at SS (own registers)
     - 176.1 ps
     - 482.3 ps
   * - Spread of own registers' arrival (clock_skew_ns)
     - 28.8 ps
     - 90.0 ps (apb_clk), 77.8 ps (core_clk)
   * - Port registers from their mean
     - 12.5 ps
     - 55.5 ps (apb_clk), 11.8 ps (core_clk)
   * - Static drop, worst rail
     - 0.40%
     - 1.69%
   * - Power on the workload (typical corner)
     - 38.26 mW
     - 312.05 mW
   * - Mutants, all and control
     - 86.7%, 75.0%
     - 90.0%, 85.0%
   * - Lines, branches
     - 100%, 100%
     - 100%, 99.8%
   * - Die area
     - 19,344 um2 (goal at most 19,350)
     - 189,516 um2 (goal at most 189,520)

The project's flat clock report gave 504.1 ps of insertion to the slices
(limit 595), 33.3 ps of skew across all slices (limit 100) and 24.8 ps
between the port registers and their mean (the plan's 25 ps).

What this run did not cover
---------------------------

The commit predates the four-state check of internal registers, the flat
timing check and the withdrawn-shape check of the GDS and hand-off views,
so those ran later on the same layouts. The slice's mutants by the top's
bench alone read 83.3% and 55.0%, below the release bars, so this run is
not a release. The top's DRC ran on 387 of its 1,932 windows, as the
command draws them.
