Marseillaise-ATU verification
=============================

The top's testbench (``atu_top_tb``) drives the block only through its
ports. Its scoreboard is the reference model, which takes every request,
walk read and APB command as the testbench sees it and predicts each
response, each walk read and each register value from the specification and
*Marseillaise-ATU interface*. The sign-off command runs it on the RTL and on
both netlists, measures its coverage and judges it against mutants of the
RTL. The slice is judged by the same testbench through ``u_slice0`` to
``u_slice7``, and the slice's own testbench (``atu_slice_tb``) adds runs at
the slice's ports that count for its sign-off but not at a release.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Top run
     - What it drives and checks
   * - ``workload``
     - 4,000 hits spread over the slices at one request per cycle after a
       warm-up. Every hit must take exactly seven cycles and ``req_ready``
       must stay high. It gives the latency and rate figures and the
       activity for power.
   * - ``miss_merge``
     - misses, merges onto one walk, faults and walk read errors
   * - ``backpressure``, twice
     - random ready on both output ports, withdrawn requests, stray walk
       responses
   * - ``teardown``
     - teardown with traffic, with a full walker and with the response port
       held
   * - ``walker_full``
     - every walker entry and pending slot of every slice taken twice, then
       a burst on one page
   * - ``reset_core``, ``reset_apb``, ``reset_both``
     - each reset alone in mid-traffic and in every cycle of a command
       crossing, both together from a random state, and an access in the
       first cycle after each reset
   * - ``apb``
     - register map, access timing and command refusals
   * - ``fill_race``
     - misses in the cycles around the fill of their page, and faults
       followed by table changes
   * - ``cache_maintenance``
     - walk-cache replacement in both stage-2 sets, a second fill of a page
       already cached, a teardown while the walker is idle, a second
       teardown with a walk read held for 2,000 cycles, a teardown with
       the response port stepped one transfer at a time, and a teardown
       whose sweep meets fills of another tenant's pages into the same sets,
       each fill two cycles later against the sweep than the one before

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Slice run
     - What it drives and checks
   * - ``hit``
     - hits back to back at the slice's own latency of four cycles,
       walk-cache ways, a teardown behind the hits
   * - ``fill_race``
     - misses in each cycle around the fill of their cache entry
   * - ``stray``
     - walk responses for entries with no read in flight
   * - ``mix``
     - misses, merges, faults, evictions, slow credits, a context write
       racing walks of its tenant, a teardown with every entry taken
   * - ``teardown_race``
     - teardowns that meet a walk of their tenant as it starts and as it
       ends

All twelve top runs take about 35 s of simulation together, inside the
bench's budget of 40 s.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and the bars are 85% and 70% caught. The figures below count
the top's testbench alone, which is what a release counts.

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Survivors
   * - atu_top
     - 100%
     - 85.0%
     - 95, 100, 102
   * - atu_slice
     - 90.0%
     - 85.0%
     - 7, 20, 21, 94, 104, 107

The run ``cache_maintenance`` was written for eight slice mutants that the
top's testbench had missed (11, 26, 90, 95, 99, 100, 109, 112 of the
slice's draw), and catches all of them. The slice's six survivors cannot be
seen at the block's ports, for the reasons below. Each was also run against
``cache_maintenance`` with four seeds on the mutated netlist and passed, as
the reasoning predicts.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Why no port sees it
   * - 7
     - ``u_tc_sweep.slot_count``: bit 2 of its next value inverted
     - The mutated count equals the original when the original is odd and
       differs in bit 2 when it is even, so it is 7 exactly when the
       original is. The count is only compared with 7.
   * - 20
     - context SRAM's chip enable held at 1
     - This adds only reads in cycles without a context access. The result
       register samples the read data only in the cycle after a real
       context read, when both designs hold that read's word, and no write
       is added.
   * - 21
     - ``dpage_next`` bit 18 inverted when a killed walk's read returns
     - That branch ends the entry with fault 4 and no fill. A finished
       entry takes no step or fill, a faulted response carries address 0,
       and a reallocated entry writes ``dpage`` before any step reads it.
   * - 94
     - walker sweep's done no longer limited to its write state
     - The only new pulse comes in the last set, at most about 17 cycles
       early, when the tenant's context word is already zero, so its walks
       fault without any walk-cache lookup. A new context write for the
       tenant takes far longer to arrive, and the sweep still finishes.
   * - 104
     - translation-cache initialisation done forced to 1 out of reset
     - The slice's ``init_done`` is the AND with the walker's own
       initialisation, which is reset by the same reset and counts the same
       256 cycles, so ``init_done`` does not move.
   * - 107
     - a fill no longer dropped when a context write of its tenant is at E3
     - This needs a second context write of an enabled tenant while its
       fill is pending. The top refuses a context write to an enabled
       tenant and any command while one is in flight, and a teardown drains
       the tenant's entries before it clears the context.

