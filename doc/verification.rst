Sifaka-DIR verification
=======================

The top-level testbench ``sifaka_dir_tb`` drives ``sifaka_dir`` only through
its ports and checks every transfer against a reference model written from
the interface specification. The design stands once, as ``dut``, with its
parameters as built. The testbench reads ``RECALL_ENTRIES`` from the RTL
package and nothing else from the RTL.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/dir_bench_pkg.sv``
     - field layouts, register addresses, the specification's latency table,
       the slice hash, the edge counter, ``fail`` and a seeded random
       generator of its own
   * - ``tb/dir_model_pkg.sv``
     - class ``dir_slice_model``, the directory of one slice
   * - ``tb/dir_scoreboard_pkg.sv``
     - class ``dir_scoreboard``, which matches requests, responses,
       invalidations and acknowledgments and keeps the expected register
       values
   * - ``tb/dir_request_driver.sv``
     - request port: a queue of requests, each with its idle gap
   * - ``tb/dir_response_monitor.sv``
     - response port: ``rsp_ready`` patterns and the response checks
   * - ``tb/dir_agent_model.sv``
     - the caching agents: invalidation receiver with eight credits, credit
       return, one acknowledgment per agent of each mask after a set delay
   * - ``tb/dir_apb_driver.sv``
     - APB requester
   * - ``tb/dir_reset_monitor.sv``
     - ready and valid outputs around ``rst_n`` and the SRAM walk, the edge
       at which each end of the spine enters reset, and the times at which
       core port outputs change
   * - ``tb/sifaka_dir_tb.sv``
     - clocks, resets, the design and the tests

``clk`` has the period given by ``+period_ns`` and ``pclk`` runs at 10 ns,
offset from ``clk``. Port monitors sample at the rising edge of ``clk`` and
drive with non-blocking assignments. The top inverts the core inputs
(``req_valid``, ``req_data``, ``rsp_ready``, ``inv_credit``, ``ack_valid`` and
``ack_data``) for the second quarter of every low phase of ``clk`` and
restores them before the edge, so that the design samples what the bench
drove while an output that follows an input through logic changes between
edges. Resets change at a falling edge, and the
APB requester changes its outputs at the falling edge of ``pclk`` and samples
a quarter period before the rising edge, because a task resumed at a rising
edge can race the design's registers in Verilator. Every run uses its own
xorshift generator seeded by ``+seed``, so a run repeats on any simulator.

Reference model
---------------

The model has no notion of time. One ``dir_slice_model`` per slice holds 512
sets of eight ways (valid, line, state, pointer or coarse format, sharers),
the rotating way pointer and any pending injected flips. ``apply`` takes one
request and returns the prior state and agent mask, the status, the written
way and the victim with its agent mask. It follows the specification's
opcode table, the pointer and coarse formats, allocation (lowest invalid
way, then fewest sharers with ties from the rotating pointer) and error
injection (a flip lands on the next write of the slice; a read of the set
corrects a single flip and drops a double one before the request takes
effect).

The scoreboard applies a request when its response is accepted at the port.
Each slice answers its requests in the order in which they take effect, and
the spine keeps that order per slice, so the sequence of one slice's
responses at the port is the order of its directory. Tags are unique within
a run, so a response finds its request by tag.

Directed tests read the placement of lines from the model once the block is
idle, and predict a victim from a copy of a slice's model, so that a request
can follow right behind the miss that evicts its line. Scenarios that depend
on one slice's logic run in all eight slices, either side by side with the
requests of the slices interleaved, or with each slice's requests back to
back where they must meet in the pipeline.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - tag known, opcode, status, prior state and mask of every response,
       reserved bits zero
     - scoreboard
   * - requests to one line answered in acceptance order
     - scoreboard
   * - a request that takes effect after an eviction of its line becomes
       valid at least two edges after the last acknowledgment of that recall
     - scoreboard
   * - every eviction has exactly one invalidation with the predicted line
       and mask, carrying the line's slice and an entry below
       ``RECALL_ENTRIES`` that has no acknowledgments due
     - scoreboard (matched in either order, since the invalidation can leave
       before the evicting response)
   * - an invalidation leaves after every earlier response to its line has
       been accepted
     - scoreboard
   * - the invalidations of one slice leave in the order in which their
       recalls were allocated, where no victim has a response in flight
     - scoreboard, in ``order_stream`` of the ``recall`` run
   * - no invalidation sent without a credit, never more than eight
       outstanding
     - agent model
   * - response data held while ``rsp_valid`` waits for ``rsp_ready``
     - response monitor
   * - with responses of several slices queued, no slice sends a second
       response before every other slice with one queued has sent one
     - ``backpressure`` run
   * - requests that the interface specification says never wait keep the
       table's latency
     - ``latency`` run
   * - outputs low at every edge at which the core reset is in effect
       (edges ``A + RESET_EDGES`` to ``R + RESET_EDGES``, below), nothing
       valid during the walk, ``req_ready`` and ``ack_ready`` rising together
       just after an edge from ``R + 256`` to ``R + 272``, ``ack_ready`` high from then on
     - reset monitor
   * - both ends of the spine enter reset at the same edge: ``ack_ready``
       never low while ``req_ready``, ``rsp_valid`` or ``inv_valid`` is high,
       and a response held for ``rsp_ready`` never withdrawn while
       ``ack_ready`` is high
     - reset monitor
   * - ``req_ready``, ``ack_ready``, ``rsp_valid``, ``rsp_data``,
       ``inv_valid`` and ``inv_data`` change only at a rising edge of ``clk``
       (reported at the end of the run)
     - reset monitor
   * - a transfer at any edge from the first low sample of ``rst_n`` until
       the core reset has ended is void at every port
     - request driver, response monitor, agent model
   * - a request held for want of room lets exactly one request in behind
       it, which waits unanswered, and the link then stops
     - ``recall`` run
   * - a request to a far slice that follows idle cycles is answered
       exactly once, with the table's latency
     - ``latency`` run
   * - a slice held at the response port takes as many requests after a
       short reset as before it, so no request credit from before a reset
       is counted after it
     - ``core_reset`` run
   * - error counters, ``ECC_LOG`` and ``STATUS`` against the expected values
     - tests, through APB
   * - every request answered, every recall retired, every credit returned
       at the end
     - scoreboard and agent model

