Slice microarchitecture
=======================

A slice (``dir_slice``) holds 4,096 directory entries, 8 ways by 512 sets, in
eight ``fakeram_256x128`` macros behind ``dir_sram``. Set bit 0 selects the
even or odd bank of four macros, and macro (bank ``b``, pair ``k``) holds ways
``2k`` (low half of the word) and ``2k+1`` (high half) of the sets of bank
``b`` at row ``set[8:1]``. Requests flow through a six-stage lookup pipeline,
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
     - port registers, SRAM walk, macro ports, injection setting, error pulses
   * - ``dir_input_queue``
     - input register and input queue (S0)
   * - ``dir_lookup``
     - issue (S1), read register (S2), ECC (S3), compare and allocation (S4),
       sharer update and response register (S5)
   * - ``dir_forward_table``
     - forwarding table, newest-update register, write queues, write port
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
     - S2 register, spare register
     - issue choice, reservations, bank check, SRAM address and enable
   * - S2
     - read register (512 bits)
     - SRAM read, even or odd bank in each pair
   * - S3
     - S4 register (8 entries)
     - ECC check and correction of 8 ways, forwarding table lookup, line
       compare against the recall entries
   * - S4
     - S5 register
     - newest-update merge, tag compare, recall match, victim selection,
       recall allocation, stall
   * - S5
     - response register
     - sharer update, table write and write queue entry, replay insertion

A request in the input register at edge ``e`` reaches the response register
at edge ``e + 5`` when nothing holds it. A replayed request issues in the
cycle after its recall retires, so its response register is loaded five
edges after the retirement.

Issue
~~~~~

In S1 the oldest ready request of the replay queue goes first, then the
head of the input queue. A request issues only when all of the following
hold:

* the SRAM walk has ended, and S4 did not stall in the last cycle;
* S2 does not need a re-read and the spare register is empty;
* a response credit is free (``RSP_CREDITS`` are reserved at issue and
  returned by ``rsp_credit`` or when the request is diverted in S4);
* for a new request, fewer than ``REPLAY_ENTRIES`` replay places are
  reserved (a new request reserves one at issue and gives it back when it
  leaves S4 without being diverted, and a replayed request keeps its own);
* its bank's write queue is not full, counting the write that S5 may add
  in the same cycle.

The issue does not wait for the stall of S4 in the same cycle, which would
put the deepest S4 logic in front of the macro pins. A request issued into
a held S2 goes to a one-entry spare register, and the registered stall
stops the next issue. The macro's output changes with the next access to
its bank, so a request held in S2 for a cycle reads its set again in the
next cycle (a re-read), which has priority over a new issue. A request
moved from the spare register into S2 is re-read in the same way.

Forwarding
~~~~~~~~~~

Updates are written back later than younger requests read the SRAM. Every
update of S5 enters the forwarding table with both entries of its pair
(set, pair). An update of a (set, pair) already in the table replaces its
data in place, so the table holds at most one, newest, copy of each pair.

.. list-table::
   :header-rows: 1

   * - Consumer
     - Source of the newest entries
   * - S3 of the request
     - table lookup by set, replaces the decoded pairs it finds
   * - S4, update made at the last edge
     - newest-update register, selected by a flag computed one cycle ahead
   * - S4, request one ahead (in S5)
     - tag, state, format, count and first pointer of its allocated way or
       read-own hit, selected by a flag computed one cycle ahead
   * - S5, update made at the last edge
     - newest-update register, selected by a flag computed one cycle ahead

While S4 stalls, its register takes the merged entries every cycle, so each
update is applied exactly once. The request one ahead may change the count
or the state of a way in ways that are known only at the end of its S5 (a
read-shared or drop hit). A request of the same set that is allocating, or
a request of the same line behind a drop, then waits one cycle in S4 and
takes the finished entry from the newest-update register. This wait is the
only hold besides the full recall buffer. It cannot occur in a stream of
read-shared requests to one line or in back-to-back misses of one set.

Table lifetime
^^^^^^^^^^^^^^

