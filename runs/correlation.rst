correlation: the flow's routed timing against sign-off's
=========================================================

Release 3.0's routed layouts of the compact slice and the compact top were
timed end by end, once the way sign-off times them and once the way the flow
times them, each with sign-off's parasitics and with the flow's. Sign-off's
way is one openroad session for each mode and corner, with sign-off's
libraries, layout and constraints as its run records them, ``scan_en`` held
and the SPEF read before and after the constraints
(``scripts/timing_correlation.tcl``). The flow's way is the layout tool
through the flow's ``run`` target, with the stage's own constraints
(``scan_en`` free) and both corners loaded
(``scripts/timing_correlation_flow.tcl``). Within each session the SPEF is
swapped, so a difference between two sets of parasitics is read on one set
of constraints.

The ends come from sign-off's reports of each mode: the 200 worst setup ends
at SS, the 200 worst hold ends at FF, and every end whose reported path
starts at an input port, together with the ends of every path from an input
port that the session in sign-off's way finds. An end's slack is the worst
over its path groups. With sign-off's parasitics the session in sign-off's
way read sign-off's own slack at every end, to 0.01 ps.
``scripts/correlation_table.py`` pairs the ends and fails on an end without a
partner, or on a difference past 5 ps (setup) or 3 ps (hold). The tables are
in ``runs/correlation/``, from ``make correlation-slice-3.0``,
``correlation-top-3.0`` and their ``-extracted`` targets.

Results
-------

Differences are the flow's parasitics (or those of
``flow/common/extract_routed.tcl``) less sign-off's, in ps, timed in
sign-off's way. A negative setup figure means the flow reads the end worse.

.. list-table::
   :header-rows: 1

   * - Level, mode, check
     - Ends
     - Flow's parasitics
     - Past the bound
     - extract_routed.tcl
   * - slice func setup
     - 826
     - -18.54 to +2.34
     - 86
     - 0.00
   * - slice func hold
     - 834
     - -4.49 to +2.80
     - 3
     - 0.00
   * - slice shift setup
     - 637
     - -7.27 to +2.34
     - 7
     - 0.00
   * - slice shift hold
     - 834
     - -4.49 to +2.80
     - 3
     - 0.00
   * - top func setup
     - 459
     - -51.30 to +15.99
     - 165
     - 0.00
   * - top func hold
     - 469
     - -1.34 to +15.92
     - 53
     - 0.00
   * - top shift setup
     - 202
     - -35.67 to +10.36
     - 72
     - 0.00
   * - top shift hold
     - 220
     - -0.78 to +16.10
     - 6
     - 0.00

The tables' summary lines:

::

   slice, flow:       FAIL correlation flow against signoff: 3131 ends, 99 failures
   slice, extracted:  PASS correlation extracted against signoff: 3131 ends, 0 failures
   top, flow:         FAIL correlation flow against signoff: 1350 ends, 297 failures
   top, extracted:    PASS correlation extracted against signoff: 1350 ends, 0 failures

Cause
-----

The two extractions differ, not the layouts or the rules. We ruled out the
two suspects first. The flow's database already holds the platform's via
resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3
on V8), which are the ones sign-off sets. The router's extraction with them
set again wrote a SPEF identical to the flow's at both levels. Without them
OpenRCX reads a DEF at 53% of the slice's resistance, which is why sign-off
sets them. The top's 34 nets of the ``clock_trunk`` rule are routed
``TAPER``, at the default width, and both extractions give them the same
resistance within 3% (2,499 against 2,517 ohm on ``core_clk_root``). The
note in sign-off's report about nets of a non-default rule belongs to its
routing check.

The router's extraction of the slice's DEF, read with the kit's LEF as
sign-off reads it, gives the same capacitance as of the flow's database, so
both tools see the same metal. From the same rules file it gives 8% more
capacitance than OpenRCX (55.85 against 51.62 pF on the slice, 82.69 against
76.37 pF on the top), most of it on M2. The figures per layer are a
least-squares fit of each net's capacitance to its routed length on each
layer:

.. list-table::
   :header-rows: 1

   * - fF/um, router / OpenRCX
     - M2
     - M3
     - M4
     - M5
     - M6
   * - slice
     - 0.234 / 0.191
     - 0.173 / 0.158
     - 0.195 / 0.182
     - 0.177 / 0.166
     - 0.172 / 0.176
   * - top
     - 0.213 / 0.174
     - 0.163 / 0.139
     - 0.173 / 0.163
     - 0.136 / 0.125
     - 0.182 / 0.186

On a long straight wire OpenRCX keeps one resistor and puts most of the
wire's coupling at its far node, where the router's extraction splits the
wire into pieces of about 50 ohm. On the slice's ``ctx_data[31]`` (87 um of
M5) the two give 2,099 and 2,105 ohm and 20.7 and 19.7 fF, yet an Elmore
delay of 22.7 ps and 28.1 ps to the input buffer (1 fF taken for its pin). The extra capacitance makes
the flow read most setup ends worse. The far-end coupling makes sign-off read
the long clock runs of the top later, so ends captured behind them lose hold
at sign-off. The worst of these is the top's ``rsp_ready`` path at FF:

::

                                                   sign-off    flow
   launch reference  u_teardown.g_group[3].bits[10]/CLK   283.36   274.65
   clkbuf_0_core_clk_west_registers/Y                  299.61   279.93
   capture  u_response_merge.u_output.port_valid/CLK   344.98   323.10
   slack (MET)                                          15.62    31.18

The same end carried the 1.3 top's hold gap in run top13-layout (+4.6 ps at
sign-off against +15.6 ps in the flow), which that record put down to a
double-width run. The 1.3 top was not timed again here. The largest setup
difference, -51.3 ps, is on the spine's bus into ``u_slice3/in_addr[29]``.

