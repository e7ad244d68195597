Protocol models
===============

Two Murphi models check the directory protocol before the slice RTL is
written. The message model covers the traffic between the home agent, one
slice, its recall buffer and the caching agents, with the slice reduced to
one atomic step per request. The pipeline model covers one slice cycle by
cycle from the input register to S5, with its set, forwarding table, recall
buffer, replay queue and write queue. Both are in ``model/`` and are checked
by ``make model`` with Rumur. Each run sets the model's constants, so every
rule that the specification adopts can be switched off and its failure seen.

Message model
-------------

``model/messages.m`` holds the directory set, the recall buffer and the
replay queue of one slice, and the links as bounded first-in first-out
queues: the request link, the response path up to the response port, one
invalidation queue for each agent and the acknowledgment fan-in. A caching
agent has one request outstanding at a time. It sends read-shared from
invalid, read-own from invalid or shared, drop from shared or exclusive
(invalidating its own copy first) and query from any state. The slice takes
one request per step: it answers with the prior state and sharers, updates
the set, and on a miss in a full set evicts a way with the fewest sharers
into a free recall entry (any way among equals, which covers every position
of the rotating pointer). A request to a line under recall, or to a line that
already has a request waiting, goes to the replay queue, and waiting requests
re-issue oldest first and ahead of new requests once their recall has
retired. The home agent acts on a response when it leaves the response port:
it invalidates the prior sharers before a read-own grant, downgrades a prior
owner before a read-shared grant, and then the requester holds the line.

An agent that receives an invalidation drops the line and sends one
acknowledgment. An acknowledgment decrements the entry of its line that has
acknowledgments due, and the entry retires at zero. A core reset (``rst_n``)
can happen once, at any point. It clears the directory, the recall buffer,
the queues, the invalidation link and the agents, and with the adopted rule
also the acknowledgments already on their way.

The following are checked in every reachable state.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - meaning
   * - at most one exclusive owner
     - an agent that holds a line exclusive is its only holder
   * - every holder is tracked
     - an agent that holds a line is a sharer in the directory, or is in
       the mask of a live recall of that line and has not yet handled its
       invalidation, or is a prior sharer in a response still on its way
       to the home agent
   * - acknowledgments due
     - a recall never has fewer acknowledgments due than agents still to
       handle its invalidation
   * - arrival order
     - responses to one line leave the response port in the order in which
       their requests entered the request link
   * - unexpected messages
     - a response to an agent with no request, and an acknowledgment that
       matches no recall with acknowledgments due, are errors
   * - every request is answered
     - from every state a state can be reached in which the agent has no
       request outstanding (Rumur liveness)
   * - deadlock
     - a state with no enabled rule, or whose rules all leave it unchanged

Pipeline model
--------------

``model/pipeline.m`` advances the slice one clock cycle per rule. The
inputs of a cycle are at most one request into the input register and at
most one acknowledgment into the acknowledgment register, both chosen freely,
and an acknowledgment is offered only for a recall that still waits for one.
In each cycle, in this order:

#. The acknowledgment register matches an entry of its line with
   acknowledgments due and decrements it. An entry with none due and no
   waiting request is freed, so that S4 can take it in the same cycle.
#. S5 answers its request and moves its update into the write queue.
#. S4 compares the line with every recall entry that has acknowledgments
   due or requests waiting on it, and with the replay queue. A match goes to
   the replay queue. Otherwise S4 takes the newest forwarding entry of the
   set, or else the data read in S2, compares, selects a victim (invalid
   way, then fewest sharers, then the rotating way pointer) and allocates a
   recall entry. A miss that needs a victim while every recall entry is in
   use stalls S4 and holds S1 to S3.
#. Without a stall the pipeline moves on. S1 reads the SRAM as it moves to
   S2, unless the write queue is full, in which case S1 holds and the bank
   takes the write. A ready replay issues into S1 ahead of the input queue,
   and a new request issues only while the replay queue has a free place
   for it and for every request in S1 to S4 that has none.
#. A bank that was not read writes the oldest queued update. The forwarding
   entry of that update stays until every request that read the set before
   the write has left S5, and is then removed.

A re-issued request ignores the entry that it waited on, and that entry is
freed when its last waiting request has passed S4. The directory update is
one function of the set and the request, used both by S4 and by a sequential
reference that applies every request in S4 order. The model checks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - meaning
   * - reference
     - the set that S4 works from equals the reference set at that moment,
       and the newest forwarding entry, or the SRAM when there is none,
       always equals the reference
   * - no lost request
     - every request accepted is held in exactly one place until S5
       answers it, and is answered once
   * - arrival order
     - a request is answered only when every older request to its line has
       been answered
   * - queue bounds
     - the replay queue, the write queue and the forwarding table never
       overflow, and a re-issued request never diverts again
   * - deadlock
     - the stuttering check of Rumur: a state whose enabled rules all leave
       it unchanged, which happens when the input register is full, no
       acknowledgment is owed and the pipeline cannot move