A failure prints ``BENCH FAIL`` with the cycle, raises ``$error`` and ends
the run. A run that passes ends with ``BENCH PASS``. A watchdog ends a run
after 100,000 cycles (``+cycles=N`` changes it), and every wait in the tests
has its own bound.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=smoke``
     - ID, also after a write to it, INJECT with unused bits, ``pslverr``
       for unmapped addresses and writes of ID and of read-only core registers, every
       opcode and no-ops (undefined opcodes and reserved bits) in every
       slice, one eviction per slice with waiting requests
   * - ``+test=latency``
     - one request at a time in each slice: request latency, invalidation
       against the evicting response, last acknowledgment to a waiting
       response; in each slice, a drop and four queries behind a request
       waiting on a recall, and three read-shared misses back to back in a
       full set; ``far_singles``: five rounds of one read-shared miss to
       each of slices 4 to 7, the rounds after one to five idle cycles, each
       answered once with a latency of 12 and nothing more in the 40 idle
       cycles after the last; prints ``FIGURE req_latency_cycles`` and
       ``FIGURE ack_latency_cycles``, then fails on any value that differs
       from the specification's table
   * - ``+test=workload``
     - eight single-sharer lines in every set used, then the hit phase
       (read-own and query on consecutive lines, one offered per cycle,
       ``FIGURE req_per_kcycle`` over 1,000 cycles from 100 cycles after the
       first acceptance), then a sustained eviction stream: read-shared
       misses into those full sets, the eight slices in turn, one offered in
       every cycle, so that every recall buffer stays full, with each credit
       returned 3 edges after its invalidation. The requirement's agent
       round trip of 128 cycles is read as a recall's life from allocation
       to retirement (interface specification, Latency and throughput), so
       the agents acknowledge 119 cycles after the edge that transfers an
       invalidation of slices 0 to 3 and 121 cycles after one of slices 4
       to 7. ``FIGURE evict_per_kcycle`` is the number of invalidations per
       1,000 cycles over the 4,000 cycles that start 1,500 cycles after the
       first acceptance. The stream then goes on with a port-to-port delay
       of 128 cycles in every slice, and ``evict_per_kcycle_at_128``, for
       information, counts the 4,000 cycles that start 500 cycles after the
       change. The bench judges neither figure.
   * - ``+test=same_set``
     - misses and updates to one set back to back; 64 agents reading one line
       back to back (at least one request every two cycles); 32 queries to
       one set accepted in 32 cycles; R4; review cases 1 and 2; then in every
       slice: a read-shared or drop hit with a request of its set one or two
       places behind (a miss into the other way of the hit's pair, a miss
       whose victim depends on the hit's new count, the same line after a
       drop), 40 mixed updates to one even and to one odd set, runs of
       misses that keep one or both banks' write queues full, the two sets
       of one SRAM row updated two places apart while reads hold back the
       first write (also in empty rows, where both updates fall in the same
       way pair), and three sequences of misses and queries that hold seven
       updates in the forwarding table at once, with every line read back
   * - ``+test=recall``
     - in every slice in turn: R3 (a miss waits on a full recall buffer and
       holds the slice), R1 and review case 3 (every evicted line requested
       again, more requests to recalled lines than replay places, the first
       recall retiring alone), R2 (four waiters on one line released
       together), R7 (a duplicate acknowledgment right after the last one,
       with a waiter); then in all slices at once a query right behind a
       miss, to the line that the miss evicts, with the miss taking recall
       entry 0 to 7 in turn, and the line asked again after its recall
       retired; in every slice, 24 evicting misses each followed by two
       requests to the line it evicts, which keeps the replay queue full
       while recalls retire; an acknowledgment of a line never recalled,
       counted in ``ACK_ERRORS``; in slices 0 and 7, ``held_link``: with the
       slice held by a miss behind a full recall buffer, 40 pairs of
       queries (the held slice, another slice) offered back to back, after
       which the last request accepted must be for another slice and wait
       unanswered, every earlier one for another slice must be answered,
       and the link must stay stopped for 200 cycles; ``order_stream``:
       eight full sets of slice 0 take a read-shared miss offered in every
       cycle for 2,000 cycles, each invalidation acknowledged 10 edges and
       its credit returned 2 edges after the edge that transfers it, so
       recall entries are reused while later recalls wait to send; the
       slice's invalidations must leave in the order in which their recalls
       were allocated, none may stay unsent 500 cycles after its eviction,
       and a query offered 300 cycles in, right behind the miss that evicts
       its line, must wait on that recall and be answered after its last
       acknowledgment
   * - ``+test=coarse``
     - pointer to coarse conversion, read-shared by all 64 agents, read-own
       and drop on coarse entries, three recalls of 64 agents in flight,
       victim choice across formats; in every slice, eight converted entries
       per set (every single repeated group among the five sharers, and
       other patterns) evicted one by one, so that the victim order shows
       each count; two ways tied at the fewest sharers, for every pair of
       ways at every value of the rotating pointer
   * - ``+test=ecc``
     - single flips (corrected once, then written back), double flips found
       by the own line and by another line of the set (status bit 1,
       ``ECC_LOG``), a dropped way taking a miss without an eviction,
       disarming, injection in another slice; a single and a double flip in
       every slice, at sets and ways chosen so that every bit of
       ``ECC_LOG`` is seen set and clear, and both in pair 0 of set 0; each
       of the 64 codeword positions of way 6 flipped once and corrected, in
       an entry whose every data bit shows in the response (below); in
       slices 2 and 5, an error in pair 0 found by a request that updates
       pair 1 or by a query of pair 1 must be written back (a second single
       flip of the same entry is counted once, a dropped entry is not found
       again); in every slice, a flip in pair 0 found by a read-shared of
       pair 1 with twelve queries (even bank) or twelve misses (odd bank) to
       other sets of its bank right behind it, so that the repair waits
       while the bank is read or writes from its queue, and the next read
       of the set must find the entry clean; in every slice, a query of way
       0 whose write-back of its own pair corrects a single flip in way 1
       while a double flip is armed must leave the injection armed
       (``STATUS`` 3), after which a query of way 5 finds nothing wrong and
       way 0 keeps its line and sharer
   * - ``+test=core_reset``
     - R5, R6 and review case 4: ``rst_n`` alone with recalls live,
       invalidations held at zero credits, waiters, responses held and the
       input stopped; ``pslverr`` for core accesses during the reset and the
       walk; a request and an acknowledgment offered across the walk and
       accepted in its first cycle; nothing stale after the reset; counters
       cleared and INJECT reloaded; a fresh recall of a line recalled before
       the reset; exactly eight invalidations with credits held; a read whose
       crossing started before a second reset returns the reset value;
       resets of one to three cycles while every slice evicts and sends
       invalidations and a stream of evicting misses to slices 4 to 7 stays
       offered until the core reset takes effect, and a reset in the middle
       of the walk; two more
       resets, each followed by 25 back-to-back misses to new sets of each
       bank in every slice and a read-back; ``reset_in_flight`` twice:
       ``rst_n`` falls in a cycle in which ``req_ready``, ``ack_ready``,
       ``rsp_valid`` and ``inv_valid`` are all high with a request and an
       acknowledgment offered, first with ``rsp_ready`` high and then with
       the response held for two cycles, which the reset must withdraw, and
       rises with a request and an acknowledgment offered, which must be
       accepted in the first cycle after the walk; ``credit_pulses``: the
       requests that each slice takes with ``rsp_ready`` held low before
       the link stops, counted in every slice and again in slices 4 to 7 or
       0 to 3 after each of four resets (one, one, two and three cycles)
       that fall while those slices work off full input queues
   * - ``+test=apb_reset``
     - ``presetn`` alone, five times in mid-traffic: no access completes
       during it, and the first access after it has its setup phase sampled
       at the third or the fourth ``pclk`` edge after ``presetn`` rises (the
       first or the second cycle after the APB side leaves reset). At each
       of the two edges a read of ``ACK_ERRORS`` follows one reset and a
       write of ``INJECT`` the next, and a read of ``ID`` follows the last.
       Every such access must complete without ``pslverr``, the reads
       return the kept count and the identifier, and the write arms its
       injection (``STATUS`` 3). After each reset ``INJECT`` reads zero and
       the armed injection is dropped, the core's counters are kept, and
       traffic runs on
   * - ``+test=backpressure``
     - four queries per slice held at the response port and released
       (``merge_rounds``), then random traffic with long low stretches of
       ``rsp_ready``, credits held at zero for stretches (all eight in
       use), random credit and acknowledgment delays, three surplus
       credits in ``CREDIT_ERRORS``
   * - ``+test=single_slice``
     - review case 5: one query per cycle to 64 lines of slice 7 must be
       accepted 1,000 times in 1,000 cycles; in every slice, 32 misses in
       pairs to one set, the sets alternating between the banks, must be
       accepted in 32 cycles
   * - ``+test=random +seed=1``
     - random mix of every opcode and no-op on hot sets and scattered lines,
       with random response, credit and acknowledgment backpressure; then
       20,000 requests on 24 lines of one set of slice 1, mostly read-shared,
       with recalls of 5 to 30 cycles and the same backpressure, so that lines
       are recalled again while requests still wait on their last recall.
       It fails on any response out of line order, and when fewer than 200
       such recalls occur. The second part also runs alone as
       ``+test=line_order``, since the bench holds twelve runs.

