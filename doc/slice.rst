Slice microarchitecture
=======================

A slice (``dir_slice``) holds 4,096 directory entries, 8 ways by 512 sets, in
eight ``fakeram_256x128`` macros behind ``dir_sram``. Set bit 0 selects the
even or odd bank of four macros, and macro (bank ``b``, pair ``k``) holds ways
``2k`` (low half of the word) and ``2k+1`` (high half) of the sets of bank
``b`` at row ``set[8:1]``. Requests flow through an eight-stage lookup pipeline,
updates are written back through two write queues, and evictions go through
the recall buffer. What is seen at the ports is specified in the interface
specification. This document describes how the slice meets it.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``dir_slice``
     - reset registers, port registers, SRAM walk, macro registers,
       injection setting, error pulses
   * - ``dir_input_queue``
     - input register and input queue (S0)
   * - ``dir_lookup``
     - issue and retry queue (S1), address and read stages (S2, S3), ECC
       (S4), compare and allocation (S5), victim and pair (S6), sharer update
       and response register (S7)
   * - ``dir_forward_table``
     - forwarding table with check bits, newest-update register, write
       queues, write port
   * - ``dir_recall_buffer``
     - recall entries, acknowledgment match, invalidation choice
   * - ``dir_response_tracker``
     - line addresses of the responses in flight
   * - ``dir_replay_queue``
     - requests that wait on a recall

The leaf modules ``dir_ecc_encode``, ``dir_ecc_decode``, ``dir_sharer_update``,
``dir_victim_select``, ``dir_multicast``, ``dir_sram`` and ``dir_clock_gate`` are
shared with the rest of the design.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Register at its end
     - Work
   * - S0
     - input register, input queue
     - request taken from the spine, acknowledgment register
   * - S1
     - S2 register, macro address and enable registers
     - issue choice, replay-place reservation, bank check, write queue pop
   * - S2
     - S3 register
     - the macros take the address at the end of the stage
   * - S3
     - read register (512 bits)
     - SRAM read, even or odd bank in each pair
   * - S4
     - S5 register (8 entries)
     - ECC check and correction of 8 ways, forwarding table lookup, line
       compare against the recall entries
   * - S5
     - S6 register
     - newest-update merge, tag compare, victim selection, recall match,
       recall entry allocation, response credit, hold
   * - S6
     - S7 register
     - victim entry and recall entry load, target pair, waiting counts
   * - S7
     - response register
     - sharer update, table write and write queue entry, replay insertion

A request in the input register at edge ``e`` reaches the response register
at edge ``e + 7`` when nothing holds it. A replayed request issues in the
cycle after its recall retires, so its response register is loaded seven
edges after the retirement.

Every macro input (address, chip enable, write enable, write data) is driven
by a register at the mouth of its pair's channel, so a read chosen at issue
reaches the macro one edge later than the issue. The recall match and the
allocation are made together in S5. S6 only moves data: it loads the victim
into the recall entry taken at the end of S5 and selects the pair that S7
updates, and it never holds.

Issue
~~~~~

In S1 the oldest request of the retry queue goes first, then the oldest ready
request of the replay queue, then the head of the input queue. A request
issues only when all of the following hold:

* the SRAM walk has ended, and S5 did not hold in the last cycle;
* for a new request, fewer than ``REPLAY_ENTRIES`` replay places are
  reserved (a new request reserves one at issue and gives it back when it
  leaves S5 without being diverted, and a replayed request keeps its own);
* its bank's write queue is not full, counting the write that S7 may add
  in the same cycle.

A new request holds its place from the issue edge to the edge at the end of
its S5, so four requests in S2 to S5 hold places when the next one issues.
With ``w`` requests waiting on recalls, new requests issue at one per cycle
up to ``w = 2`` and at ``(REPLAY_ENTRIES - w) / 5`` per cycle beyond.