Sizes and what is left out
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - size
     - messages
     - pipeline
     - design
   * - caching agents
     - 2 (3 in one run)
     - 2 (1 in some runs)
     - 64
   * - lines
     - 3 (2)
     - 4
     - 2\ :sup:`32`
   * - sets, ways
     - 1, 2 (1, 1)
     - 1, 2
     - 512, 8
   * - ``RECALL_ENTRIES``
     - 2
     - 2
     - 8 to 24
   * - replay places
     - 1
     - 1
     - ``RECALL_ENTRIES`` - 1, at most 8
   * - input queue, write queue
     - 2 request link
     - 1, 1
     - 4, 4
   * - forwarding table
     - none
     - 4, never full
     - to be sized

These were cut until each run ended within five minutes on four threads.
The models leave out:

- ECC, error injection and uncorrectable entries (S3 is a plain register).
- The coarse sharer format, which needs more than four agents.
- The split of forwarding between S4 (tags, states, counts) and S5
  (entries). The model computes the whole update in S4.
- A second set and bank. The pipeline model has one set, so a read and a
  write never share a cycle in different banks.
- Response credits, the spine and the merge queues. The response port of
  the pipeline model always accepts, and the message model has one response
  queue, so its order across lines is stricter than the specification's.
- The invalidation credit link. In the pipeline model the agents owe one
  acknowledgment for each sharer of a victim from the cycle of allocation.
- The query opcode in the pipeline model, where it would act as a
  read-shared that changes nothing.
- Livelock in the pipeline model. Rumur's liveness proof did not finish
  within the limit at these sizes (8 million states were explored in 133 s,
  and the liveness pass was still running after 600 s), so only the
  stuttering deadlock check runs there. The message model does check that
  every request is answered.
- Two recalls live at once in the message model. With three lines and two
  ways a second miss always finds its line under recall, so only the
  pipeline model, with four lines, holds two live recalls.
- Back-to-back issue in the exhaustive pipeline run. With one replay place
  the reservation admits only one request without a place to S1 to S4, so
  that run issues at most one request every four cycles.
  ``pipeline_full_rate`` gives four places and covers back-to-back issue,
  but with one agent, three lines, and only to 16 cycles from reset,
  because the full space of that configuration was still growing after 18
  million states.
- Resets of ``pclk``, APB and the configuration crossings.
- The slice as built. The pipeline model follows the plan's six stages,
  not the eight of the RTL, and it has no retry queue. Its waiting request
  picks the one recall entry of its line that is live, so it cannot show
  the order fault of two recalls of one line that the review of the
  eight-stage slice found (finding A1 of the review table). The rule adopted
  for it (a request waits on the oldest entry of its line, and a replayed
  request only moves to newer entries) is not model-checked.

Decisions
---------

Writing the models needed the following rules, which the specification
must state.

.. list-table::
   :header-rows: 1
   :widths: 5 95

   * - no.
     - rule
   * - 1
     - A recall sends its invalidation only after every response to the same
       line that the slice sent before the allocation has been accepted at
       the response port. The system must deliver those responses to their
       agents before the invalidation.
   * - 2
     - ``rst_n`` also resets the agents' acknowledgment sources and their
       network, so that every invalidation and acknowledgment from before
       the reset is discarded before ``ack_ready`` rises. The models also
       take the agents' copies as cleared by the reset, because an empty
       directory cannot track lines that an agent still holds.
   * - 3
     - The home agent invalidates the prior sharers named in a read-own
       response, and downgrades the prior owner named in a read-shared
       response, before the requester gets the line.
   * - 4
     - A forwarding entry stays until its write has reached the SRAM and
       every request that read its set before that write has left S5,
       however long S4 stalls.
   * - 5
     - The replay queue has ``min(8, RECALL_ENTRIES - 1)`` places, so that
       one recall entry can always be freed by acknowledgments alone.
   * - 6
     - A request that frees the entry it waited on, as it passes S4, cannot
       take that entry for its own allocation in the same cycle. (Allowing
       it would be another way out of the deadlock of rule 5, which the
       models do not check.)
   * - 7
     - A request to a line that already has a request waiting waits on the
       same recall entry as that request, and is ready when it is.
   * - 8
     - The check that the bank's write queue is full is made in the cycle in
       which S1 enables the SRAM, not when the request enters S1. A first
       version of the pipeline model made it one cycle early, and a 1-deep
       write queue overflowed when S5 added a write in the cycle between.
   * - 9
     - A request that leaves its set unchanged (read-shared by a sharer, a
       drop or query that misses) writes nothing and makes no forwarding
       entry.
   * - 10
     - An acknowledgment that matches no entry with acknowledgments due is
       dropped and counted. In the message model such an acknowledgment is
       an error, because the protocol with rules 1 and 2 never sends one.
   * - 11
     - The reservation sets the issue rate. A new request issues only when
       the free replay places exceed the requests without a place in S1 to
       S4, so one request per cycle needs four free places, and fewer free
       places give one request every two, three or four cycles. At
       ``RECALL_ENTRIES`` = 8 (seven places) the full rate holds only while
       at most three requests wait.