Two more runs are not in the design's list of twelve:

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=line_order``
     - the second part of ``+test=random`` alone
   * - ``+test=allocation_wait``
     - in every slice, a read-shared miss in a full set one place and two
       places behind a read-shared hit of another line of the set, with the
       recall buffer empty. It fails when the miss does not keep the
       table's latency while a recall entry is free. The interface
       specification still allows this wait, which departs from the
       requirement that allocation stalls only behind a full recall buffer,
       so the run fails on this build and stays out of the list until the
       proposed hold rule of the slice microarchitecture is built.

The review findings R8 (channel width) and R9 (S4 timing) are physical and
have no bench run.

Reset edges
~~~~~~~~~~~

``rst_n`` is first sampled low at edge ``A`` and sampled high again from
edge ``R`` on. The bench takes the core reset to be in effect at edges
``A + RESET_EDGES`` to ``R + RESET_EDGES``, where ``RESET_EDGES`` in
``tb/dir_bench_pkg.sv`` is the number of edges that the interface
specification gives between the first low sample and the core reset. It is
4, the interface specification's rule: the core reset is in effect at
``A + 4`` to ``R + 3``, and the four ready and valid outputs, each the AND
of a register and a register of the core reset, are still low at ``R + 4``.
A reset rule with more or fewer registers between the synchronizer and the
pins changes this constant and nothing else. The top shifts the samples of ``rst_n`` at every edge, and
the monitors read them from the package.

The reset monitor judges both edges of every reset. On assertion it allows
a high output at the edges before ``A + RESET_EDGES``, where a transfer is
void at every port of the bench, and requires all four outputs low from
that edge. On release it requires them low until ``R + RESET_EDGES`` and
through the walk. After a pulse of one to three cycles ``rst_n`` is high
again at some of the edges before ``A + RESET_EDGES``, where the outputs
still run as before the reset, so the walk is judged only from the first
edge at which no transfer is void. Before ``reset_in_flight`` the ``core_reset`` run met the
assertion edge with ``req_ready`` low (the input was stopped) and
``inv_valid`` low (the credits were held) in its main reset, and only by
chance in the short resets, so the sequence now chooses the cycle.

The edge at which each end of the spine enters reset is judged from two
outputs that nothing but the core reset can lower. ``ack_ready`` stays high
after the walk until the reset acts at the north end, and a response held
for ``rsp_ready`` is withdrawn only when the reset acts at the south end. A
low ``ack_ready`` beside a high ``req_ready``, ``rsp_valid`` or ``inv_valid``
therefore shows the north end in reset first, and a held response that
disappears while ``ack_ready`` is high shows the south end in reset first.
The second ``reset_in_flight`` holds a response for two cycles before
``rst_n`` falls and fails if the reset did not withdraw it, so that both
witnesses meet every reset edge of that run. Both judge the order of the
ends in the RTL. A difference of one edge that comes only from the arrival
of ``rst_n`` at different synchronizers is a matter of wire delay, which a
zero-delay simulation cannot show. No timed simulation of the routed top has
been run for it.

The registered-output check records every change of the six core outputs
at a time other than a rising edge of ``clk``. ``rst_n`` moves at a falling
edge and the core inputs are inverted in the low phase (section
Structure), so an output gated by ``rst_n`` or computed from an input shows
as a change between edges.