The top's draw puts each slice mutant into one slice instance. Two of its
survivors were caught by two cases added to the end of ``miss_merge``: a
faulted walk in entry 3 of slice 3 held by 20 parked requests, followed by a
table repair and a new request for the page (mutant 2), and a miss queued
behind a running walk of its page in entry 21 of slice 5 with the walker
full (mutant 15). A third was caught by a last case of
``cache_maintenance``, in which a teardown's sweep meets fills of another
tenant into eight sets of slice 0, and every page of that tenant must still
hit in seven cycles with no walk read afterwards (mutant 19). The remaining
three cannot be seen at the ports.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Status
   * - 100
     - slice 0, entry 7: bit 1 of ``s1_level`` cleared when a stage-1 entry
       comes back not present
     - Not observable. The entry is done with fault 1 in that cycle, and
       ``s1_level`` is not read again until a context hit loads it with 0.
   * - 95
     - slice 1, entry 0 ignores context writes
     - Not observable against the interface. Such an entry belongs to a
       disabled tenant, and the only change is the new word's translation in
       place of fault 4 for requests taken before the write ended, which the
       interface allows ("A context write racing a walk of the same tenant").
   * - 102
     - slice 4, entry 21 takes every offered fill as accepted
     - Not observable. The entry's release age restarts on each accept it
       sees, and the waiting fill is dropped the cycle after the real
       accept, so the age still starts there. Only when a teardown of the
       entry's tenant withdraws its fill is the entry freed about ten cycles
       later, which moves the time of the teardown's completion and of the
       entry's reuse, and the interface fixes neither.

Release 1.1
-----------

ECO 1 changes the testbench by a patch (``eco/atu_top_eco1_tb.patch``), which
make applies to a copy together with the RTL patch. The ``apb`` run then
expects ``ID`` 0x4154_5502 and a stray count that holds at 255. Its stray
cases send 100 strays and read 100, start a core reset of the minimum length
while 16 more arrive and read 0 and the new ``ID`` after it, then send 300
strays with a read after each (1 to 255, then 255 for 45 more) and 100 more
back to back, after which the count still reads 255. The run grows from
about 8,400 to 35,300 cycles, and the twelve runs took about 37 s together.

With the patched testbench the top's mutants reach 100% and 85% (run
eco1-full), with the three survivors above. The draw holds no mutant of the
saturation compare, so the ECO's configuration plants the wrap as a fault,
and the ``apb`` run catches it (run eco1-faults). On the unpatched RTL the
patched testbench fails the ``apb``, ``reset_apb`` and ``reset_both`` runs.

Release 1.4
-----------

ECO 2's patch (``eco/atu_top_eco2_tb.patch``) applies after ECO 1's; the
reference model holds no registers and is unchanged. The
``apb`` run then expects ``ID`` 0x4154_5503, and every ``STRAY_COUNT`` read
is followed by a ``STATUS`` read whose bit 4 must equal "the count reads
255". Every exact ``STATUS`` comparison (after power-up, after a core reset,
after both resets and three in the ``apb`` run) expects bit 4 from the
strays sent. On the way to 300 strays the run reads ``STATUS`` at 128, 192,
224, 240, 248, 252, 254, 255 and 300 strays, the counts whose Gray code is
one bit from 8'h80 among them, and again after 100 more back to back. With
the count held at 255 it applies two APB resets: a read in the first cycle
after the first must show bit 4 clear, a read 3 cycles after the second must
show 0x11 with ``STRAY_COUNT`` at 255, and a last core reset clears both.
The ``apb`` run grows from about 35,300 to 36,300 cycles.

The bench passes on revision 3 (16 of 16 items, run eco2-record), covers
every line, and the top's mutants reach 100% and 85% with the same three
survivors; none was drawn on the new decode, so the ECO's configuration
plants revision 2's ``STATUS`` as a fault, which the ``apb`` run catches.
On revision 2's RTL the patched bench fails the ``apb``, ``reset_apb`` and
``reset_both`` runs. Scratch variants of the decode were each caught: from
the unsynchronized code (first read after the APB reset), ignoring Gray bit
1 (read at 252), held until an APB reset (last core reset), and one cycle
late (read 3 cycles after the APB reset). The four-state check runs on
revision 3's RTL (``make check-four-state-eco2``), and the scan shift on the
1.4 netlist. Only the ``apb`` run reaches a saturated count, so bit 4 = 1 is
never seen during traffic or beside a busy teardown or a command in flight.

