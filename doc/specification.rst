Marseillaise-ATU specification
==============================

Marseillaise-ATU is the two-stage address translation unit of one x16 port of
the CXL memory controller. A top level (``atu_top``) takes one request per
``core_clk`` cycle from the transaction layer at its west edge, sends it to one
of eight identical slices (``atu_slice``) chosen by a hash of the page number,
and merges their responses back onto one port. Each slice holds a 4-way
translation cache, a stage-1 and a stage-2 walk cache, a tenant context table
and a walker with ``WALK_ENTRIES`` nested walks in flight. Table reads from all
slices meet in one arbiter at the east edge, toward the DRAM channel fabric.
The design runs at 800 MHz in ASAP7, and at 900 MHz in the grade of release
2.0 (see `The 900 MHz grade`_).

What is seen at the ports and registers, the address and entry formats, the
fault codes and the outcome of colliding requests are given in
*Marseillaise-ATU interface*. This document describes how the design produces
them, and derives its sizes, budgets and floorplan.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Hardened
     - Planned cells
   * - top
     - ``atu_top``
     - 1
     - yes, with the slices placed as macros
     - 13,000 of its own
   * - slice
     - ``atu_slice``
     - ``u_slice0`` to ``u_slice7``
     - yes, one abstract for all eight
     - 26,000 each

The eight slices are written out as eight instances, so their names stay plain
in every netlist. Slice k sits in row k/4 (0 south, 1 north) and column k%4
(0 west). ``WALK_ENTRIES`` is a parameter of both levels, 24 by default and
legal from 8 to 24, and the walk tag keeps a 5-bit entry field for every
value.

Inside a slice, the front (``atu_slice`` and its units) owns the input queue,
the lookup pipeline, the four translation cache way macros with their fill,
sweep and initialisation, and the output register. The walker
(``atu_walker``) owns the merge match, the miss queue, the pending buffer, the
walker entries and their step engine, both walk caches, the context table and
the walk queue. Every SRAM sits behind ``atu_sram_256x64`` or
``atu_sram_128x64``, every clock gate behind ``atu_clock_gate`` and every
synchronizer behind ``atu_sync``.

Slice ports
~~~~~~~~~~~

Every slice output is driven by a register at the pin edge and every input
goes straight into a register, the clock, reset and scan aside. So every path
between the top and a slice starts and ends at a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - registered reset from the top, registered once more in the slice
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan, ``scan_out`` tied to 0 in RTL
   * - ``in_valid``
     - in
     - 1
     - a request or command for this slice
   * - ``in_kind``
     - in
     - 2
     - 0 request, 1 context write, 2 teardown (2 without ``in_valid`` is the
       teardown notice)
   * - ``in_addr``, ``in_tenant``, ``in_tag``
     - in
     - 46, 8, 10
     - request fields, tenant of a command
   * - ``in_credit``
     - out
     - 1
     - pulse, one input queue slot freed
   * - ``ctx_data``
     - in
     - 63
     - context word, static during a context write
   * - ``cmd_done``
     - out
     - 1
     - pulse, context write done in this slice
   * - ``rsp_valid``, ``rsp_marker``
     - out
     - 1, 1
     - a response, or with ``rsp_marker`` a teardown marker
   * - ``rsp_addr``, ``rsp_tag``, ``rsp_fault``
     - out
     - 44, 10, 3
     - response fields
   * - ``rsp_credit``
     - in
     - 1
     - pulse, one top response queue slot freed
   * - ``walk_valid``, ``walk_addr``, ``walk_entry``
     - out
     - 1, 44, 5
     - table read
   * - ``walk_credit``
     - in
     - 1
     - pulse, one top walk buffer slot freed
   * - ``walk_rsp_valid``, ``walk_rsp_entry``
     - in
     - 1, 5
     - table entry for this slice (the top decodes the slice from the tag)
   * - ``walk_rsp_data``, ``walk_rsp_err``
     - in
     - 64, 1
     - table entry and read error
   * - ``stray``
     - out
     - 1
     - pulse, a walk response was dropped
   * - ``init_done``
     - out
     - 1
     - level, all nine macros zeroed since reset

Hit pipeline
------------

A request moves through the edges below. The table gives the design before
the rebank, with two ways in each word of two 256x128 macros as first
planned, beside this one, with one 256x64 macro per way. Flow control across
the spine uses credits, so no ready signal crosses the die.

.. list-table::
   :header-rows: 1
   :widths: 8 33 33 26

   * - Edge
     - Before the rebank
     - This design
     - Place
   * - E0
     - request taken into the top's 2-entry input buffer
     - the same
     - top, west end
   * - E1
     - slice hash and credit check on the buffer head, broadcast along the
       spine, captured in the slice's input queue
     - the same
     - slice pin edge
   * - E2
     - set index formed, address captured by the two 256x128 macros
     - set index formed, address captured by the four 256x64 macros
     - slice, way block
   * - E3
     - read of two 128-bit words of two ways each, four-way tag compare and
       way select, captured as hit, miss or fault 4
     - read of four 64-bit words of one way each, four-way tag compare and
       way select, captured as hit, miss or fault 4
     - slice, centre of the way block
   * - E4
     - response in the slice output register
     - the same
     - slice pin edge
   * - E5
     - across the spine into the top's response queue for that slice
     - the same
     - top
   * - E6
     - round-robin merge into the response output buffer and port register
     - the same
     - top, west end
   * - E7
     - response taken at the port
     - the same
     - west edge
   * - Hit latency
     - 7 cycles
     - 7 cycles
     -

Only E2 and E3 change. The four macros capture one set address at E2 and are
read in the next cycle, as the two were, and the compare sees the same four
64-bit entries, now on four buses instead of two. So in both designs a hit is
taken seven cycles after its request, one below the limit of eight, and the
latency is the same for every slice because every column crosses the spine in
one cycle. ``req_ready`` is the registered condition that the input buffer
holds at most one entry. A request that finds the input queue empty passes
straight on to E2.

The top's testbench measures the latency and the rate in its sustained
workload (``+test=workload``). After a warm-up that caches 40 pages in every
slice, it offers 4,000 hits, one per cycle and to the slices in turn, with
``rsp_ready`` held high. It fails the run if ``req_ready`` falls once in that
window or if any hit is not taken exactly seven cycles after its request. It
then prints these lines, here from the sign-off runs top-signoff and
slice-signoff.

::

   FIGURE translations_per_cycle 1.000
   FIGURE hit_latency_cycles 7

