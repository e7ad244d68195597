Spine request input and reset rule, proposed plan and tests (not built)
=======================================================================

``proposal.patch`` holds three commits on top of b7c1632 (``git am`` applies them): the plan's
text for a registered request input at the south end, with the slice hash and the credit test
behind a head register and ``req_ready`` from registered state only (for the -51.3 ps setup from
``req_data[42]`` into ``u_spine.u_request.ready_q``), and for port outputs gated by the core reset
of their own end of the spine instead of the raw ``rst_n`` (for the -37.2 ps output setup from
``rst_n`` to ``inv_valid``), with the bench checks of both rules.

It is not part of the design. The plan change has not had its fresh review, and the RTL change
is not written. On the RTL of b7c1632 the patched bench passes ten of its twelve runs and fails
two by design, which is why it is kept here and not merged:

::

  BENCH FAIL 10 port output changes between rising edges of clk, the first req_ready 0 to 0, ack_ready 1 to 0, rsp_valid 1 to 0, inv_valid 0 to 0, after edge 1260 with rst_n 0; every port output must come from a register
  BENCH FAIL held link: with slice 0 unable to take requests, the last of 13 requests accepted before the link stopped is for slice 0, so none was accepted behind the held one; the interface specification accepts exactly one

The request path keeps its edges (10 near, 12 far), so the latency bound of 12 cycles holds on
paper. The new reset rule lowers the outputs one edge later than the old one (just after the edge
at which ``rst_n`` is first sampled low). Gate-level simulation, coverage, mutants and any
simulation of the proposed RTL were not run.

Second version, after the fresh review
--------------------------------------

A reviewer with no part in the plan read the requirements and the plan's document hunks only and
found seven faults (S1 to S7), two serious: the mid station's clock gate left a far request valid
after its head emptied (S1), and three synchronizers of ``rst_n`` could switch the ends one edge
apart (S2). Two patch series on a883354 (``git am`` applies each) answer them:

- ``spine_rtl.patch`` (4 commits): the plan revised for S1 to S7 (one core reset synchronizer at
  the south end carried up the spine through matched registers, so every end holds ``rst_n`` as
  sampled four edges before, core reset at edges A+4 to R+3 and the four ready and valid outputs
  low from just after A+3; the mid station's valid and credit states loaded at every edge; the
  in-order departure and its latency class stated; logic-depth estimates of the changed paths),
  the spine RTL, and the findings with their tests as a table for the review document.
- ``spine_bench.patch`` (7 commits): the earlier bench checks on a883354's bench, and the checks
  that the review asks for: both ends entering reset at one edge judged at the ports, every port
  output from a register, ``far_singles`` (single requests to slices 4 to 7 after idle cycles,
  each answered once) and ``credit_pulses`` (a held slice takes as many requests after resets of
  one to three cycles as before them). Each was seen to fail on a copy of the RTL with one change.

Status of each, as run:

.. list-table::
   :header-rows: 1

   * - Series
     - RTL
     - Bench result
   * - ``spine_bench.patch`` alone
     - a883354
     - 10 of 12 runs pass; ``test=recall`` fails on the held link ("the last of 13 requests
       accepted before the link stopped is for slice 0") and ``test=core_reset`` on registered
       outputs ("15 port output changes between rising edges of clk ... 0.500 ns after edge 1260
       with rst_n 0"), as the plan expects of the old RTL
   * - ``spine_rtl.patch`` alone
     - the new spine RTL
     - 11 of 12 runs pass, request latency 12; ``test=core_reset`` fails on the bench's earlier
       reset edges ("with rst_n low: req_ready 0 ack_ready 1 rsp_valid 1 inv_valid 0, all must be
       low (cycle 1260)")

Not done: the two series together (the bench's ``RESET_EDGES`` is 1, the proposal's rule, and
must follow the revised rule of four edges), the mid station's own assertion of S1 inside the
RTL, coverage, mutants, gate-level simulation, the crossing check of S2 and S3, and any timing.
The flow still names the old reset synchronizers (``flow/sifaka_dir/settings.tcl`` station bands,
the raw reset's pin, repeaters and reports in the top's floorplan, placement and backend scripts,
and ``bus_segments.tcl``), so the top's flow cannot run on the new RTL yet. S4 (the near request
valid estimated at 620 to 700 ps against the 600 ps slice budget) needs a trial placement.
