Sifaka-DIR interface
====================

Sifaka-DIR is the sparse directory of one home agent. It answers every
directory request with the line's prior state and sharers, keeps the
directory up to date, and evicts entries from full sets by sending
back-invalidations to the caching agents and collecting one acknowledgment
from each of them. This document specifies what is seen at the ports of
``sifaka_dir`` and at its APB registers, fully enough to verify the block
from its ports. The plan (``doc/plan.rst``) describes how it is built.

All times are in cycles of ``clk`` unless stated otherwise. An edge is a
rising edge of ``clk``. A transfer on a valid/ready link happens at an edge
at which both valid and ready are high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``req_valid``, ``req_data``
     - in
     - 1, 96
     - ``clk``
     - directory request
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - request accepted when high with ``req_valid``
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 1, 96
     - ``clk``
     - directory response
   * - ``rsp_ready``
     - in
     - 1
     - ``clk``
     - response taken when high with ``rsp_valid``
   * - ``inv_valid``, ``inv_data``
     - out
     - 1, 104
     - ``clk``
     - back-invalidation, one transfer per cycle in which ``inv_valid`` is high
   * - ``inv_credit``
     - in
     - 1
     - ``clk``
     - one invalidation credit returned in each cycle in which it is high
   * - ``ack_valid``, ``ack_data``
     - in
     - 1, 32
     - ``clk``
     - acknowledgment of an invalidation (line address)
   * - ``ack_ready``
     - out
     - 1
     - ``clk``
     - acknowledgment accepted when high with ``ack_valid``
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - in
     - 1, 1, 1, 12, 32
     - ``pclk``
     - APB requester signals (AMBA APB, without ``pprot`` and ``pstrb``)
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB completer signals
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, both low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TOP_CHAINS``
     -
     - scan chains, stitched by the flow

Requests
--------

A request is offered with ``req_valid`` and held, with its data, until it is
accepted. The block accepts at most one request per edge. ``req_ready``
comes from a register, so it is decided at the edge before from the block's
own state and never depends on the request offered in the same cycle
(section When the link stops).

