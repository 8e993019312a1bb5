Marseillaise-ATU interface
==========================

Marseillaise-ATU translates the fabric address of a request into a device
address in two stages, per tenant. Requests enter on the west edge, one per
``core_clk`` cycle at most, and each is answered once on the response port
with the same tag. Translations that are not cached are walked through page
tables in device memory, read over the walk port on the east edge. Tenant
contexts and teardowns are set up through APB3 registers in the ``apb_clk``
domain. This document gives what is seen at these ports and registers, in
enough detail to predict every response from a page-table image and the
sequence of register writes. It describes revision 3 of the design (release
1.4). Revisions 1 and 2 differ only in the registers given in `Revisions`_.

Ports
-----

Every output is driven by a register and every data input goes straight into
a register, so there is no combinational path from an input to an output.
A ready input only enables the output register of its port.

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 12 51

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 800 MHz core clock (1250 ps), 100 MHz in shift mode
   * - ``apb_clk``
     - in
     - 1
     -
     - 100 MHz APB clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - reset of the core domain, active low, synchronous
   * - ``apb_rst_n``
     - in
     - 1
     - ``apb_clk``
     - reset of the APB domain, active low, synchronous
   * - ``req_valid``
     - in
     - 1
     - ``core_clk``
     - a request is offered
   * - ``req_ready``
     - out
     - 1
     - ``core_clk``
     - the ATU can take a request
   * - ``req_addr``
     - in
     - 46
     - ``core_clk``
     - fabric address (page ``req_addr[45:12]``, offset ``req_addr[11:0]``)
   * - ``req_tenant``
     - in
     - 8
     - ``core_clk``
     - tenant
   * - ``req_tag``
     - in
     - 10
     - ``core_clk``
     - tag, returned with the response
   * - ``rsp_valid``
     - out
     - 1
     - ``core_clk``
     - a response is offered
   * - ``rsp_ready``
     - in
     - 1
     - ``core_clk``
     - the fabric can take a response
   * - ``rsp_addr``
     - out
     - 44
     - ``core_clk``
     - device address, 0 when ``rsp_fault`` is not 0
   * - ``rsp_tag``
     - out
     - 10
     - ``core_clk``
     - tag of the request answered
   * - ``rsp_fault``
     - out
     - 3
     - ``core_clk``
     - fault code (see `Fault codes`_)
   * - ``walk_req_valid``
     - out
     - 1
     - ``core_clk``
     - a table read is offered
   * - ``walk_req_ready``
     - in
     - 1
     - ``core_clk``
     - the memory fabric can take a table read
   * - ``walk_req_addr``
     - out
     - 44
     - ``core_clk``
     - device address of the 64-bit table entry, bits [2:0] always 0
   * - ``walk_req_tag``
     - out
     - 8
     - ``core_clk``
     - ``{slice[2:0], entry[4:0]}``
   * - ``walk_flush``
     - out
     - 1
     - ``core_clk``
     - high through core reset and initialisation, the fabric discards every
       outstanding table read
   * - ``walk_rsp_valid``
     - in
     - 1
     - ``core_clk``
     - a table entry is returned (no ready)
   * - ``walk_rsp_tag``
     - in
     - 8
     - ``core_clk``
     - tag of the read answered
   * - ``walk_rsp_data``
     - in
     - 64
     - ``core_clk``
     - the table entry
   * - ``walk_rsp_err``
     - in
     - 1
     - ``core_clk``
     - the read failed, ``walk_rsp_data`` is ignored
   * - ``apb_psel``
     - in
     - 1
     - ``apb_clk``
     - APB3 select
   * - ``apb_penable``
     - in
     - 1
     - ``apb_clk``
     - APB3 enable
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB3 write
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - APB3 byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - APB3 write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - APB3 read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - APB3 ready
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - APB3 error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 20
     - see meaning
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - see meaning
     - scan chain outputs, 0 in RTL simulation