Issue does not wait for the hold of S5 in the same cycle, which would put
the deepest S5 logic in front of the macro registers. The macro output
changes with the next access to its bank, so a request in S3 that cannot
enter S4 has lost its read. When S5 holds and S4 is occupied, the requests
of S3 and S2 and the one issued in that cycle go back to the retry queue in
their order, and issue again ahead of every other request. At most three
requests are in S2, S3 and the retry queue together, so the retry queue has
three places. A request that returns keeps its replay place and reads its
set again.

Response credits (``RSP_CREDITS``) are taken in S5 by every request that is
not diverted, and returned by ``rsp_credit``. A request that finds no credit
waits in S5. Taking the credit in S5 rather than at issue shortens the
credit loop by four cycles, so that ``RSP_CREDITS`` covers the loop of the
farthest slice at one request per cycle.

SRAM reads and writes
~~~~~~~~~~~~~~~~~~~~~

Each bank has a write queue of ``WRITE_QUEUE_DEPTH = 4`` writes. A queue
place holds the table entry number and the injection setting. A queue pops
one write in every cycle in which its bank is not read, and the popped
write lands in the macro at the next edge, from the macro registers. A read
waits at issue only when its queue is full, counting the write that S7 may
add (``may write`` of the S7 register). Because the queue pops in every
cycle without a read of its bank, a write never finds its queue full.

The write data are taken from the table entry when the write pops, so an
older write of a replaced entry stores the newest pair. Each table entry
keeps the 14 check bits of its pair, encoded from the newest-update register
one cycle after the entry is filled, so no encoder sits between the table and
the macro registers. A write that pops in the cycle right after the fill of
its entry takes the check bits from that encoder directly, which works on
the newest-update register alone. The chosen codeword bits of an armed
injection are flipped as the write pops.

Repair write
^^^^^^^^^^^^

S4 finds the errors of all eight ways, but a request updates one pair. S6
picks the lowest other pair that holds a corrected or dropped entry, and at
the end of S6 its two entries, a dropped one as invalid, load the repair
register of the forwarding table. The register holds them as data, and
their check bits are encoded from it. A pair updated by a request
ahead is left out: an update made before the request's S5 has replaced the
pair in S4 or S5, which clears its error flags, one made while the request
was in S5 excludes the pair by the flags of the update made at the last
edge, and one made in the request's S6 cycle stops the load. Such an update
carries the corrected entries, so a repair never holds older entries than
the SRAM will.

The repair register holds one write. It is written in a cycle in which its
bank is neither read nor writes from its queue, so it never delays a read
or a queued write. The repair is one more input of the table's entry
select, whose one-hot terms include the registered queue count, so the
repair adds no logic level between the table and the macro registers. An
update of the same pair made
before the repair is written cancels it, because the update carries the
corrected entries and would otherwise be overwritten. A repair write takes
no injection. A second repair replaces a first that has not been written
yet, and a read that finds errors in two pairs besides its own repairs only
the lower one. In both cases the next read of the set corrects the other
entry again. The error injection cannot place two errors in one set
without a read of the set between them, so the testbench never meets
either case.

Forwarding
~~~~~~~~~~

Updates are written back later than younger requests read the SRAM. Every
update of S7 enters the forwarding table with both entries of its pair
(set, pair). An update of a (set, pair) already in the table replaces its
data in place, so the table holds at most one, newest, copy of each pair.
The set and pair of an entry load at the edge that ends S7, and its data one
edge later, copied from the newest-update register. Until then a read of the
entry takes that register, so reads see the update from the first edge on,
while the sharer update of S7 ends at the 114 bits of the newest-update
register and not at every entry of the table.

.. list-table::
   :header-rows: 1

   * - Consumer
     - Source of the newest entries
   * - S4 of the request
     - table lookup by set, replaces the decoded pairs it finds
   * - S5, update made at the last edge
     - newest-update register, selected by a flag computed one cycle ahead
   * - S5, requests one and two ahead (in S6 and S7)
     - tag, state, format, count and first pointer of their allocated way or
       read-own hit, selected by flags from the S6 and S7 registers
   * - S6, update made at the last edge
     - newest-update register, selected by a flag computed in S5
   * - S7, update made at the last edge
     - newest-update register, selected by a flag computed in S6

