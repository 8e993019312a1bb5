g900-closure: both levels closed at 1.111 ns for release 2.0
===========================================================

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