Scan bits 2k+1 and 2k are the two chains of slice k (k = 0 to 7), bits 18 to
16 are the top's ``core_clk`` chains and bit 19 is its ``apb_clk`` chain.
``scan_en`` must stay low outside shift mode.

Transfers
---------

Cycles are counted at rising edges of the named clock. Edge 0 is the first
edge that samples the event, such as the first edge at which a reset input is
high again, and a change n cycles after the event is first seen at edge n.
An access starts, or is set up, at the edge that samples its setup phase. Its
length counts the cycles with ``apb_psel`` high, so an access with one wait
state takes three cycles and ends two edges after it is set up.

Valid and ready
~~~~~~~~~~~~~~~

The request, response and walk request ports use valid and ready. A transfer
takes place at a rising edge of ``core_clk`` at which valid and ready are both
high. No other edge moves anything.

On the ports the ATU drives (response, walk request), valid does not depend on
ready. Once valid is high it stays high, and the payload stays unchanged, until
the transfer. The fabric may raise and lower ``rsp_ready`` and
``walk_req_ready`` in any cycle, whether valid is high or not. Each ATU output
port can transfer in every cycle, so with ready held high one response and one
table read can leave per cycle.

On the request port, ``req_ready`` does not depend on ``req_valid``. The ATU
reads the request only at a transfer, so while ``req_valid`` waits for
``req_ready`` the sender may change the request or lower ``req_valid``. Such a
withdrawn request is never seen. Tags are carried, not checked. A sender that
matches responses by tag keeps its tags unique among its outstanding requests.

Walk reads
~~~~~~~~~~

Each read is answered exactly once on ``walk_rsp_*`` with the tag of its
request, at a rising edge after the edge of its transfer. Responses may come
in any order and with any latency, back to back in every cycle, and for any
slices. There is no ready, and the ATU takes a response in every cycle.
A tag has at most one read outstanding at a time. With the default of 24
walker entries per slice at most 192 reads are outstanding, and the entry
field of a tag never exceeds ``WALK_ENTRIES`` - 1 for the reads it issues.

``walk_flush`` is high through core reset and initialisation (see `Core
reset`_). While it is high the memory fabric discards every read it holds and
sends no walk response, so no response from before a core reset reaches a
walk started after it.
``walk_req_valid`` is low while ``walk_flush`` is high.

A walk response whose entry has no read in flight is a stray. It is dropped,
and ``STRAY_COUNT`` counts it. This covers a tag whose entry field is at or
above ``WALK_ENTRIES``, a second response to a read that comes one cycle
after the first, and a response sent in initialisation against the rule
above. A response sent while the core is in reset is ignored and not counted.
A second response at any later edge is forbidden, because the ATU may take it
as the answer to the entry's next read.

Translation
-----------

Address formats
~~~~~~~~~~~~~~~

Pages are 4 KB. The fabric address has 46 bits, with page number
``p = addr[45:12]`` (34 bits). An intermediate page number ``q`` has 30 bits
and a device page number 32 bits, so a device address has 44 bits. The
response address is ``{device page, addr[11:0]}``.