In S5 each source is compared with the request's tag on its own, and the
flags pick the result, so the merge does not lie in front of the tag
compare. While S5 holds, its register takes the merged entries every cycle,
so each update is applied exactly once. S7 runs the sharer update twice,
once on the registered pair and once on the pair written at the last edge,
and the flag picks one.

The requests one and two ahead may change the count or the state of a way
in ways that are known only at the end of their S7 (a read-shared or drop
hit). A later request of the same set uses that result only in the cases
below, and then waits in S5 until the update has been written, two cycles
behind the request one ahead and one cycle behind the request two ahead:

* a read-shared or read-own behind a drop of its own line, which may leave
  the line absent;
* a read-shared or read-own that misses, behind a drop of another line,
  which may free a way and so change the lowest invalid way;
* a read-shared or read-own that misses in a full set, behind a read-shared
  of another line, because victim selection reads the counts.

A request that is diverted never waits. Every other request proceeds and
picks up the update in S6 or S7 from the newest-update register. This wait
is the only hold besides the full recall buffer and a missing response
credit. The requests ahead are those ahead in S5, which can be replayed or
retried requests as well as the ones accepted just before.

Proposed hold rule
^^^^^^^^^^^^^^^^^^

The wait of a miss in a full set behind a read-shared of another line
departs from the requirement that allocation stalls only behind a full
recall buffer, and the ``allocation_wait`` run of the testbench fails on
it. The change below removes that wait. It is not built, and it is to be
reviewed as a change of the pipeline before it is implemented.

A read-shared hit never lowers the sharer count of its way. A pointer add
raises it by one, a conversion to the coarse format raises it from four to
at least eight, and an add to a coarse entry raises it by four or leaves
it. Victim selection on the counts before the update therefore picks the
same way as after it, unless it picks the updated way. Only then is the new
count needed, and it is known one stage later than the miss's S5:

* S5 of the miss runs victim selection as now, and a second time without
  the ways of the read-shared hits one and two ahead in its set, and
  registers both choices.
* A read-shared hit computes in S6 the sharer count that its S7 update
  will give its way, from the entry that S6 merges and from the agent and
  opcode of the request one ahead when that request updates the same way,
  and keeps it in its S7 register. An assertion compares it with the count
  of the S7 sharer update.
* S6 of the miss keeps the first choice unless it is an updated way.
  Otherwise it takes, among the second choice and the updated ways at their
  new counts, the way with the fewest sharers, ties going by the rotating
  way pointer. A new count comes from the S7 register of a read-shared one
  ahead, and from the newest-update register when the read-shared has
  written at the last edge.
* The recall entry loads the victim chosen in S6. When that is an updated
  way, its sharer field, format and acknowledgment count are loaded again
  from the newest-update register at the next edge, once the read-shared has
  written. The invalidation cannot leave before then, because it waits for
  every earlier response to its line.
* The request behind the miss compares its line in S4 with the tags of both
  choices, and the choice of S6 selects the result of the recall match in
  S5, one multiplexer more on that path.
* The write of the miss takes its pair as now, from the newest-update
  register when the update ahead was made at the last edge.

A read-shared never frees a way, so whether the miss needs a victim and a
recall entry is still decided in S5. The two waits behind a drop remain,
behind a drop of the request's own line and for a miss behind a drop of
another line, because a drop can free its way and so decide in S5 whether
the miss evicts at all. They still depart from the requirement. Removing
them needs the drop's result for every way in S5, computed beside the tag
compare, and is left to the review of this change. The logic added is a
second victim selection in S5, which ends at the S6 registers and stays off
the path from the S4 compare to the S5 way registers, a count update and a
sharer-count compare in S6, and the reload of the sharer field, format and
acknowledgment count of the recall entry.

Table lifetime
^^^^^^^^^^^^^^