Release 2.0
-----------

The 900 MHz grade changes no RTL and no testbench. The sign-off command runs
each bench at the design file's period, 1.111 ns in ``designs/*_g900.json``,
so the same runs now show the grade's figures: the slice's bench (15 of 15
items) and the top's bench on revision 3 (16 of 16) pass, every hit is taken
7 cycles after its request and the workload sustains one translation a cycle
(runs g900-slice-s2 and g900-top-s1). The bench's cycle figure is 11,243
against 11,038 at 1.25 ns. The APB accesses keep their 10 ns period, which
now spans 9 core cycles in place of 8, and we take that to be the cause
without having traced it. Coverage is 100% of lines at both levels,
the mutants reach 90% / 85% in the slice and 100% / 85% in the top, the same
as at 1.25 ns, and the planted revision 2 ``STATUS`` is caught by the top's
bench. Gate-level simulation passes 24 of 24 items on each level's routed
netlist, the four-state run covers revision 3 (``make check-four-state-g900``)
and the scan shift both grade netlists.

Release 3.0
-----------

The compact derivative changes no RTL and no testbench, and runs at
1.25 ns. The slice's bench (15 of 15 items) and the top's bench on revision 3
(16 of 16) pass on the compact levels, every hit is taken 7 cycles after its
request, and the workload sustains one translation a cycle over 11,038 cycles,
as in release 1.4.1 (runs compact-slice-s1 and compact-top-s1). Coverage is
100% of lines at both levels and 100% of branches in the slice and 99.8% in
the top, and the mutants reach 90% / 85% in the slice and 100% / 85% in the
top. The planted revision 2 ``STATUS`` is caught by the top's bench, and
gate-level simulation passes 24 of 24 items on each level's routed netlist.
The four-state run covers revision 3 (``make check-four-state-compact``) and
the scan shift both compact netlists. The latest ``scan_en`` arrival at any
scan or clock gate enable of the routed hierarchy is checked flat at SS by
``make check-scan-en-compact`` (``scripts/scan_en_arrival.tcl``), which failed
as it must with ``scan_en`` 9.99 ns late (``make check-scan-en-bad``).

Release 3.1
-----------

Release 3.1 changes no RTL, no testbench and no synthesized netlist, and runs
at 1.25 ns. The slice's bench (15 of 15 items) and the top's bench (16 of 16)
pass on the 3.1 levels with every hit 7 cycles after its request and one
translation a cycle over 11,038 cycles, gate-level simulation passes 24 of 24
items on each level's routed netlist, and equivalence with 3.0's synthesis
passes at both levels (runs r31-slice-full and r31-top-full). The scan shift
passes through every chain of both routed netlists.

``scan_en`` is checked flat at SS by ``make check-scan-en-3.1``
(``scripts/scan_en_arrival_propagated.tcl``), which launches it from the
shift constraints' reference pin of each clock, the register nearest the
clock's mean arrival, with propagated clocks and the shift mode's 40 ps of
setup uncertainty, and judges every scan and clock gate enable against one
shift cycle plus its capture latency less the launch latency, the
uncertainty and its setup. It fails on an enable past that limit, on a
launch at the ideal edge, on a missing pin table and on a time-out, and
failed as it must with ``scan_en`` 9.99 ns late from the reference
(``make check-scan-en-3.1-bad``).

The correlation tables (``scripts/correlation_table.py``, ``make
correlation-slice-3.1`` and ``correlation-top-3.1``) fail on an end of
sign-off's reports without a partner in the sessions and on a difference
past 3 ps (hold) or 5 ps (setup), and failed as they must on a bad pair of
reports (``make correlation-bad``). The strap centring check failed as it
must on 3.0's top (``make check-strap-centring-bad``), and the buffer goals on
3.0's own 6,119 cells (``make check-cells-3.1-bad``).

Release 3.2
-----------