.. list-table:: Request fields (``req_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 3:0
     - ``opcode``
     - 0 read-shared, 1 read-own, 2 drop, 3 query; 4 to 15 are undefined
   * - 9:4
     - ``agent``
     - requesting caching agent, 0 to 63
   * - 25:10
     - ``tag``
     - transaction tag, returned in the response
   * - 57:26
     - ``addr``
     - line address (64-byte lines)
   * - 95:58
     - reserved
     - must be zero

Every line address belongs to exactly one slice, given by the slice hash::

    slice = addr[2:0] ^ addr[5:3] ^ addr[8:6] ^ ... ^ addr[29:27] ^ {1'b0, addr[31:30]}

Inside its slice the line lives in set ``addr[8:0]`` and carries the tag
``addr[31:9]``. Two lines are in the same set when they go to the same slice
and agree in ``addr[8:0]``. Note that eleven consecutive lines that cross a
boundary of 32 lines can send two consecutive lines to one slice, and that
strides of 9 lines and other strides with a zero XOR fold send every request
to one slice.

A request whose opcode is undefined, or with any reserved bit set, is a
no-op. It is sent to the slice of its line and answered there with the
request-error status, in order with the other requests to its line. It
reads its set like any request, so it corrects or drops the errors that it
finds, counts them and sets status bit 1 for an uncorrectable one. It does not change the directory
otherwise.

Opcodes
~~~~~~~

Each entry holds a state (invalid, shared or exclusive) and a set of
sharers. In the effects below, ``a`` is the requesting agent and ``L`` the
line. "Present" means that ``L`` has a valid entry in its set.

.. list-table::
   :header-rows: 1

   * - Opcode
     - ``L`` present
     - ``L`` absent
   * - read-shared
     - ``a`` is added to the sharers; the state becomes shared unless ``a``
       was already a sharer, in which case nothing changes (an exclusive
       line held by ``a`` stays exclusive)
     - an entry is allocated with state shared and sharers {``a``}
   * - read-own
     - the sharers become {``a``} and the state exclusive
     - an entry is allocated with state exclusive and sharers {``a``}
   * - drop
     - ``a`` is removed from the sharers in pointer format; the entry
       becomes invalid when no sharer is left; in coarse format nothing
       changes
     - nothing changes
   * - query
     - nothing changes
     - nothing changes

A request that changes nothing does not write the directory.

Sharer formats
~~~~~~~~~~~~~~

The pointer format lists one to four distinct agents. A fifth distinct
sharer converts the entry to the coarse format, in which bit ``i`` of a
16-bit vector stands for agents ``4i`` to ``4i+3``. An agent of the coarse
vector counts as a sharer when its bit is set. The coarse format is never
converted back, except by read-own, which always leaves the pointer format
with one pointer. The sharer count is the number of pointers in pointer
format and four times the number of set bits in coarse format. The agent
mask of an entry is the 64-bit vector of the agents that count as sharers.

Allocation and victims
~~~~~~~~~~~~~~~~~~~~~~

A read-shared or read-own that finds its line absent allocates a way in the
line's set:

1. the lowest-numbered invalid way, if any;
2. otherwise the valid way with the smallest sharer count; among ways with
   the same smallest count, the first one at or after the slice's rotating
   way pointer, counting upward modulo 8.

The rotating way pointer of each slice is 0 after reset and advances by one,
modulo 8, at every eviction of that slice.

An eviction replaces the victim's entry and starts a recall of the victim
line. The recall sends one invalidation that names every agent in the
victim's agent mask, and it retires when one acknowledgment has been
received for each agent in that mask.

Responses
---------

Every request gets exactly one response.

.. list-table:: Response fields (``rsp_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``tag``
     - the request's tag
   * - 19:16
     - ``opcode``
     - the request's opcode as received
   * - 22:20
     - ``status``
     - bit 0 request error (no-op), bit 1 uncorrectable entry found in the
       set, bit 2 zero
   * - 24:23
     - ``state``
     - prior state of the line: 0 invalid, 1 shared, 2 exclusive
   * - 88:25
     - ``sharers``
     - prior agent mask of the line (zero when the line was absent)
   * - 95:89
     - reserved
     - zero

"Prior" means the line's entry just before this request took effect. A
no-op reports state 0 and an empty mask. The home agent acts on the prior
sharers before it grants the line: for a read-own it invalidates every prior
sharer other than the requester, and for a read-shared of an exclusive line
it downgrades the owner. The directory sends back-invalidations only for its
own evictions.

Order
~~~~~

Requests to one line are answered in the order in which they were accepted.
A slice answers the requests that wait on no recall in the order of
acceptance. A replayed request can be answered between them. The responses
of one slice leave in the order in which its requests take effect, and
responses of different slices may leave in any order. The
spine takes them from the slices in round-robin order, so a slice with a
response waiting is served before any other slice is served twice. A
response, once valid, holds its data until it is taken. Requests to one line
take effect in the order in which they are answered, and the prior state of
each response is the result of all earlier requests to that line, of
evictions of that line, and of dropped uncorrectable entries.

Requests to different lines of one slice take effect in the order in which
the slice answers them. Because every slice answers its own requests in the
order in which they take effect, the victims of a slice follow from the
sequence of its responses at the port: this is how the testbench predicts
invalidations.

Lines under recall
~~~~~~~~~~~~~~~~~~

A request (of any opcode, no-ops included) to a line whose recall has not
retired waits in its slice and is answered after the recall retires. When
it takes effect, the line has been evicted, so the request sees the line
absent. Requests that wait on one line are answered in arrival order.

Invalidations
-------------

.. list-table:: Invalidation fields (``inv_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:0
     - ``mask``
     - agents to invalidate (the victim's agent mask)
   * - 95:64
     - ``addr``
     - victim line address
   * - 100:96
     - ``entry``
     - recall entry number in its slice
   * - 103:101
     - ``slice``
     - slice number

The block holds eight credits after ``rst_n`` and spends one for each
invalidation. It regains one in each cycle in which ``inv_credit`` is high,
and never sends with no credit. To keep one invalidation per cycle going,
the receiver must return each credit within six edges of the edge that
transferred the invalidation: the credit then reaches the counter in time
for the eighth invalidation after it. The credit counter never exceeds eight; a
credit that arrives in a cycle in which the counter holds eight and no
invalidation is sent is counted in ``CREDIT_ERRORS`` and ignored.

Every agent named in an invalidation's mask must send exactly one
acknowledgment for it, whether or not it holds the line. A slice sends the
invalidations of its recalls in the order in which the recalls were
allocated. An invalidation whose victim line still has a response in the
slice lets the invalidations of later recalls pass until that response has
left. Invalidations of different slices may leave in any order.

**Response before invalidation.** An invalidation of line ``L`` leaves the
block only after every response to ``L`` of a request that took effect
before the eviction has been accepted at the response port. The system must
deliver a response to its agent before any invalidation that leaves
``inv_data`` later. Without this rule an invalidation could reach an agent
before the grant of the same line, the agent would acknowledge a line it
does not hold yet, and the grant would then make it an untracked owner.

Acknowledgments
---------------

An acknowledgment is the 32-bit line address on ``ack_data``. It carries no
agent number. It is sent to the slice of its line and counts against that
slice's live recall of the line. An acknowledgment that matches no recall
with acknowledgments still due is counted in ``ACK_ERRORS`` and dropped. A
surplus acknowledgment for a recall that still has acknowledgments due cannot
be told from a due one: it retires the recall early. This is a limit of the
link, and the agents must never send one.

``ack_ready`` is high whenever the block is out of reset and its SRAM walk
has ended.

Latency and throughput
----------------------

Latencies are counted in edges. A request accepted at edge ``n`` whose
response valid first rises just after edge ``m`` has a latency of ``m - n``.
The buses of the spine are registered once more, at a station at mid height,
for the slices far from their end of the spine: rows 2 and 3 (slices 4 to 7)
for requests and responses, whose port is at the south end, and rows 0 and 1
(slices 0 to 3) for invalidations and acknowledgments, whose port is at the
north end. With no other traffic and ``rsp_ready`` high the latencies are:

.. list-table::
   :header-rows: 1

   * - Path
     - Slices 0 to 3
     - Slices 4 to 7
     - Required
   * - request accepted to response valid
     - 10
     - 12
     - at most 12
   * - last acknowledgment accepted to recall retired
     - 4
     - 3
     -
   * - recall retired to a waiting request's response valid (replay latency)
     - 9
     - 10
     -
   * - acknowledgment latency: last acknowledgment accepted to a waiting
       request's response valid, less the replay latency
     - 4
     - 3
     - at most 6
   * - recall allocated to invalidation valid, with no response to the victim
       line in flight
     - 4
     - 3
     -

A recall is allocated two edges before the allocating request's response
leaves its slice, so the allocating request's response valid follows four
edges later in slices 0 to 3 and five in slices 4 to 7. With no response to
the victim line in flight, the invalidation therefore becomes valid at the
same edge as that response in slices 0 to 3 and two edges before it in
slices 4 to 7.

The requirement's agent round trip of 128 cycles is a recall's life from
allocation to retirement. An invalidation is transferred one edge after it
becomes valid, so the life is the port-to-port agent delay (from the edge
that transfers the invalidation to the edge that accepts the last
acknowledgment) plus 9 edges in slices 0 to 3 and plus 7 in slices 4 to 7.
A port-to-port agent delay of 119 cycles therefore gives a life of 128
cycles in slices 0 to 3, and one of 121 cycles a life of 128 cycles in
slices 4 to 7.

The block accepts one request per cycle while every slice has room. A slice
accepts one request per cycle as long as at most two of its requests wait on
recalls (below), its recall buffer has room or no miss needs a victim, no
request waits behind an update of its set (below), and the response port
takes one response per cycle. Reads and writes of one slice share the two
SRAM banks of the slice (set bit 0): a stream that writes in every cycle
into one bank accepts one request every two cycles.

A slice has ``REPLAY_ENTRIES`` replay places (7 in this build). A request
that waits on a recall keeps one until it is answered, and every request
holds one for the five cycles from its issue to its lookup. With ``w``
requests of a slice waiting on recalls, the slice therefore takes at most
``(7 - w) / 5`` new requests per cycle: one per cycle for ``w`` up to 2,
then 4/5, 3/5, 2/5 and 1/5 for ``w`` = 3 to 6, and none at ``w = 7`` until a
waiting request is replayed. Replayed requests are not limited by this.

A read-shared or a drop that finds its line present can change the line's
sharer count, and a drop can also leave the line absent. A read-shared or
read-own of the same set that is one of the next two requests that the
slice looks up after such a request waits in its slice until that update
is written, when:

* the earlier request is a drop of the same line;
* the earlier request is a drop of another line, and the later request
  finds its line absent;
* the earlier request is a read-shared of another line, and the later
  request finds its line absent and no invalid way in the set.

This is the only case in which an allocation waits other than behind a full
recall buffer. A request that is to wait on a recall never waits this way,
and queries, drops, and read-shared or read-own requests that find their
line present (other than behind a drop of that line) never wait. The two
requests looked up just before a request are normally the two that the
slice accepted just before it, but a replayed request, or a request that
an earlier wait sent back to be read again, can stand between them. The
wait is at most two cycles, and it delays the later requests of the slice
by three more cycles. It never occurs in a stream of read-shared requests
to one line or in back-to-back misses of one set. The responses and the
directory contents are those of the order of acceptance.

The wait of a miss behind a read-shared of another line breaks the
requirement that allocation stalls only behind a full recall buffer. A
change is proposed that removes it (slice microarchitecture, section
Proposed hold rule) and is not part of this build. With it, a read-shared or
read-own waits behind an update of its set only in the two cases of a drop
above, and a miss in a full set directly behind a read-shared hit of
another line keeps the latency of the table while a recall entry is free.
The testbench run ``test=allocation_wait`` checks this and fails on this
build.

The slice recall buffer holds ``RECALL_ENTRIES`` recalls (8 in this build). A miss
that needs a victim while every recall entry is live waits in the slice and
holds the slice's later requests. With a life of 128 cycles a slice could
retire at most one recall every ``128 / RECALL_ENTRIES`` cycles, so the eight
slices could sustain at most ``RECALL_ENTRIES / 16`` single-sharer evictions
per cycle. Under a sustained stream of such evictions, with a life of 128
cycles in every slice, the block sustains 0.496 evictions per cycle at 8
entries, short of that bound, because an invalidation that waits for the
link or for its slice's queue in the spine lengthens its recall's life, and
an entry that frees while no miss of its slice waits in the lookup stays
free until the next one arrives.

When the link stops
~~~~~~~~~~~~~~~~~~~

The input of the block holds up to two accepted requests that have not yet
left for their slices. The oldest leaves at an edge at which its slice has
room for it, at most one request leaves per edge, and requests leave in the
order of acceptance. A slice has no room while its input queue and replay
places are taken, because it waits on a full recall buffer, on recalls, or
on a response port held by ``rsp_ready``.

``req_ready`` is high in the cycle after edge ``e`` when the SRAM walk has
ended and ``h + r - l`` is at most 1, where ``h`` is the number of requests
that the input held just before edge ``e``, ``r`` is 1 when ``req_ready``
was high in the cycle that ends at edge ``e`` (whether or not a request was
offered), and ``l`` is 1 when a request left at edge ``e``. It follows that:

* the block accepts one request per cycle while every request can leave at
  the edge after its acceptance;
* once a request cannot leave, at most one more request is accepted behind
  it, and exactly one when it is offered in the next cycle, and ``req_ready``
  then stays low until the held request has left;
* while a held request is alone in the input, ``req_ready`` is low in every
  cycle that follows a cycle in which it was high and nothing was offered.

``req_ready`` is also low while the core reset is in effect and from its
release until the SRAM walk ends (section Resets). The input is one queue,
so a request for a slice with no room holds every request accepted after it,
whatever their slices. In particular the request accepted behind a held one
waits in the input until the held request has left, even when its own slice
has room, which can take as long as a recall's life. The latencies of
section Latency and throughput hold for requests that leave the input at the
edge after their acceptance, and a request accepted at an edge at which an
earlier request stays in the input is not one of them.

APB registers
-------------

Word addresses, 32-bit accesses. ``pready`` is high in the access phase of
every access, except for registers that need the core, which complete
within 20 ``pclk`` cycles of the setup phase unless the core reset cuts their
crossing (section Resets). An address not in the table ends with
``pslverr`` and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x53444952
     - block identifier
   * - 0x004
     - ``INJECT``
     - RW
     - 0
     - error injection: bits 2:0 slice, bits 9:4 first bit, bits 15:10
       second bit, bits 17:16 flips (0 off, 1 one bit, 2 two bits; 3 must
       not be written)
   * - 0x008
     - ``STATUS``
     - RO, core
     - 0
     - bit 0 SRAM walk done, bit 1 injection armed
   * - 0x00C
     - ``ECC_CORRECTED``
     - RO, core
     - 0
     - corrected single-bit errors, all slices, saturating at 0xFFFFFFFF
   * - 0x010
     - ``ECC_UNCORRECTABLE``
     - RO, core
     - 0
     - uncorrectable entries dropped, all slices, saturating
   * - 0x014
     - ``ECC_LOG``
     - RO, core
     - 0
     - last uncorrectable entry: bit 31 valid, bits 14:12 slice, bits 11:3
       set, bits 2:0 way
   * - 0x018
     - ``ACK_ERRORS``
     - RO, core
     - 0
     - acknowledgments that matched no recall, saturating
   * - 0x01C
     - ``CREDIT_ERRORS``
     - RO, core
     - 0
     - surplus invalidation credits, saturating

Unused bits read as zero and are ignored on write. "RO, core" registers are
read from the core domain through a handshake; a write to them ends with
``pslverr``. A write to ``ID`` also ends with ``pslverr``, in its access
phase, and has no effect.

Error injection
~~~~~~~~~~~~~~~

A write to ``INJECT`` with a nonzero flips field arms an injection in the
chosen slice. The next directory write of that slice, other than the SRAM
walk, flips the chosen codeword bits (0 to 63, of the 64-bit codeword of the
way that the write updates) as it stores the entry. With flips 1 only the
first bit is flipped, and with flips 2 both, which must differ. The
injection is then disarmed. A write with flips 0 disarms a pending
injection.

When a request later reads the set, a single flipped bit is corrected, the
corrected entry is written back and ``ECC_CORRECTED`` counts one. This holds
for an entry in any way of the set, also when the request updates another
way or none. The write-back of an entry outside the pair of ways that the
request updates takes no injection. A double
flip makes the entry uncorrectable: it is dropped from the set (written as
invalid), ``ECC_UNCORRECTABLE`` counts one, ``ECC_LOG`` records it, and the
response of the request that found it has status bit 1 set. The request
then takes effect as if the dropped way had been invalid. A read of a set
in which several requests meet the same error counts it once for each read
that finds it before the write-back. A write-back lands before the slice has
had no request outstanding for eight cycles. Whether a request that the slice
accepts before it has been idle for eight cycles after the injected write sees
the flipped bits is free. Later reads find them.

Resets
------

Every register resets synchronously. The core reset comes from one
two-stage synchronizer of ``rst_n`` and is carried through the block so that
both ends of the block, and so every port, take the reset at the same edge. ``rst_n`` is sampled at
every edge, and the core reset is in effect at edge ``e`` when ``rst_n`` was
sampled low at edge ``e - 4``. If ``rst_n`` is first sampled low at edge
``A`` and sampled high again from edge ``R`` on, the core reset is in effect
at edges ``A + 4`` to ``R + 3``, and the block leaves it at edge ``R + 4``. A
change of ``rst_n`` close to an edge can be taken at that edge or at the
next, and the whole block then follows the same one. A pulse of one cycle
(``R = A + 1``) resets the block as a long one does.

Every output of the core ports comes from registers and never from an input
through logic. ``req_ready``, ``ack_ready``, ``rsp_valid`` and
``inv_valid`` are each the AND of a register and a register of the core
reset. They change only just after a rising edge of ``clk``, and ``rst_n``
reaches nothing but the synchronizer. They fall just after edge ``A + 3`` and
are low at every edge at which the core reset is in effect, so no port
accepts or offers a transfer while the logic behind it is in reset.
``req_ready`` and ``ack_ready`` stay low until the SRAM walk ends, and
nothing is offered during the walk. ``rsp_data`` and ``inv_data`` carry no
meaning while their valid is low.

.. list-table:: Core reset edges, counted from edge ``A``
   :header-rows: 1

   * - Edges
     - Block
   * - ``A`` to ``A + 3``
     - runs as before the reset; a transfer at these edges is void
   * - ``A + 4`` to ``R + 3``
     - core reset in effect; the four ready and valid outputs low;
       ``inv_credit`` ignored
   * - ``R + 4`` on
     - out of reset; the SRAM walk runs, and ``req_ready`` and
       ``ack_ready`` rise when it ends

A transfer at edges ``A`` to ``A + 3``, where an output can still be high
from before the reset, is void on both sides, also where ``rst_n`` is high
again at that edge after a short pulse. A request or acknowledgment accepted
there is discarded with the block's contents and gets no response. The
system resets its own side of each link with ``rst_n`` and must discard a
response or invalidation transferred there. A credit on ``inv_credit`` at
these edges counts, and the counter then returns to eight. From edge
``R + 4`` on, a credit that finds the counter at eight is a surplus, during
the walk as at any other time.

**Core reset alone** (``rst_n`` low while ``presetn`` is high). ``req_ready``,
``ack_ready``, ``rsp_valid`` and ``inv_valid`` are low from just after edge
``A + 3`` on. Every request, response, recall, waiting request,
acknowledgment and invalidation inside the block is discarded, the credit
counter returns to eight, and the error counters, ``ECC_LOG`` and the
rotating way pointers clear. After ``rst_n`` rises, each slice writes every
entry invalid (the SRAM walk, 256 cycles). ``req_ready`` and ``ack_ready``
rise together when the walk ends, just after an edge from ``R + 256`` to
``R + 272``, and a request or acknowledgment offered in that first cycle is
accepted. The APB side learns that the core has left reset through a
synchronizer, so an access that needs the core can still end with
``pslverr`` for up to ten ``pclk`` cycles after ``req_ready`` rises. The core then reloads its copy of ``INJECT``
from the APB registers, which arms an injection again if the flips field is
nonzero. The system must reset the invalidation receiver and every
acknowledgment source with ``rst_n``, so that no invalidation or
acknowledgment from before the reset reaches the block after it. An
acknowledgment from before the reset would otherwise retire a new recall of
the same line early. The directory is empty after the walk, so the system
must also clear the caching agents' copies of the home agent's lines with
``rst_n``.

**APB reset alone** (``presetn`` low while ``rst_n`` is high). No APB access
completes while ``presetn`` is low. ``INJECT`` returns to zero and the
default is sent to the core, which disarms any pending injection. The core
keeps running, and its counters are kept. An access whose setup phase starts
in the first ``pclk`` cycle after the APB side leaves reset (two ``pclk``
edges after ``presetn`` rises) completes normally.

**APB accesses while the core is in reset.** An access that needs the core
(a write to ``INJECT`` or a read of a core register) while the core is in
reset or in its SRAM walk ends with ``pslverr`` and changes nothing. The APB
side learns both from the core reset at the south end of the block through a
synchronizer, so it can still start a crossing for a few ``pclk`` cycles after
edge ``A + 4``. The decision is made before the access starts its crossing, and a crossing that
has started is always completed. If ``rst_n`` falls during it, an access that
the core has not answered completes after the walk, and a write then takes
effect. A read returns the value from before the reset if the core answered
it before the reset took effect, and the reset value otherwise.

Test
----

``scan_en`` and ``test_mode`` are low in functional use. Scan chains are
stitched by the flow. In ``test_mode`` every clock gate is open while
``scan_en`` is high. While ``scan_en`` is high the registers behind the port
outputs, the core reset's among them, hold shifted data, so every output of
the core ports carries no meaning and ``rst_n`` cannot hold it low.
