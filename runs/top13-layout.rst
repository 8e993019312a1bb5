top13-layout: the top laid out for its own power
==================================================

Release 1.3 lays out the top again from revision 2's synthesis, with the
slices, outline, ports, clock entry and spare cells of release 1.2, to bring
the top's own power on the workload under release 1.1's 6.0005 mW (release
1.2: 6.0475 mW, run release-1.2). The layout is the flow variant ``rel13``
(``flow/top13``, ``make top13``): release 1.2's scripts (``flow/top12``) with
switches that ``flow/top13/config.mk`` sets, and whose defaults give 1.2
(``make handoff-1.2`` gave a manifest equal to the committed 1.2 manifest in
every row but the top's GDS, after each change of the scripts). Each run
below is a whole layout to GDS at 8 threads, about 3 minutes, judged with
the flow's routed timing (``make top13-timing``), the register skew script,
the flat timing check, ``make analysis``, ``make gate-pads`` and, for power,
``signoff run signoff/atu_top_rel13.toml --only power`` (about 5 minutes).

What 1.2 spent
--------------

On the release 1.2 layout (``make gate-pads`` with run release-1.2's
instance power), 190 delay buffers balance the clock: 108 ahead of 88 clock
gates (0.2303 mW), 37 ahead of the taps of gates (0.0850 mW), and the rest
on apb_clk and the register taps. Every pad ahead of a gate switches on
every edge of its clock, about 2.5 uW each, whatever the gate does.

Which gates are mostly closed
-----------------------------

``make top13-gate-duty`` runs the bench's workload (``+test=workload``) on
revision 2's sources with the simulator, before the layout, with a monitor
(``flow/top13/gate_duty_monitor.sv``) bound into every clock gate that
counts the rising edges on which the gate is open (its enable or its
domain's reset). ``scripts/gates_behind.py`` lists the gates open on fewer
than a quarter of their edges; the flow reads that list. The whole table of
the top's 111 gates is ``runs/top13-gate-duty.tsv`` (generated). In short:

=================================================  =======  ============
Gates                                              Count    Open on
=================================================  =======  ============
Teardown groups, command and context gates         18       0.2%
APB register gates                                 5        0.3 to 3.0%
Response queue slots 0 and 2 to 7                  56       5.3 to 11.6%
Response output slots                              2        19.6%
Walk output slots, two walk buffer slots           4        23.1 to 24.5%
Pads behind: all gates open on fewer than 25%      85
Walk buffer slots (the other 14)                   14       25.1 to 75.9%
Request port gates, response port gate             3        39.1%
Walk port gate                                     1        47.8%
Response queue slots 1                             8        45.0 to 52.3%
=================================================  =======  ============

The duties agree with the gated clocks' activity in run release-1.2's
sign-off (the netlist of the 1.2 layout on the same workload) to within 0.063;
the simulator run here is of the RTL, and its workload ran 11,120 cycles
against 11,038 there.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Run and change
     - Result
     - Decision
   * - r19: pads behind the 100 gates open on fewer than half of their
       edges, at the first balance, the global-route balance and the
       routed trim, which counts a group's pads on both sides of its gate;
       apb_clk's groups padded to within 20 ps of the latest, not to it;
       SLVT cells returned to LVT on the routed layout where the worst path
       through them keeps +240 ps
     - own power 5.8829 mW (clock network 2.0399 mW); 1,294 hold buffers,
       18,621 own cells, 2,596 SLVT; spread 23.3 / 30.7 ps; setup +176.8
       ps, hold +11.4 ps at FF (flow)
     - power met; hold buffers and cells over 1.2's
   * - r20: threshold a quarter (85 gates), leaving the request port's and
       the ports' gates ahead
     - 1,341 hold buffers, 18,769 own cells, 2,578 SLVT
     - kept the threshold; the hold buffers were not the ports' (below)
   * - trim of r20 alone, hold repair padding only the ends under the
       margin (the router's setting, ``tools/top13_trim.tcl``)
     - 489 hold buffers in place of 1,339, worst hold at the margin
       (+8.1 ps at FF)
     - taken, with more margin (r21)
   * - r21: that setting, and the allowance for sign-off's extraction
       raised from 3 to 5 ps (margin +10 ps)
     - own power 5.9113 mW; 524 hold buffers, 17,952 own cells, 2,577
       SLVT; spread 24.6 / 30.7 ps; setup +149.6 ps (flow), flat +150.6 ps
       top to top and +204.2 ps across the boundary, flat hold +10.3 ps
     - setup under the goals (below)
   * - trim of r21 alone, hold repair keeping +170 ps of setup
     - setup stays +178.1 ps, 523 hold buffers
     - taken, as one margin with a setup repair (r22)
   * - r22: the trim repairs setup on the extracted routes up to +200 ps
       (39 ends, 114 cells resized) before the hold repair, which keeps it
     - own power 5.9242 mW; 526 hold buffers, 17,954 own cells (17,734
       without spares), 2,579 SLVT; spread 24.9 / 30.7 ps; setup +195.3
       ps, hold +10.2 ps at FF (flow); flat +196.5 ps top to top, +232.2 ps
       across the boundary, hold +10.3 ps at FF in both modes
     - whole sign-off (below): hold +4.6 ps, under the goal
   * - r23: the trim's hold repair times the 266 registers whose data input
       an input port reaches with 20 ps of hold uncertainty (the
       constraints' 8 ps and 12 ps more)
     - 774 hold buffers, 18,202 own cells (17,982 without spares), 2,579
       SLVT; sign-off's slack check (run r23-slack) setup +187.4 ps, hold
       +8.8 ps at FF; flat +197.6 ps top to top, +232.2 ps across the
       boundary, hold +10.3 ps at FF in both modes
     - kept: the layout of release 1.3

The hold buffers of r19 and r20. A first trace attributed the rise to the
request port, but it counted each hold buffer at its first load, and the
buffers of an input port sat ahead of its input buffer in 1.2 and behind it
in r20; counted from the ports, the request address inputs carried 123 hold
buffers in 1.2 and 117 in r20. The clock was not the cause either: the
gates' mean arrivals at FF spread 19.5 ps in 1.2 and 16.6 ps in r20, and
padded and unpadded gates fell in the same range at both corners. What
decided the count was the router's hold repair, which by default also pads
ends that already meet the margin, to keep slack in hand: 1.2's worst end
came out 3.5 ps past its margin of +8 ps, with 1,141 buffers in the trim.
Padding only the ends under the margin gave 489 buffers on the same
database, and the margin was raised by 2 ps to keep the room for sign-off's
extraction.

Setup in r21. The flow's worst path ran from ``walk_req_ready`` to the walk
port gate's enable: the hold repair had sized the port's input buffer to a
delay cell (HB2xp67, 53.8 ps) for the registers on its other branches, and
took the path from +178.1 to +149.6 ps. Across the boundary, the context
bus from ``u_command_core.ctx_data`` to ``u_slice7`` came out at +204.2 ps
flat: the setup repair after the tree, which works to a margin of 0 and
sizes every cell for slack and area, had left that bus on BUFx2 and BUFx3
(BUFx12f in 1.2, where the same path had +521 ps in the flow). In r22 the
trim repairs setup on the extracted routes to +200 ps in the flow, with the
router changing only the cells of the 39 failing paths, and its hold repair
keeps that margin. The flow read the context bus 26 ps worse than the flat
check in r21, so +200 ps in the flow covers the +220 ps goal across the
boundary.

Pads of r23
-----------

``make gate-pads`` on r23 with run top13-record's instance power (r22 with
run r22-power gave the same pads and the same power to 0.1 uW); the table of
every padded gate is ``runs/top13-gate-pads.txt`` (generated).

==========================================  ==================  ==================
Pads                                        Release 1.2         r23
==========================================  ==================  ==================
Ahead of clock gates                        108, 0.2303 mW      18, 0.0446 mW
Behind clock gates                          0                   72, 0.0171 mW
Delays of the gates' taps                   37, 0.0850 mW       37, 0.0851 mW
apb_clk pads (``clock_pad_r*``)             40                  27
Trim pads (``clock_trim_*``)                4                   20
All delay buffers of the clock              190                 165
==========================================  ==================  ==================

The 72 pads behind the gates draw 0.0171 mW where 108 ahead of them drew
0.2303 mW; a pad behind a response queue slot's gate, open on about 6% of
its edges, draws 0.15 to 0.20 uW against about 2.5 uW ahead of it. The routed
trim added 20 pads (12 behind gates, 7 ahead of them, 1 at a register tap),
where 1.2's added 4.

What moves with the pads (measured on r22, whose clock and pads r23 keeps). With fewer pads ahead, a gate's clock input sees
the edge earlier, which takes time from its enable; the worst setup at any
gate's enable is at the walk port gate, whose pads stay ahead: +165.8 ps in
1.2, +198.3 ps in r22 (flow, SS). The worst hold at an enable at FF fell from
+64.3 to +34.0 ps. Hold on the gated side, at the registers behind the 85
listed gates, is +12.3 ps at FF on 1.2 and +10.3 ps on r22, at the trim's
hold margin of +10 ps.

SLVT cells
----------

Counted on each stage's database (own cells, no fill):

==========================================  ===========  =============
Stage                                       Release 1.2  r22 and r23
==========================================  ===========  =============
Synthesis                                   2            2
Global placement (timing-driven repair)     1,302        1,302
Placement repair                            1,407        1,407
Setup repair after the tree                 3,438        3,533
Global route                                3,437        3,538
Routed trim (1.3: Vt recovery and repairs)  3,413        2,579
==========================================  ===========  =============

The two layouts are the same up to placement. The setup repair after the
tree chose most of them: at the tree the response merge's output
registers (``u_response_merge.u_output.port_data``) missed setup by up to
343.7 ps (327 ends in r22, 163 in 1.2), on an arbitration path from a queue's
read pointer through about 800 ps of logic; placement had left them at
-297.4 ps with ideal clocks. The router then sized 11,814 cells together for
slack and area (3,828 of them to another threshold), on paths that met as
well as on those that missed. A later stage can return them: an LVT cell
has the footprint and pins of its SLVT twin, so the trim swaps each SLVT
cell, from the most slack down, and keeps the swap if the worst path
through it still has +240 ps at SS (``flow/top12/vt_recovery.tcl``). On r22
it returned 960 of the 1,262 SLVT cells above that floor, in 4 s, and the
worst slack stayed +178.1 ps. The 2,579 left are the 43 trunk buffers of
the clock script (BUFx12f SLVT by choice), cells on paths under +240 ps,
and cells of the 39 paths that the routed setup repair mended.

Power by class
--------------

``make analysis`` on the r23 database with run top13-record's instance
power, against release 1.2 (run release-1.2) and r22 (run r22-power), in mW:

==========================================  ========  ========  ========
Power group                                 1.2       r22       r23
==========================================  ========  ========  ========
Clock network (gates and both trees)          2.2064    2.0632    2.0634
Registers                                     1.6693    1.6695    1.6679
Combinational logic from synthesis            0.3176    0.3095    0.3096
Repeaters (placement, hold, design, ports)    1.7991    1.8072    1.8284
Other                                         0.0551    0.0748    0.0748
All own cells                                 6.0475    5.9242    5.9441
==========================================  ========  ========  ========

The 248 hold buffers that r23 adds draw 0.019 mW (774 draw 0.0837 mW). The
clock network fell by 0.143 mW. The tree builder's cells stayed at
1.2075 mW, the gates fell from 0.1014 to 0.0952 mW, and the clock script's
cells from 0.8974 to 0.7606 mW: its pads at the gates and their taps by
0.169 mW (table above), while its other cells (trunk, taps, the register
taps' delays, apb_clk's pads) rose by 0.032 mW.
The routed setup repair's upsizing and the Vt recovery move the repeaters
and the setup repair gates (``other``) by a few hundredths.

Hold at the input ports: the whole sign-off of r22
--------------------------------------------------

``signoff run signoff/atu_top_rel13.toml --record`` on r22 (50 min, working
build) passed 29 checks, DRC, LVS, equivalence, power (own 5.9242 mW) and IR
among them, and failed one goal:

::

   FAIL  goals        8 of 9 items passed, 0 s
           fail hold_slack_ns: 0.004643 (at least 0.005)

Its worst hold ends at FF were all on input ports: ``rsp_ready`` to
``u_response_merge.u_output.port_valid`` at +4.6 ps, ``req_valid`` to the
request port's head at +6.3 ps, ``walk_rsp_tag[6]`` at +7.7 ps,
``req_addr[38]`` at +8.5 ps. The flow timed the first at +15.6 ps. The path's
reference register (behind a response queue gate) arrived within 3 ps of the
flow's in both, but the capturing register, on the west registers' tap at
the end of the long double-width run to the west ports, came 10 ps later in
sign-off: sign-off's extraction notes that it holds nets of a non-default
rule to the LEF's spacing, not to the rule's. Release 1.2 hid the same gap,
since its hold repair left its ends 3.5 ps or more past the margin. The
figures that this run wrote to ``runs/signoff.csv`` were not kept. In r23 the
trim's hold repair gives the registers that input ports reach 12 ps more of
hold uncertainty, which cost 248 hold buffers; sign-off's slack check on r23
reads +8.8 ps at FF, on a scan input inside the top.

Whole sign-off of r23 with figures recorded (top13-record)
-----------------------------------------------------------

``signoff run signoff/atu_top_rel13.toml --record`` on r23 in the working
build (53 min at 8 threads) wrote the 18 main figures of the 1.3 top to
``runs/signoff.csv`` and gave:

::

   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS atu_top_rel13: 30 passed; not applicable: antenna, rebuilt, faults, record

==============================  ===============  ==================
Goal                            Measured         Bound
==============================  ===============  ==================
``setup_slack_ns``              0.18743          at least 0.15
``hold_slack_ns``               0.008761         at least 0.005
``clock_skew_ns``               0.034692         at most 0.05
``ir_drop_pct``                 1.6879           at most 1.6883
``own_power_mw``                5.9441           at most 6
``own_cells_without_spares``    17,982           at most 18,223
==============================  ===============  ==================

The lock check found the locked files unchanged and the pending row of the
1.2 top on the locked list; DRC ran the kit's deck on 387 of the die's 1,932
windows. Setup binds at the walk port gate's enable from ``walk_req_ready``
(+187.4 ps at SS), hold at a scan input inside the top at FF (+8.8 ps), and
the command's port skew is 22.7 ps at FF (62.5 ps allowed). The drop is
1.4487% on VDD and 1.6879% on VSS. ``make signoff-checks`` on r23 passed all
17 own checks: the 13 of release 1.2 and the SLVT count (2,579), hold
buffers (774), the flat floors (+197.6 / +232.2 ps, +10.3 ps at FF) and the
drop on each rail.

Own power on a second bench run (top12-apb-power, top13-apb-power)
------------------------------------------------------------------

The goal binds on the workload. So that the gain is not the workload's alone,
the simulator's gate duty run was repeated on every other run of the bench:
the gates that 1.3 pads behind are open on 4.6% (``fill_race``) to 9.5%
(``apb``) of their edges, against 6.7% on the workload. ``signoff run
signoff/atu_top_rel12_apb.toml --only power`` on the 1.2 layout (remade
equal to the release) and ``signoff/atu_top_rel13_apb.toml`` on r22, each
with ``[power] workload = "test=apb"`` and nothing else changed, gave the
top's own power (clock, sequential and combinational, in mW) over the
44,104 ns of that run:

=====================  ==========  ==========
Figure                 1.2         1.3 (r22)
=====================  ==========  ==========
Clock network          2.1087      1.9677
Registers              1.3785      1.3786
Combinational          1.2349      1.2388
Own power              4.7220      4.5851
=====================  ==========  ==========

1.3 is 0.137 mW lower on that run, against 0.103 mW lower on the workload.
The run was on r22, whose clock and pads r23 keeps; r23 adds 248 hold
buffers, which drew 0.019 mW more on the workload.
