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
