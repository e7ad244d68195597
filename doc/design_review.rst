Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked from the requirements and the plan alone. A second set of five
cases was found later by reading the plan and the requirements. Each finding
below gives the failing case, its severity, the fix or the reason for none,
and the testbench run, assertion, model or flow run that covers it. Bench
runs are named by their plusargs (``test=recall``), model runs by their
``make model`` target, and flow runs by their record in ``runs/``. The
result column gives the state at the commit that last changed this table.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 25 20 20

   * - Id
     - Failing case
     - Fix
     - Covered by
     - Result
   * - R1
     - Four requests to recalled lines issue in four cycles, the replay queue
       fills at S4 and the next request has no place and no stall, so it is
       lost.
     - A request issues only while the replay queue has a place for it and
       for every request in S1 to S4 that has none.
     - ``test=recall`` (replay queue filled back to back); pipeline model
     - passes at 143d191; pipeline model run ``pipeline_no_reservation`` overflows without the fix
   * - R2
     - Two waiters on one line: the first re-issues, matches the entry that
       is still kept for the second, and goes back to the queue for ever.
     - A re-issued request ignores the entry it waited on, which is freed
       when its last waiter has passed S4.
     - ``test=recall`` (several waiters released together, answered in
       order); pipeline model
     - passes at 143d191
   * - R3
     - Sixteen entries gave fewer than one eviction per cycle, because a
       full buffer sent the miss round the replay queue.
     - The miss stalls S4 on a full buffer and takes an entry that retires
       in the same cycle. The 128-cycle round trip is the recall's life, and
       the port-to-port agent delay that it implies (119 cycles in slices
       0 to 3, 121 in slices 4 to 7) is stated in the interface document.
       Reading the round trip at the ports (which needs 18 entries) was not
       adopted.
     - ``test=workload`` (sustained eviction stream, ``evict_per_kcycle``);
       ``test=recall`` (full buffer)
     - misses: 496 evictions per 1,000 cycles sustained at 8 entries
       (target 500), at 08edec5 on the RTL of aeeef12; listed in
       ``signoff/pending``
   * - R4
     - A same-set interlock made back-to-back requests to one set run at
       one per six cycles and stopped the whole link.
     - No interlock. A forwarding table feeds each update to younger
       requests until its write reaches the SRAM. Write queues of four per
       bank.
     - ``test=same_set``; pipeline model
     - passes at 143d191
   * - R5
     - A reset of ``clk`` alone restored eight credits with invalidations
       outstanding, so 16 could be sent into an 8-entry receiver.
     - The receiver is reset with ``rst_n``, the counter never exceeds
       eight, and a surplus credit is counted.
     - ``test=core_reset``; ``test=backpressure`` (surplus credit)
     - passes at 143d191
   * - R6
     - Registers behind a closed clock gate missed the synchronous reset and
       sent stale responses after it.
     - ``dir_clock_gate`` opens during reset.
     - ``test=core_reset`` (every queue occupied at the reset)
     - passes at 143d191
   * - R7
     - A duplicate acknowledgment after the last one wrapped the count of a
       retiring entry and hung its line.
     - An acknowledgment matches only an entry with acknowledgments due, and
       one that matches none is counted and dropped.
     - ``test=recall`` (duplicate acknowledgment, ``ACK_ERRORS``)
     - passes at 143d191; pipeline model run ``pipeline_ack_wrap`` deadlocks without the fix
   * - R8
     - An 8 um channel between facing macros needs 98% of its tracks.
     - 10 um channels, slice 173.8 um wide; widened to 14 um (slice 189.8 um
       wide) after the first global route needed 82% of a 10 um channel's
       tracks.
     - slice global and detailed route
     - global route at 53a7dc7: overflow 1,440 (22,371 with 10 um), all at the
       foot of the macros; detailed route at 6c01496 (``runs/slice_route_third.rst``):
       22 violations after the route stage's 30 passes and 11 after the ECO stage, all
       at the macros' pin edges, where wires run on M5 over a macro and drop into its M4
       obstruction (the channels themselves route); frozen RTL with M5 kept off the macros:
       overflow 2,096 and 745 violations after five passes, 434 after the ECO stage, most at the
       foot of pair 1's channel, and 1,318 and 704 in a trial without straps in the channels
       (``runs/slice_eco_third.rst``, ``runs/slice_channel_straps.rst``); open
   * - R9
     - S4 with a population count did not fit 1 ns at SS.
     - The entry stores its count, and one more stage is allowed within the
       12-cycle bound.
     - placed slice timing at SS
     - placed slice at SS before the clock tree: +0.4 ps at 2e3fdf7 after two added stages (-203 ps with the plan's six);
       routed slice at 6c01496: -106.4 ps after detailed route, from the S4 compare through the
       hit's buffer tree to the S5 way registers, with the capture clock 58.6 ps early; -240.5 ps
       after the ECO stage, whose repair timed changed nets without wires (``runs/slice_route_third.rst``);
       frozen RTL at 673a7a0: -13.4 ps placed, -172.5 ps after a route stage of five passes, now on the
       S7 way register to the forwarding table's data registers (``runs/slice_route_fourth.rst``);
       -212.8 ps at sign-off after the ECO stage, behind a delay cell that its repair put on that
       path (``runs/signoff_third.rst``); RTL at 5c35bf8, whose forwarding table copies its data
       one edge late: -9.2 ps placed, -102.4 ps at sign-off after the ECO stage, again from the
       S4 compare to the S5 way registers with the capture clock 57 ps early
       (``runs/signoff_sixth.rst``), 52 ps of it the derate of two clock branches that share
       only the ``clk`` port, since the tree builder puts the clock gates on a tree of their
       own, and the same figures after a rebuild from an empty build folder
       (``runs/signoff_seventh.rst``); open

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 25 20 20

   * - Id
     - Failing case
     - Fix
     - Covered by
     - Result
   * - C1
     - A victim's invalidation overtakes the response that granted the same
       line (response held by ``rsp_ready``), the agent acknowledges a line
       it does not hold yet, and then owns it untracked.
     - An invalidation leaves only after every earlier response to its line
       has been accepted at the response port. The system delivers responses
       before later invalidations.
     - ``test=same_set`` (the grant held by ``rsp_ready``); message model
       run ``messages_no_order`` shows the fault with the rule off
     - passes at 143d191; the model fails without the rule
   * - C2
     - A forwarding entry expired while S4 stalled, and the held request
       then used the stale set.
     - A forwarding entry is kept until its write has reached the SRAM and
       every request that read its set before that write has left S5.
     - ``test=same_set``; pipeline model run ``pipeline_no_hold`` shows the
       fault with the rule off, and shows it without any stall too
     - passes at 143d191
   * - C3
     - With eight recall entries and eight replay places every entry can
       have a waiter, and a stalled replayed miss deadlocks the slice.
     - The replay queue has ``min(8, RECALL_ENTRIES - 1)`` places, so one
       entry can always retire by acknowledgments alone.
     - ``test=recall`` at ``RECALL_ENTRIES`` = 8 (every evicted line
       requested again); pipeline model run ``pipeline_replay_places``
       deadlocks with as many places as entries
     - passes at 143d191
   * - C4
     - Acknowledgments from before a core reset retire a new recall of the
       same line early.
     - ``rst_n`` also resets the acknowledgment sources and the
       invalidation receiver, as the interface document requires of the
       system.
     - ``test=core_reset`` (no acknowledgment before ``ack_ready``, a fresh
       recall retires on fresh acknowledgments only); message model runs
       ``messages_stale_ack`` and ``messages_stale_ack_dropped`` show the
       fault when stale acknowledgments survive
     - passes at 143d191
   * - C5
     - Four response credits limit one slice to about 0.44 requests per
       cycle, so a stream to one slice stops the link.
     - Twelve response credits per slice, with compact responses in the
       queues and the mask expanded at the output register.
     - ``test=single_slice`` (1,000 queries in 1,000 cycles to slice 7)
     - passes at 143d191

Review of the eight-stage slice
-------------------------------

The slice grew from six to eight stages when its placement missed 1.0 ns
(``runs/slice_place_first.rst``). The changed pipeline was reviewed in the
same way, from the requirements, the plan and the slice documents, with a
stress bench of the reviewer's own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 25 20 20

   * - Id
     - Failing case
     - Fix
     - Covered by
     - Result
   * - A1
     - Line L has two recalls in turn. A request to L that is spilled to the
       retry queue re-issues ahead of an older waiter, matches both entries,
       and waits on the lower-numbered one, so two requests to L are answered
       out of order (serious).
     - A request waits on the oldest recall entry of its line, and a replayed
       request only moves to newer entries.
     - ``test=random`` (its second part, also ``test=line_order``: 20,000
       requests on 24 lines of one set); the scoreboard checks per-line order
     - passes on seeds 1 to 4 and 9 (3.6 to 3.9 s each); with the fix taken
       out of a scratch copy of the RTL, seeds 1 to 3 fail ("line 0000fe5a
       answered out of order: tag 21ce before tag 21cc" on seed 1), and 35 of
       seeds 1 to 40; not in the pipeline model
   * - A2
     - A read-shared hit made the next request of its set wait up to two
       cycles, even a hit or an allocation with an empty recall buffer; 240
       hits to one set took 697 cycles (serious).
     - The wait is kept only where the update ahead decides the later
       request's victim or hit: behind a drop of its own line, and for a
       miss behind a drop of another line or behind a read-shared of
       another line in a full set. The interface document states the cases.
     - ``test=same_set``
     - narrowed at 85c0110 (240 hits in 240 cycles); a miss in a full set
       still waits behind a read-shared of its set, which departs from
       "allocation stalls only behind a full recall buffer" and stays open.
       ``test=allocation_wait`` fails on it: "allocation waited 2 cycles in
       slice 0 (one place behind a read-shared hit of its set) with 8 of 8
       recall entries free: latency 12, table 10" (seed 1). The run is not
       in the design's list of twelve, and the fix is proposed in the slice
       microarchitecture (section Proposed hold rule), not built
   * - A3
     - Replay places held until S6 cut the issue rate whenever requests
       wait on recalls (minor).
     - A place is freed as its request leaves S5; the interface document
       gives the rate.
     - reviewer's throttle run
     - 1 per cycle up to 2 waiting requests at 85c0110
   * - A4
     - The bus plan still described the six-stage slice (minor).
     - The bus plan follows the eight-stage latencies.
     - document
     - corrected in the bus plan
   * - A5
     - The invalidation credit loop is 5 and 7 edges, not the stated 4 to 6
       (minor).
     - The plan's figure is corrected; the rate needed is still met.
     - document
     - corrected in the plan
   * - A6
     - The hazard wait follows the requests ahead in S5 order, which can be
       replays, not the requests accepted just before (minor).
     - The interface document says S5 order.
     - document
     - corrected at 85c0110

Review of the proposed hold rule
--------------------------------

The hold rule proposed for A2 (slice microarchitecture, section Proposed hold rule) was read by
one reviewer who had no part in it, from the requirements and the changed plan only. Its core
argument was judged sound: a read-shared hit never lowers a sharer count, so a first victim choice
that is not an updated way is final, and allocation stays decided in S5. The faults below stop the
rule from being built as written. Each has its sequence in ``runs/a2_hold_rule_review.md``, and none has a
bench run yet, since the rule is not built.

.. list-table::
   :header-rows: 1
   :widths: 5 45 30 20

   * - Id
     - Failing case
     - Test proposed
     - Result
   * - R1
     - The request behind the miss needs the miss's final way in its S5, which exists only as S6
       logic; with the registered first choice it hits the wrong way or recalls a line twice
       (serious).
     - ``allocation_wait`` cases against the reference model; assertion that no two live recall
       entries hold one line
     - open
   * - R2
     - The recall match against the two choices misses a third candidate, the way of the
       read-shared two ahead, and an invalidation is lost (serious).
     - the four-step sequence of the notes; keep the eight per-way compares and select them by
       the final way
     - open
   * - R3
     - The count of an updated way ignores a younger read-own or allocation of that way, and two
       read-shared hits to one way have no stated priority (serious).
     - three sequences against the reference model's victims
     - open
   * - R4
     - The reload from the newest-update register takes another pair's sharers when the victim is
       the way of the request two ahead, or when the read-shared wrote nothing (serious).
     - two sequences checking the invalidation mask and acknowledgment count
     - open
   * - R5
     - The pointer value that breaks ties in S6 is not stated (minor).
     - tie sequence; the plan must register the pointer from S5
     - open
   * - R6
     - The request two behind must also compare with the victim being loaded (minor).
     - four-step sequence of the notes
     - open
   * - R7
     - S6 gets deeper than stated: the final choice precedes the victim multiplexer, the tracker
       compares, the invalidation choice and the pair selects (minor).
     - S6 depth from synthesis and a timing run at SS
     - open
   * - R8
     - Clock-gate enable of the reload, added assertions and register count not stated (minor).
     - document
     - open
   * - R9
     - Allocation still stalls behind a drop, so the requirement stays unmet (serious for the
       requirement).
     - ``allocation_wait`` with the drop cases
     - open

Review of the registered request input and the reset rule
---------------------------------------------------------

Two setup misses of the routed top changed the spine: the incoming address
ran through the slice hash into ``req_ready`` (-51.3 ps), and the raw
``rst_n`` crossed the outline to ``inv_valid`` (-37.2 ps). The plan for a
registered request input and for port outputs gated by a core reset
(Sifaka-DIR plan, sections Request input and Resets) was read by a reviewer
who had no part in it, from the requirements and the plan alone. The faults
below were fixed or answered in the plan before the RTL was written. The
review kept the ready rule, the mid station's own hash, the credit spent at
the same edge as before, the no-op flag register, ``rst_n`` reaching
synchronizers only, and the bench checks of registered outputs,
``held_link`` and ``reset_in_flight``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 25 20 20

   * - Id
     - Failing case
     - Fix
     - Covered by
     - Result
   * - S1
     - The mid station's request clock gate opened on the head's valid bit
       alone, with the valid and credit-state registers behind it. A request
       for slice 5 that leaves the head with nothing behind it stays valid
       toward slice 5, which takes it at every edge, answers one tag more
       than once and overflows its input queue (serious).
     - The valid bit and the four credit states load at every edge, and
       only the 59 data bits stand behind the gate.
     - assertion ``far_request_as_sent`` in ``dir_spine`` (a far valid at
       edge ``e + 1`` is the valid that the south end counted at ``e``, with
       its data); assertion ``far_valid_from_head`` in ``dir_mid_station``
       (a far valid comes from the head's valid and credit states of the
       edge before, with that edge's data); ``far_singles`` in
       ``test=latency``, the bench's form of the rule, judged at the ports:
       single requests to slices 4 to 7 after one to five idle cycles, each
       answered once with latency 12; the slice input queue's assertion
       that no more than six requests are sent ahead
     - fixed in d2e1fab; all twelve runs pass at f7d6759 with both
       assertions holding and ``test=latency`` at 12;
       ``far_request_as_sent`` failed at the first edge after a one-cycle
       pulse that met a far request leaving the head at the reset edge
       (``test=core_reset`` at a977c16), an assertion fault, and leaves that
       edge out from 5c679ac, where all twelve runs pass, as at cff994e; a
       copy of the RTL with the valid and credit states behind the gate fails
       ``far_valid_from_head`` in all twelve runs, ``test=latency`` at the
       first far request of ``far_singles`` (copy outside the repository,
       with ``far_request_as_sent`` removed so that it cannot fail first)
   * - S2
     - Three synchronizers sampled ``rst_n`` on their own. A change of
       ``rst_n`` late in the cycle (about two thirds of it, also a driver
       clocked by ``clk`` with the 450 ps input delay) reached the mid and
       north ends one edge after the south end, so ``ack_ready`` could accept
       an acknowledgment at an edge at which the south end, the mid station
       and slices 0 to 3 were already in reset, and the three outputs
       reconverged as a crossing (serious).
     - One synchronizer at the south end. Its output runs north through one
       register at the mid station and one at the north end, and the south
       and mid copies are delayed to match, so every end holds ``rst_n`` as
       sampled four edges before. The core reset is in effect at edges
       ``A + 4`` to ``R + 3``, where ``A`` is the first edge that samples
       ``rst_n`` low and ``R`` the first that samples it high again, and
       every slice's at ``A + 7`` to ``R + 6``. The outputs fall just after
       ``A + 3``, and a transfer at ``A`` to ``A + 3`` is void.
     - every end's core reset switching at the same edge, seen at the ports
       as all four outputs falling after edge ``A + 3``; no acknowledgment
       accepted at an edge at which the core reset is in effect;
       ``reset_in_flight`` in ``test=core_reset``; sign-off crossing check
       on ``rst_n``
     - fixed in d2e1fab; ``test=core_reset`` passes at f7d6759 with the
       bench's reset edges at 4: all four outputs low from ``A + 4``, both
       witnesses of the ends, ``reset_in_flight`` with the response taken
       and held, pulses of one to three cycles; two bench faults of the
       four-edge rule were fixed first (ebbad86, f7d6759); the run passes
       again at 5c679ac and cff994e with a stream of far requests across
       each short pulse; crossing check not run; open
   * - S3
     - The second stage of each synchronizer was cleared by ``rst_n``
       directly and fed the pin gates, so a late change could settle at the
       pins after the receiver samples them (minor).
     - ``rst_n`` reaches only the first stage of the one synchronizer. Every
       copy after it is a clean register, and the pin gates take the copy of
       their end. The plan states the resolution time assumed, with no
       failure rate, since the kit has no metastability data.
     - sign-off crossing check; no bench run exists for metastability
     - fixed in d2e1fab; crossing check not run; open
   * - S4
     - The hash, decode and credit gate (about 220 ps) now stand in front of
       the near slices' request valid, whose spine part at the slice pins
       was up to 481.5 ps against the 600 ps slice budget, and in front of
       the far slices' valid at the mid station (minor, estimate).
     - Estimated in the bus plan (section Logic depth of the changed paths)
       at 140 to 220 ps more for the near valid. A trial placement must give
       the spine's arrival at the pins of slices 0 to 7 before the slice
       budgets change. The budget is then split anew or the decode moves
       behind the slice's input register.
     - sign-off port budget check of ``dir_slice``; flat timing at the
       placement stage
     - open: the trial placement ``top_spine_place`` gives 605.7 ps to the pins of slices 2 and 3 and 655.2 ps from the mid station to those of slices 6 and 7, both above 600 ps, and 614.5 and 593.6 ps at its global route with the tree built; neither the budget nor the decode has changed
   * - S5
     - Strict departure in the order of acceptance makes a request accepted
       behind a held one wait for it, up to a recall's life, where the
       interface specification had said that a request for a slice with
       room is never held by another slice's (minor).
     - Order of acceptance is kept, since a spare that passes the head needs
       a second hash and credit test and a multiplexer in front of the run
       to mid. The interface specification states the wait, and the latency
       table holds only for requests that leave at the edge after their
       acceptance.
     - ``held_link`` in ``test=recall``: the request accepted behind the
       held one stays unanswered while the held slice waits; ``test=latency``
       leaves such requests out
     - stated in the plan and the interface specification; ``held_link``
       in ``test=recall`` passes at f7d6759 (slices 0 and 7), and
       ``test=latency`` gives 12 there
   * - S6
     - After a reset of one cycle a far slice still running could return a
       request credit through the mid station after the spine's release, so
       a counter would reach 7 against a slice with six places; the head's
       departure at the reset edge could be taken by a slice without the
       spend (minor).
     - No case exists in the RTL. The spine takes no slice pulse until the
       walk after the core reset has ended, at both the mid station and the
       south end, and a request taken by a slice at the reset edge is
       cleared by the slice reset, which follows three edges later. The
       plan states both.
     - assertions ``never_above_start`` (request credits at most six) and
       ``never_above_eight`` (link credits); ``credit_pulses`` in
       ``test=core_reset``: the requests that each slice takes with
       ``rsp_ready`` held low, before and after resets of one, one, two and
       three cycles that fall while slices 4 to 7 or 0 to 3 work off full
       input queues
     - answered; in a simulation of the spine alone with the far slices
       returning credits across pulses of one to three cycles the counters
       stay at six, and with the mid station's walk-done mask on request
       credits removed ``never_above_start`` fails after the pulse of one
       cycle; ``test=core_reset`` passes at f7d6759 and 5c679ac, every
       slice taking 25 requests before and after each reset, with both
       assertions holding
   * - S7
     - In scan shift the pin gates follow the shifted data of their reset
       register, and ``rst_n`` can no longer hold the outputs low (note).
     - The interface specification states that the core port outputs carry
       no meaning while ``scan_en`` is high. The paths from the copies to the
       pins are timed in the shift mode with every other output.
     - shift-mode timing at sign-off; scan shift simulation
     - stated in the interface specification; shift-mode timing and the scan shift simulation not run

Findings from tests
-------------------

This finding came from a comparison of the RTL with the interface
specification, not from a review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 25 20 20

   * - Id
     - Failing case
     - Fix
     - Covered by
     - Result
   * - E1
     - A request writes back only the pair that it updates. A single flip
       in way 0 found by a read-shared of pair 1 stays in the SRAM, so the
       next read counts it again, and an uncorrectable way found that way
       is found again (serious: a second upset in that entry makes it
       uncorrectable).
     - S6 picks the lowest other pair with a corrected or dropped entry,
       and a repair register in the forwarding table writes it back in a
       cycle in which its bank is idle. A later update of the pair cancels
       it. No stall and no latency change.
     - ``test=ecc`` (pair 0 errors found from pair 1 in slices 2 and 5)
     - passes with the repair write; on the frozen RTL the run fails (see
       the verification document, section Checks seen to fail)

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Case
     - Fix
     - Covered by
   * - Error answers from the spine could overtake earlier responses to the
       same line.
     - Requests with reserved bits or an undefined opcode go to their slice
       as no-ops.
     - ``test=smoke``, ``test=random``
   * - A read-shared from a listed agent could add a second pointer, and the
       acknowledgment count would never reach zero.
     - No duplicate pointer, and the count is loaded from the mask.
     - ``test=smoke``, ``test=coarse``
   * - One slice accepts about 0.4 requests per cycle, and the hash has
       strides that land on one slice.
     - The interface document states the per-slice rate and the strides;
       response credits raised to 12 (C5).
     - ``test=single_slice``
   * - A full replay queue in one slice stops the request link.
     - Stated in the interface document.
     - ``test=recall``
   * - The ready outputs stayed high for two cycles after reset.
     - They are gated by the core reset of their own end, which every end
       takes at the same edge (S2).
     - ``test=core_reset``, ``test=apb_reset``
   * - With ``scan_en`` at 1 the flow left gated registers untimed in shift.
     - The flow's constraints leave ``scan_en`` free, and no chain ends on a
       synchronizer's first stage.
     - floorplan and scan check
   * - An APB access answered with ``pslverr`` could still act after a short
       core reset.
     - Four-phase crossings, ``pslverr`` decided before a crossing starts,
       and no started crossing abandoned.
     - ``test=core_reset``
   * - One-domain resets could leave the core's configuration out of step.
     - The core reloads it after its own reset, and an APB reset sends the
       defaults.
     - ``test=core_reset``, ``test=apb_reset``
   * - A surplus acknowledgment to a live recall cannot be detected.
     - None possible: the acknowledgment carries only the line address. The
       interface document states it as a limit of the link.
     - none
   * - Eight credits carry one invalidation per cycle only if the credit
       loop is short enough.
     - The interface document states the credit rules, and the receiver's
       return time is part of the agent delay.
     - ``test=workload``
   * - The APB block sits about 170 um from its pins.
     - The 4 ns budget covers it.
     - top placement timing
   * - About 900 signals cross the spine near row 2.
     - M7 over the slices is part of the bus plan, and long M5 runs get
       repeaters in the spine.
     - top global route
   * - The M5 drop between the top's via stacks was counted at neither level.
     - The slice's drop is taken from the via-stack points.
     - slice and top IR analysis
