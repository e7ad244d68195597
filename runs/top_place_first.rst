First floorplan and placement of sifaka_dir
===========================================

The top was synthesized with ``dir_slice`` as a black box (19,169 cells in the spine, 8,328 of
them flops) and placed around eight copies of the placed slice's abstract. The slice views were
written from the first placed slice (``slice_place_1``, 173.772 um by 183.504 um) with
``write_abstract_lef`` and ``write_timing_model`` at SS, TT and FF, one session each. This run was
made in a scratch folder from the flow's own scripts, ahead of ``make top-place``.

Floorplan
---------

Slices 0, 2, 4 and 6 stand in the west column in R0, slices 1, 3, 5 and 7 in the east column in
MY, with channels of 8.016 um between rows and a spine of 36.180 um. The spine width is rounded up
so that the east column starts on a multiple of 0.432 um, the common pitch of the sites and the M3
to M5 tracks. The outline is 383.724 um by 758.064 um (1.98:1), against the plan's 384 by 652 um,
because the slice came out 183.5 um tall rather than 157 um. Rows exist only in the spine, and
hard blockages cover both columns. The south and north pins lie in the spine's width on M5 and M7,
and the 229 APB and test pins on M6 at the west edge, upward from the south corner, over slice 0
(M6 is free over a slice). Power is M1 and M2 rails and M5 straps in the spine, M8 and M9 over
everything, and stacked vias from M8 down to each slice's M5 straps.

Problems met
------------

- The black box kept the parameters that Yosys saw on it (``dir_slice #(.IB(...), ...)``), and
  OpenSTA could not read the netlist (``STA-0171 ... syntax error``). The flow now strips them from
  ``1_synth.v``, since a hardened block takes no parameter.
- ``place_pins`` found no slots on the west edge (``PPL-0076``), which the west column covers. The
  west pins are now placed one by one on M6.
- Detailed placement failed on one, and after the blockages on two, cells left over a column by
  global placement (``DPL-0036``). The displacement limit is now 200 um across and 20 um up.
- The slice's timing view took the unbuffered clock net of the placed slice (1,126 fF, no tree
  yet) as insertion delay, 2.2 to 5.0 ns, which showed as ``macro clock tree delay -2231.5`` on
  every slice input. Until the slice has a clock tree, the abstract stage drops those arcs.

Results
-------

At SS, ideal clocks, functional SDC, with the slices as their views:

==================== ==========
WNS                  -626 ps
TNS                  -61.2 ns
worst hold           +11 ps
spine cells          30,336 (taps included)
spine cell area      4,407 um2
==================== ==========

============================================================ ========== =========
path group                                                   worst (ps) endpoints
============================================================ ========== =========
response queue counts to ``u_response.output_data_q``        -626       89
``rst_n`` to ``req_ready``, ``inv_valid``, ``ack_ready``      -462       3
``u_request.port_valid_q`` to ``req_ready``                  -439       1
``rsp_ready`` to the response arbiter and queues             -313       139
``ack_data`` to ``u_ack.port_slice_q``                       -287       8
``u_invalidation.inv_data`` to ``inv_data``                  -82        64
============================================================ ========== =========

The response merge's worst path crosses the spine from the queue of slice 7 to the output
register at the south end, more than half of its delay in repeaters. ``rst_n`` reaches
``inv_valid`` at the north edge combinationally, 758 um from its pin, inside the 1 ns bound less
the 550 ps output budget. ``rsp_ready`` and ``ack_data`` are used before they are registered.
These are RTL and bus-plan matters.

The early sign-off run on the top's synthesized netlist (with these views) passed ``sdc`` and
``exceptions`` and failed ``constrained`` on 64 endpoints: the spine's invalidation queues store
``inv_data[4]`` of slices 4 to 7, which is the top bit of the 5-bit recall entry number, always 0
with 16 entries or fewer, so the slice drives it from a tie cell and its view has no arc.

With the fourth slice
---------------------

``make top-place`` was then run on the fourth placed slice (173.772 um by 193.968 um, which met
the period), with the problems above fixed in the flow. The outline became 383.724 um by
799.920 um (2.08:1). The spine's cells gather along the middle rows, near the mid station and
the slice pins, and leave the south end sparse (``runs/sifaka_dir_place.png``).

==================== ==================== ====================
                     global placement     detailed placement
==================== ==================== ====================
WNS                  -789 ps              -294 ps
TNS                  -83.3 ns             -27.9 ns
worst hold                                +11 ps
spine cells          29,305               30,276
spine cell area      4,179 um2            4,321 um2
==================== ==================== ====================

============================================================ ========== =========
path group                                                   worst (ps) endpoints
============================================================ ========== =========
``rst_n`` to ``inv_valid``, ``ack_ready``, ``req_ready``      -294       3
response queue counts to ``u_response.output_data_q``        -247       67
``u_request.port_slice_q`` to ``req_ready``                  -171       1
``rsp_ready`` to the response arbiter and queues             -141       111
slice ``scan_out`` to the top's ``scan_out``                 -93        13
``u_invalidation`` queue counts to ``inv_data``              -89        81
``inv_credit`` to ``u_invalidation.link_credit_q``           -78        4
``ack_data`` to ``u_ack.port_slice_q``                       -66        8
============================================================ ========== =========

The early sign-off run on this netlist (``build/sifaka_dir/signoff_early``) passed ``lock``,
``sdc`` and ``exceptions`` and failed ``constrained`` on 76 endpoints, now bits 3 and 4 of the
entry number in the invalidation queues of slices 4 to 7, with ``RECALL_ENTRIES = 8``. The spine
keeps its own DFFHQN flops: the top has no scan swap or stitch yet, and ``SPINE_CHAINS = 8`` is
short of the ten or more chains that its 8,328 flops and its ``pclk`` domain need.

Not checked
-----------

No clock tree, routing or parasitics. The slice views are of a placed slice with an ideal clock,
and the SRAM inside it has a typical view only, so every figure here is an estimate.
