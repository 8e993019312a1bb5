Marseillaise-ATU design review
==============================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Findings DR-1 to DR-16
come from that review, R2-1 to R2-4 from a second review of the fixed plan,
F-1 to F-4 from the protocol models, DR-17 to DR-21 from the review of the job
that laid the top out again (release 1.2), DR-22 to DR-26 from the review of
the job that recovered its own power (release 1.3), DR-27 to DR-29 from the
review of the metal-only ECO 2 (release 1.4), DR-30 to DR-34 from the review
of the 900 MHz grade (release 2.0), DR-35 to DR-38 from the review of the
compact derivative (release 3.0), DR-39 to DR-44 from the review of
release 3.1, and DR-45 to DR-49 from faults found in releases 3.1 to 3.3 and
mended in the release after. Each row gives the failing case,
the fix now in the specification and the test or run that covers it. Every
cover named here exists and passes on the design as it stands, except where
the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - With ``rsp_ready`` seen through a flop, the response register either
       drops valid after each transfer (400 M/s) or shows one response twice,
       and a duplicated walk read is taken as the next level's entry.
     - serious
     - A ready input drives only the load enable of its port register and the
       read pointer of a 2-entry buffer in front of it. ``req_ready`` is the
       registered free space of a 2-entry input buffer.
     - bench runs +test=workload (one response per cycle with ``rsp_ready`` high) and +test=backpressure, two seeds (every transfer once with both ready inputs toggling)
   * - DR-2
     - A miss that reads its set just before its page's fill parks on an
       entry that then frees and is never answered, or walks a second time
       and puts the page in two ways.
     - serious
     - An entry stays matchable after its fill and frees only when nothing is
       parked and 6 cycles have passed since the fill. A fill reuses the way
       that holds its page.
     - bench run +test=fill_race, slice bench run +test=fill_race (misses 0, 1 and 2 cycles before the fill), slice pipeline model
   * - DR-3
     - A miss with no free walker entry holds E3, stalls every hit behind it
       and blocks the fill that would free an entry.
     - serious
     - Such a miss goes to a miss queue off the hit path, admission to E2
       follows its free space, and fills take the macros ahead of lookups.
     - bench run +test=walker_full, with the watchdog armed
   * - DR-4
     - A reset of one side lets the next command take an old acknowledge,
       runs a command twice, or accepts commands just after a core reset.
     - serious
     - The core acknowledges only a request still high after its
       initialisation, the APB side waits for the acknowledge low after its
       reset, and ``core_ready`` stays low through reset and initialisation.
     - bench run +test=reset_core, bench run +test=reset_apb, bench run
       +test=reset_both, teardown protocol model
   * - DR-5
     - With ``rsp_ready`` low a request of the tenant waits in an input queue
       while the teardown completes, then walks the tenant's new tables.
     - serious
     - Commands travel through each slice's input queue behind every request
       already dispatched and act at E3.
     - bench run +test=teardown, teardown protocol model
   * - DR-6
     - A tenant under teardown that holds every walker entry of a slice stops
       every tenant for up to 24 dependent reads per walk.
     - serious
     - Each of the tenant's walks ends when its outstanding read returns, with
       fault 4 to its requests, and its new requests get fault 4 at E3.
     - bench run +test=teardown
   * - DR-7
     - A walk response from before a core reset arrives under a reused tag
       and is taken as a new walk's table entry.
     - serious
     - ``walk_flush`` is high through reset and initialisation, and a
       response for an entry with no read in flight is dropped and counted.
     - bench run +test=reset_core, slice bench run +test=stray
   * - DR-8
     - After a scan shift, registers behind a closed clock gate see no edge
       during reset and keep their state.
     - serious
     - ``atu_clock_gate`` opens while its domain's reset is asserted.
     - bench run +test=reset_both, and the four-state simulation of both levels (check-four-state) from X, random starts, after a scan shift and with every register behind a gate made unknown; after each reset at its minimum length it reads the ports and every register that the resets alone set (4,146 at the top, 487 in the slice), and a clock gate without its reset term fails it on 638 to 683 registers at the top and 68 to 71 in the slice (check-four-state-gate-fault)
   * - DR-9
     - The insertion budget left out the 5% late derate, so 350 + 220 ps
       became 598.5 ps against 595 ps.
     - serious
     - The top takes 330 ps, and (330 + 220) x 1.05 = 578 ps.
     - clock report on the routed top (clock-report): 504.1 ps insertion, 33.3 ps skew over all slices (signoff-clean)
   * - DR-10
     - The fabric and walk port registers, 650 um apart, can each be within
       the 100 ps skew and still more than 30 ps from their mean.
     - serious
     - Every port register within 25 ps of their mean, both groups fed from
       taps of equal delay off the root.
     - clock report on the routed top (clock-report): 329 port registers within 17.1 ps of their mean; sign-off's clocks check on the routed top
   * - DR-11
     - A burst to the 64 lines of one cold page fills the slice's pending
       buffer and holds the port for every slice until the walk ends.
     - minor
     - The pending buffer is sized against this burst, and the remaining
       stall is stated in the specification.
     - bench run +test=walker_full (one page's lines in a burst)
   * - DR-12
     - A context write to an enabled tenant leaves its cached hits on the old
       roots.
     - minor
     - Such a write is refused with PSLVERR, and roots change only through a
       teardown.
     - bench run +test=apb
   * - DR-13
     - The kit's memory models OR their writes or are missing, so four-state
       runs show X after initialisation.
     - minor
     - Own models behind the wrappers replace the whole word and are used in
       every simulation.
     - four-state simulation (check-four-state), bench run +test=reset_core
   * - DR-14
     - A spine stage on the far column only would give that column a longer
       hit latency.
     - minor
     - No spine stage. Every column crosses in one cycle, about 660 ps
       derated for the far one.
     - bench run +test=workload (every hit 7 cycles, all slices), routed top at +146.5 ps setup
   * - DR-15
     - The kit's default macro halo leaves the slice's cells at 80% local
       density.
     - minor
     - Halos of at most 5 um.
     - floorplan check (slice-check-floorplan)
   * - DR-16
     - The way-macro orientations set the distance from read data to the
       compare.
     - minor
     - Ways 0, 1, 2 and 3 in MY, R180, R0 and MX, read data meeting at the
       block's centre line.
     - floorplan check (slice-check-floorplan)
   * - R2-1
     - A request of the tenant waiting in the miss queue when the teardown
       arrives retries after the sweep, walks the old tables and refills the
       swept cache.
     - serious
     - Requests of the tenant get fault 4 as they reach the miss queue head,
       and the sweep starts only when no miss-queue slot, pending slot or
       walker entry holds the tenant.
     - bench run +test=teardown (a queued miss of the tenant while another
       tenant holds every walker entry, then new roots must be walked), slice
       bench run +test=teardown_race, teardown protocol model, slice pipeline
       model
   * - R2-2
     - Completion is reported while an old translation of the tenant still
       sits in the top's output buffer or port register behind a low
       ``rsp_ready``.
     - serious
     - The top takes a slice's marker only when its output buffer and port
       register are empty, so every earlier response has left the port.
     - bench run +test=teardown (a hit held in the response queue behind
       three others while its tenant is torn down), teardown protocol model
   * - R2-3
     - A status read right after a teardown write still shows the previous
       teardown's done, and software takes the new teardown as complete.
     - serious
     - The core clears done and sets busy before it acknowledges, so a read
       after the write sees busy = 1 and done = 0.
     - bench runs +test=teardown and +test=apb (status read in the access
       right after the write, with done = 1 before it)
   * - R2-4
     - A request that arrives after a walk has faulted merges onto the
       faulted entry and gets the old fault, even after the table was fixed.
     - minor
     - An entry that ends in a fault stops matching at once. Requests already
       parked get the fault, and a later miss starts a new walk.
     - bench run +test=fill_race (a fault 4 held across the enabling
       context write, at the port and parked on its entry), slice pipeline
       model
   * - F-1
     - A teardown sweeps ahead of a fill owed by a finished walk of the
       tenant (found by the teardown protocol model).
     - serious
     - The sweep waits until the tenant has no walker entry at all.
     - slice bench run +test=teardown_race (31 timings), bench run
       +test=teardown, teardown protocol model
   * - F-2
     - After an APB reset during a long context write, a new command takes
       the old acknowledge (teardown protocol model).
     - serious
     - The core acknowledges only a request that never fell.
     - bench run +test=reset_apb, teardown protocol model
   * - F-3
     - Busy and done change together and cross apart, so a status read shows
       neither (teardown protocol model).
     - serious
     - Busy and done cross as one Gray-coded phase.
     - bench run +test=apb checks the rule only, because a simulation without
       delays cannot separate the two synchronizers; teardown protocol model
   * - F-4
     - A request from the miss queue parks on an entry in the cycle it is
       freed (slice pipeline model).
     - serious
     - An entry is not freed in a cycle in which a request parks on it.
     - slice bench run +test=fill_race (72 timings), slice pipeline model
   * - DR-17
     - With ``make signoff`` building only the slice and the 1.2 top, the
       1.0 routed DEF that the 1.2 top's frozen check starts from would not
       exist, and edits to ``flow/top/`` would move the 1.0 top under ECO 1.
     - serious
     - The 1.2 top is a flow variant of its own (``flow/top12``) and
       ``make signoff-1.2`` builds the 1.0 layout as the start; the slices'
       places are held to the 1.0 DEF by ``check-slice-places-top12``.
     - run release-1.1 (1.0 top rebuilt equal); run release-1.2 (a fresh
       clone built the 1.0 top as the start, the frozen check passed, and
       ``check-slice-places-top12`` passed)
   * - DR-18
     - A fix of release 1.1 made on main after work of 1.2 landed would
       carry 1.2 into 1.1's sign-off.
     - serious
     - Nothing of 1.2 landed before release 1.1's pass.
     - run release-1.1 on d7e869d, which holds no 1.2 file; release 1.1
       stays buildable by ``make signoff-1.1`` and ``make handoff-1.1``
   * - DR-19
     - A second list of open items beside ``signoff/pending`` stops every
       run.
     - serious
     - ``tb/`` is compared without its pending file, and the project keeps
       one list, ``signoff/pending``.
     - run release-1.1 (lock passes at all three levels); run release-1.2
       (lock passes at both levels with ``signoff/pending`` holding the
       1.2 top's power row)
   * - DR-20
     - A setup floor of +125 ps at the top gave away 39 ps of 1.1's
       +164.0 ps, and flat setup "no lower than 1.1" either never binds or
       contradicts the floor.
     - moderate
     - The 1.2 top's goals: setup at least +150 ps at the top, flat setup
       at SS func at least +150 ps top to top and +220 ps across the
       boundary.
     - goals in ``signoff/atu_top_rel12.toml`` (setup +166.3 ps at the
       top) and the flat timing check (+166.7 ps top to top, +264.5 ps
       across the boundary), run release-1.2
   * - DR-21
     - The hand-off copied the working tree's integration notes into every
       release's folder, so older views would ship newer notes.
     - moderate
     - Each release ships its notes as released (``doc/releases``), and a
       manifest lists every file.
     - manifests of the 1.0 and 1.1 hand-offs from run release-1.1, and of
       the three hand-offs from run release-1.2 (``doc/releases``)
   * - DR-22
     - The routed clock trim finds a group's pads by walking up from the
       gate's clock input, so a group whose pads stand behind its gate looks
       unpadded, sets the trim's target and gets new pads ahead of the gate;
       the global-route balance pads at the clock input too, and a clean
       build has no sign-off activity to choose the gates from.
     - serious
     - Every stage that pads (first balance, global-route balance, routed
       trim) puts the pads of a listed gate behind it and counts a group's
       pads on both sides; the list comes from a simulator run of revision
       2's workload that make runs before the layout, and
       ``runs/top13-gate-duty.tsv`` gives each gate's duty.
     - run top13-layout (r19 to r22: 72 pads behind 85 gates, 18 ahead of
       the others, the trim's target from the padded groups' floors), with
       the gates from ``make top13-gate-duty``, which run release-1.3 ran
       before the layout
   * - DR-23
     - A gate split in the clock script, after the chains are ordered,
       leaves a gate's registers alternating between two gates in the
       chain, and links across gates carried 3,473 hold cells in layout r10.
     - serious
     - A split must come before the scan chains are ordered, and the record
       gives what each split adds and removes.
     - run top13-layout: the power goal was met without a split, so no gate
       was split; the chains keep their order by gate (63, 66, 59 and 5
       links across gates in chains 16 to 19, as in release 1.2)
   * - DR-24
     - Most goals of the job are no figure of the sign-off command (hold
       buffers, SLVT cells, drop per rail, flat floors), so a layout could
       miss them and still pass.
     - serious
     - The 1.3 configuration holds the goals that the command judges; the
       others are own checks in ``make signoff`` that fail over their bars
       (``check-slvt-count-top13``, ``check-hold-buffers-top13``,
       ``check-ir-rails-top13``, ``check-flat-floors-top13``,
       ``check-register-skew-top13``), each seen to fail on a bad input
       (``make check-goals-bad``, the register skew script on the 1.1
       layout).
     - goals in ``signoff/atu_top_rel13.toml`` and the own checks, runs
       top13-record and release-1.3
   * - DR-25
     - A bar of "no higher than 18.5%" on the SLVT share fails release 1.2
       itself (3,413 of 18,443 is 18.506%), and every LVT cell recovered
       raises the share.
     - moderate
     - The bar is a count, at most 3,413 SLVT cells among the top's own
       cells by the same script on the final DEF, and the record traces
       where they were chosen.
     - ``check-slvt-count-top13`` (2,579 in run release-1.3); the trace by
       stage in run top13-layout
   * - DR-26
     - An empty pending list would erase release 1.2's open item, no DEF of
       1.2 is committed to compare with, and ``make handoff-manifests`` would
       write 1.3's manifest over 1.2's.
     - moderate
     - ``signoff/pending`` keeps 1.2's row and holds none for the slice or
       the 1.3 top; 1.2 counts as remade when ``make handoff-1.2`` gives the
       committed 1.2 manifest in every row but the top's GDS; each release's
       manifest goes to its own folder.
     - ``make handoff-1.2`` after each change of the shared scripts (run
       top13-layout) and in run release-1.3, with ``make signoff-1.2``;
       ``doc/releases/1.3/manifest.tsv``
   * - DR-27
     - Freezing only ``rtl/``, ``tb/`` and ``flow/top13/`` does not freeze
       1.3: its top is laid out by the 1.2 scripts and its spare list comes
       from the 1.2 list script, so editing either changes 1.3's list and
       manifest row or restarts both layouts and moves the frozen start.
     - moderate
     - Every file that builds 1.0 to 1.3 stays as it is. The ECO stage
       (``eco/atu_top_eco2.tcl``), the 1.4 spare list
       (``eco/atu_top_eco2_spares.tcl``) and the 1.4 rules
       (``tools/eco2.mk``) are new; the shared make files only add 1.4 and
       move ``make signoff`` and ``make handoff`` to it. The rebuilt 1.3
       hand-off must equal 1.3's committed manifest but for the top's GDS.
     - ``check-handoff-1.3`` in ``make signoff`` (``make handoff-1.3``
       against ``doc/releases/1.3/manifest.tsv``, seen failing on the 1.2
       manifest by ``make check-handoff-bad``) and the frozen check against
       the rebuilt routed 1.3 DEF, run release-1.4
   * - DR-28
     - ``make signoff`` for 1.4 would not build the 1.0 routed DEF that the
       slices-places check reads, and the drop-per-rail check would read the
       1.3 top's report, which the 1.4 run no longer makes, so both fail on a
       clean checkout.
     - moderate
     - ``make signoff`` builds the 1.0 top among its steps, and each 1.3 check
       repointed to 1.4 reads the ECO 2 layout and the ECO 2 top's own
       sign-off report (``check-ir-rails-eco2`` reads ``eco2-full``).
     - the clean run release-1.4
   * - DR-29
     - A bench that expects STATUS[4] to show the core's count in the first
       access after an APB reset alone fails on correct RTL, since the
       synchronizer is reset with the APB side and reads a cleared code
       then, as STATUS[0] and STRAY_COUNT do.
     - minor
     - After an APB reset alone, STATUS[4] shows the core's count again
       within 3 ``apb_clk`` cycles (*Marseillaise-ATU interface*, section
       Revisions). The bench reads it in the first cycle after the reset
       (0 with the count at 255) and again 3 cycles later (1).
     - ECO 2's bench patch, ``+test=apb`` (``make ci-bench-eco2``, run
       release-1.4)
   * - DR-30
     - The 1.x top's shared settings fix ``func`` to the 1.25 ns SDC and
       name the 1.x slice's views and run report, and the sign-off command
       refuses a key set twice. A grade configuration that includes them
       either stops on a second ``func`` mode or times the top at 1.25 ns
       against the 800 MHz slice, and the period goal fails.
     - serious
     - The grade has common settings of its own
       (``signoff/atu_top_g900_common.toml``): the parts that do not depend
       on the clock carried over, its own two modes at 1.111 ns, and its
       slice entry on the grade slice's views and run report. Each grade
       configuration includes only that file and the locked limits.
     - run release-2.0: both levels report ``core_clk`` at 1.111 ns and
       meet the period goal, and their power and IR checks passed at that
       period
   * - DR-31
     - The design files keep ``period_ns`` at 1.25 and the command runs
       every bench at the design file's period, so the power check finds
       the workload 12.5% slower than the signed-off period and fails, and
       the IR check, which needs that power, cannot run.
     - serious
     - Design files of the grade (``designs/atu_slice_g900.json``,
       ``designs/atu_top_g900.json``) with ``core_clk`` at 1.111 ns. The
       top's names revision 3's sources and ECO 2's patched bench, since the
       locked ``tb/`` is revision 1.
     - run release-2.0: both levels report ``core_clk`` at 1.111 ns and
       meet the period goal, and their power and IR checks passed at that
       period
   * - DR-32
     - A bound on the slice's total power at 9/8 of release 1.3's plus 5%
       (45.2 mW) does not bound energy per translation. Of the slice's
       38.2557 mW, 14.8 mW is the fixed allowance per macro and about
       20.5 mW the SRAMs' own modelled power, so the cells could more than
       double their energy per translation and still pass, while the top's
       drop with every level at its ceiling would reach about 1.99% of its
       2.0%.
     - moderate
     - The slice's own cells (clock, sequential and combinational power, as
       the top's own-power goal counts them) are bounded at 9/8 of release
       1.3's 2.9185 mW plus 5%, 3.4475 mW, derived in the configuration from
       the report of release 1.3's slice as remade by ``make signoff-1.3``
       (the same 38.2557 mW in all). The top's own-power bound of 7.02 mW
       stands.
     - the own-power goal in ``signoff/atu_slice_g900.toml``, run
       g900-slice-s2 (own cells 3.4147 mW against at most 3.4475 mW)
   * - DR-33
     - Revision 3's only synthesis is mapped at 1.25 ns against the 800 MHz
       slice's timing model and is 1.4.1's equivalence reference. A grade
       top laid out from it leaves the response merge's arbitration paths
       (about 340 ps repaired after the tree already at 1.25 ns) to the
       repair, and synthesizing it again for the grade would change 1.4.1.
     - moderate
     - The grade has its own synthesis of revision 3 with the grade's SDC
       and the grade slice's timing model, in its own build folder
       (``make g900-top-synth``, ``build/top_g900/synth``).
     - the grade's synthesis log (11,293 cells, worst slack -172.3 ps before
       layout, against -104.4 ps for revision 3 at 1.25 ns in
       ``build/eco2/synth``) and the top's repair after the clock tree
       (55 endpoints with setup violations in the grade against 327 in
       release 1.3's layout, ``4_1_cts.log`` of ``build/top_g900`` and
       ``build/top13``)
   * - DR-34
     - ``make signoff`` lives in a make file that builds 1.4.1 and
       ``make handoff`` in the Makefile, so moving them to 2.0 edits files
       that build 1.4.1, and with ``make handoff`` on 2.0 nothing rebuilds
       the 1.4.1 hand-off. The 1.x tops also read the slice's build folder
       and run report, so a grade slice built there would rebuild 1.x on it.
     - moderate
     - The Makefile and the sign-off make file change only to re-point
       targets. 1.4.1's recipes move unchanged to ``make signoff-1.4`` and a
       new ``make handoff-1.4``, whose hand-off ``check-handoff-1.4``
       compares with 1.4.1's committed manifest. The grade slice has build
       and run folders of its own (``build/slice_g900``,
       ``build/signoff-runs/g900-slice-full``).
     - run release-2.0: ``make signoff-1.4`` (SIGNOFF PASS for both 1.4.1
       levels, 19 own checks) and ``check-handoff-1.4`` (21 files equal to
       1.4.1's manifest but the top's GDS); the grade's runs wrote only
       their own folders
   * - DR-35
     - A fallback of the compact slice from 65% to 60% cannot meet the die
       goal. At 60% the slice's core needs about 16,250 um2 and the top
       about 666 x 250.83 um (167,100 um2), 4% over 161,000 um2. Below
       about 62.5% the top's goal can never be met and ``signoff/pending``
       can never be empty.
     - moderate
     - The top's die goal stays at most 161,000 um2, and the slice's
       fallback stops at 62.5% (specification, section The compact
       derivative). A goal missed after three well-founded attempts stays
       in ``signoff/pending`` with its best figure and cause, the README
       says that the level is not signed off, and the hand-off and release
       go on from the best routed database.
     - run release-3.0: the die-area goals of
       ``signoff/atu_slice_compact.toml`` (15,546 um2) and
       ``signoff/atu_top_compact.toml`` (155,359 um2, at most 161,000 um2)
       passed with both levels signed off at 65.0%, so no goal went to
       ``signoff/pending`` and the fallback was not needed
   * - DR-36
     - The utilization check holds the routed slice to 50% to 56% and CI's
       placed check to 48% to 60%. The compact slice starts at 65% and
       reads about 68.5% to 68.9% routed, so a correct layout fails, and
       widening the windows in place would fail 1.4.1 and 2.0, whose
       recipes stay as they are.
     - serious
     - Each release's rule gives its own window. The compact slice is held
       to 64.5% to 66% on its floorplan DEF after the scan swap and to at
       most 70% routed, a ceiling derived from the growth of the 1.x and
       2.0 slices. The 1.x and 2.0 slices keep 50% to 56% routed and 48% to
       60% after placement.
     - run release-3.0: ``make check-utilization-slice-compact`` (65.0% on
       the floorplan DEF) and ``check-utilization-routed-compact`` (68.7%
       routed) passed, ``check-utilization-compact-bad`` failed as it must
       in the working build on a core enlarged by one row, and ``make signoff-2.0`` passed
       ``check-utilization-slice-g900`` (55.1%, 50% to 56%) and
       ``check-floorplan-slice-g900`` with their own windows
   * - DR-37
     - The crossing was measured to the die's width (622 um against
       689 um), while the specification's 660 ps is for 570 um to the far
       column's request and response pins. Read that way it grows to about
       720 ps on a smaller die, the slice's budgets to 860 ps in and 960 ps
       out, and the hash and credit check keeps 290 ps instead of 350 ps.
     - moderate
     - The specification derives the crossing from the far column's pins,
       about 474.7 to 536.6 um from the west end, as at most about 518 um
       and 600 ps. The slice keeps its budgets of 800 ps in and 900 ps out,
       and the 60 ps on each side is margin.
     - the crossing's derivation (specification, section The compact
       derivative), and run release-3.0: ``make check-flat-timing-compact``
       read +212.1 ps of setup and +13.7 ps of hold across the boundary
   * - DR-38
     - A spine set from routing alone drops edge pins beside a slice. The
       730 wires fit 30 um at about 67% of the M4 and M6 tracks, but the
       walk port's 129 pins take 32.7 um at the 0.24 um step, so
       ``walk_rsp_data[63:52]`` fall beside ``u_slice3``, whose M1 to M6
       blockage reaches the east edge, and cannot be routed.
     - serious
     - The spine's height is the larger of the routing height and the pin
       column. It stays 40 um, as in 1.x, and the pin step stays 0.24 um.
     - run release-3.0: ``make check-port-pins-compact`` passed on the
       compact top (all 254 fabric and walk pins within the spine's height,
       none beside a slice, the nearest 1.986 um inside), and
       ``check-port-pins-bad`` failed as it must in the working build with
       one pin moved beside ``u_slice3``
   * - DR-39
     - A routed hold repair pads only the ends under its margin, so the
       worst ends land on it and sign-off reads them lower: a +5 ps margin
       with up to 3 ps of disagreement leaves about +2 to +4 ps, and the
       +5 ps goal fails at both levels and flat while the correlation
       table passes.
     - serious
     - The routed repair works to at least +8 ps (the +5 ps goal and the
       3 ps bound), plus the slice's measured difference between flat and
       alone where flat reads lower, with no per-class uncertainty. The
       slice repairs to +10 ps; measured in one timer, flat reads the
       slice's ends at most 0.003 ps below alone (the 6.2 ps between the
       router's flat timing and sign-off's report is the two timers). The
       top repairs to +8 ps.
     - run r31-closure: sign-off read +9.0 ps at FF in the slice
       (r31-slice-full) and +8.0 ps at the top (r31-top-full), and
       ``make check-flat-floors-3.1`` +8.1 ps in both modes;
       ``make flat-alone-hold-same-timer-3.0`` (at most 0.001 ps) and
       ``-3.1``, which matched every end in shift and failed in func on one
       scan chain head that flat leaves untimed
   * - DR-40
     - The correlation as planned compares constraints and sessions as
       well as parasitics: the flow's routed timing leaves ``scan_en`` free
       and loads both corners, so no change of extraction could close the
       gap and the cause would stay unnamed.
     - serious
     - Each level's parasitics are timed in the flow's session and in
       sign-off's way, one mode and corner a session with ``scan_en`` held,
       at the ends of sign-off's reports, with an unmatched end failing the
       table. The bounds apply to a swap of parasitics within one session,
       and the session's own offset goes into the setup margin.
     - run correlation: on 3.0 the router's extraction disagreed by up to
       51 ps at the top and OpenRCX on the flow's DEF agreed to 0.00 ps;
       ``make correlation-slice-3.1`` and ``correlation-top-3.1`` pass at
       every end, and ``correlation-bad`` failed as it must
   * - DR-41
     - A goal missed after three attempts cannot be released as written,
       and the slice's own power is the likeliest miss: its clock must
       come down to 0.9247 mW, below 1.x's 0.9273 mW.
     - serious
     - The slice's clock power is traced with its target stated, and a
       goal missed after three well-founded attempts stays in
       ``signoff/pending`` with its best figure and cause, with SIGNOFF OPEN
       for that row alone.
     - run r31-slice-clock-power: the clock network at 0.9113 mW and the
       own cells at 2.8312 mW (goal 2.9185 mW) in r31-slice-full, so no row
       went to ``signoff/pending``
   * - DR-42
     - Release 2.0's manifest names a machine folder in its header too,
       and the make variables that give both folders are absolute.
     - minor
     - The manifest generator writes names relative to the hand-off
       folder, and the headers of the 2.0 and 3.0 manifests are corrected
       with their rows unchanged.
     - the corrected headers; ``check-handoff-2.0`` and
       ``check-handoff-3.0`` in run release-3.1
   * - DR-43
     - Timing the ``scan_en`` check with propagated clocks loosens it:
       ``scan_en`` is launched at the ideal edge, so each enable gains its
       insertion delay less the uncertainty, and the limit rises from
       9,959 ps to about 10,400 ps.
     - moderate
     - ``scan_en`` is launched from the shift constraints' mean-arrival
       reference of its clock, with propagated clocks and the shift mode's
       uncertainty.
     - ``make check-scan-en-3.1`` (``scripts/scan_en_arrival_propagated.tcl``)
       on the 3.1 layouts, and ``check-scan-en-3.1-bad``, which failed as it
       must with ``scan_en`` 9.99 ns late from the reference
   * - DR-44
     - The top's VSS bound rests on a rounded 1.72%, and centring the M7
       pair moves the VSS strap from 0.05 um to 0.32 um east of the
       worst-drop point.
     - moderate
     - The bound is 3.0's VSS drop at full precision from its sign-off
       report, and the centred grid's drop is measured before the layout
       is final.
     - ``make check-ir-rails-top-3.1`` against 1.7245714285714284%, and the
       centred grid's drop read on layout r4 before the final r5 (run
       r31-closure)
   * - DR-45
     - A slice that takes a request in every cycle never leaves its output
       register free, so walker responses wait behind the stream. A
       teardown whose tenant has requests parked in the pending buffer then
       never starts its sweep and stays busy while the stream runs, and
       every later command is refused.
     - serious
     - A walker response that has waited eight cycles holds the input
       queue's pop for one cycle, so it takes the output register two
       cycles later. Responses behind a one-slice stream then leave one
       every ten cycles, and the sweep's own forced slot ends the teardown.
     - ``+test=teardown_stream`` and ``+test=teardown_stream_own``, which
       fail on the RTL of release 3.1 (``check-teardown-tests-3.1-bad``) and
       pass on 3.2's (``check-teardown-tests-3.2``)
   * - DR-46
     - A teardown command waits in the input queue behind its tenant's
       requests, which cannot pop while the tenant's walks fill the miss
       queue, and the walker learns of the teardown only at E3. A tenant
       that holds every walker entry then keeps the slice for its whole
       walks, about 24 read round trips, where one is specified.
     - moderate
     - The walker takes a teardown notice as the command enters the input
       queue and kills every entry and miss-queue slot of the tenant from
       then on, and a command pops without a response credit or miss-queue
       slot. The sweep still waits for the command at E3.
     - ``+test=teardown_walker_held`` (30 requests),
       ``+test=teardown_walker_held_28`` and
       ``+test=context_write_walker_held`` (a command at the head of the
       input queue while the miss queue is full), which fail on the RTL of
       release 3.1 and pass on 3.2's, with ``+test=teardown_walker_held_24``
       as the control that passes on both
   * - DR-47
     - The hand-off SDCs source the sign-off installation's Tcl file by its
       path and set every port budget through its procedure, and the top's
       files branch on an environment variable. A parent flow without that
       installation stops before any budget or exception is read.
     - moderate
     - The hand-off SDCs of release 3.2 are written with each budget's
       reference resolved in sign-off's sessions of the final layout, and
       with the mode's own setting in place of the branch. The project's
       own SDCs keep the procedure.
     - ``make check-handoff-sdc-3.2``, which reads every hand-off SDC in a
       plain timing session without the installation, and
       ``check-handoff-sdc-3.2-bad``, which fails on the SDCs as copied
       before 3.2
   * - DR-48
     - The top sends a command only when every slice has an input-queue
       credit, and the teardown notice came as the command entered the queue.
       Where the tenant's requests also fill a slice's input queue, the
       command cannot enter, no notice is given, and the tenant keeps the
       slice for its whole walks, about 24 read round trips.
     - moderate
     - Until the first slice takes a command, the top drives its tenant on
       the slice bus and its kind to every slice without ``in_valid``, and a
       slice takes kind 2 as the teardown notice with or without
       ``in_valid``. The tenant's misses then take no entry, the queue drains
       and the command enters.
     - ``+test=teardown_input_full`` (38 requests) and
       ``+test=teardown_input_full_40``, which fail on the RTL of release 3.2
       and pass on 3.3's, with ``+test=teardown_walker_held`` (30 requests,
       the input queue not full) and ``+test=teardown_walker_held_24`` as the
       controls that pass on both (``make check-teardown-tests-3.3`` and
       ``check-teardown-tests-3.2-bad``)
   * - DR-49
     - The top sent a command only in a cycle in which all eight slices had an
       input-queue credit, and held every request while it waited. Where one
       tenant's misses fill a slice's input queue, a teardown of any other
       tenant, or a context write, held the requests of every tenant in every
       slice until that tenant's walks ended, about 7,000 cycles at a read
       latency of 300.
     - serious
     - The top sends the command to each slice as that slice has a credit,
       with a kind of its own for each slice, and holds only the requests to
       slices that have not yet taken it. Requests to the other slices go on,
       behind the command in their queues.
     - ``+test=teardown_other_input_full`` and
       ``+test=context_write_other_input_full``, which fail on the RTL of
       release 3.3 and pass on 3.4's, with
       ``+test=teardown_other_input_full_35`` (one input-queue slot free) as
       the control that passes on both (``make check-teardown-tests-3.4`` and
       ``check-teardown-tests-3.3-bad``)