An entry is kept until its newest write has landed in the SRAM and the
request that read its set before that write has looked it up in S4. Each
entry has a count of writes queued or on their way to the macro, and one
reader bit for the request in S4. A write lands at the edge after it pops.
When it lands, the reader bit is set if the request moving from S3 to S4,
or the request held in S4, has the entry's set, and it clears when the
request leaves S4. Requests in S5 to S7 no longer read the table: their
copies are brought up to date by the newest-update register as above.

Table size
^^^^^^^^^^

Every live entry either has a write pending or waits for the request in S4.
An entry that waits only for that request had its write land after the
request's read, so it either had a write pending at that read, or was made
later by one of the four requests then in S4 to S7.

The two write queues hold at most ``WRITE_QUEUE_DEPTH`` writes together. A
read of a bank whose queue holds three waits in every cycle in which S7 adds
a write to that bank, so one queue holds at most three. While both queues
hold writes, the bank that is not read pops, so the sum cannot grow, and it
grows from one queue alone to at most four. With the two writes on their
way to the macros, at most ``WRITE_QUEUE_DEPTH + 2`` entries have a write
pending at any read. Hence ``FORWARD_ENTRIES = WRITE_QUEUE_DEPTH + 6 = 10``.
Assertions check the sum of the queues and that a new update always finds
its entry or a free one. The first RTL sized the table at
``2 x WRITE_QUEUE_DEPTH + 6 = 14`` from the queue places alone, and the
testbench never filled more than seven entries of it.

S5
--

A way is valid when its state is not invalid and it was not found
uncorrectable. Victim selection (``dir_victim_select``) takes the lowest
invalid way, else the way with the fewest sharers (the stored count, times
four in coarse format) and ties from the rotating way pointer, which
advances at every eviction. It gives the way as a one-hot vector.

The recall match compares the request's line with every recall entry that
has acknowledgments due or requests waiting, counting the waiting changes
that S6 makes at the same edge. The 32-bit compares are made in S4 and
registered. The recall entry taken at the last edge gets its line only at
the next edge, from S6, so the request behind compares with that victim
instead, from per-way tag compares made in S4 against the entries of the
request ahead. A match diverts the request to the replay queue. The waiting
count of the chosen entry is changed in S6.

A line can match several entries, because it can be allocated and evicted
again while requests still wait on its older entry. Only its newest entry
can have acknowledgments due, and the older ones match only while requests
still wait on them. A new request waits
on the oldest matching entry, and a replayed request skips the entry it
waited on and every older one, then waits on the oldest of the remaining
matches. Requests of a line therefore only move to newer entries, and a
request never waits on an entry older than that of an earlier request of
its line. The ages come from the allocation order kept in the recall
buffer.

A read-shared or read-own that misses and finds no invalid way needs a
victim. It takes the lowest free recall entry, counting an entry whose last
acknowledgment is counted in the same cycle. With no such entry, S5 holds.
The recall match and the allocation are decided in the same cycle, so a
request sees every entry that the requests ahead of it have taken.

A request updates at most one pair: the pair of its hit or allocated way,
else the lowest pair with a corrected or dropped entry. A corrected or
dropped entry in another pair of the set is written back by a repair write
(below).

S6
--

S6 loads the victim's line, format, count and sharers into the recall entry
taken at the end of S5, with its acknowledgments due, and applies the
waiting counts of the S5 decision. It selects
the target pair from the eight merged entries and merges the update of the
last edge into it. It also loads the repair register with the lowest other
pair to repair (above).

S7
--

S7 takes the newest copy of its pair, runs ``dir_sharer_update`` on the
target way and writes the pair when the update changes it or when the pair
holds an entry to correct or drop. The write enters the forwarding table,
the newest-update register and the bank's write queue, and consumes an
armed injection. The table entry's data registers load whenever S7 may
write, so their clock gate does not wait for the update's result. A
diverted request enters the replay queue.

The response register holds ``slice_response_t``. In pointer format the
unused pointers are sent as copies of the first pointer, so the spine
expands the mask as the union of four pointers. A line that is absent, and
every no-op, is sent with state invalid.