OpenRCX on the flow's own DEF, with the platform's rules and the via
resistances of the flow's database, wrote sign-off's SPEF byte for byte but
for its date, and the difference fell to 0.00 ps at every end of both levels.

Fix
---

``flow/common/extract_routed.tcl`` gives a stage ``extract_routed_parasitics
FILE``. It writes the stage's layout as DEF, has openroad extract it as
above, and leaves the SPEF for the stage to read:

::

   source $::env(ROUTED_EXTRACTION_TCL)
   extract_routed_parasitics $::env(RESULTS_DIR)/5_4_hold.spef
   foreach corner $::env(CORNERS) {
     read_spef -corner $corner $::env(RESULTS_DIR)/5_4_hold.spef
   }

It takes 15 s on the slice. The stage must have loaded the platform's
``setRC.tcl`` (``load_design`` does), or the call stops. ``-extracted`` of
each level checks the file on that level's layout.

Session offset
--------------

With the same parasitics, the flow's session reads these slacks less those of
sign-off's way (ps, range and mean over the table's ends):

.. list-table::
   :header-rows: 1

   * - Level, mode, check
     - Sign-off's parasitics
     - Flow's parasitics
   * - slice func setup
     - -24.77 to -0.08, mean -4.65
     - -24.59 to -0.09, mean -4.83
   * - slice func hold
     - -10.93 to +1.19, mean -8.24
     - -11.08 to +1.03, mean -8.35
   * - slice shift hold
     - -10.93 to +1.19, mean -8.24
     - -11.08 to +1.03, mean -8.35
   * - top func setup
     - -13.05 to +0.87, mean -0.37
     - -13.44 to +0.07, mean -0.88
   * - top func hold
     - -16.55 to +0.12, mean -6.79
     - -16.72 to +0.04, mean -7.08
   * - top shift hold
     - -0.06 to +0.26, mean +0.01
     - -0.69 to +0.04, mean -0.05

The flow's session holds only the functional constraints, so its shift setup
figures carry the period (-5,551 ps on the slice, up to -8,760 ps on the
top) and are no offset. The top's 40 shift setup ends on the scan ports and
the chains' first registers, whose setup the flow's constraints drop, have no
partner there and are counted apart.

Most of the offset comes from the stage's written constraints. They give the
registers that capture from an input port 20 ps of hold uncertainty, 12 ps
over the clock's, and these are most of the hold ends. At the slice's outputs
they keep the port reference that the tree step chose
(``u_input_queue.g_slot[6].entry[3]``), which the flow's timer reads at
158.7 ps on the capture side, where sign-off's way reads the register that
the constraints choose on the final layout (``g_slot[4].entry[54]``) at
188.1 ps on both sides. That puts every slice output 24.6 ps lower. Loading one
corner in place of two changed none of four ends that we tried. The flow
reads setup better than sign-off's way by at most 0.87 ps (top) and never on
the slice, so the top's routed setup margin takes 1 ps for the session and
the slice's none.

Release 3.1
-----------

Both 3.1 levels extract their routed layout with this file, in the routed
repair and in the final report, so the flow's parasitics are sign-off's. On
the release layouts (slice r5, top r5, sign-off runs r31-slice-full and
r31-top-full), ``make correlation-slice-3.1`` and ``correlation-top-3.1``
passed with the flow's own ``6_final.spef`` (tables
``runs/correlation/slice-3.1-flow.tsv`` and ``top-3.1-flow.tsv``)::

   PASS func setup: 837 ends, 837 paired, 0 past 5 ps; flow - signoff +0.00 to +0.00 ps; session offset -28.43 to +0.85 ps, mean -2.27 ps
   PASS func hold: 790 ends, 790 paired, 0 past 3 ps; flow - signoff +0.00 to +0.00 ps; session offset -0.08 to +1.16 ps, mean +0.86 ps
   PASS correlation flow against signoff: 3057 ends, 0 failures
   PASS func setup: 464 ends, 464 paired, 0 past 5 ps; flow - signoff +0.00 to +0.00 ps; session offset -9.44 to -0.01 ps, mean -0.86 ps
   PASS func hold: 427 ends, 427 paired, 0 past 3 ps; flow - signoff +0.00 to +0.00 ps; session offset -4.94 to +0.06 ps, mean -0.29 ps
   PASS correlation flow against signoff: 1313 ends, 0 failures

The first three lines are the slice's, the last three the top's. Without
the 20 ps at the input captures the slice's hold offset fell from a mean of
-8.24 ps to +0.86 ps. The 3.1 top's session never read setup better than
sign-off's way, and the slice's by at most 0.85 ps, which its +78.1 ps at
sign-off covers many times. The top's routed setup margin of 68.5 ps keeps
the 1 ps that the 3.0 top needed.

Bad input and what was not run
------------------------------

``make correlation-bad`` takes the slice's reports, drops the worst setup end
from a session's slow report and a port end from sign-off's slow report, and
moves one hold end by 6 ps. The table failed on each:

::

   FAIL func SS setup cmd_done: no partner in the session with signoff, the session with extracted
   FAIL func SS setup context_word[0]$_DFF_P_/D: no partner in sign-off's report
   FAIL func FF hold u_lookup.e2_offset[0]$_DFF_P_/SI: extracted 21.04 ps against signoff 15.04 ps, +6.00 ps past 3 ps

The TT corner and the ends outside the table were not compared. The
session offset was not split further into its parts (two corners, the free
``scan_en``, the libraries and the layout tool's timer), and no session of
the flow's way holds the shift constraints.