Results
-------

``make model`` ran every configuration below with Rumur 2025.02.02 on four
threads. A run passes when the model without faults reports no error, or
when a run with a rule switched off reports the expected error.

.. list-table::
   :header-rows: 1
   :widths: 28 32 14 12 14

   * - run
     - constants changed
     - states
     - seconds
     - result
   * - ``messages``
     - none
     - 186,724
     - 8
     - pass
   * - ``messages_three_agents``
     - 3 agents, 2 lines, 1 way
     - 392,460
     - 14
     - pass
   * - ``messages_no_order``
     - rule 1 off
     - 4,614
     - 0
     - every holder is tracked
   * - ``messages_stale_ack``
     - rule 2 off
     - 12,601
     - 0
     - acknowledgment matches no recall
   * - ``messages_stale_ack_dropped``
     - rule 2 off, rule 10 as in the slice
     - 102,248
     - 1
     - every holder is tracked
   * - ``pipeline``
     - none
     - 7,890,970
     - 135
     - pass
   * - ``pipeline_full_rate``
     - 1 agent, 3 lines, 4 replay places, 16 cycles deep
     - 5,784,912
     - 46
     - pass (bounded)
   * - ``pipeline_surplus_ack``
     - 1 agent, one surplus acknowledgment
     - 480,896
     - 7
     - pass
   * - ``pipeline_no_hold``
     - rule 4 off
     - 257
     - 0
     - S4 works from stale set data
   * - ``pipeline_replay_places``
     - 1 agent, 2 replay places
     - 6,367,068
     - 99
     - deadlock
   * - ``pipeline_no_reservation``
     - 1 agent, reservation off
     - 2,003,662
     - 13
     - replay queue overflow
   * - ``pipeline_ack_wrap``
     - 1 agent, surplus acknowledgment, rule 10 off
     - 205,244
     - 2
     - deadlock

The whole target took about nine minutes. Runs with a rule switched off
stop at their first error, and because four threads search in parallel the
state count and the trace reported can differ from one run to the next.

Counterexamples
---------------

Each counterexample below is the shortest that Rumur found. Line, agent and
entry names are the model's own.

Invalidation overtakes a grant (``messages_no_order``)
   Agent 1 sends read-shared for L1 and agent 0 sends read-own for L1,
   which leaves agent 0 the owner of L1 in one way. Agent 1 sends
   read-shared for L0, which takes the other way, and its grant waits in the
   response path behind agent 0's. Agent 0's grant leaves the port. Agent 0
   sends read-shared for L2, which misses in the full set. Both ways have
   one sharer, and L0 is the victim. The invalidation reaches agent 1 while
   agent 1's grant for L0 is still in the response path, so agent 1 holds
   nothing, acknowledges, and the recall retires. The grant then reaches
   agent 1, which holds L0 with no directory entry and no live recall. With
   rule 1 the invalidation waits for the grant, and the run passes.

Stale acknowledgment after ``rst_n`` (``messages_stale_ack``, ``messages_stale_ack_dropped``)
   Agent 0 owns L1, a miss to L2 evicts L1, and agent 0 acknowledges.
   ``rst_n`` is asserted while the acknowledgment is on its way, and after
   the reset it arrives and matches no recall. When the slice drops such an
   acknowledgment, as it does in the design, the failure is longer: after
   the reset agent 1 reads L1 and agent 0 reads L0, which fills the set.
   Agent 1's grant for L1 leaves the port, agent 1 then reads L2, which
   evicts L1 into a new recall, and the old acknowledgment retires that
   recall before its invalidation has been sent. Agent 1 holds L1
   untracked. With rule 2 the old acknowledgment is discarded with the
   reset.

Forwarding entry ends before a reader reaches S4 (``pipeline_no_hold``)
   The entry that lasts only until its write reaches the SRAM fails without
   any stall. One run gave this trace:

   .. list-table::
      :header-rows: 1
      :widths: 10 45 45

      * - cycle
        - X: read-shared L2, agent 1
        - Y: drop L2, agent 0
      * - 1
        - input register
        -
      * - 2
        - S1
        -
      * - 3
        - S2, reads the empty set
        -
      * - 4
        - S3
        - accepted into the input register
      * - 5
        - S4, allocates L2, forwarding entry made
        - issues into S1
      * - 6
        - S5, update into the write queue
        - S1 to S2, reads the set without X's update
      * - 7
        - no read, X's write reaches the SRAM and its entry ends
        - S3
      * - 8
        -
        - S4 has no entry and stale read data, so the drop misses

   A stall of S4 (the case of a full recall buffer) widens the same window
   to any length. With rule 4 the entry stays until Y has left S5.