The bench reaches nothing inside ``dut``, so the request path is judged at
the ports. A far slice that loads a request again while the mid station's
input is idle answers it twice under one tag, which the scoreboard fails
(``far_singles``). A request credit that the spine counts in excess lets a
held slice take one request more than before the reset
(``credit_pulses``). The RTL's own assertions cover the same rules inside
the block: the slice's input queue asserts that the spine never sends more
than ``REQ_CREDITS`` requests ahead, the request fan-out asserts that no
credit counter exceeds its start value, the spine asserts that a far valid
is the one that the south end counted at the edge before
(``far_request_as_sent``), and the mid station asserts that a far valid
comes from the head's valid and credit states of the edge before, with that
edge's data (``far_valid_from_head``). Both leave out the first edge
after a reset, at which the south end may have sent a request that the
same reset cleared at the station.

Runs of the registered request input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of d2e1fab builds the registered request input and the reset rule
of the plan (Sifaka-DIR plan, sections Request input and Resets). Its bench
checks (``signoff run signoff/sifaka_dir.toml --only lock,design,bench``)
failed twice on the bench itself before all twelve runs passed. Both faults
came from edges that the bench still counted under the earlier two-edge
rule, and in both the RTL followed the interface specification. A
one-cycle pulse that meets a far request leaving the head at the reset
edge then showed a fault of the spine's assertion ``far_request_as_sent``,
fixed in 5c679ac without a change to the logic.

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Cause and fix
   * - 73034d6
     - ``test=core_reset`` fails: "response or invalidation during the SRAM
       walk (cycle 3763)", at the first pulse of one cycle in the short
       resets
     - The reset monitor took the edges after ``rst_n`` rose for the walk,
       also those before ``A + 4`` at which the outputs still run. It now
       judges the walk from the first edge at which no transfer is void
       (ebbad86).
   * - 67a760c
     - ``test=core_reset`` fails: "core reset test: the reset did not
       withdraw the held response (cycle 10499)", in the second
       ``reset_in_flight``
     - The sequence looked for the withdrawn response after edge
       ``A + 2``. The response falls just after ``A + 3`` and the monitor
       counts it at ``A + 4``, so the sequence now waits ``RESET_EDGES +
       2`` edges (f7d6759).
   * - f7d6759
     - bench 16 of 16, all twelve runs pass, ``req_latency_cycles`` 12,
       ``ack_latency_cycles`` 4, ``req_per_kcycle`` 1000,
       ``evict_per_kcycle`` 507
     - Every short pulse stopped the request driver first, so no run had
       the head send at the reset edge. A simulation of the spine alone
       (outside the repository) with a request to slice 4 offered in every
       cycle and one-cycle pulses failed ``far_request_as_sent`` at the
       first edge after the first pulse, while ``far_valid_from_head``
       held through six pulses.
   * - 603239c
     - bench 16 of 16
     - ``short_resets`` kept the eviction traffic offered until the core
       reset took effect, which did not reach the case either.
   * - 48875a5
     - ``test=core_reset`` fails: "request driver lost its offered request
       (cycle 3761)"
     - ``short_resets`` now offers a stream of queries to slices 4 to 7
       across each pulse, but emptied the driver while a request was
       offered, which the block then took. The sequence waits for
       ``req_valid`` to fall first (a977c16).
   * - a977c16
     - ``test=core_reset`` fails: "Assertion failed in
       sifaka_dir_tb.dut.u_spine.far_request_as_sent" at 3,774 ns, at the
       first one-cycle pulse
     - The south end sent a far request at the reset edge, which the plan
       allows, and the same reset cleared the mid station. The assertion
       compared that request with the cleared station. It now holds from
       the second edge after a reset (5c679ac, a fix of the assertion in
       the RTL, with no change to the logic).
   * - 5c679ac
     - bench 16 of 16, all twelve runs pass with the same four figures
     - The mutants check of this commit let all 25 survive (section
       Mutants), so ``short_resets`` now streams evicting misses to slices
       4 to 7 in place of the queries (cff994e).
   * - cff994e
     - bench 16 of 16, all twelve runs pass with the same four figures
     - none

The gate-level check was not run on this RTL. The top's netlist was
synthesized from 67a760c (the RTL of f7d6759) outside the build folder (``make top-synth``,
31 s), but the check stopped before building its bench ("corner SS: there
is no file build/dir_slice/views/dir_slice_SS.lib", and "there is no file
build/sifaka_dir/10_final.odb" for the final netlist), because neither the
slice's views nor the top's final database exist for this RTL.

The RTL of a883354, before the change, fails two of the twelve runs on
these checks and passes the other ten. Both failures are the checks' own
proof that they catch the behaviour that the plan removes.

.. list-table::
   :header-rows: 1

   * - Run
     - Message
     - Cause in the RTL
   * - ``core_reset``
     - "15 port output changes between rising edges of clk, the first
       req_ready 0 to 0, ack_ready 1 to 0, rsp_valid 1 to 0, inv_valid 0 to
       0, rsp_data kept, inv_data kept, 0.500 ns after edge 1260 with rst_n
       0; every port output must come from a register" (at the end of the
       run)
     - ``req_ready``, ``rsp_valid``, ``ack_ready`` and ``inv_valid`` are
       gated with the raw ``rst_n`` at their pins
   * - ``recall``
     - "held link: with slice 0 unable to take requests, the last of 13
       requests accepted before the link stopped is for slice 0, so none was
       accepted behind the held one; the interface specification accepts
       exactly one"
     - the request port register is the only place of the input, and
       ``ready_q`` is loaded from the hash and credit test of the request
       being accepted

The two witnesses of the reset edge, ``far_singles`` and ``credit_pulses``
pass on the RTL of a883354 as well. Each was seen to fail on a copy of the RTL outside the
repository with one change, built and run with Verilator as in section
Running one test (without C++ optimization), while the same run passes on the unchanged RTL. The
copies of the last two rows also leave out the spine's credit assertion
and the slice's input assertion, which otherwise fail first.

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Run
     - Result
   * - ``ack_ready`` and ``inv_valid`` from their registers alone, without
       the raw ``rst_n`` gate
     - ``test=core_reset``
     - "a response held for rsp_ready was withdrawn while ack_ready is high:
       the south end is in reset and the north end is not (cycle 1260)"
   * - ``req_ready`` and ``rsp_valid`` from their registers alone
     - ``test=core_reset``
     - "ack_ready low with req_ready 0 rsp_valid 1 inv_valid 0: the north end
       is in reset and the south end is not (cycle 1260)"
   * - ``req_ready`` also low while ``req_valid`` is high and ``req_data``
       is all ones
     - ``test=smoke``
     - "1350 port output changes between rising edges of clk, the first
       req_ready 1 to 0, ack_ready 1 to 1, rsp_valid 0 to 0, inv_valid 0 to
       0, rsp_data kept, inv_data kept, 0.630 ns after edge 289 with rst_n 1"
   * - the mid station's request valids load only while its request clock
       gate is open
     - ``test=latency``
     - "response with unknown tag 1 (cycle 469)", the first request of
       ``far_singles``
   * - request credits of slices 0 to 3 counted during the walk
     - ``test=core_reset``
     - "held intake of slice 2 after a 1-cycle reset: 25 requests, 24 before
       the resets; the spine counted a request credit from before the reset"
   * - request credits of slices 4 to 7 counted at the mid station during
       the walk
     - ``test=core_reset``
     - "held intake of slice 5 after a 1-cycle reset: 25 requests, 24 before
       the resets; the spine counted a request credit from before the reset"