Recall buffer
-------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - line
     - 32
     - victim line address, compared by requests and acknowledgments
   * - format, count, sharers
     - 1, 5, 24
     - victim sharer field, expanded by ``dir_multicast`` when sent
   * - due
     - 7
     - acknowledgments due, loaded with the count (pointer) or four times
       the count (coarse)
   * - waiting
     - 4
     - requests waiting on the entry, including replayed ones short of S6
   * - unsent
     - 1
     - invalidation not sent yet
   * - hold
     - ``RSP_CREDITS``
     - responses in flight that must be accepted before the invalidation
   * - newer
     - ``RECALL_ENTRIES - 1``
     - the other entries that were taken before this one

An entry is taken at the end of S5 and loaded from S6 at the next edge.
While it is loaded, it counts as busy and not free, the newest of all
entries, and the request behind compares with the victim of S6. The line and sharer fields sit behind a
clock gate per entry and load only then. An entry is free when ``due`` and
``waiting`` are both zero and it is not being loaded.

Acknowledgments
~~~~~~~~~~~~~~~

The acknowledgment register feeds a 32-bit compare against the entries
with acknowledgments due. The one-hot match is registered, and ``due`` is
decremented at the next edge, so a recall retires two edges after its last
acknowledgment enters the slice register. An entry whose last
acknowledgment is being counted does not match, so a duplicate finds no
entry. An acknowledgment that matches nothing pulses ``err_ack`` and is
dropped.

Invalidations
~~~~~~~~~~~~~

An entry sends its invalidation when a spine credit is free
(``INV_CREDITS`` after reset) and its hold is empty. Loaded entries go
first, the oldest first by the allocation order (``newer``), chosen one cycle
ahead. The entry that S6 loads goes in the same cycle, from the S6 victim,
only when no loaded entry is ready, so its invalidation register is loaded
one edge after the allocation when nothing is in the way. A steady stream
of misses that reuses the same entries therefore never holds an older
invalidation back.

Response before invalidation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dir_response_tracker`` keeps the line address of every response that has
left the response register and has not been returned by ``rsp_credit``, in
a ring of ``RSP_CREDITS`` places. Responses leave the top port in order, so
each credit frees the oldest place. In the cycle after an allocation (S6 of
the allocating request), the victim line is compared with every place and
with the response that leaves the slice in that cycle, and the places that
match, except one being freed in that cycle, become the entry's hold. Every
credit clears its place in every hold. The response of the request just
ahead of the allocating one leaves in that cycle and is counted, older ones
are already in the ring, and later requests to the line wait on the recall.
With no response to the line in flight, the hold is empty and the
invalidation is not delayed.

Replay queue
------------

The queue holds ``REPLAY_ENTRIES`` requests (the smaller of 8 and
``RECALL_ENTRIES - 1``) with the number of the entry each waits on. Slots
are kept in arrival order and close up when a request leaves. A slot is
ready when its entry has no acknowledgments due, and the oldest ready slot
issues first, ahead of new requests. A request whose line has a request
waiting, in the queue or replayed and short of S6, matches that entry too,
so it waits. Requests of one line can pass S5 out of arrival order, because
a retried request goes ahead of a replay, but the rule of the oldest entry
above puts a younger request on the same entry as the older one or an
older entry. Slots of a line on one entry keep their order, and a request
on an older entry replays and moves behind the requests of the newer one,
so requests to one line are answered in arrival order.

Places are reserved at issue, so a diverted request always finds one.
Because requests holding a place are at most ``REPLAY_ENTRIES``, at most
that many recall entries have waiting requests. The others retire from
acknowledgments alone, which is why ``REPLAY_ENTRIES`` must stay below
``RECALL_ENTRIES``: a miss held in S5 always gets an entry in the end.

ECC
---

S4 decodes the eight codewords with ``dir_ecc_decode``. The findings count
only for ways that were not replaced by newer entries in S4 or S5. A
corrected entry is used as corrected and written back with its pair. An
uncorrectable entry is treated as invalid, written back as invalid, and sets
status bit 1 of the response. A request that is diverted reports nothing, since it reads the
set again when it is replayed.