The latency line is the largest latency over all hits of the run, one figure
for all slices, and the rate is the requests taken over the cycles from the
first to the last. So every slice is checked at seven cycles, but at one
request in eight cycles. The slice's own testbench covers one request per
cycle into a single slice: it sends 600 hits back to back and checks each at
four cycles at the slice's ports, from E1 to E5.

The input queue pops a request into E2 only when the slice has more response
credits than requests in E2 and E3, has more free miss-queue slots than
requests in E2 and E3, and no fill, sweep slot or initialisation owns the way
macros that cycle. A request that enters E2 therefore always finds room for
its response and, if it misses, a miss-queue slot, and nothing ever stalls
after E2. The pop is also held for one cycle when a walker response has waited
eight cycles for the output register (see `Miss path`_).

A command (context write or teardown) travels the same way, behind every
request already in the input queue, and acts when it reaches E3. It takes
neither a response credit nor a miss-queue slot, so it pops without them. A
request of a tenant whose teardown has reached E3 is answered with fault 4 at
E3 and takes no walker entry. The front keeps its own copy of the teardown
state for this check, set by the command at E3 and cleared when the slice
sends its marker.

Miss path
---------

In the cycle after E3 (stage M) the walker acts on a miss from the E3
register. It compares the tenant and page with every walker entry and, in the
same cycle, decides where the request goes. The result is registered at E4.

* If the miss queue is empty, the miss parks in the pending buffer under a
  matching entry that has a free pending slot, or allocates a free entry (and
  a pending slot), or else enters the miss queue.
* If the miss queue is not empty, the miss parks on a matching entry with a
  free pending slot, and otherwise goes to the tail of the miss queue, so that
  it cannot overtake older misses for a new entry.

The head of the miss queue retries in every cycle in which M holds no miss. It
parks or allocates by the same rules. A head whose tenant is being torn down
is answered with fault 4 instead.

The E3 response (hit or fault 4) always takes the slice output register at E4.
Pending-buffer responses, one per cycle, and fault-4 answers from the miss
queue take it in cycles with no E3 response, and use a response credit like
any other response. A slice that receives a request in every cycle would
never have such a cycle, so a walker response that has waited eight cycles
holds the input queue's pop for one cycle. E3 is then empty two cycles later,
and the response takes E4. Under a request in every cycle to one slice, its
walker responses therefore leave one every ten cycles, and the slice takes
nine requests in ten cycles while they wait. With hits spread over eight
slices each slice is idle seven cycles in eight, and no response waits that
long.

Walker
------

A walker entry is allocated by a miss, reads the tenant context, walks, and
ends done, holding either the device page or a fault. It is then freed. Each
entry has at most one table read in flight.

One step engine serves all entries, one step per cycle, round robin over the
entries that need one. A step is one of these: a context read, a stage-1 walk
cache lookup, a stage-2 walk cache lookup, a walk cache fill, or one table
read placed into the walk queue. The context read comes first. A disabled
context ends the walk with fault 4.

The walk follows *Marseillaise-ATU interface*, section The walk. Before each
stage-1 level the engine looks for the table page in the stage-2 walk cache,
and walks stage 2 from the root only on a miss. Before stage 1 it looks up the
stage-1 walk cache, which maps the tenant and ``p[33:9]`` to the device page
of the L3 stage-1 table, and on a hit goes straight to the L3 read. The
walker fills each walk cache as soon as the walk has its result, on its own
macros.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Cache
     - Set and tag
     - Entry (64 bits)
   * - Translation cache, 4 ways x 256
     - set ``p[10:3] ^ T[7:0] ^ p[18:11]``, tag ``p[33:11]``
     - [63] valid, [62:55] tenant, [54:32] tag, [31:0] device page
   * - Stage-1 walk cache, 2 ways x 128
     - set ``p[15:9] ^ T[6:0]``, tag ``p[33:16]``
     - [63] valid, [62:55] tenant, [54:37] tag, [36:32] zero, [31:0] device
       page of the L3 stage-1 table
   * - Stage-2 walk cache, 2 ways x 128
     - set ``q[6:0] ^ T[6:0]``, tag ``q[29:7]``
     - [63] valid, [62:55] tenant, [54:32] tag, [31:0] device page
   * - Tenant context, 256 words
     - tenant
     - [29:0] stage-1 root, [61:30] stage-2 root, [62] enable, [63] zero

The slice number ``p[2:0] ^ p[13:11] ^ p[24:22]`` and the translation cache
set both keep the low page bits recoverable, so the 23-bit tag with the slice
and set gives back the whole page. Two walks of one key can leave a walk cache
tag in both ways of a set. The lookup then takes the lower way, and both hold
the same result. A walk cache fill writes an invalid way of the set if there
is one, and otherwise the way named by a round-robin bit of that cache.

Walk reads leave the walker through a 4-entry walk queue and the slice's walk
output register as ``walk_entry``. The top adds the slice number, so the tag
at the port is ``{slice[2:0], entry[4:0]}``. The top decodes ``walk_rsp_tag[7:5]``
into one valid per slice and broadcasts the entry and data along the spine. A
response for an entry with no read in flight is dropped, and the slice pulses
``stray``. The top counts these in an 8-bit counter, Gray-coded and
synchronized to the APB side.

Stray counter and ID
~~~~~~~~~~~~~~~~~~~~

The top registers the eight ``stray`` pulses and adds their OR to the count.
Only one walk response arrives per cycle, and every slice drops one with the
same delay, so at most one pulse is high in a cycle. The Gray copy is
registered from the same next count, so it changes in one bit per increment,
and the APB side reads it through a two-flop synchronizer. The ``ID``
register is a constant on the APB side. The three revisions of the design
differ only here and in ``STATUS[4]``.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 64

   * - Revision
     - Release
     - ``ID``
     - Stray counter
   * - 1
     - 1.0
     - 0x4154_5501
     - counts modulo 256, wrapping from 255 to 0
   * - 2
     - 1.1 to 1.3
     - 0x4154_5502
     - saturates at 255 and holds until a core reset
   * - 3
     - 1.4
     - 0x4154_5503
     - as revision 2, and ``STATUS[4]`` shows the saturated count

In revision 2 the increment is gated by the count being full (all eight bits
set). At 255 the count and its Gray copy both load their own value, so they
hold, and the APB side sees no new code. The Gray code, the synchronizer and
the read path are those of revision 1. A core reset clears the count and its
Gray copy to 0. An APB reset clears only the synchronizer, which shows the
count again once the APB side leaves reset. Software polls the count as a
health figure, and with the wrap a burst of 256 strays read as none and a
longer burst as its length modulo 256, so revision 2 saturates instead.