The mid station's own assertion ``far_valid_from_head`` was shown the same
way with the sign-off command, ``--only design,bench`` on a copy of
67a760c (the RTL and assertion of f7d6759) outside the repository (folder
``/var/cache/sifaka-spineverif/s1_fault_out``). In the copy the station's
request valid and its four credit states load only while the request clock
gate is open, as before finding S1 of the review, and the spine's
``far_request_as_sent`` is removed so that it cannot fail first. All twelve
runs fail on the station's assertion, ``test=latency`` with "Assertion
failed in sifaka_dir_tb.dut.u_spine.u_mid.far_valid_from_head" at 459 ns,
at the first far request of ``far_singles``, and ``test=smoke`` at 1,063
ns. The design check of the copy failed only on three files that were not
copied (the interface document, the flow configuration and the functional
constraints). On the unchanged RTL the assertion holds in all twelve runs
(bench checks at f7d6759).

Correction of every codeword position
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``ecc`` run ends by flipping each of the 64 codeword positions of way 6
once (slice 6, set 0x1A6), one armed single flip at a time, and reading the
line after each flip. The entry holds agents 3, 12 and 48 in pointer format,
and agent 0 is added and dropped again as a fourth pointer around each flip.
Any two of these agent numbers differ in at least two bits, so a data bit
that the decoder leaves uncorrected changes the tag, state, format or mask
of the next response. The count bits (positions 33 to 37) are flipped while
the count is three, where each of them changes the mask. The two reserved
bits (positions 62 and 63) are cleared on every read, so their correction
shows only in ``ECC_CORRECTED``. Each request waits for the
response of the one before it, so that every read finds the flip in the SRAM
and not in the forwarding table.

Forwarding table occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~~

An update occupies a forwarding table entry while its write is queued or on
its way to the macro, and one cycle more when the request moving into S4
reads the same set as the write lands. A write queue never holds more than
three writes, because a read of a bank whose queue holds three waits in
every cycle in which S7 adds a write to that bank, and the two queues hold
at most four together, because a bank that is not read pops. The ``same_set``
run therefore builds its fullest table from sequences of misses to empty
sets of both banks, with queries that read a set as its write lands
(``table_fill``). These fill entry 6 in every slice, seven entries at once,
for a set with bit 7 set. With a monitor on the table (not part of the
repository), no entry above 6 was filled in any of the twelve runs of the
table with fourteen entries. The table has since been sized to ten entries
from a tighter bound (the slice document, section Table size), and
``table_eight`` fills entry 7 (see Mutants): a copy of the bench with
counters on the table saw it filled once in slice 0, with at most seven
valid bits set at any edge, since the eighth entry is the one being filled.
The assertions that guard the bound (that a new update finds its entry or
a free one, and the sum of the two write queues) are compiled into every
bench build of the sign-off checks, because Verilator 5 compiles immediate
and concurrent assertions unless it is given ``--no-assert``, and the
testbench turns them on with ``$asserton`` once the reset has reached every
register. A failed assertion fails its run. A copy of the RTL with
``FORWARD_ENTRIES = WRITE_QUEUE_DEPTH + 2`` shows this (see Checks seen to
fail).

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each run below was made with ``signoff run signoff/dir_slice.toml --only
design,bench`` on a copy of the repository, so that the bench was built and
run exactly as the sign-off check builds it.

.. list-table::
   :header-rows: 1

   * - Copy
     - Run
     - Result
   * - frozen RTL with the testbench of this change, runs ``test=ecc`` and
       ``test=allocation_wait``
     - ``test=ecc``
     - "ECC_CORRECTED after a second flip of way 0, whose first one a
       read-shared of pair 1 corrected, slice 2 set 077 reads 0000000f,
       expected 0000000e (cycle 11393)"
   * - same copy
     - ``test=allocation_wait``
     - "allocation waited 2 cycles in slice 0 (one place behind a read-shared
       hit of its set) with 8 of 8 recall entries free: latency 12, table 10
       (cycle 489)"
   * - RTL with the repair write and ``FORWARD_ENTRIES = WRITE_QUEUE_DEPTH +
       2``
     - ``test=same_set``
     - "Assertion failed in sifaka_dir_tb.dut.u_slice_0.u_forward", the
       assertion that a new update finds its entry or a free one; the other
       eleven runs pass
   * - RTL with the repair write
     - all twelve runs
     - pass; ``test=allocation_wait`` fails as on the frozen RTL

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Definition
   * - ``req_latency_cycles``
     - latency
     - worst request latency over all slices, no contention
   * - ``ack_latency_cycles``
     - latency
     - worst of (last acknowledgment to waiting response) less the replay
       latency of the table
   * - ``req_per_kcycle``
     - workload
     - requests accepted in 1,000 cycles of the hit phase
   * - ``evict_per_kcycle``
     - workload
     - invalidations per 1,000 cycles over 4,000 cycles of the sustained
       eviction stream, at a recall life of 128 cycles in every slice

Mutants
-------

The ``mutants`` check of each level draws 30 mutants over all its modules
and 20 more in control logic, and runs the twelve runs against each. The
specification's bars are 26 of 30 and 14 of 20. Both levels' figures are
those of their sign-off runs on the final databases, on the frozen RTL of
5c35bf8 (commit fc3efc4 of the flow, ``runs/signoff_sixth.rst``). On the RTL
of 673a7a0 with the testbench of 7c61a61 they were the same (slice at
ecd47d1, top at 74f0108).

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run folder
     - All modules
     - Control logic
   * - ``dir_slice``
     - ``build/signoff/dir_slice``
     - 26 of 30 (26 needed)
     - 20 of 20 (14 needed)
   * - ``sifaka_dir``
     - ``build/signoff/sifaka_dir``
     - 28 of 30 (26 needed)
     - 19 of 20 (14 needed)