Release 3.2 changes the slice's RTL by a patch on revision 3
(``eco/atu_slice_teardown_rtl.patch``) and adds six tests to the top's
testbench. Each starts from power-up and checks every response with the
bench's scoreboard.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``+test=``
     - Case and bound
   * - ``teardown_stream``
     - 20 requests of one tenant parked on a walk in slice s, then a request
       of another tenant's cached page to s in every cycle, and a teardown
       written into that stream. Done within 5,000 cycles of the write and
       every parked request answered while the stream runs.
   * - ``teardown_stream_own``
     - The same with the tenant's own requests as the stream, which get
       fault 4 at E3.
   * - ``teardown_walker_held``
     - 30 misses of one tenant in 30 stage-1 regions of slice s, every read
       answered 300 cycles after its transfer, the teardown written once 24
       reads of s are out. Another tenant's first read within 400 cycles of
       the write.
   * - ``teardown_walker_held_28``
     - The same with 28 misses, so the miss queue is full and the input
       queue empty.
   * - ``teardown_walker_held_24``
     - The same with 24 misses, the control, which release 3.1 passes too.
   * - ``context_write_walker_held``
     - 28 misses held as above, then a context write of another tenant,
       which must end within the 16 ``apb_clk`` cycles of an idle context
       write.

Sign-off's bench holds at most twelve runs, and the twelve earlier tests take
them all. The six tests therefore run in the simulator, one run a test, in
``make check-teardown-tests-3.2``, where all must pass, and
in ``make check-teardown-tests-3.1-bad`` on the RTL of release 3.1, where the
five tests of a fault must fail and the control must pass. They also form an
extra bench of both 3.2 configurations, which sign-off counts for coverage and
mutants but not at a release. At a release the slice's mutants are judged on
the twelve runs alone. In run r32-slice-full, before the extra bench held the
six tests, that caught 26 of 30 mutants and 16 of 20 in control logic, the
bars of 85% and 70%. One survivor made a command wait for miss-queue room,
which ``context_write_walker_held`` catches (927 ``apb_clk`` cycles against
16 on that mutant). Another stops a context write from killing the walks of
its tenant at one entry, which changes only which of the two outcomes that
the interface allows a request racing the write gets.

The twelve earlier tests pass on the 3.2 RTL with every hit 7 cycles after its
request and one translation a cycle over 11,038 cycles (16 of 16 bench items
of ``atu_top_32``), the four-state simulation passes on it at both levels
(``make check-four-state-3.2``, 12 runs), and the placed 3.2 slice is
equivalent to it (``make r32-slice-equivalence``).

The hand-off SDC check (``scripts/check_handoff_sdc.tcl``, ``make
check-handoff-sdc-3.2``) reads each hand-off SDC in a plain timing session
that refuses the sign-off installation, and fails on a ``source``, a branch
on the environment, an unknown command, any warning or error while reading,
a reference pin that its clock does not reach, and any constraint family
that differs from the project's SDC. It failed as it must on every SDC of a
folder holding them as copied before release 3.2 (``make
check-handoff-sdc-3.2-bad``).

Release 3.3
-----------

Release 3.3 changes the slice and the top's dispatch by one more patch
(``eco/atu_teardown_notice_rtl.patch``) and adds two tests to the top's
testbench. Both start from power-up and check every response with the
bench's scoreboard.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``+test=``
     - Case and bound
   * - ``teardown_input_full``
     - 38 misses of one tenant in 38 stage-1 regions of slice s, every read
       answered 300 cycles after its transfer, so 24 walk, 4 wait in the
       miss queue, 8 fill the slice's input queue and 2 the top's buffer for
       s, and ``req_ready`` is low. The teardown is written once 24 reads of
       s are out, and a request of another tenant to a cold page of s
       follows. Its first read within 400 cycles of the write's end, the
       teardown done, every request of the tenant answered once with its
       translation or fault 4, none translated after done is seen or after
       being taken behind the write, and the other tenant's request
       translated.
   * - ``teardown_input_full_40``
     - The same with 40 misses, two of them taken after the write.

``make check-teardown-tests-3.3`` runs the eight teardown tests on the RTL
of release 3.3, where all must pass, and ``make check-teardown-tests-3.2-bad``
runs the two new tests on the RTL of release 3.2, where both must fail, with
``teardown_walker_held`` and ``teardown_walker_held_24`` as controls that
must pass. On 3.2's RTL the other tenant's first read left 7,353 and 7,355
cycles after the write and the teardown was done after 7,931 cycles. On
3.3's it left 188 cycles after the write, the teardown was done after 793
cycles, and every request of the tenant got fault 4. The check of release
3.1's RTL (``check-teardown-tests-3.1-bad``) is kept as it was.