Revision 3 adds ``STATUS[4]``, which is 1 exactly when the synchronized Gray
code reads 0x80, the code of 255, so that a ``STATUS`` poll shows a saturated
count. It is decoded on the APB side from the same synchronizer outputs as
``STRAY_COUNT``, which adds no register and no crossing: it follows
``STRAY_COUNT`` in every cycle, clears with it on a core reset, and reads 0
with it in the first cycle after an APB reset, before the synchronizer shows
the core's code again.
*Marseillaise-ATU interface*, section Revisions, gives what a read returns.

Merge and fill
--------------

Misses to one page of one tenant merge onto one entry. A done entry without a
fault stays matchable, and a miss that matches it parks and is answered from
the entry's result. An entry that ends in a fault stops matching at once. The
requests already parked on it get the fault, and a later miss starts a new
walk, which sees the tables as they are then.

A done entry without a fault asks the front for a translation cache fill. The
front takes one fill at a time. It reads the set, then writes the way that
already holds the page if there is one, else an invalid way, else the way
named by the slice's 2-bit round-robin victim counter, which advances on each
use. The write lands within 3 cycles of ``fill_accept``. Fills take the way
macros ahead of lookups, and a lookup waits in the input queue meanwhile.
Because a fill first looks for its page, a page never occupies two ways.

An entry is freed only when no request is parked on it and at least 6 cycles
have passed since its fill was written. A request that read the set before
the write is then in E2 or E3, and reaches M at most 2 cycles after the
write, so it finds the entry and parks. The rest of the 6 cycles covers the
registered signals between the front and the walker. An entry that ends in a
fault, or whose tenant saw a context write during its walk, fills nothing and
is freed once its parked requests are answered.

Context write
-------------