On the RTL with ten entries the slice first caught 24 of 30 and 19 of 20
(``/var/cache/sifaka-build/slice_func6``). Two sequences were added for its
survivors:

- ``table_eight`` in the ``same_set`` run holds eight table entries live at
  once. A read-shared miss two places behind a drop of its set holds S5 for
  one cycle and keeps a query of the same set in S4, so two writes of that
  set stay in the table after they land, beside four queued writes and one
  landing. The next write takes entry 7 and waits in the odd queue until a
  query of its line reads that bank, and the drop takes entry 6 and writes
  pair 0 of a set whose pair 1 is in use. It catches a stuck pair bit of
  entry 6 (all 21) and an inverted landing flag of entry 7 (all 27).
- The ``latency`` run now also sends, in each slice, a drop, a read-shared
  of a line under recall with the acknowledgments held, and four queries,
  and checks that the drop and the queries keep the table's latency. A
  request that waits on a recall never waits behind a drop, so nothing
  behind it is delayed. This catches ``allocating_miss`` set for a diverted
  request (control 100), which made the queries take 12 and 15 cycles
  against the table's 10 in slice 0.

The slice's survivors are below. The draw also set aside mutant 10 (the test
enable of a response tracker clock gate), which acts only in scan mode, and
proved one more equivalent.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason it survives
   * - all 2
     - ``sole_owner`` of ``u_update_last`` ignores the count
     - Equivalent. An exclusive entry always holds exactly one pointer,
       because every write that makes an entry exclusive (a read-own hit or
       miss) sets the count to 1, a read-shared by another agent makes the
       line shared with a count of 2, and a drop by the owner empties it.
   * - all 15
     - ``stage6_hit_q`` set for a diverted request
     - Equivalent. ``stage6_hit_q`` feeds only ``stage7_hit_q``, which is
       used by the two sharer updates, whose results are written only for a
       request that is not diverted. A diverted request neither writes nor
       answers.
   * - all 30
     - the compare of slot 0's count with zero in the pointer-add logic of
       ``u_update_last``
     - Equivalent. It changes the result only for a present entry in
       pointer format with a count of zero. A drop to zero clears the whole
       entry, and coarse entries never return to pointer format.
   * - all 31
     - reset of the payload of replay slot 4
     - Equivalent. The payload is read only with the slot's valid bit, which
       resets, and the payload loads on the same edge as the valid bit
       rises, so the reset value never reaches a valid slot.
   * - all 25 (RTL with the repair write)
     - reset value of a flips bit of write queue slot 1 of the odd bank
     - Equivalent. A slot is read only while the queue count is above zero,
       and the count rises at the edge that loads the slot, so the reset
       value is never written. With an empty queue the write data come from
       the repair register.

On the RTL with the repair write the slice run
(``signoff run signoff/dir_slice.toml --only
lock,design,bench,coverage,mutants -j 3``, folder
``/var/cache/sifaka-rtl/so_slice``) caught 26 of 30 and 20 of 20. Its
survivors are all 2, 15 and 30 above and all 25, and it set aside one more
mutant. Two of the mutants it drew lie in the repair logic (an encoder
constant of the repair register and the cancel term of its valid bit), and
``test=ecc`` catches both. Coverage in the same run was 100% of lines (750
of 750) and 99.7% of branches (360 of 361), the branch missed being the
saturation of the pending corrected pulses below. The top level was not
run on this RTL.

The repair register was then moved one stage earlier: it loads from S6 and
holds the entries as data, which removes the S7 copy and the stored check
bits (126 flip-flops fewer), because the first version of the repair did
not fit the frozen outline at the plan's utilization. The slice run on that
RTL (same command, ``-j 4``, folder ``/var/cache/sifaka-rtl/so_slice_fn``)
caught 26 of 30 and 19 of 20, with coverage passing. The new control
survivor is below. It is not equivalent, and ``test=ecc`` now holds a
repair back behind traffic to its bank to catch it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - control 109 (repair loaded from S6)
     - the cancel term of the repair's valid bit inverted, so a repair that
       is not written in the cycle after it loads is dropped
     - Caught by ``repair_behind_traffic`` in ``test=ecc``. A repair loads
       one edge before the update of its request enters the bank's queue,
       so with the queue empty and no read of the bank it is written at
       once, and the earlier sequences of the run never delay it. The new
       sequence sends twelve queries or twelve misses to other sets of the
       same bank right behind the request that finds the flip, and then
       reads the set again. On the hand-made mutant the run fails with
       "repair of pair 0 lost, slice 0 set 0e0, behind queries of its
       bank: the next read of way 0 found its flip again (ECC_CORRECTED
       00000015, expected 00000014) (cycle 14063)", and every earlier check
       of the run passes. On the unchanged RTL the run passes (27,843
       cycles), and a monitor on the repair register (not part of the
       repository) saw every such repair wait 8 cycles behind the queries
       and 20 behind the misses, while the other repairs of the run were
       written at once. Both benches were built with the bench check's
       Verilator options from the design's bench list.

With this sequence the slice run (same command, ``-j 3``, folder
``/var/cache/sifaka-wt-bench/so_slice_fn``) caught 26 of 30 and 20 of 20,
control 109 in ``test=ecc``. Its survivors are all 2, 15, 25 and 30 above,
and it set aside one mutant. Coverage in the same run was 100% of lines
(741 of 741) and 99.7% of branches (357 of 358), missing only the
saturation of the pending corrected pulses.