Each corrected entry gives one ``err_corrected`` pulse (a saturating count
of 63 pending pulses). Each uncorrectable entry gives one
``err_uncorrectable`` pulse with ``err_log`` = {set, way}, from a queue of
four findings. A request writes at most one pair, so an entry to correct in
another pair than the one a request updates is written back by a later
request to the set.

An injection setting (``cfg_valid``) applies when its slice field is the
slice's own or its flips field is zero. The next write of S7 takes the
armed setting into its queue place, and the chosen codeword bits of the way
that the write updates are flipped as the write pops.

SRAM walk
---------

After ``rst_n`` every row of the eight macros is written with zero
codewords, which decode as invalid entries, one row per cycle for 256
cycles, through the macro registers. ``init_done`` rises as the last row
enters the macro registers, so the first read reaches the macros one edge
after the last walk write.

Reset
-----

``rst_n`` comes from the spine late in the cycle, so the slice registers it
at the pin and then copies it once for each unit (slice registers, macro
registers, input queue, replay queue, lookup pipeline, forwarding table,
recall buffer). Every register of the slice resets from one of these copies
and leaves reset at the same edge, two edges after ``rst_n`` rises. The
spine counts a slice as done with its walk only after it has seen
``init_done`` low since the core reset, so the later fall of ``init_done``
does no harm.

Clock gates
-----------

Every ``dir_clock_gate`` has its test enable on ``scan_en`` and its enable
forced high during reset, so gated registers see the synchronous reset.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Enable
   * - read register
     - 1
     - S3 moves to S4
   * - S5 entries
     - 1
     - S4 moves to S5, or S5 holds
   * - S6 entries
     - 1
     - S5 moves to S6
   * - input queue places
     - ``REQ_CREDITS - 1``
     - write of the place
   * - replay queue slots
     - ``REPLAY_ENTRIES``
     - insertion or close-up
   * - recall entry line and sharers
     - ``RECALL_ENTRIES``
     - load from S6
   * - forwarding table set and pair
     - ``FORWARD_ENTRIES``
     - S7 may write the entry's pair
   * - forwarding table data
     - ``FORWARD_ENTRIES``
     - the entry's set and pair loaded at the last edge
   * - response tracker places
     - ``RSP_CREDITS``
     - response leaves

Scan chains are stitched after synthesis, and ``scan_out`` is tied low in
the RTL.

Size and depth
--------------

The flow's own synthesis of the slice with ``RECALL_ENTRIES = 8``
(``make slice-place``, RTL of commit 5c35bf8) gives the counts below.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - cells after synthesis
     - 52,947
   * - flip-flops
     - 7,397
   * - clock gates
     - 55
   * - standard-cell area with scan flip-flops and the 7.5% repair
       allowance, as the floorplan measures it
     - 7,707 um2

The largest registers are the forwarding table (2,012 bits with its check
bits and bookkeeping), the macro registers (1,104), the recall entries (744
with their allocation order), the read register (512), the replay queue
(462), the S5 and S6 entries (440 each) and the response tracker (396). The
scan chains hold 1,000 flip-flops each at most, so the slice's eight chains
leave room for about 50 more.

The reserved bits of an entry are written as zero and cleared when an entry
is read, so no register after S4 keeps them. The tie-break of the victim
selection compares the pointer with each pair of ways rather than indexing a
constant table, which synthesis would otherwise turn into a registered table.

The stages are arranged so that none of them waits for the deep logic of
another:

* every macro input comes from a register at its channel, and the table
  keeps check bits, so the write data pass only a table select and the
  injection flip before the macro register;
* ``rst_n`` is registered at the pin and copied for each unit;
* the recall match and allocation of S5 start from compares made in S4 (the
  32-bit recall compares and the line compares with the requests ahead),
  and the victim's data, the target pair and the recall entry load wait for
  S6;
* S7 runs the sharer update on both candidate pairs, and the table entries
  load under an early enable.