The top sends a command to each slice in the first cycle in which that slice
has a request credit, to all eight at once when they all have one. A slice
that has not yet taken the command gets no request, so its credits only come
back and the command cannot starve there. Requests go on to the slices that
have taken it, behind the command in their input queues, so a slice whose
queue is full holds up only its own requests (and those behind one of them in
the top's input buffer). Each slice has its own ``in_kind``. Until the first
slice takes the command, and in every cycle that sends it, the top drives the
command's tenant on the bus and its kind to each slice that has not yet taken
it, with ``in_valid`` only where it is sent. The top holds the 63-bit word
on the static bus ``ctx_data`` until all eight slices have pulsed
``cmd_done``. When the command reaches E3, the slice writes its context macro
(the command takes the macro ahead of the walker) and pulses ``cmd_done``.
Every walker entry of the tenant stops matching at that point. Such an entry
finishes its walk, answers its own parked requests and fills no cache.

The top keeps a 256-bit enabled vector. A context write to an enabled tenant
is refused before the broadcast, because hits never read the context and the
cached translations would still follow the old roots. After all eight
``cmd_done`` pulses the top sets the tenant's enabled bit to the written
enable bit and acknowledges the command.

Teardown
--------

Only one teardown runs at a time. The top clears done, sets busy and
acknowledges, then sends the command to the slices as for a context write. Each slice
then runs these steps.

#. Two cycles after the top starts to drive the teardown on the slice bus,
   the walker takes the tenant from ``in_tenant`` (the teardown notice). The
   notice needs no input-queue credit, so it reaches a slice whose input
   queue is full. From then on every walker
   entry and miss-queue slot of the tenant is killed, whenever it was taken.
   Each walk of the tenant ends when its outstanding read returns, or at once
   if none is in flight. It fills nothing, and every request parked on it gets
   fault 4. Done entries of the tenant answer their parked requests normally,
   then free. Requests of the tenant in the miss queue get fault 4 as they
   reach its head.
#. The command reaches E3 behind every request dispatched before it. From
   then on, requests of the tenant at E3 get fault 4 without an entry.
#. Once the command has reached E3 and no walker entry, miss-queue slot or
   pending slot holds a request of the tenant (``td_clear``), the front sweeps the 256 translation cache sets
   and starts the walker (``sweep_start``), which sweeps the 128 sets of both
   walk caches and zeroes the tenant's context word (``sweep_done``). Each set
   is read and the ways holding the tenant are written invalid.
#. When both sweeps are done, the slice sends a marker on its response path
   (``rsp_marker`` with ``rsp_valid``, using a response credit) behind every
   response it sent before, and pulses ``td_end`` to the walker.
#. The top takes a marker from a response queue only when its response output
   buffer and port register are empty, holding the other queues meanwhile. So
   every response sent before the marker has been taken at the port. After
   the eighth marker the top sets done, clears busy and clears the tenant's
   enabled bit.

The sweep uses the cycles in which the macros are idle, plus one forced slot
in every 8 cycles so that it ends under full load. A set is locked from the
sweep's read until its write, and a fill to a locked set waits. A tenant that
holds every walker entry of a slice frees them within one read round trip, so
other tenants are held up for at most that long. The other slices take the
command and their requests while that slice's queue is full, so their
tenants are not held at all. This holds also when its
requests fill the miss queue, the input queue and the top's buffer for the
slice, so that the command cannot enter the queue, because the notice needs
no queue slot. Its misses then take no entry, so the queue drains, and the
command enters it and reaches E3. The sweep
waits for the command at E3, so that every request ahead of it has passed
stage M and is seen by ``td_clear``.

Command channel
---------------

Commands cross from the APB side to the core through a four-phase handshake.
The APB side holds the kind, tenant and data stable and raises a level
request. The core answers with a level acknowledge and holds an error bit
stable while the acknowledge is high. Each direction has a two-flop
synchronizer. The core captures the command into its own registers when it
accepts it.

A four-phase handshake alone does not survive a reset of one side, so three
rules are added. After its initialisation the core waits to see the request
low before it accepts one, so a request held across a core reset never runs
twice. The core acknowledges only a request that is still high. If the request
falls before the command is complete, the command still completes in the
slices, no acknowledge is raised, and the core drops any acknowledge when the
request falls. After its own reset the APB side accepts no command until it
sees the acknowledge low, and it drops its request and fails the transfer if
the synchronized ``core_ready`` falls while the request is up. ``core_ready``
is low through core reset and initialisation, at least 256 core cycles, which
is long enough for the APB side to see every core reset.

Teardown busy and done, ``core_ready`` and the stray count reach the APB side
as synchronized levels. The APB side derives busy and done from one
synchronized state, so that they change together.

Initialisation
--------------

SRAM contents are not reset. After a core reset every slice writes zero to
every word of its nine macros, 256 cycles for the four way macros and the
context macro and 128 cycles for the walk caches, all in parallel. It then
raises ``init_done``. The top keeps ``req_ready`` low, ``walk_flush`` high and
``core_ready`` low until all eight ``init_done`` are high. A zero word is an
invalid cache entry and a disabled context, so the slices start empty with
every tenant disabled.

The simulation models behind the SRAM wrappers start unknown and replace the
whole word on a write, so a four-state simulation shows whether the
initialisation reaches every word.

Reset
-----

``core_rst_n`` and ``apb_rst_n`` are active low and synchronous to their own
clock, and both clocks run during either reset. The top registers each reset
through two flops before use, and each slice registers the core reset once
more. Every clock gate opens while its domain's reset is asserted, so every
register with a reset sees clock edges during reset, also after a scan shift
has left a gate's enable low.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum
     - What it clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - every core register in the top and slices, the core side of the
       command channel, then all nine macros of every slice by initialisation
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - the APB registers, the APB side of the command channel and its
       synchronizers

A single reset edge clears any register that has a reset. The minimum
lengths come from the state that is only refilled from other registers. For
the core this is the 3-stage reset pipeline to the slices, the 2-flop
synchronizer of the command request, and credit pulses in flight between top
and slices, since a slice enters reset one cycle after the top and can still
send one. These need 5 cycles, and 16 gives more than three times that. For the APB
side it is the 2-stage reset pipeline and the 2-flop synchronizers of the
acknowledge, ``core_ready``, the teardown state and the stray count. Within 4
cycles the request is low, and the core, at 8 cycles per ``apb_clk`` period,
has seen it fall and dropped its acknowledge before the APB side leaves reset.

A core reset alone loses every context, cached translation and walk, and
every request and response in flight. ``walk_flush`` tells the memory fabric
to drop outstanding reads, so no late response reaches a new walk under a
reused tag. The APB side sees ``core_ready`` fall and fails a waiting command.
An APB reset alone leaves translation untouched. A command the core has
already accepted completes without acknowledge, and one it has not accepted
never runs. When both resets overlap, in any order, each side clears as above
and the rules of the command channel keep a command from running twice or
taking another's acknowledge.

Clocking
--------

``core_clk`` enters at the southwest corner on M7, runs north over
``u_slice0`` to the spine and feeds an H-tree of four leaves along the spine's
centre line, one under each column. The north and south slice of a column take
their clock from the same leaf, since their clock pins face each other across
the spine at the middle of each slice's spine edge. The top's own registers
hang off the same leaves, delayed to match the slices' internal insertion.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Budget at SS, before the 5% late derate
     - Value
   * - corner pin to slice clock pin
     - 330 ps
   * - slice clock pin to its registers and macros
     - 220 ps
   * - sum, and with the 5% derate
     - 550 ps, 578 ps
   * - insertion limit
     - 595 ps
   * - skew across all registers of all slices
     - 100 ps
   * - every ``core_clk`` port register from the mean of all of them
     - 25 ps

The derated sum leaves 17 ps below the limit. The port registers sit in two
groups 650 um apart, the fabric ports at the west end and the walk ports at
the east end. Sign-off holds port registers within 30 ps of their mean, so we
feed both groups from taps of equal delay off the root and keep them within
25 ps. The project's clock script reports their spread.

``apb_clk`` enters beside ``core_clk`` and serves only the APB registers and
the synchronizers at the spine's west end. In shift mode both clocks run at
100 MHz with ``scan_en`` high. Each chain stays in one clock domain, and no
chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Port group (functional mode)
     - Input delay
     - Output delay
   * - fabric request and response
     - 500 ps
     - 625 ps
   * - walk request and response
     - 600 ps
     - 550 ps
   * - APB
     - 4.0 ns
     - 4.0 ns

These are measured against the mean clock arrival at the port registers. With
40 ps of setup uncertainty, a fabric input leaves 710 ps from the pin to its
register, and a fabric output 585 ps from the clock to the pin, which is why
every port register sits next to its pin.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - about 650 x 260 um (5:2), set from the first synthesis
   * - Slice
     - about 155 x 110 um, 52% utilization (cells and macros over the
       slice's core)
   * - Rows
     - south row ``u_slice0`` to ``u_slice3`` mirrored about X (pins north),
       north row ``u_slice4`` to ``u_slice7`` in R0 (pins south)
   * - Spine
     - 40 um high between the rows
   * - Channels between columns
     - at most 12 um
   * - Macro halos
     - at most 5 um
   * - Layers
     - slices M1 to M6, top M1 to M7, M8 and M9 for power only

Four slices of 155 um and three channels take 644 to 656 um, and two rows and
the spine take 260 um, so the die grows by the core margins beyond these
sums. The first synthesis sets the final figures.

The fabric ports sit on the west edge within the spine's height, the walk
ports on the east edge, and the clocks, resets, APB and scan on the south edge
near the west corner. The request dispatch, response merge, APB registers,
command channel and teardown sequencer sit in the spine's west end, and the
walk arbiter in its east end. Requests, walk responses and commands are
broadcast along the spine on shared buses with one valid per slice, and
responses and walk requests run on one bus per slice.

Inside a slice, drawn in R0 with its pins on the south edge, the four way
macros form a 2 x 2 block at the centre with every pin facing a central
column.

.. list-table::
   :header-rows: 1

   * - Way
     - Position
     - Orientation
   * - 0
     - northwest
     - MY
   * - 1
     - southwest
     - R180
   * - 2
     - northeast
     - R0
   * - 3
     - southeast
     - MX

The read data sits at the bottom of an R0 or MY macro and at the top of an
R180 or MX one, so all four read-data pin groups meet at the block's
horizontal centre line, within 20 um of the compare and way select in the
column. The stage-1 walk cache and the context macro stand in a column at the
west side, the stage-2 walk cache at the east side, and the walker between
them and the way block. The input and output queues and the walk queue run
along the pin edge.

Power grid
----------

Slices carry M1 and M2 rails and M5 and M6 straps, and the M6 straps are the
slice's supply pins. The top adds M7 straps over the whole die, and M8 and M9
as a mesh fed at bump sites on a 50 um pitch per rail. The IR-drop analysis
takes its sources on the M9 straps under each bump.

The static drop limit of 3% per rail is shared between the levels, because
their drops add: 1.0% inside the slice and 2.0% at the top. Every macro counts
as active, at 2.0 mW per 256x64 and 1.2 mW per 128x64, which is 14.8 mW per
slice. The first estimate of 165 mW in all is 236 mA per rail at 0.7 V, so the
top may have at most about 59 milliohm from the bumps to any slice pin (2% of
0.7 V over 236 mA). At 0.63 V the same power gives about 48 milliohm.

The sign-off power check adds these figures to each SRAM's own Liberty power
instead of replacing it. The kit's views already give every SRAM 2.28 mW at
800 MHz, nearly all of it from the clock pin (1.345 pJ on each edge, about
2.15 mW), so the SRAMs count about twice. On the testbench's sustained
workload at the typical corner a slice takes 38.3 mW, of which 35.3 mW is its
nine SRAMs (20.5 mW from Liberty and the 14.8 mW added), and the die takes
312 mW (run top-signoff), eight slices and 6.2 mW of the top's own cells.
Counted once, by the SRAMs' Liberty power alone or by the figures above alone,
the die would take about 194 mW or 148 mW. The first estimate of 165 mW
counted every SRAM once, by the figures above, which is why it lies near
148 mW and about half of the 312 mW measured. The 312 mW and the drops that
rest on it are pessimistic estimates, and so is the first estimate, since
its SRAM figures are the specification's allowances, not measured power. At 0.70 V, where the power is computed, 312 mW is 446 mA
per rail, and the top's 2.0% then allows about 31 milliohm from the bumps to
any slice pin.

Sizes and margins
-----------------

Credit loops
~~~~~~~~~~~~

The queue depths follow from the credit round trips, counted from the edge at
which a credit is taken to the first edge at which it can be taken again.

.. list-table::
   :header-rows: 1
   :widths: 24 46 10 20

   * - Loop
     - Path
     - Cycles
     - Depth
   * - request
     - top dispatches (E1), queue pops, ``in_credit`` register, top input
       register, credit counter
     - 4
     - 8 (input queue)
   * - response
     - pop into E2, E4, top queue at E5, merged at E6, ``rsp_credit``
       register, slice input register, credit counter
     - 7 to 8
     - 8 (top response queue)
   * - walk
     - slice walk register, top walk buffer, arbiter, ``walk_credit``
       register, slice input register, counter
     - 4
     - 2 (top walk buffer)

Eight response credits cover the 8-cycle loop, so one slice can take one
request per cycle. Eight request credits cover the 4-cycle loop twice, and the
spare half absorbs the cycles in which fills and sweep slots hold the queue.
Two walk credits give a slice one read every two cycles. The walk port
carries one read per cycle for all eight slices, and an entry has only one
read in flight, so the entries and the fabric's latency limit the walk rate,
not the credits. The slice's walk queue of 4 entries holds the reads the step
engine issues while the credits are out.

The miss queue has 4 slots. The walker's free count is registered, so the
pop into E2 must leave a slot for each request in E2 and E3, and at one
request per cycle that is two slots plus the miss at M. The fourth slot lets
the pipeline run at full rate while one miss waits.

Pending buffer and a cold page
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pending buffer has 32 slots per slice.
A burst to the 64 lines of one cold 4 KB page is the case that fills it,
because all lines of a page go to one slice. The first miss starts the walk
and the next 31 park on it, then 4 wait in the miss queue. The slice stops
popping, its 8-entry input queue fills, the top's 2-entry buffer fills behind
it, and ``req_ready`` falls with 46 lines taken. From then the port is
held for every slice until the walk ends. A walk with empty caches makes 24
dependent reads, so the stall that remains is about 24 read round trips less
46 cycles. Holding the whole page would need 64 slots per slice, and we keep
32 because this burst is the only case that fills them and it costs one walk.

Walk reads
~~~~~~~~~~

With empty walk caches a walk translates four stage-1 table pages and the
final intermediate page through stage 2, four reads each, and reads four
stage-1 entries. That is 4 x (4 + 1) + 4 = 24 reads. With both walk caches
hit it makes one.

Spine crossing
~~~~~~~~~~~~~~

The far column sits about 570 um of repeated wire from the spine's west end,
about 660 ps derated. A cycle of 1,250 ps less 40 ps of uncertainty, up to
100 ps of skew and about 100 ps for launch and capture leaves about 1,010 ps,
so the hash and credit check at the west end keep about 350 ps. We add no
spine stage, because a stage on the far columns only would break the equal
latency, and on all columns it would cost a cycle of hit latency. At its
busiest the spine carries about 730 horizontal wires. Its 40 um give about
830 M4 and 620 M6 tracks, so the wires take about half of them.

Slice area
~~~~~~~~~~

The five 256x64 macros (16.72 x 42.0 um) and four 128x64 macros (16.72 x
21.6 um) take about 4,960 um2 of the slice's 17,050 um2. At 52% the cells
then have about 3,900 um2. Halos of at most 5 um leave about 8,800 um2 around
the macros, a local density near 45%.

Translation cache rebank
------------------------

The translation cache was first laid out in two 256x128 macros, two ways per
word. That macro is withdrawn in the new SRAM release, and we now hold each
way in its own 256x64 macro.
The four macros share the set address and are read in the same cycle, so the
pipeline keeps its edges and a hit keeps its latency of seven cycles. The read,
four-way tag compare and way select stay in one cycle (E2 to E3). The compare
now takes four 64-bit read buses from four macros instead of two 128-bit buses
from two. The 2 x 2 block, with its orientations chosen so that all four
read-data pin groups meet at one centre line, keeps these wires within 20 um
of the compare.

A fill or sweep writes only the way macros it changes. The setup script
removes the withdrawn macro from the flow's platform copy, and a check fails
any netlist that instantiates it.

Size and WALK_ENTRIES
---------------------

The first synthesis of the complete slice at the slow corner, with scan-ready
flops and the clock gates of the RTL, gave 20,222 cells (5,680 registers) at
``WALK_ENTRIES`` = 16. The walker took most of them, about 160 flops and 600
cells an entry with its share of the merge match. At 24 entries the count was
26,150 cells (7,056 registers), the nearest of the legal settings to the
planned 26,000, so we set the default to 24. The planned size therefore stands.
Moving the miss-queue head off the merge match then added about 700 cells
(26,845 at 24 entries).

RTL freeze
----------

The RTL is frozen at commit cd52c77. By then both levels had been taken to
GDS, and the testbench covered at least 90% of the RTL's lines and branches
at both levels in the sign-off runs. A later RTL change needs a reason from a
report, a review or a failing test. The measured outline at the freeze is a
die of 688.8 x 275.1 um (2.5 : 1) for the top, with slices of 164.7 x
117.45 um in two rows of four, channels of 10.02 um between columns and a
spine of 40.2 um.

ECO 1
~~~~~

Release 1.0 is commit 18ccd16. Release 1.1 adds ECO 1, a functional change
of the top level that makes the stray counter saturate and sets ``ID`` to
revision 2 (see `Stray counter and ID`_). The slices are untouched, no
register is added and the scan chains stay as they are.

The release's RTL, testbench, constraints and flow scripts stay as they are,
so the build still makes the 1.0 database from them. The change is kept as
patches that the build applies to a copy of the sources, and as a scripted
stage that runs on the routed 1.0 database of the top. The layout is frozen,
so the stage keeps the top's ports and their pins, the pin order, the
outline, the clock tree and the placement of every 1.0 cell. Each new cell
takes the place of filler and decap cells of exactly its width next to the
cells it connects, its name starts with ``eco1_``, and only the nets whose
pins changed are routed again. The ECO has its own sign-off configuration
with the top's limits. Its equivalence check compares the changed layout's
netlist with the synthesis of the patched RTL, and its frozen check compares
the frozen items with the routed 1.0 layout.

The sign-off command's frozen check measured 11 cells added, none moved and 34
nets rerouted (run eco1-full). The ECO's slack and its other cell figures
are kept in the run records.

ECO 2
~~~~~

Release 1.4 adds ECO 2 to the routed top of release 1.3: revision 3, which
sets ``ID`` to 0x4154_5503 and adds ``STATUS[4]`` (see `Stray counter and
ID`_). It is a metal-only change. The 1.3 top carries 220 spare cells in ten
groups of 22 along the spine, each group with its inputs on a tie cell of its
own, and ECO 2 is made from those spares alone: no cell is added, removed,
resized or moved, the base layers stay as they are, and only the nets that
the change touches are routed again. The spares come first from the groups
next to the APB registers. As for ECO 1, the files that build releases 1.0
to 1.3 stay as they are, the change is kept as patches that the build applies
to a copy of the sources and as a scripted stage on the routed 1.3 database,
and the ECO has its own sign-off configuration with the top's limits.

The 900 MHz grade
-----------------

Release 2.0 is a faster grade of the same design. Both levels are
synthesized and laid out again from revision 3 of the RTL (``ID``
0x4154_5503) with ``core_clk`` at 1.111 ns (900 MHz), which carries 900 M
translations/s at one request per cycle. ``apb_clk`` stays at 10 ns, shift
mode runs both clocks at 10 ns, and the uncertainties (40 ps setup, 8 ps
hold), the derates (5%, and 10% on the SRAMs) and the corners (SS, TT, FF)
are those of release 1.x. The specification's limits bound the period from
above (1.25 ns) and give the top's port budgets in nanoseconds, so every
input and output delay is kept and the 139 ps by which the cycle shrinks
comes out of the time left to the logic. Hold does not depend on the period.

Ports and spine at 1.111 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

By the formula of `Clocking`_, a port keeps the period less its delay and
40 ps of setup uncertainty. The figures at 1.25 ns are in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port group
     - Input / output delay
     - Input, pin to register
     - Output, clock to pin
   * - fabric request and response
     - 500 / 625 ps
     - 571 ps (710 ps)
     - 446 ps (585 ps)
   * - walk request and response
     - 600 / 550 ps
     - 471 ps (610 ps)
     - 521 ps (660 ps)
   * - APB, and scan in shift mode
     - 4.0 / 4.0 ns
     - 5.96 ns (unchanged)
     - 5.96 ns (unchanged)

The crossing of `Spine crossing`_ keeps its wire. A cycle of 1,111 ps less
40 ps of uncertainty, up to 100 ps of skew and about 100 ps for launch and
capture leaves about 871 ps, and after the 660 ps to the far column the hash
and credit check at the west end keep about 211 ps (350 ps). Every setup
path of the top loses the same 139 ps, so the top's worst setup of +187.4 ps
in release 1.3 becomes about +48 ps, and its flat setup across the boundary
(+232.2 ps) about +93 ps, both estimated from the 1.3 layout (run
release-1.3). We still add no spine stage, because a stage on the far columns
alone would break the equal latency and one on every column would cost a
cycle of hit latency.

The slice's boundary follows from the same crossing. Its wire, the clock to
output, the skew and the setup time do not scale with the period, so the
slice's input and output delays stay 800 ps and 900 ps in the grade's
constraints. An input then leaves 271 ps from the slice pin to its register
(410 ps). An output must reach its pin within 211 ps of the mean clock
(350 ps), the period less 900 ps. The 900 ps already holds the top's 40 ps of
uncertainty and the slice's timing takes its own 40 ps as well, so an output
path is timed against 171 ps (310 ps), 40 ps tighter than the crossing needs.

Clock budgets at 1.111 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

Every row of the clock budget in `Clocking`_ holds at 1.111 ns, and none
changes. The corner pin to slice clock pin (330 ps), the slice clock pin to
its registers and macros (220 ps) and their sum (550 ps, 578 ps derated) are
delays of the tree, and the insertion limit (595 ps) is set in picoseconds as
well, so the 17 ps margin under it does not shrink. Insertion enters no timing
budget, because the port budgets count from the mean arrival at the port
registers and a path between the top and a slice sees only the skew between
its two registers. The skew across all registers of all slices (100 ps) and
the spread of the port registers (25 ps from their mean) are picoseconds of
the tree, not shares of the period, and the crossing above already takes the
full 100 ps. The sign-off command's bar on port registers is 5% of the period
or 30 ps on ASAP7, which is 55.6 ps at 1.111 ns (its reports give 62.5 ps at
1.25 ns), so 25 ps still holds (22.7 ps on the 1.3 top, run release-1.3). The
one figure that moves is the insertion's share of the cycle, from 46% to 52%
for the derated 578 ps.

Closure, power and the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice as laid out for release 1.x would miss setup at 1.111 ns by about
35 ps in the sign-off command's extraction and by about 59 ps in the flow's.
These are estimates, its worst setup at 1.25 ns (+104.2 ps in run
slice-signoff and +80.0 ps in run slice-routed) less 139 ps. Laid out again
at 1.111 ns, the slice's real limits were elsewhere: the flow spent its repair
on the scan enable, which sign-off times in neither mode, and the input ports'
hold. The closure is recorded in the run record of release 2.0.

Dynamic power grows with the clock, by 9/8 at 900 MHz. Each level bounds the
power of its own cells (clock network, registers and logic, at TT on the
sustained workload) to 9/8 of release 1.3's figure plus 5% (run
release-1.3). The top took 5.9441 mW, so its bound is 7.02 mW. The slice's
cells took 2.9185 mW (0.9273 + 1.3263 + 0.6649 mW, in the report of the
same slice remade by ``make signoff-1.3``), so theirs is 3.4475 mW.
The slice's total is not bounded. Of its 38.2557 mW, 14.8 mW is the fixed
allowance per macro and about 20.5 mW the SRAMs' own modelled power, and a
bound on the total at 9/8 plus 5% (45.2 mW) would let the cells more than
double their energy per translation and still pass. The drop limits stay
1.0% in the slice and 2.0% at the top. Scaled from release 1.3 (1.6879% at
312 mW), the die at both bounds would take about 338 mW and the top's drop
would be about 1.83%, an estimate.

The sign-off command runs the testbench at the design's period, 1.111 ns in
the grade. The grade changes no pipeline stage, so the sustained workload
must show the same figures as at 1.25 ns, a hit latency of 7 cycles and one
translation per cycle. The reset minimums of `Reset`_ are counted in cycles
of their own clock and stand. The core now runs 9 cycles in each ``apb_clk``
period instead of 8, so it sees the APB side's request fall sooner than that
section counts on, and its 256 cycles of initialisation still last about
284 ns, more than 28 ``apb_clk`` cycles.

The compact derivative
----------------------

Release 3.0 is the design of release 1.4.1 in a smaller outline. The function
is revision 3 (``ID`` 0x4154_5503), and the clocks (``core_clk`` at 1.25 ns,
``apb_clk`` at 10 ns, both at 10 ns in shift mode), the constraints, the
memories and the order of the top's ports along each edge are those of
release 1.4.1. Both levels are synthesized and laid out again. The slice now
starts at 65% utilization instead of 52%, and the sizes below follow from
that figure.

Outline
~~~~~~~

The slice's cells with their scan twins take 4,791.6 um2 (26,850 cells at the
floorplan, after the scan swap) and its nine macros 4,955.8 um2, as in `Slice
area`_. At 65% they need a core of about 15,000 um2. Its height must hold the
way block's two rows of 42 um macros and a strip of about 19 um along the pin
edge for the queues, which gives 382 rows of 0.27 um (103.14 um). The width
then follows from the area as 2,694 sites of 0.054 um (145.476 um), and the
core of 15,004.4 um2 holds the cells and macros at 65.0%. It keeps 1.08 um to
each die edge, where the pins are, which makes the slice 147.636 x 105.3 um,
with the aspect of release 1.x (1.40).