The repair then became one more input of the table's entry select, with the
queue count among the select's terms, because the global route of the
previous version read -91.7 ps at SS from ``u_forward.g_bank[1].read_q[0]``
to ``g_bank[1].g_pair[0].wdata_q[10]`` through the 2:1 select that it had
added in front of the macro registers. The slice run on that RTL (same
command, ``-j 3``, folder ``/var/cache/sifaka-rtl/so_slice_fn2``) passes:
bench 15 of 15, coverage, and mutants with survivors all 0, 2, 16 and 26
and control 109. All 2, 16 and 26 are the equivalent all 2, 15 and 25 above
under the numbers of this draw, and that run's bench did not yet hold a
repair back (the sequence above was written on the RTL before this one). All
0 is new and equivalent:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason it survives
   * - all 0 (repair in the entry select)
     - bit 1 of the odd bank's head index inverted in the compare with
       entry 8 alone, so a head index of 8 selects nothing and its write
       would carry the masked repair register (zero) to row 0, pair 0,
       while the compare matches a head index of 10, which does not exist
     - Equivalent. The compare differs only for head indices 8 and 10, and
       no queue place ever holds an index above 7, because the table has
       at most seven live entries when it fills one and a fill takes the
       lowest free entry. An entry that is live when another is filled
       either had a write queued at the start of the previous cycle or was
       filled in that cycle, which is at most five entries because the two
       queues hold at most four writes together. Every other live
       entry has landed and waits for the request in S4. The update in S7
       left S5 two cycles earlier, so that request entered S4 at the edge
       that ended that cycle or later, and since one write of its bank
       lands per cycle, at most two entries wait for it. A copy of the RTL
       with this inversion in the odd bank of every slice passes all twelve
       runs, and a monitor on the table (not part of the repository) saw
       entry 7 filled once in each slice, in ``table_eight`` of
       ``test=same_set`` with seven entries live, and no entry above it
       filled in any run. The same inversion in the compares of all ten
       entries makes the odd bank write entry e XOR 2 for every head entry
       e, and every one of the twelve runs fails on it, ``test=same_set``
       for example with "response tag c2 line 000012c9 slice 3 op 0 agent 9:
       expected opcode 0 status 0 state 1 mask 0000000000000008, got
       opcode 0 status 0 state 0 mask 0000000000000000 reserved 0 (cycle
       892)", so the bench already reads odd-bank sets after their entries
       have left the table.

With the bench that holds a repair back, the slice run on this RTL (same
command, ``-j 3``, at 39f2010, folder
``/var/cache/sifaka-wt-bench/so_slice_fn3``) passes: bench 15 of 15,
coverage 100% of lines (746 of 746) and 99.7% of branches (347 of 348,
missing only the saturation of the pending corrected pulses), and mutants
26 of 30 and 20 of 20, control 109 in ``test=ecc``. Its survivors are all 0,
2, 16 and 26, the equivalent mutants above, and it set aside mutant 11 (the
test enable of a response tracker clock gate).

The top passes both bars. Its survivors of the run on c3d7c6d (27 of 30 and
18 of 20) are below (the slice numbers are those of the instance in which
the draw placed the mutant). Two of them are caught by checks added since
that run. Each new check was first shown on a hand-made mutant, a copy of the
RTL with the one change applied to the same instance, where the run fails
while the same run passes on the unchanged RTL. The sign-off run at 74f0108
draws the same mutants and catches both, all 19 in ``test=backpressure`` and
control 96 in ``test=latency``; all 3, all 13 and control 100 survive.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - all 3
     - the clock gate of the last replay slot of slice 7 opens out of reset
       instead of in it, so the slot reloads in every cycle
     - Equivalent. A waiter enters the last slot only when it takes the
       seventh replay place, so it is the youngest request issued, and
       nothing issues again until a replay leaves the queue, which moves
       the slot down at the same edge. Until then S2 to S7 keep that
       request, and its recall entry stays the same because no entry is
       taken and its own entry stays busy while it waits. The slot
       therefore reloads its own request and entry. Its valid bit is not
       gated and resets. A monitor in a hand-made mutant saw the insert
       bus equal to the slot in all 2,768 cycles in which a last slot was
       full (291 in slice 7) over the twelve runs.
   * - all 13
     - the spine's configuration gate is not forced open in reset
     - Equivalent. ``config_data_q`` has no reset. The slices and the mid
       station read it only behind a configuration valid that was loaded
       at the same edge as the register, and the gate is open at every
       such edge in both versions because its enable contains
       ``apb_config_valid``. Only its contents between a reset and the
       first configuration transfer differ.
   * - all 19
     - a stuck bit in the round robin of the response merge, which after a
       win by any of slices 3 to 7 takes slices 3 to 7 again in fixed
       order, ahead of slices 0 to 2
     - Caught by ``merge_rounds`` in the ``backpressure`` run. Slice 3
       holds the port while its queue has a response, so the other slices
       can wait without bound. On the hand-made mutant the run fails with
       "response merge sent responses 2 and 3 of slice 3 while slice 0
       waited".
   * - control 96
     - ``unknown`` set for read-shared allocations in slice 2
     - Caught by the ``latency`` run. A miss that needs a victim waits
       behind a read-shared allocation of another line of its set, which
       the interface specification rules out for back-to-back misses of
       one set. On the hand-made mutant the second and third of three
       read-shared misses in a full set of slice 2 took 12 and 14 cycles
       against the table's 10.
   * - control 100
     - the chip enable of one macro of slice 3 held on
     - Equivalent. The write enable is unchanged, so only reads are added.
       Read data are taken only at the end of S3 of an issued read, from
       the read made at the edge before with the same address register in
       both versions, so an added read only changes the macro output
       between issued reads.

The draw set aside mutant 24 (an address bit of an idle macro) and proved
control mutant 97 equivalent.

Two sequences were added for these survivors:

- ``merge_rounds``, at the start of the ``backpressure`` run, holds
  ``rsp_ready`` low while four queries per slice are accepted, waits until
  every response has reached its queue in the merge, and releases the port.
  In the order in which the responses are taken, no slice may send a second
  response while another slice that still has one queued has sent none in
  between. The first two responses are not checked because they leave
  their queues for the output and skid registers before the others arrive.
  The interface specification leaves the order of responses of different
  slices free, and the plan gives the merge as a round robin, so the check
  asks only for the bound that a round robin gives.
- The ``latency`` run sends, in each slice, three read-shared misses back to
  back to a full set, each evicting, and checks that each keeps the table's
  latency. The interface specification states that the wait behind an
  update of the set never occurs in back-to-back misses of one set.