Replay places equal to recall entries (``pipeline_replay_places``)
   One agent, two replay places and lines A, B, C and D of one set. A and B
   fill the set. C evicts A, whose recall retires, and A, requested again,
   evicts B into entry E0. D evicts C into entry E1. Requests for B and for
   C find their lines under recall and take both replay places. E0's
   acknowledgment arrives, and B re-issues and misses in the full set. E0
   is still held by B until B passes S4 and E1 is held by C's request, so S4
   stalls. E1's acknowledgment arrives, C is ready to re-issue, but issue is
   held behind the stall. No entry can be freed, the input register fills,
   and the slice is stuck. With one replay place the run passes.

Replay queue overflow without the reservation (``pipeline_no_reservation``)
   Lines A and B fill the set and C evicts A, whose acknowledgment is not
   yet sent. A request for A reaches S4, matches the recall and takes the
   only replay place. A second request for A, issued two cycles later,
   reaches S4 with no place and is lost. With the reservation the second
   request waits at issue.

Surplus acknowledgment after the last one (``pipeline_ack_wrap``)
   With the acknowledgment matched against an entry whose count is already
   zero, a duplicate acknowledgment after the last one makes the count wrap.
   The entry never retires, its waiting request never re-issues, and the
   slice is stuck. With the rule that only an entry with acknowledgments due
   matches, the duplicate is dropped and ``pipeline_surplus_ack`` passes.

Bench tests
-----------

Each counterexample is a directed test of the top-level testbench. Cycle
gaps are at the request port, and the testbench should sweep each gap over
the range given, because the port-to-slice latency shifts the window.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - test
     - sequence at the ports and expected outcome
   * - ``grant_before_invalidation``
     - Fill one set with eight lines, each read-shared by two agents. Hold
       ``rsp_ready`` low. Agent 5 sends read-own for a ninth line L of that
       set, then agent 6 sends read-shared for a tenth line of the set, which
       evicts L (one sharer). Keep ``rsp_ready`` low for 50 cycles. No
       invalidation for L may leave while L's response has not been
       accepted. Raise ``rsp_ready``: L's response leaves first, then the
       invalidation for agent 5. After agent 5's acknowledgment, a read-own
       for L by agent 6 must report no prior sharers.
   * - ``reset_stale_acknowledgment``
     - Evict single-sharer lines until recalls are outstanding, hold their
       acknowledgments at the port and assert ``rst_n`` alone. The testbench
       agents discard their acknowledgments with the reset. After the SRAM
       walk, read line L, evict it again, and offer an old acknowledgment
       for L only if the test is run as a negative check: the new recall
       must retire only on its own acknowledgment, and the extra one is
       counted as an error.
   * - ``forwarding_gap``
     - Agent 1 sends read-shared for line L, then, after a gap of 0 to 8
       idle cycles, agent 2 sends read-shared for L with nothing else to
       that slice. The second response must list agent 1, and a later
       query must list both agents.
   * - ``forwarding_stall``
     - Fill the recall buffer with single-sharer recalls whose
       acknowledgments are held. Send X (read-shared for L in set A by agent
       9), Z (a miss in another full set) and Y (read-shared for L by agent
       12) back to back to one slice. Hold the acknowledgments for 100
       cycles, then release them. Y's response must list agent 9, and a
       later eviction of L must invalidate agents 9 and 12.
   * - ``replay_places_at_minimum``
     - At ``RECALL_ENTRIES`` = 8, make eight recalls in one slice, each with
       one sharer, and request every evicted line again while the sets stay
       full. Return the acknowledgments one at a time. Every request must be
       answered, in arrival order for each line.
   * - ``replay_reservation``
     - With one recall outstanding for line L, send more requests to L back
       to back than the replay queue has places. Every request must be
       answered once, in arrival order, and ``req_ready`` may fall while
       the queue is full.
   * - ``duplicate_acknowledgment``
     - Evict line L with one sharer, send a request for L so that it waits,
       then send the acknowledgment twice. The waiting request must be
       answered, and the error count for unmatched acknowledgments must rise
       by one.
   * - ``write_queue_full``
     - Send a read-shared that changes a set in every cycle to sets of one
       bank only, so that its write queue fills. Every response must show
       the earlier updates, and a later query of each line must list every
       sharer.