The top sets its four columns 157.248 um apart, which is 27 pitches of the M7
straps (5.824 um), so that the pair of straps over each slice's middle falls
at the same place in every column (see `Power grid and bumps`_). The channels
are then 9.612 um wide, within the limit of 12 um. Four slices and three
channels take 619.38 um. Two rows and the 40 um spine take 250.6 um, which
whole rows round up to 250.83 um.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.x
     - Release 3.0
   * - Slice core
     - 162.54 x 115.29 um, 52%
     - 145.476 x 103.14 um (15,004.4 um2), 65.0%
   * - Slice
     - 164.7 x 117.45 um (19,344 um2)
     - 147.636 x 105.3 um (15,546.1 um2)
   * - Column pitch, channels
     - 174.72 um (30 strap pitches), 10.02 um
     - 157.248 um (27 strap pitches), 9.612 um
   * - Spine
     - 40.2 um
     - 40.23 um
   * - Top die
     - 688.8 x 275.1 um (189,489 um2)
     - 619.38 x 250.83 um (155,359.1 um2)
   * - Aspect of the top die
     - 2.50
     - 2.47

The top's die must stay at or below 161,000 um2 with an aspect of 2.3 to 2.7.
The compact die is 18% smaller than that of release 1.x and 3.5% below the
goal.