The top's run on the registered request input (``signoff run
signoff/sifaka_dir.toml --only lock,design,bench,coverage,mutants`` at
f7d6759, folder ``/var/cache/sifaka-spineverif/func``) passes both bars,
with 28 of 30 and 19 of 20 caught in 1,267 s. It set aside all 24 (an idle
RAM pin or scan mode) and proved one control mutant equivalent. Eight
mutants fell in the changed spine modules, and all eight are caught
(``test=smoke``, ``backpressure``, ``core_reset`` and ``apb_reset``). The
three survivors are the changes that survived the run on c3d7c6d, under
this draw's numbers, and lie in RTL that the change left alone or in a part
of the spine that it did not alter.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason it survives
   * - all 2
     - ``!rst_n`` inverted in the enable of the clock gate of replay slot
       6 of slice 7, so the slot reloads in every cycle out of reset
     - Equivalent, as all 3 above. The last slot reloads only its own
       request and entry.
   * - all 12
     - ``!core_reset_n`` stuck at 0 in the enable of the spine's
       configuration gate
     - Equivalent, as all 13 above. ``config_data_q`` is read by slices 0
       to 3 only behind ``config_valid_q``, and by the mid station only when
       ``config_valid_q`` opens the station's own gate. Both valids load at
       the edge at which ``apb_config_valid`` opens the spine's gate, so the
       data read are the same in both versions.
   * - control 100
     - the chip enable of one macro of slice 3 held on in every cycle
     - Equivalent, as control 100 above. Only reads are added, and their
       data are never taken.

The run at 5c679ac (same command, folder
``/var/cache/sifaka-spineverif/func2``) drew the same mutants and caught
27 of 30 and 19 of 20 in 967 s. Its ``short_resets`` streamed queries to
slices 4 to 7 across each pulse in place of eviction traffic, and all 25
survived besides all 2, all 12 and control 100 above.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - all 25
     - ``walk_done_q`` of the acknowledgment fan-in stuck at 1, so the
       north end takes invalidations of slices 4 to 7 during the walk,
       among them those that the slices still send between the spine's
       reset and their own
     - Not equivalent. At f7d6759 ``test=core_reset`` caught it because
       invalidations of those slices met a short pulse by chance ("ack_ready
       low with req_ready 0 rsp_valid 0 inv_valid 1: the north end is in
       reset and the south end is not (cycle 3769)"). ``short_resets`` now
       streams evicting misses to slices 4 to 7 from 16 cycles before each
       pulse until the core reset takes effect (cff994e). On a hand-made
       mutant (a copy of cff994e outside the repository with
       ``walk_done_north`` tied high, run with ``--only design,bench``)
       ``test=core_reset`` fails at the first pulse with "ack_ready low
       with req_ready 0 rsp_valid 0 inv_valid 1: the north end is in reset
       and the south end is not (cycle 3785)", and the other eleven runs
       pass, while all twelve pass on cff994e itself. The mutants check at
       cff994e (``--only lock,design,bench,mutants``, folder
       ``/var/cache/sifaka-spineverif/func3``) catches all 25 in
       ``test=core_reset`` and passes with 28 of 30 and 19 of 20, the
       survivors being all 2, all 12 and control 100 above.

Coverage
--------

The ``coverage`` check counts the lines and branches of the RTL that the
twelve runs reach, each module once, against the specification's 90% of
each. The figures below ran on 2e187b1 with the testbench changes of this
record.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run folder
     - Lines
     - Branches
     - Check time
   * - ``dir_slice``
     - ``/var/cache/sifaka/verif_slice_final``
     - 100% (700 of 700)
     - 99.7% (330 of 331)
     - 1,263 s
   * - ``sifaka_dir``
     - ``/var/cache/sifaka/verif_top_final``
     - 100% (1,081 of 1,081)
     - 99.6% (475 of 477)
     - 1,397 s

The runs of the registered request input at f7d6759 and 5c679ac (same
folders as their mutants) each reached 100% of lines (1,147 of 1,147) and
99.6% of branches (493 of 495), in 523 s and 444 s. The two branches
missed are the saturations below. Coverage was not run on cff994e.

Branches that no run reaches:

.. list-table::
   :header-rows: 1

   * - Place
     - Branch
     - Why no run reaches it
   * - ``rtl/dir_slice.sv`` (pending corrected pulses)
     - the count saturates at 63
     - Reachable with 64 or more corrections found within a few cycles,
       for example eight sets with eight flipped ways each, read back to
       back. The interface specification counts every read that finds an
       error before its write-back and does not say that pulses beyond 63
       are lost, so no run is written against it yet.
   * - ``rtl/dir_error_counters.sv`` (``saturate``)
     - a 32-bit counter saturates
     - Reachable only after 2\ :sup:`32` events.

The check builds a bench of its own with coverage counters. Alone on one
job it took 691 s for the slice (``/var/cache/sifaka/verif_slice_cov1``,
before the testbench changes of this record) and 800 s for the top
(``/var/cache/sifaka/verif_top_cov1``), both on a loaded machine. Beside the
bench check on two jobs it took the times in the table. The CI test runs it
in the same sign-off run as the bench and the mutants of each level.

One branch is excluded in ``signoff/sifaka_dir.toml``, with its reason.
The response state of the APB block is entered only with an access phase
present, because a requester follows the setup phase with the access
phase and holds it until ``pready``, so the branch for its absence is
never taken.

A write of ``ID`` was added to the ``smoke`` run to reach the branch of a
write to that register. The interface specification lists ``ID`` as
read-only but does not say whether such a write ends with ``pslverr``, so
the run checks only that ``ID`` keeps its value.

Running one test
----------------

From the project root, with the kit's sequential cell models for the clock
gate::

    verilator --binary --timing -Wno-fatal --top-module sifaka_dir_tb \
      -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
      -Mdir build/tb/obj rtl/dir_pkg.sv $(ls rtl/*.sv | grep -v dir_pkg) \
      tb/models/fakeram_256x128.v \
      $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
      tb/dir_bench_pkg.sv tb/dir_model_pkg.sv tb/dir_scoreboard_pkg.sv \
      tb/dir_request_driver.sv tb/dir_response_monitor.sv tb/dir_agent_model.sv \
      tb/dir_apb_driver.sv tb/dir_reset_monitor.sv tb/sifaka_dir_tb.sv
    build/tb/obj/Vsifaka_dir_tb +test=recall +period_ns=1

Nearly all of the build is the C++ compilation of the main test process,
one function of about two million lines and 30,200 lambdas at 3591bd5,
against the compiler's limit of 32,768. A new sequence must therefore keep
its loops as loops with one call site, and a long one runs in a process of
its own, started and awaited through events. The compiler's optimization
of that function is what takes the time. With the same testbench on a
machine shared with layout runs, the compilation had not finished after
an hour, neither at Verilator's default ``-Os`` nor at ``-O1``, at which
the compiler was still in its early passes. Without optimization of the
model, as above, the build took 7 to 8 minutes, and the twelve runs took
211 s together on the RTL of aeeef12 (folder
``/var/cache/sifaka-tb/runs_mended2``). ``test=random`` is the longest
run, with 63,953 cycles in 78 s.
