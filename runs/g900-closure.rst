g900-closure: both levels closed at 1.111 ns for release 2.0
============================================================

The 900 MHz grade lays both levels out again with ``core_clk`` at 1.111 ns
(``make g900-slice``, ``make g900-top``, settings in ``flow/slice_g900`` and
``flow/top_g900``, constraints ``constraints/*_g900.sdc``). The slice keeps
the RTL, outline, pins and macro places of 1.x, and the top is revision 3
(``ID`` 0x4154_5503) from a synthesis of its own. Setup is at SS and hold at
FF, with the 5% derates and the specification's uncertainties. "Flow" is the
layout flow's extraction of the routed layout (``make g900-slice-timing``,
``make g900-top-timing``), and "sign-off" the sign-off command's own
extraction in a whole run.

Slice
-----

We first ran the slice with the 1.x settings and only the period changed.
At placement, before any repair and with ideal clocks, the flow's classes
read as below (``make g900-slice-report``, layout r1). The walker's step
engine, whose round-robin pick over the 24 entries feeds its own phase
register, was the worst register path, and the macro reads had room to
spare.

::

    way read            272.2  u_lookup.g_way[3].u_way.u_macro/rd_out[63] -> u_lookup.e3_dpage[7]$_DFF_P_/D
    context read        739.2  u_walker.u_tables.u_context.u_macro/rd_out[49] -> u_walker.u_tables.result_dpage[19]$_DFF_P_/D
    walk cache read     224.5  u_walker.u_tables.u_s2_way0.u_macro/rd_out[63] -> u_walker.u_tables.result_dpage[11]$_DFF_P_/D
    spine inputs        150.6  ctx_data[61] -> context_word[61]$_DFF_P_/D
    scan enable         -16.5  scan_en -> u_walker.u_miss_queue.g_slot[1].page[25]$_DFF_P_/SE
    spine outputs        -7.0  u_walker.g_entry[16].u_entry.ipa[27]$_DFFE_PP_/QN -> scan_out[1]
    register paths      -58.2  u_walker.u_step.issue_phase[2]$_SDFF_PP0_/QN -> u_walker.u_step.issue_phase[0]$_SDFF_PP0_/D

The repair after the tree mended the step engine's path, so no RTL
change was needed. Routed, r1 still missed by 24.3 ps, and all 87 failing
ends were scan enables (``SE`` of the scan flops and of the clock gates),
which ``scan_en`` reaches from an input with 800 ps of input delay and
271 ps left. The flow leaves ``scan_en`` free so that shift paths get hold
repair, but sign-off holds it low in functional mode and high in shift
mode, so it times these paths in neither. The repair had spent itself on
them. Layout r2 drops ``scan_en``'s setup in the flow alone (a
``set_false_path -setup`` under ``SCAN_EN_FREE``, which sign-off never sets)
and routed at +17.9 ps.

Sign-off of r2 (run g900-slice-s1) gave +41.6 ps of setup but +3.4 ps of
hold against the goal of +5 ps, on four ``ctx_data`` inputs into
``context_word``:

::

    hold/func/FF 0.003385 ns (at least 0), ctx_data[18] to context_word[18]$_DFF_P_/D
      0.1074 ^ u_walker.g_entry[18].u_entry.ipa[8]$_DFFE_PP_/CLK   (the port registers' mean)
      0.1278 ^ context_word[18]$_DFF_P_/CLK

An input's hold counts from the mean clock arrival at the port registers,
and ``context_word`` sits behind its own clock gate, clocked 20 ps after that
mean. The repair after the tree had given those ends its 15 ps margin on
placement estimates, and routing and the sign-off extraction took about
11 ps of it. Layout r3 times the 634 registers that capture from an input
port with 20 ps of hold uncertainty in that repair
(``flow/slice_g900/cts_post.tcl``, ``HOLD_INPUT_UNCERTAINTY``), as the 1.3 top
does in its routed repair. Sign-off of r3 (run g900-slice-s2) passed.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Slice, ps
     - r1
     - r2
     - r3
     - 1.x (release-1.3)
   * - Flow setup / hold
     - -24.3 / +8.9
     - +17.9 / +7.5
     - +9.7 / +3.3 (20 ps on input captures)
     - +80.0 / n/a
   * - Sign-off setup / hold
     - not run
     - +41.6 / +3.4 (g900-slice-s1)
     - +30.8 / +9.7 (g900-slice-s2)
     - +104.2 / +12.6
   * - Own cells' power (goal at most 3.4475 mW)
     -
     - 3.377 mW
     - 3.4147 mW
     - 2.9185 mW
   * - Slice power on the workload
     -
     - 41.119 mW
     - 41.156 mW
     - 38.256 mW

The flow's r3 hold figure counts the input captures with the repair's
20 ps of hold uncertainty, which the flow writes into the stage's
constraints. Sign-off reads the committed constraints with 8 ps.

The grade slice has 126 more buffers than 1.x, 207 fewer inverters and 176
more SLVT cells (897, 2.8% of its logic cells), with the same registers and
clock gates (``make cells-by-class-slice``, layout r3 against release 1.3).

Top
---

Revision 3 was synthesized again at 1.111 ns against the grade slice's
slow view (``make g900-top-synth``): 11,293 cells with a worst slack of
-172.3 ps on ideal clocks and fan-out wires, where the revision 3 synthesis
of release 1.4 at 1.25 ns has 11,304 cells and -104.4 ps. After the clock
tree the repair found 55 ends with setup violations, against 327 on the 1.3
layout from the 1.25 ns synthesis, and it removed 1,262 buffers, added 682
and resized 12,516 cells (3,762 of them to another threshold).

The top reuses release 1.3's hooks. Two settings follow the grade. The
SLVT recovery returns a cell to LVT where its worst path keeps 100 ps
(240 ps in 1.3, above that release's +150 ps goal), and the routed repair
works to a setup margin of 60 ps (200 ps in 1.3), since the spine crossing
leaves about +48 ps. Layout r1 (on the slice's r2 views) routed at +77.0 ps
setup and +7.5 ps hold in the flow. Layout r2 on the slice's r3 views gave
+77.7 ps and +10.1 ps, with 509.5 ps of derated insertion to the slice
registers and the port registers within 11.4 ps of their mean at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top, cells by class
     - 1.3
     - 2.0 (r2)
     - Change
   * - Buffers
     - 5,556
     - 5,765
     - +209
   * - Delay cells
     - 791
     - 789
     - -2
   * - Inverters
     - 1,339
     - 1,288
     - -51
   * - Combinational
     - 4,443
     - 4,342
     - -101
   * - Registers / clock gates
     - 5,948 / 111
     - 5,948 / 111
     - 0
   * - SLVT cells (share of logic cells)
     - 2,579 (14.2%)
     - 728 (4.0%)
     - -1,851

(``make cells-by-class-top``, layout r2 against release 1.3.) The lower
recovery floor returned three quarters of 1.3's SLVT cells to LVT.

Sign-off and own checks
-----------------------

Whole sign-off runs in the working build, at 6 threads beside the release
run of 1.4.1:

::

   SIGNOFF PASS atu_slice_g900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=41.156 period_ns=1.111 setup_slack_ns=0.030776 hold_slack_ns=0.009693 ... own_power_mw=3.4147
   SIGNOFF PASS atu_top_g900: 31 passed; not applicable: antenna, rebuilt, record
   figures: ... power_mw=335.84 period_ns=1.111 setup_slack_ns=0.079179 hold_slack_ns=0.008974 ... own_power_mw=6.5862

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``). The
top's drop is 1.5587% on VDD and 1.8153% on VSS against 2.0%, the slice's
0.46557% and 0.55171% against 1.0%. The top's bench passes 16 of 16 items
at 1.111 ns with hits in 7 cycles and one translation a cycle, its mutants
reach 100% and 85%, and the planted revision 2 ``STATUS`` is caught.

``make signoff-checks-2.0`` then passed all 21 own checks on these layouts
in 6 min 41 s, with the two cell reports:

::

   passed  check-slvt-design-g900     PASS SLVT share 2.7% (7424 of 278353, at most 28%)
   passed  check-clock-g900           PASS clock report: insertion, skew and port registers within their limits
   passed  check-flat-floors-g900     PASS flat-floors: 8 of 8 passed
   passed  check-register-skew-g900   PASS register skew
   passed  check-ir-rails-top-g900    PASS ir-rails: 2 of 2 passed
   passed  check-handoff-1.4          PASS hand-off: 21 files, all equal to .../doc/releases/1.4.1/manifest.tsv but atu_top/atu_top.gds

Flat timing over the hierarchy at 1.111 ns (``make check-flat-timing-g900``,
the flow's extraction of both levels), setup / hold in ps:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner, mode
     - Whole design
     - Inside slices
     - Top to slice
     - Top to top
   * - SS func
     - +55.6 / +22.2
     - +55.6 / +36.3
     - +100.6 / +22.2
     - +78.5 / +28.1
   * - FF func
     - +254.1 / +10.1
     - +486.9 / +13.9
     - +520.4 / +16.2
     - +254.1 / +10.1

The spine crossing came out at +100.6 ps across the boundary and the top's
own paths at +78.5 ps, above the +48 ps that the specification's budget
foretold, since the grade's synthesis and repair worked on those paths at
1.111 ns. The clock report gives 508.3 ps of insertion (595 ps limit),
54.4 ps of skew across all slices (36.5 ps in 1.3) and the port registers
within their bar. It reads the 1.x constraints for the clock, whose
arrivals do not depend on the period; the flat timing and the register
spread (26.7 ps on ``core_clk``, 28.1 ps on ``apb_clk``) read the grade's.

Power of release 1.4.1 against 2.0
-----------------------------------

On the bench's sustained workload at TT, from the whole sign-off runs (1.4.1:
run release-1.4.1, the same slice and top figures as run release-1.4; 2.0:
runs g900-slice-s2 and g900-top-s1), in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.4.1 (800 MHz)
     - 2.0 (900 MHz)
     - Ratio
   * - Top's own cells (clock, registers, logic)
     - 5.9443
     - 6.5862
     - 1.108
   * - Top's clock network
     - 2.0634
     - 2.2794
     - 1.105
   * - Slice's own cells
     - 2.9185
     - 3.4147
     - 1.170
   * - Slice with its SRAMs
     - 38.256
     - 41.156
     - 1.076
   * - Whole die
     - 312.0
     - 335.8
     - 1.076

The top's cells grow by less than the clock's 1.125, since the grade's top
has 1,851 fewer SLVT cells. The slice's cells grow by more, with 126 more
buffers and 176 more SLVT cells from the repairs at the faster clock, and
keep 1% under their bound.

Not done
--------

- No RTL change was needed, so none was tried.
- The slice's own-cell power (3.4147 mW) has 1% left under its bound.
- Skew across all slices rose from 36.5 to 54.4 ps; it was not traced.