Macro places
~~~~~~~~~~~~

The slice keeps the arrangement of `Floorplan`_ with new places. The script
``flow/slice_compact/macros.tcl`` finds the nine macros by instance name and
places them from the core's edges. Locations are lower-left corners
in the slice's coordinates.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Macro
     - Location (um)
     - Orientation
   * - way 0
     - 45.098, 62.100
     - MY
   * - way 1
     - 45.098, 19.980
     - R180
   * - way 2
     - 85.818, 62.100
     - R0
   * - way 3
     - 85.818, 19.980
     - MX
   * - tenant context
     - 1.080, 62.100
     - MY
   * - stage-1 walk cache way 0
     - 1.080, 40.230
     - MY
   * - stage-1 walk cache way 1
     - 1.080, 18.360
     - MY
   * - stage-2 walk cache way 0
     - 129.836, 62.370
     - R0
   * - stage-2 walk cache way 1
     - 129.836, 40.500
     - R0

The way block's north pair sits against the core's top edge (104.22 um). The
four read ports meet on the centre line at y = 62.0 um, and the central column
is 24 um wide, so the compare and way select sit within 20 um of every read
port. The west column (the context at the top, then the stage-1 walk cache)
is flush with the core's west and top edges, one row between macros, and the
stage-2 walk cache stands on the east edge, centred on the read line. Under
the way block this leaves a strip 18.9 um high for the queues (21.4 um in
1.x). Halos stay 4 um beside a macro and 2 um above and below. Outside the
macros the cells fill about 48% of the core, and the placer's target density
rises with it to 0.70 (0.62 in 1.x).