Each stage has four levels. Every table is one 4 KB page of 512 entries of 64
bits, and the read address of an entry is
``{table device page[31:0], index[8:0], 3'b000}``, with narrower indices
zero-extended to 9 bits.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage-1 index (from ``p``)
     - Stage-2 index (from ``q``)
   * - L0
     - ``p[33:27]`` (7 bits)
     - ``q[29:27]`` (3 bits)
   * - L1
     - ``p[26:18]``
     - ``q[26:18]``
   * - L2
     - ``p[17:9]``
     - ``q[17:9]``
   * - L3
     - ``p[8:0]``
     - ``q[8:0]``

.. list-table::
   :header-rows: 1

   * - Word
     - Fields (other bits ignored)
   * - Stage-1 table entry
     - [0] valid, [41:12] next intermediate page (a table page at L0 to L2,
       the final intermediate page at L3)
   * - Stage-2 table entry
     - [0] valid, [43:12] device page (a table page at L0 to L2, the result at
       L3)
   * - Tenant context
     - [29:0] stage-1 root (intermediate page of the stage-1 L0 table),
       [61:30] stage-2 root (device page of the stage-2 L0 table), [62]
       enable

The walk
~~~~~~~~

A request of tenant T with page ``p`` gets fault 4 if T is disabled or
under teardown (`Requests that meet`_ gives the requests that overlap a
teardown). Otherwise the walk below gives the response, where ``S2(x)``
translates an intermediate page ``x`` through stage 2, starting from T's
context word.

#. ``S2(x)``: start at the stage-2 root. At each level L0 to L3 read the entry
   at the current table page and the level's index of ``x``. An entry with
   bit 0 clear ends the walk with fault 2. Otherwise bits [43:12] are the next
   table page, and after L3 the device page of ``x``.
#. Stage 1: start at the stage-1 root. At each level L0 to L3 translate the
   current intermediate table page with ``S2``, then read the entry at that
   device page and the level's index of ``p``. An entry with bit 0 clear ends
   the walk with fault 1. Otherwise bits [41:12] are the next intermediate
   page.
#. The final intermediate page from L3 is translated with ``S2``. Its device
   page forms the response address.

A response with ``walk_rsp_err`` high to any read that the walk makes ends
it with fault 3. A walk stops at its first fault, so the fault code is that of
the first failing read in the order above.

With empty caches a walk makes 4 x (4 + 1) + 4 = 24 reads, strictly one after
the other. Each slice caches final translations, stage-1 results (the device
page of the L3 stage-1 table, per tenant and ``p[33:9]``) and stage-2 results
(per tenant and intermediate page). Only valid results are cached, never a
fault. A cached result replaces the reads that produced it, so a walk makes
from 1 to 24 reads, and a request that hits the translation cache makes none.
Caching changes which reads are made, not the response, as long as the tables
stay as described next.

Table changes
~~~~~~~~~~~~~

The tables of an enabled tenant may change only where an entry was invalid.
Since faults are not cached, the next walk that reads such an entry sees its
new value. Changing a valid entry of an enabled tenant leaves its old
translation in use for an unknown time, and responses for it are then not
defined. Tables may be rewritten freely between a completed teardown and the
next context write.

Whether a fault 3 occurs depends on the reads that are actually made, so a
testbench that injects ``walk_rsp_err`` must predict from the reads it sees.

Slices
~~~~~~

The slice of a request is ``p[2:0] ^ p[13:11] ^ p[24:22]``. It is visible in
``walk_req_tag[7:5]``. A slice has ``WALK_ENTRIES`` walker entries (24 by
default, 8 to 24 legal), 32 pending slots for requests that wait on a walk,
and a 4-entry miss queue. Requests to one page of one tenant share one walk
while it runs. The translation cache of a slice has 256 sets of 4 ways, with
set ``p[10:3] ^ T[7:0] ^ p[18:11]`` for tenant T, and replaces ways round
robin. Evictions change only latency and the reads made.

Fault codes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - ``rsp_fault``
     - Meaning
   * - 0
     - translated, ``rsp_addr`` = ``{device page, offset}``
   * - 1
     - invalid stage-1 entry
   * - 2
     - invalid stage-2 entry, in any stage-2 walk (including those that
       translate stage-1 table pages)
   * - 3
     - a table read returned ``walk_rsp_err``
   * - 4
     - tenant disabled or in teardown

Codes 5 to 7 are never sent. On every fault ``rsp_addr`` is 0.

Latency and throughput
----------------------

A request that hits the translation cache is answered seven cycles after it
is taken. If the request transfer is at rising edge n, ``rsp_valid`` rises for
it after edge n + 6 and the response transfer is at edge n + 7 with
``rsp_ready`` high. This holds for every slice when nothing else holds the
path: the request finds the top's input buffer and its slice's input queue
empty, no fill, sweep or initialisation takes the slice's cache that cycle,
and no other response waits ahead of it.

With ``rsp_ready`` high and hits spread over the slices, the ATU takes one
request per cycle indefinitely (800 M translations/s), and ``req_ready`` stays
high. Misses leave the hit path, so hits behind a miss keep their latency.

Responses to misses leave their slice in cycles in which the slice has no hit
response to send. Under a stream of requests to one slice in every cycle, the
slice makes such a cycle for each miss response that has waited eight cycles,
so its miss responses leave one every ten cycles and the slice takes nine
requests in ten cycles while any wait.

When a slice has no free pending slot for a request that waits on a walk and
its miss queue is full, it stops taking requests, and ``req_ready`` falls
once the top's buffers for that slice are full. Every slice then waits. The
case that reaches this is a burst to one page with a cold cache, because all
64 lines of a page go to one slice. If that slice is otherwise idle, exactly
46 of its requests are taken, and the port is then held until the walk ends.

Registers
---------

The APB3 registers are 32 bits wide and decoded on the whole 12-bit address.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 60

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - revision code (see `Revisions`_)
   * - 0x004
     - ``STATUS``
     - RO
     - [0] core ready, [1] teardown busy, [2] teardown done, [3] command in
       flight, [4] stray count saturated (see `Revisions`_)
   * - 0x008
     - ``CTX_S1_ROOT``
     - RW, reset 0
     - [29:0] stage-1 root (intermediate page)
   * - 0x00C
     - ``CTX_S2_ROOT``
     - RW, reset 0
     - [31:0] stage-2 root (device page)
   * - 0x010
     - ``CTX_WRITE``
     - WO, reads 0
     - write [7:0] tenant, [8] enable, starts a context write
   * - 0x014
     - ``TEARDOWN``
     - WO, reads 0
     - write [7:0] tenant, starts a teardown
   * - 0x018
     - ``STRAY_COUNT``
     - RO
     - [7:0] dropped walk responses (see `Revisions`_)

Bits not listed read 0 and are ignored on writes. Writes to the read-only
registers are ignored and complete with ``apb_pslverr`` = 0. An access to any
other address completes with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0 and
changes nothing.

Revisions
~~~~~~~~~

Software tells the revisions apart by ``ID``. The ports, the other registers
and fields, the timing of every access and every other behaviour in this
document are the same in all three. This document gives the slices and
dispatch of release 3.4. Those of releases 1.0 to 3.1 hold a slice's miss
responses behind a stream of requests to that slice in every cycle until the
stream pauses, and can hold a slice for the whole walks of a tenant under
teardown whose requests also fill its miss queue. Those of release 3.2 can
still do so when the tenant's requests fill the slice's input queue as well.
Those of releases 1.0 to 3.3 hold every request, in every slice, while a
command waits for a slice's input queue, which a tenant's misses can keep
full until its walks end (*Marseillaise-ATU design review*, DR-45, DR-46,
DR-48 and DR-49).

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - Revision
     - ``ID``
     - Release
     - Change
   * - 1
     - 0x4154_5501
     - 1.0
     - first release
   * - 2
     - 0x4154_5502
     - 1.1 to 1.3
     - ``STRAY_COUNT`` saturates at 255 instead of wrapping to 0
   * - 3
     - 0x4154_5503
     - 1.4
     - ``STATUS[4]`` shows that ``STRAY_COUNT`` has saturated

The registers that differ read as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Offset
     - Name
     - Revision
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - 1
     - RO
     - 0x4154_5501
   * - 0x000
     - ``ID``
     - 2
     - RO
     - 0x4154_5502
   * - 0x000
     - ``ID``
     - 3
     - RO
     - 0x4154_5503
   * - 0x004
     - ``STATUS``
     - 1, 2
     - RO
     - [3:0] as above, [4] reads 0
   * - 0x004
     - ``STATUS``
     - 3
     - RO
     - [3:0] as above, [4] stray count saturated
   * - 0x018
     - ``STRAY_COUNT``
     - 1
     - RO
     - [7:0] dropped walk responses, wraps from 255 to 0
   * - 0x018
     - ``STRAY_COUNT``
     - 2, 3
     - RO
     - [7:0] dropped walk responses, holds at 255 until a core reset

Let N be the number of stray responses since the last core reset that a read
includes (see `Access timing`_). A read of ``STRAY_COUNT`` returns N modulo
256 in revision 1 and min(N, 255) in revision 2. After 300 strays, for
example, revision 1 reads 44 and revision 2 reads 255. Software can take 255
in revision 2 as 255 or more. Once the count is 255 it no longer changes, so
its Gray code stays the same and the crossing carries no new code. The Gray
code and its crossing are otherwise as in revision 1. Revision 3 counts as
revision 2.

In revision 3, ``STATUS[4]`` reads 1 exactly when a read of ``STRAY_COUNT``
in its place would return 255, and 0 otherwise. It is decoded from the same
synchronized Gray code as ``STRAY_COUNT`` (0x80 is 255), so it follows the
same access timing: a ``STATUS`` read that starts at least 8 ``apb_clk``
cycles after the 255th stray response shows 1, and a core reset returns it
to 0. After an APB reset alone it shows the core's count again within 3
``apb_clk`` cycles, as ``STRAY_COUNT`` does, and a read set up before then
reads 0 (see `APB reset`_). Software that polls ``STATUS`` can thus see a
saturated count without reading ``STRAY_COUNT``. In revisions 1 and 2,
``STATUS[4]`` reads 0.

Access timing
~~~~~~~~~~~~~

Every access has exactly one wait state: ``apb_pready`` is low in the first
cycle of the access phase and high in the second, so an access takes three
``apb_clk`` cycles from its setup phase. A command write that the APB side
accepts waits further, with ``apb_pready`` low, until the core acknowledges
it, and so does an access set up at edge 0 or 1 after an APB reset (see `APB
reset`_). ``apb_prdata`` and ``apb_pslverr`` are valid while ``apb_pready`` is
high and 0 otherwise. Accesses may follow each other without idle cycles.

``STATUS[0]`` is the synchronized core ready. It is 0 through core reset and
initialisation. ``STATUS[3]`` is 1 from the start of an accepted command until
its handshake has fully returned, which is within 8 ``apb_clk`` cycles after
the command write ends. Software reads ``STATUS[3]`` = 0 before it writes the
next command.

``STRAY_COUNT`` is counted in the core domain and Gray-coded across the
crossing. A read that starts at least 8 ``apb_clk`` cycles after a stray
response includes it. A core reset clears the count to 0, and an APB reset
alone does not clear it (see `APB reset`_).

Commands
~~~~~~~~

A write to ``CTX_WRITE`` or ``TEARDOWN`` is a command. The APB side refuses it
at once, with the single wait state, ``apb_pslverr`` = 1 and no effect, when
one of these holds at the access phase:

* ``STATUS[0]`` is 0 (core in reset or initialising),
* ``STATUS[3]`` is 1 (a command in flight),
* ``STATUS[1]`` is 1 (a teardown is busy).

Otherwise the command crosses to the core, and the write ends when the core
acknowledges it. The core refuses a context write to a tenant that is
enabled: the write then ends at the acknowledge with ``apb_pslverr`` = 1 and
no effect. If core ready falls while the write waits, the write ends with
``apb_pslverr`` = 1, and the core reset discards whatever the command did.

A context write sends the word ``{enable, CTX_S2_ROOT[31:0],
CTX_S1_ROOT[29:0]}`` to every slice, with the tenant and enable bit of the
``CTX_WRITE`` data. It is acknowledged once all eight slices have written it,
and from then the tenant counts as enabled if the enable bit was 1. A context
write with enable 0 to a disabled tenant is accepted and leaves the tenant
disabled. The context is written through each slice's input queue behind the
requests already queued, so the write waits while the response port is held,
and behind requests that wait for miss-queue room until the walks ahead of
them end. Requests to the other slices go on meanwhile. A request to a slice
that has not yet taken the write waits for it, and so do the requests behind
it at the port. With no requests queued and ``rsp_ready`` high it takes at
most 16 ``apb_clk`` cycles.

A teardown of tenant T is acknowledged as soon as the core has cleared
``STATUS[2]`` and set ``STATUS[1]``, so a ``STATUS`` read after the write
shows busy = 1 and done = 0. The teardown then runs in every slice:

#. Requests of T that reach a slice after the teardown get fault 4, and so do
   requests of T still waiting in a miss queue.
#. Each walk of T ends when its outstanding read returns, and every request
   waiting on it gets fault 4. Completed translations of T answer the requests
   already waiting on them normally.
#. Each slice then invalidates T's entries in all its caches and sets T's
   context word to zero.
#. Completion is reported only after every response to a request of T sent
   before it has been taken at the response port.

``STATUS`` then changes from busy = 1, done = 0 to busy = 0, done = 1 in one
step, and T is disabled. Done stays 1 until the next teardown is accepted.
Other tenants keep flowing throughout. Where T holds every walker entry of a
slice, the walks of other tenants in that slice start within one read latency
and 100 ``core_clk`` cycles of the write's end. A teardown of a disabled
tenant runs in the same way. Its length depends on the tenant's outstanding reads, on the
load, which leaves the sweep fewer idle cycles, and on the response port,
since completion waits for earlier responses to be taken. It also waits for
the walks of another tenant whose misses fill a slice's input queue, since
the command enters that queue behind them, but only that slice's requests
wait with it.

Reset and initialisation
------------------------

Both resets are synchronous to their own clock, and both clocks run during
either reset. ``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles
and ``apb_rst_n`` for at least 4 ``apb_clk`` cycles. A reset may start in any
cycle, including any cycle of a transfer or of a command crossing.

Core reset
~~~~~~~~~~

A core reset takes effect at the third rising edge of ``core_clk`` at which
``core_rst_n`` is sampled low. Transfers at the two edges before are ordinary
transfers. A request still unanswered when the reset takes effect gets no
response. From
that edge on ``req_ready``, ``rsp_valid`` and ``walk_req_valid`` are low and
``walk_flush`` is high.

A core reset loses every tenant context, walk, cached translation, queued
request and response, a running teardown and the stray count. Afterwards every
tenant is disabled, ``STATUS`` shows busy = 0 and done = 0, and the APB
registers keep their values.

When ``core_rst_n`` rises, every slice zeroes its nine memories (256 cycles).
``req_ready`` rises and ``walk_flush`` falls between 256 and 300 ``core_clk``
cycles after ``core_rst_n`` rises, and ``STATUS[0]`` reads 1 within 3
``apb_clk`` cycles after ``req_ready`` rises. Until then the request port
takes nothing and commands are refused. A request taken in the first cycle of
``req_ready`` is handled normally, and gets fault 4 until its tenant is
enabled.

On the APB side, a command write waiting when the core reset starts ends with
``apb_pslverr`` = 1, or without error if its acknowledge arrived first.
Either way its effect is lost with the rest of the core state.

APB reset
~~~~~~~~~

An APB reset returns ``CTX_S1_ROOT`` and ``CTX_S2_ROOT`` to 0 and holds
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` low. An access in progress
is abandoned, and a new one may start in any cycle after ``apb_rst_n`` rises.
Counted from the first ``apb_clk`` edge that samples ``apb_rst_n`` high, an
access set up at edge 0 takes two extra wait states, one set up at edge 1
takes one, and later ones take none. A command set up at edge 0, 1 or 2 is
refused with ``apb_pslverr`` = 1, because core ready is not yet seen.

A command that the core had accepted before the APB reset completes in every
slice (a teardown runs to its end and shows in ``STATUS``), but it is not
acknowledged. A command not yet accepted never runs. For a context write the
outcome is therefore all eight slices or none, with the data of the write.
After the APB reset, ``STATUS`` (``STATUS[4]`` among its fields in revision
3) and ``STRAY_COUNT`` show the core's state again within 3 ``apb_clk``
cycles, and commands are refused until core ready
is seen and the old handshake has returned. The stray count itself is kept in
the core domain, so it keeps counting through an APB reset and is not
cleared. Requests, responses and walks are not affected.

Both resets
~~~~~~~~~~~

When both resets overlap, in either order, the design ends in the state after
power-up once both have ended and initialisation is done. Commands are
accepted once ``STATUS[0]`` reads 1 and ``STATUS[3]`` reads 0.

Initialisation
~~~~~~~~~~~~~~

After a core reset every tenant is disabled and all caches are empty. Software
writes ``CTX_S1_ROOT`` and ``CTX_S2_ROOT``, then ``CTX_WRITE`` with the tenant
and enable = 1, once for each tenant. A tenant's roots change only through a
teardown followed by a new context write.

Requests that meet
------------------

Responses may leave in any order, also between requests of one slice or one
page, and each request is answered exactly once. The table gives the outcome
where requests, responses and commands meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two requests to one page of one tenant
     - Both get the same translation or fault when the tables did not change
       in between. While a walk for the page runs, or its finished entry is
       still held, the later request waits on it in a pending slot and no
       second walk starts. When every pending slot is taken, the later request
       waits in the miss queue instead, and if the walk's entry has been
       released by the time it leaves, it walks the page again (the walk reads
       are repeated). The order of their responses is free.
   * - A miss in the cycle in which its page is filled into the cache
     - The request gets the translation, either from the cache or from the
       walker entry that made the fill. It is never lost and never walked a
       second time, and the page never occupies two ways.
   * - Requests to a page whose walk faulted
     - Requests that waited on the walk get its fault. A request taken at the
       request port after that fault's response has been taken starts a new
       walk, which sees the tables as they are then. Requests in between get
       either outcome.
   * - A request of a tenant under teardown
     - A request taken after the ``TEARDOWN`` write ends gets fault 4, and an
       earlier one its translation or fault 4. Once ``STATUS`` has shown
       done = 1, every request of the tenant gets fault 4 until a new context
       write enables it.
   * - Teardown completion against responses still queued
     - Done rises only after every response sent before it in the slices has
       been taken at the port. With ``rsp_ready`` held low the teardown does
       not complete while a response sent before it waits at the port. No
       response with a translation of the tenant leaves the port after done
       is seen.
   * - A status read right after a teardown write
     - busy = 1 and done = 0, never the done of the previous teardown.
   * - A context write racing a walk of the same tenant
     - A request taken before the ``CTX_WRITE`` write ends gets the outcome of
       either the old or the new context word, each request on its own. A
       request taken after it ends uses the new word. A walk started on the
       old word answers its own waiting requests and is not cached.
   * - Walk responses back to back
     - Taken in every cycle, for any slices and entries.
   * - A stray walk response
     - Dropped and counted in ``STRAY_COUNT``. Walks and responses are not
       affected.
   * - A command while a teardown is busy, a command is in flight, or the core
       is in reset or initialising
     - Refused with ``apb_pslverr`` = 1, nothing changes.
   * - A context write to an enabled tenant
     - Refused at the acknowledge with ``apb_pslverr`` = 1, nothing changes.
   * - Requests of other tenants during a teardown
     - Translated normally. The sweep takes at most one cache cycle in eight
       from a busy slice, and the response port pauses for a few cycles each
       time the top takes the slices' teardown markers, which can delay
       them.
