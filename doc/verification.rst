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
     - ready and valid outputs around ``rst_n`` and the SRAM walk
   * - ``tb/sifaka_dir_tb.sv``
     - clocks, resets, the design and the tests

``clk`` has the period given by ``+period_ns`` and ``pclk`` runs at 10 ns,
offset from ``clk``. Port monitors sample at the rising edge of ``clk`` and
drive with non-blocking assignments. Resets change at a falling edge, and the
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
   * - no invalidation sent without a credit, never more than eight
       outstanding
     - agent model
   * - response data held while ``rsp_valid`` waits for ``rsp_ready``
     - response monitor
   * - outputs low while ``rst_n`` is low, nothing valid during the walk,
       ``req_ready`` and ``ack_ready`` rising together 256 to 272 edges after
       ``rst_n`` rises, ``ack_ready`` high from then on
     - reset monitor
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
     - ID, INJECT with unused bits, ``pslverr`` for unmapped addresses and
       writes of read-only core registers, every opcode and no-ops
       (undefined opcodes and reserved bits) in every slice, one eviction
       per slice with waiting requests
   * - ``+test=latency``
     - one request at a time in each slice: request latency, invalidation
       against the evicting response, last acknowledgment to a waiting
       response; prints ``FIGURE req_latency_cycles`` and
       ``FIGURE ack_latency_cycles``, then fails on any value that differs
       from the specification's table
   * - ``+test=workload``
     - eight single-sharer lines in every set used, then the hit phase
       (read-own and query on consecutive lines, one offered per cycle,
       ``FIGURE req_per_kcycle`` over 1,000 cycles from 100 cycles after the
       first acceptance), then two eviction phases of 1,536 requests that
       each evict a single-sharer victim (invalidations in 1,000 cycles from
       400 cycles after the first acceptance): ``FIGURE evict_per_kcycle`` at
       a port-to-port agent delay of 119 cycles and ``evict_per_kcycle_at_128``
       at 128
   * - ``+test=same_set``
     - misses and updates to one set back to back; 64 agents reading one line
       back to back (at least one request every two cycles); 32 queries to
       one set accepted in 32 cycles; R4; review cases 1 and 2; then in every
       slice: a read-shared or drop hit with a request of its set one or two
       places behind (a miss into the other way of the hit's pair, a miss
       whose victim depends on the hit's new count, the same line after a
       drop), 40 mixed updates to one set, runs of misses that keep one or
       both banks' write queues full, and the two sets of one SRAM row
       updated two places apart while reads hold back the first write, with
       every line read back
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
       counted in ``ACK_ERRORS``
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
       ``ECC_LOG`` is seen set and clear, and both in pair 0 of set 0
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
       invalidations, and a reset in the middle of the walk
   * - ``+test=apb_reset``
     - ``presetn`` alone in mid-traffic: no access completes during it, the
       first access after it completes, INJECT returns to zero and the armed
       injection is dropped, the core's counters are kept, traffic runs on
   * - ``+test=backpressure``
     - random traffic with long low stretches of ``rsp_ready``, credits held
       at zero for stretches (all eight in use), random credit and
       acknowledgment delays, three surplus credits in ``CREDIT_ERRORS``
   * - ``+test=single_slice``
     - review case 5: one query per cycle to 64 lines of slice 7 must be
       accepted 1,000 times in 1,000 cycles; in every slice, 32 misses in
       pairs to one set, the sets alternating between the banks, must be
       accepted in 32 cycles
   * - ``+test=random +seed=1``
     - random mix of every opcode and no-op on hot sets and scattered lines,
       with random response, credit and acknowledgment backpressure

The review findings R8 (channel width) and R9 (S4 timing) are physical and
have no bench run.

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
     - invalidations in 1,000 cycles of steady eviction at a 119-cycle agent
       delay

Running one test
----------------

From the project root, with the kit's sequential cell models for the clock
gate::

    verilator --binary --timing -Wno-fatal --top-module sifaka_dir_tb \
      -Mdir build/tb/obj rtl/dir_pkg.sv $(ls rtl/*.sv | grep -v dir_pkg) \
      tb/models/fakeram_256x128.v \
      $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
      tb/dir_bench_pkg.sv tb/dir_model_pkg.sv tb/dir_scoreboard_pkg.sv \
      tb/dir_request_driver.sv tb/dir_response_monitor.sv tb/dir_agent_model.sv \
      tb/dir_apb_driver.sv tb/dir_reset_monitor.sv tb/sifaka_dir_tb.sv
    build/tb/obj/Vsifaka_dir_tb +test=recall +period_ns=1

The build takes about ten minutes on four threads, and the twelve runs take
about ten seconds together (9.2 s in the last sign-off bench check).