The slice's own bench drives noise on the request bus while ``in_valid`` is
low. Since a slice now takes kind 2 there as the teardown notice, the noise
keeps off kind 2, and a teardown that waits for a credit is shown on the bus
as the top shows it. Only the ``mix`` run holds a teardown back for want of
a credit, for five cycles, so the notice path is exercised at the top level
alone. With the earlier noise the 3.3 slice fails four of its five runs,
because a stray kind 2 kills the walks of whatever tenant the bus names. The
top drives kind 2 only to a slice that has not yet taken a pending teardown.

Release 3.4
-----------

Release 3.4 changes the top's dispatch by one more patch
(``eco/atu_dispatch_command_rtl.patch``) and adds three tests to the top's
testbench. Each starts from power-up and checks every response with the
bench's scoreboard.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``+test=``
     - Case and bound
   * - ``teardown_other_input_full``
     - Tenant B's pages cached in the seven slices other than s, then 36
       misses of tenant A in 36 stage-1 regions of s with every read answered
       300 cycles after its transfer, so 24 walk, 4 wait in the miss queue
       and 8 fill the input queue of s. B then offers a hit in every cycle,
       and a teardown of the idle tenant C is written once 24 reads of s are
       out. The port never holds a request of B for more than 400 cycles
       from the write's setup until done is seen, the teardown is done, every
       miss of A is translated, and four requests of C taken after the write
       get fault 4.
   * - ``context_write_other_input_full``
     - The same state with a context write of a disabled tenant D in place of
       the teardown. The same bound on B until 400 cycles after the write
       ends, the write ends without error, and four requests of D taken
       after it use the new context.
   * - ``teardown_other_input_full_35``
     - ``teardown_other_input_full`` with 35 misses, which leave the input
       queue a slot, the control.
   * - ``teardown_sweep_share``
     - 16 pages of tenant B cached in slice s, one in each group of 16 sets,
       and a page of tenant T in every other one of those sets, so the sweep
       of s also writes. B then offers a hit to s in every cycle with the
       response port ready, and gets a translation in every cycle until T's
       teardown is written. From the write's end until done is seen, B must
       get at least seven translations in every eight cycles less 11, over
       the whole span and over each 256 cycles of it, and done must come
       while B's hits run. The 11 cycles are the
       phase of the forced slot, the command's pass through E2 and E3, and
       the two pauses of the response port while the top takes the slices'
       markers (up to four cycles each, and one for the marker of s).

``make check-teardown-tests-3.4`` runs the twelve teardown tests on the RTL
of release 3.4, where all must pass, and ``make check-teardown-tests-3.3-bad``
runs the two new tests on the RTL of release 3.3, where both must fail, with
``teardown_other_input_full_35``, ``teardown_input_full`` and
``teardown_input_full_40`` as controls that must pass. On 3.3's RTL B waited
7,329 cycles behind the teardown and 7,281 behind the context write, and 2
cycles in the control. On 3.4's it waited 5 and 1 cycles, and 1 in the
control. The teardown of C is done about 7,900 cycles after its write on
both, since its command enters the queue of s behind A's misses. The checks
of releases 3.2 and 3.1 (``check-teardown-tests-3.2-bad`` and
``check-teardown-tests-3.1-bad``) are kept as they were.

``make check-sweep-share-bad`` runs ``teardown_sweep_share`` on 3.4's RTL
with a planted fault, a sweep that forces a slot in every cycle in which it
is not granted (``tests/cases/sweep_slot_unpaced.patch``). The test must
fail there, and ``teardown_stream`` and ``teardown_walker_held_24`` must
pass as controls. The check fails as well if the testbench does not know a
test, which it reports with its own failure. On 3.4's RTL, with seeds 1 to
5, B got 1,873 or 1,874 translations in the 2,139 cycles from the write's
end to done (0.876 a cycle, at least 1,860 needed) and 224 in every 256
cycles (at least 213). With the fault and seed 1 it got 295 in 552 cycles (0.534) and
127 in one span of 256, and ``teardown_stream`` passes, since it bounds only
the teardown's length. The sweep's own slots were read from the slice's
cache arbiter in one run of 3.4's RTL, one granted every eight cycles and
264 in all (256 reads and 8 writes). At the port, the seven idle slices'
markers were taken together 508 cycles into the sweep, where B lost two
adjacent cycles. So one span of eight cycles lost two translations, and the
test bounds only spans of 256 cycles and the whole teardown.
