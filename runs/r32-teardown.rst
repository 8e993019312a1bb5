r32-teardown: two teardown faults of the slice, and hand-off SDCs that need the sign-off tooling
================================================================================================

Simulation at the ports found two faults in the slice of every release up to
3.1, and reading the hand-off found that its SDCs cannot be read by a parent
flow. All three are mended in release 3.2, which lays both levels out again
with 3.1's settings (runs r32-slice-full and r32-top-full).

A one-slice stream holds the walker's responses
-----------------------------------------------

The specification has a teardown end under full load, and one slice may
take one request per cycle. The slice's output register took a walker
response (pending buffer, fault-4 answers from the miss queue) only in a
cycle without an E3 response (``resp_take`` in ``atu_slice_output``). Under a
request in every cycle to one slice there is no such cycle, so a tenant's
parked requests were never answered, ``td_clear`` never rose and the sweep,
whose forced slot would have ended it, never started. The teardown stayed
busy, and every later command was refused, until the stream paused.

The mend holds the input queue's pop for one cycle when a walker response has
waited eight cycles (``hold_pop`` from a 3-bit count of waiting cycles). E3
is then empty two cycles later and the response takes E4. A probe on the
output register in the ``teardown_stream`` run saw the holds 10 cycles apart
and each response taken two cycles after its hold, so behind such a stream
the responses leave one every ten cycles and the slice takes nine requests in
ten. Nothing waits eight cycles with hits spread over the slices, so the
workload still takes one request per cycle with 7-cycle hits.

A teardown behind its own stuck requests
----------------------------------------

With 30 misses of tenant A to one slice and every read answered after 300
cycles, 24 walk, 4 wait in the miss queue and 2 in the input queue. The
input queue popped a head into E2 only with miss-queue room and response
credits, a command included, and the walker learned of the teardown only
when the command reached E3. The command sat behind A's two requests, which
could not pop while A's walks held the miss queue full, so the walks ran all
their reads and another tenant's first read left about 7,300 cycles after the
write.

Letting a command pop without the room it never uses mends the case of 28
requests but not of 30, because the command still waits behind requests.
The walker therefore takes a teardown notice as the command enters the input
queue (kind and tenant through plain registers, ``td_notice`` two cycles
after the pin). From then on every walker entry and miss-queue slot of the
tenant is killed, whenever it was taken (``td_noticed`` with the existing
tenant compares), so the walks end as their reads return and A's requests
ahead of the command get fault 4. The sweep still waits for the command at
E3 (``td_active``), so that every request ahead of it has passed stage M
before ``td_clear`` is judged. The interface allows either outcome for a
request taken before the teardown write ends, and fault 4 after it.

Tests
-----

Five tests were added to the top's testbench and run in release 3.2's
benches (``designs/atu_top_32.json``, ``designs/atu_slice_32.json``).
``make check-teardown-tests-3.1-bad`` runs them on the RTL of release 3.1 and
passes only if every fault test fails there and the control passes.

.. list-table::
   :header-rows: 1

   * - Test
     - Bound
     - RTL of 3.1
     - RTL of 3.2
   * - ``teardown_stream``, another tenant's hits
     - done within 5,000 cycles, 20 parked requests answered while the
       stream runs
     - fails: not done after 5,023 cycles, 0 of 20 answered
     - passes: done after 2,283 cycles, 20 of 20
   * - ``teardown_stream_own``, the tenant's own requests
     - the same
     - fails: not done after 5,023 cycles, 4 of 20 answered
     - passes: done after 2,644 cycles, 20 of 20
   * - ``teardown_walker_held``, 30 requests
     - other tenant's first read within 400 cycles of the write
     - fails: 7,346 cycles
     - passes: 188 cycles
   * - ``teardown_walker_held_28``, miss queue full
     - the same
     - fails: 7,341 cycles
     - passes: 189 cycles
   * - ``teardown_walker_held_24``, control
     - the same
     - passes: 189 cycles
     - passes: 189 cycles

The figures are from seed 1. Seeds 2 and 3 gave the same verdicts. Every
existing test of the top's bench passed on the 3.2 RTL (16 of 16 bench items
of ``atu_top_32``, 1 translation per cycle, 7-cycle hits), the four-state
simulation passed on it (``make check-four-state-3.2``, 12 runs of 2 levels),
and the placed 3.2 slice is equivalent to it (``make r32-slice-equivalence``).