An entry is kept until its newest write has landed in the SRAM and no
request that read its set before that write is still short of its lookup
in S3. Each entry has a count of queued writes and two reader bits, one for
the request in S2 and one for the request in the read register. When a
write lands, the bits are set for those of the two that read the same set
at an earlier edge, and the bits move with the pipeline and clear when the
request leaves S3. Requests in S4 and S5 no longer read the table: their
copies are brought up to date by the newest-update register as above.

Table size
^^^^^^^^^^

Every live entry either has a write queued or waits for a reader in S2 or
S3. Entries with a write queued are at most ``2 x WRITE_QUEUE_DEPTH = 8``,
because an entry owns at least one queue place. An entry that waits only
for readers had its write land after the read of the oldest reader, so it
was either queued at that read (counted in the 8) or made later by one of
the at most three requests that were ahead of that reader in S3 to S5.
Hence ``FORWARD_ENTRIES = 2 x WRITE_QUEUE_DEPTH + 3 = 11``, and an assertion
checks that a new update always finds its entry or a free one.

Write queues
~~~~~~~~~~~~

Each bank has a queue of ``WRITE_QUEUE_DEPTH = 4`` writes. A queue place
holds the table entry number and the injection setting, and the write data
are read from the table and encoded when the write goes to the SRAM, so an
older write of a replaced entry stores the newest pair. A queue writes in
every cycle in which its bank is not read. A read waits at issue only when
its queue is full, counting the write that S5 may add (``may write`` of the
S5 register), so a write never finds its queue full.

S4
--

The tag compare uses the merged entries. A way is valid when its state is
not invalid and it was not found uncorrectable. Victim selection
(``dir_victim_select``) takes the lowest invalid way, else the way with the
fewest sharers (the stored count, times four in coarse format) and ties
from the rotating way pointer, which advances at every eviction.

The recall match compares the request's line with every recall entry that
has acknowledgments due or requests waiting. The 32-bit compare is made in
S3 and registered. In S4 the entry allocated at the last edge is compared
again from the registered line of that allocation, because it may have been
reused in the same cycle. A replayed request skips the entry it waited on.
A match diverts the request to the replay queue, counts it as waiting on
the lowest matching entry, and gives back its response credit.

A read-shared or read-own that misses and finds no invalid way needs a
victim. It allocates the lowest free recall entry, counting an entry whose
last acknowledgment is counted in the same cycle. With no such entry, S4
stalls and holds S1 to S3. This and the one-cycle wait above are the only
stalls.

A request writes at most one pair: the pair of its hit or allocated way,
else the lowest pair with a corrected or dropped entry.

S5
--

S5 takes the newest copy of its pair, runs ``dir_sharer_update`` on the
target way and writes the pair when the update changes it or when the pair
holds an entry to correct or drop. The write enters the forwarding table,
the newest-update register and the bank's write queue, and consumes an
armed injection. A diverted request enters the replay queue.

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
     - requests waiting on the entry, including replayed ones short of S4
   * - unsent
     - 1
     - invalidation not sent yet
   * - hold
     - ``RSP_CREDITS``
     - responses in flight that must be accepted before the invalidation

The line and sharer fields sit behind a clock gate per entry and load only
at allocation. An entry is free when ``due`` and ``waiting`` are both zero.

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
(``INV_CREDITS`` after reset) and its hold is empty. Entries allocated
before the last edge go first, lowest number first. The entry allocated at
the last edge goes in the next cycle when no older one is ready, so its
invalidation register is loaded one edge after the allocation when nothing
is in the way.

Response before invalidation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dir_response_tracker`` keeps the line address of every response that has
left the response register and has not been returned by ``rsp_credit``, in
a ring of ``RSP_CREDITS`` places. Responses leave the top port in order, so
each credit frees the oldest place. In the cycle after an allocation, the
victim line is compared with every place, and the places that match,
except one being freed in that cycle, become the entry's hold. Every credit
clears its place in every hold. The response of the request just ahead of
the allocating one is already in the ring by then, and later requests to
the line wait on the recall. With no response to the line in flight, the
hold is empty and the invalidation is not delayed.