Spine height
~~~~~~~~~~~~

The spine must hold the top's routing and its edge pins. At its busiest it
carries about 730 horizontal wires, which would fit a 30 um spine at about 67%
of its M4 and M6 tracks (`Spine crossing`_). The fabric and walk pins are
placed from 2 um below the north slice row downward, at a step of 0.24 um. The
fabric port's 125 pins then take 2 + 124 x 0.24 = 31.8 um and the walk port's
129 pins 32.7 um. A pin below the spine would sit beside a slice whose M1 to
M6 blockage reaches the die edge, and could not be routed. So the spine's
height is the larger of the routing height and the pin column. We keep the
40 um of release 1.x, which leaves 7.5 um under the last walk pin, and the pin
step stays 0.24 um.

Crossing and slice budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The far column (``u_slice3`` and ``u_slice7``) spans x = 471.744 to 619.38 um.
Its request and response pins are on the west half of its pin edge, 3.0 to
about 64.8 um into the slice, which puts them about 474.7 to 536.6 um from
the die's west end. In release 1.x they lay 527 to 598 um from it, the wire
that `Spine crossing`_ counts as 570 um and 660 ps. The compact pins are 52 to
61 um nearer. The wire is then at most about 518 um, and at the same 660 ps
for 570 um it takes about 600 ps derated. Of the 1,010 ps that the cycle
leaves for the crossing and the logic before it, the hash and credit check at
the west end now keep about 410 ps (350 ps in 1.x).