Hand-off SDCs
-------------

The hand-off copied the project's SDCs, which source the sign-off tooling's
Tcl file by its install path and set every port budget through its
``at_mean_arrival``, and the top's files branch on the existence of
``SCAN_EN_FREE``. A timer without that installation stopped at the source
line. ``scripts/handoff_sdc.mk`` now runs a session of sign-off's kind for
each level, mode and corner of the final layout, records the register clock
pin that the procedure picks and writes each hand-off SDC with that pin as
``-reference_pin``, choosing the pin nearest the mean at all three corners.
The branch becomes the mode's own setting, and every exception keeps its
reason. ``make check-handoff-sdc`` reads each file in a plain ``sta`` session
that refuses the installation and compares every constraint family with the
project's SDC. On the 3.0 layouts it passed the four generated files and
failed the four plain copies (``check-handoff-sdc-bad``), and on the 3.2
layouts the references lie within 0.4 ps of the means.

Layouts
-------

The slice was synthesized again from the patched sources (26,876 cells,
3.0's netlist had 26,836) and both levels were laid out with the settings of
3.1 (``make r32-slice``, ``make r32-top``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1 (r31-slice-full, r31-top-full)
     - 3.2 (r32-slice-full, r32-top-full)
   * - Slice setup / hold
     - +78.1 / +9.0 ps
     - +84.2 / +10.1 ps
   * - Slice own cells (clock, registers, logic)
     - 2.8312 mW (0.9113, 1.3333, 0.5867)
     - 2.8730 mW (0.8912, 1.3584, 0.6234)
   * - Slice drop VDD / VSS
     - 0.40% / 0.39%
     - 0.40% / 0.39%
   * - Slice buffers and delay cells
     - 1,872 and 367
     - 1,906 and 445
   * - Top setup / hold
     - +69.1 / +8.0 ps
     - +69.1 / +8.1 ps
   * - Top own power (clock, registers, logic)
     - 5.5440 mW (1.9602, 1.6716, 1.9122)
     - 5.5551 mW (1.9442, 1.6685, 1.9423)
   * - Top drop VDD / VSS
     - 1.6663% / 1.5596%
     - 1.6681% / 1.5614%
   * - Top buffers and delay cells
     - 5,752
     - 5,822 (5,406 and 416)
   * - Flat setup / hold
     - +69.2 / +8.1 ps
     - +69.4 / +8.1 ps
   * - Insertion, skew across slices
     - 507.4 / 47.1 ps
     - 497.8 / 45.2 ps

The slice's sign-off run r32-slice-full gave SIGNOFF PASS with 29 checks.
Its worst setup path runs in the pending buffer
(``u_walker.u_pending.valid[0]`` to ``candidate_tag[9]``), and its mutants
reached 26 of 30, the bar, by the design's own bench. The top's run
r32-top-full passed every check but its design check::

   FAIL  design       13 of 14 items passed, 93 s
           fail bench/runs: 17 runs (at most 12)

The five teardown tests had been added to the bench's twelve runs, and a
bench takes twelve at most. They now run as ``make check-teardown-tests-3.2``
(all five passed on the 3.2 RTL) and in an extra bench of both 3.2
configurations, which counts for coverage and mutants but not at a release.
With the twelve runs alone, ``signoff run signoff/atu_top_32.toml --only
lock,design,bench`` passed its design and bench checks (16 of 16 bench
items).

The project's own checks of 3.1 ran on the 3.2 layouts as ``make
signoff-checks-3.2`` (run r32-closure). All passed but the steps that had
no input yet: ``check-ir-rails-top-3.2`` ran before the top's report was
written and passed when run again (VDD 1.6681%, VSS 1.5614% against
1.72457%), ``cells-by-class-slice-3.2`` lacked the 1.x slice's layout,
which its rule now builds first, and passed when run again, and the hand-off
SDC checks ran before the hand-off was built. The correlation tables read
0.00 ps between the flow's and sign-off's parasitics at all 3,164 ends of the
slice and 1,318 of the top.

Not run: the slice's full sign-off with the extra bench of teardown tests
(its coverage and mutants figures above are without it), and a second seed
of the probe on the output register.