Replay queue
------------

The queue holds ``REPLAY_ENTRIES`` requests (the smaller of 8 and
``RECALL_ENTRIES - 1``) with the number of the entry each waits on. Slots
are kept in arrival order and close up when a request leaves. A slot is
ready when its entry has no acknowledgments due, and the oldest ready slot
issues first, ahead of new requests. A request whose line has a request
waiting matches that entry too, so requests to one line pass S4 in arrival
order.

Places are reserved at issue, so a diverted request always finds one.
Because requests holding a place are at most ``REPLAY_ENTRIES``, at most
that many recall entries have waiting requests. The others retire from
acknowledgments alone, which is why ``REPLAY_ENTRIES`` must stay below
``RECALL_ENTRIES``: a miss stalled in S4 always gets an entry in the end.

ECC
---

S3 decodes the eight codewords with ``dir_ecc_decode``. The findings count
only for ways that were not replaced by newer entries. A corrected entry is
used as corrected and written back with its pair. An uncorrectable entry is
treated as invalid, written back as invalid, and sets status bit 1 of the
response. A request that is diverted reports nothing, since it reads the
set again when it is replayed.

Each corrected entry gives one ``err_corrected`` pulse (a saturating count
of 63 pending pulses). Each uncorrectable entry gives one
``err_uncorrectable`` pulse with ``err_log`` = {set, way}, from a queue of
four findings. A request writes at most one pair, so an entry to correct in
another pair than the one a request updates is written back by a later
request to the set.

An injection setting (``cfg_valid``) applies when its slice field is the
slice's own or its flips field is zero. The next write of S5 takes the
armed setting into its queue place, and the chosen codeword bits of the way
that the write updates are flipped as the write goes to the SRAM.

SRAM walk
---------

After ``rst_n`` every row of the eight macros is written with zero
codewords, which decode as invalid entries, one row per cycle for 256
cycles. ``init_done`` rises after the last row, and no request issues before
it.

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
     - S2 moves to S3
   * - S4 entries
     - 1
     - S3 moves to S4, or S4 stalls
   * - input queue places
     - ``REQ_CREDITS - 1``
     - write of the place
   * - replay queue slots
     - ``REPLAY_ENTRIES``
     - insertion or close-up
   * - recall entry line and sharers
     - ``RECALL_ENTRIES``
     - allocation
   * - forwarding table data
     - ``FORWARD_ENTRIES``
     - update of the entry
   * - response tracker places
     - ``RSP_CREDITS``
     - response leaves

Scan chains are stitched after synthesis, and ``scan_out`` is tied low in
the RTL.

Size and depth
--------------

A generic Yosys synthesis of the slice with ``RECALL_ENTRIES = 16`` gives
the counts below (macros and clock gates as black boxes). The ASAP7 figures
come from a plain ABC mapping to RVT cells without buffering, so they are
estimates for the flow's own synthesis.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - flip-flops
     - 6,400
   * - clock gates
     - 54
   * - generic cells (``synth``)
     - 49,451
   * - ASAP7 cells after mapping
     - 34,440
   * - ASAP7 cell area without macros
     - 5,478 um2

The largest registers are the forwarding table (1,441 bits), the recall
entries (1,392), the replay queue (528), the read register (512), the S4
entries (456) and the response tracker (396).

The deepest paths of the mapping, counted in cells between registers, are:

.. list-table::
   :header-rows: 1

   * - Path
     - Cells
   * - S4 merge, tag compare, stall, recall allocation and waiting counts
     - 17 to 18
   * - S4 victim selection to the S5 pair and the recall entry fields
     - 17
   * - S5 sharer update to the forwarding table and write queue
     - 17
   * - S1 issue to the write port, the table bookkeeping and the replay queue
     - 17
   * - recall hold compare to the invalidation register
     - 17

These paths exceed the 12 to 15 levels that fit the 1.0 ns period at SS
with margin. If they do not close at placement, S4 is split, which adds one
cycle to every latency of the interface specification.