Taken from the shorter crossing, the slice's port budgets would be 740 ps in
and 840 ps out. We keep the 800 ps and 900 ps of the slice's constraints and
count the 60 ps on each side as margin. An input still leaves 410 ps from the
slice pin to its register, where the crossing would allow 470 ps, and an
output must still reach its pin within 350 ps of the mean clock, where the
crossing would allow 410 ps.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is that of `Power grid`_. The M7 straps come in VDD and VSS pairs,
0.544 um wide, 0.096 um apart and 5.824 um from pair to pair, and the power
grid script computes their offset from the slice width so that a pair sits near
the middle of each slice (3.34 um for the compact slice, which puts the pair's
centre 0.27 um west of the middle, since the grid builder centres the first
strap on the offset where the script takes its edge). M8 (pitch 5.4 um)
and M9 (pitch 50/7 = 7.143 um) are as in 1.x, so an M9 strap lies under each
bump site of either rail.

The bump sites are 50 um apart on each rail, and the VSS sites sit 25 um east
of the VDD sites, each on the M9 strap under it. ``scripts/bump_map.py``
generates the map from the routed top, and a check compares the committed map
with a fresh one. Of the VDD strap centres within one pitch of a 12.5 um edge
margin, the generator takes the one that leaves the outermost sites most
evenly spaced from the two edges. On the compact die that gives 12 columns of
5 sites on each rail, VDD from x = 20.357 um and VSS from 45.358 um, in rows
50 um apart from y = 25.415 um. The outermost sites lie 20.4 um from the west
edge and 24.0 um from the east edge. Each rail has 60 sites against 70 in 1.x.

With fewer sites on the smaller die, the top's static drop is estimated at
about 1.83% on VSS and 1.69% on VDD against its 2.0%, which leaves about
0.17 points. The slice's limit stays 1.0%. Each level also bounds the power of
its own cells, counted as in `Closure, power and the testbench`_: the top's at
6.00 mW (release 1.3's bound) and the slice's at 3.0644 mW, 1.05 times
release 1.3's 2.9185 mW.

Utilization windows
~~~~~~~~~~~~~~~~~~~

The compact slice is held to 64.5% to 66% on its floorplan DEF, after the
scan swap, when the flops have their scan twins. Routing then adds repair
buffers and the clock tree. The 1.x slice grew from 52.0% at the floorplan to
54.8% routed, and that of release 2.0 to 55.1%, which is 525 to 581 um2 on a
core of 18,739 um2. The same area adds 3.5 to 3.9 points to the compact core of
15,004 um2. The compact slice should then read about 68.5% to 68.9% routed,
and 69.9% from the top of its window, which sets its routed ceiling at 70%.
The slices of releases 1.x and 2.0 keep their windows, 50% to 56% on the
routed layout and 48% to 60% after placement in CI, because the recipes that
build them stay as they are.

If the slice cannot close at 65%, it may fall back to a lower utilization,
but not below 62.5%, because the die goal then fails. At 62.5% the core needs
15,596 um2, 151.2 um wide at the same height, and four such slices with
channels of 9 um take about 640.7 x 250.83 um (160,700 um2). The die script
rounds the column pitch up to whole strap pitches, which there widens each
channel to 9.658 um (161,190 um2). With that script the goal holds only from
about 62.8%. At 60% the top would be about 666 x 250.83 um (167,100 um2),
4% over the goal.

Model checking
--------------

We model-checked the command channel and teardown protocol, and the slice's
lookup, fill and sweep pipeline, in Murphi before writing their RTL. The
protocol model runs the APB side, the core side of the top and two slices as
atomic steps. Each crossing has its own arbitrary delay, either side may be
reset at any step, and two tenants' requests pass through the slices' input
queues to a port that may stall. It checks that no command runs twice or takes
another's acknowledge, that completion is never reported while a response with
the tenant's old translation is still ahead of the port, that no translation
of the tenant stays cached, that STATUS after the teardown write shows busy or
this teardown's done, and that nothing deadlocks. The pipeline model runs one
slice cycle by cycle with one set of two ways, two walker entries, one pending
slot and a miss queue of two. It checks that every request is answered
exactly once with its own page's translation, that a page never sits in two
ways, that no request parks on a freed entry, and that the sweep leaves no
line of the tenant.

The models found four faults in the first rules, and the rules above are the
fixed ones.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Case
     - Counterexample in the first rules
     - Rule adopted
   * - F-1
     - A teardown sweeps ahead of a fill owed by a finished walk of the
       tenant, and the old translation survives completion.
     - The sweep waits until the tenant has no walker entry at all.
   * - F-2
     - After an APB reset during a long context write, a new command takes the
       old command's acknowledge and never runs.
     - The core acknowledges only a request that never fell while its
       command ran.
   * - F-3
     - Busy and done change together and cross apart, so a status read at
       completion shows neither.
     - Busy and done cross as one Gray-coded phase, so one bit changes at a
       time.
   * - F-4
     - A request from the miss queue parks on an entry in the cycle the entry
       is freed, and is never answered.
     - An entry is not freed in a cycle in which a request parks on it.

A teardown that arrives in the cycle in which a miss of the tenant allocates an
entry also ends that entry. The pipeline model needs a miss queue of two,
because with the admission rule of E2 a queue of one lets only one request in
at a time, and fills win over the sweep's forced slot. Both models run in
``make model`` with the adopted rules (about 3.5 minutes on four threads,
34 million states for the protocol model and 0.3 million for the pipeline
model), and ``make model MODEL_RULES=plan`` shows the four counterexamples.
They leave out cycle timing across the crossings, more than one set, page or
teardown, and the walk caches' own macros.
