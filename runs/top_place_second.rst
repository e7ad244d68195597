Second placement of sifaka_dir
==============================

The first placement of the top (``top_place_1``) ended at -294 ps at SS with ideal clocks. Its
worst path groups came from the spine's RTL (a merge that read its queues' counters across the
spine, ready outputs computed from the credit state, inputs used before they were registered) and
from the raw reset, which reaches the north outputs in the cycle in which it is asserted. This run
took the spine RTL, the top's constraints and the top flow through those groups, and added the
spine's scan swap and stitch. The slice views were those of ``slice_place_4`` (placed slice, ideal
clock), copied into the run's own folder before it started.

Diagnosis
---------

``top_place_1`` listed these groups (worst slack, endpoints)::

    rst_n to inv_valid, ack_ready, req_ready          -294 ps     3
    response queue counts to output_data_q             -247 ps    67
    u_request.port_slice_q to req_ready                -171 ps     1
    rsp_ready to the response arbiter and queues       -141 ps   111
    slice scan_out to the top's scan_out                -93 ps    13
    invalidation queue counts to inv_data               -89 ps    81
    inv_credit to u_invalidation.link_credit_q          -78 ps     4
    ack_data to u_ack.port_slice_q                      -66 ps     8

In the merge, the round robin read each queue's count and a twelve-way multiplexer of its entries
in the same cycle as the prior-mask expansion, and the placer spread the queues of the far slices
along the spine, so the path crossed it twice. ``rsp_ready`` reached every queue pointer through
the output register's load, and ``req_ready`` was the OR of eight credit compares behind the port
register.

RTL changes
-----------

The cycle counts of the interface specification (section Latency and throughput) and its rules for
credits, order and resets are unchanged. The one difference seen at the ports is the order of
responses from different slices while ``rsp_ready`` is low, because the skid register below takes a
response one cycle earlier; the specification leaves that order free.

- ``dir_spine_queue`` keeps its oldest entry in a head register, and a push into an empty queue lands
  there at once, so the queue adds no edge. The response and invalidation arbiters see only
  registers.
- ``dir_response_merge`` has a skid register behind its output register. ``rsp_ready`` only decides
  whether the output register is reloaded, and the queues stop while the skid register is full.
  Credits still return when a response is taken at the port.
- ``dir_request_fanout`` loads ``ready_q`` with the value that ``req_ready`` will have in the next
  cycle (walk done, port register free or sending, the credit of its slice). ``req_ready`` is
  ``ready_q`` AND ``rst_n``.
- ``dir_ack_fanin`` registers ``ack_data`` first and hashes the registered address, and
  ``ack_ready`` comes from a register.
- ``dir_invalidation_arbiter`` registers ``inv_credit`` before it is counted. The arbiter counts the
  registered credit with the counter, so a credit can be spent in the cycle after it arrives, as
  before, and the surplus rule is the same.
- The four gated outputs are a register AND ``rst_n``. The registers behind them are cleared by
  ``rst_n`` and the core reset together, so the single gate gives what the three-input gate gave.
- The spine zeroes the bits of the recall entry number at and above ``$clog2(RECALL_ENTRIES)``
  (bits 3 and 4) and status bit 2 of the slice responses before its stations and queues, since the
  slice drives them from tie cells. ``inv_data`` keeps its 5-bit entry field.

Assertions in the RTL hold both ready registers to the old expressions. The committed testbench
passed with them::

    PASS  design       14 of 14 items passed, 23 s
    PASS  bench        16 of 16 items passed, 123 s
    figures: bench_req_latency_cycles=12 bench_ack_latency_cycles=4 bench_req_per_kcycle=1000 bench_evict_per_kcycle=507

Synthesis gave 20,637 cells (19,169 before) and 8,227 flip-flops, 8,101 on ``clk`` and 126 on
``pclk``.

Flow changes
------------

- Scan: the spine's flops are swapped to ``SDFHx1`` after the power grid (``flow/sifaka_dir/scan_swap.tcl``)
  and stitched after global placement with ``flow/scan_stitch.tcl``, on the scan ports that reach no
  slice. Nine ``clk`` chains hold 901 flops each and one ``pclk`` chain 126, and no chain ends on
  a synchronizer's first stage. This needs ``SPINE_CHAINS = 10``, which the run took from a copy of
  the package in its own folder. The stitch now gives every domain the chains that its length limit
  needs before it shares out the rest, and it removes the old driver of each scan output with its
  tie cell, buffers and nets. Before, a buffer between the tie cell and the port stayed, and the
  written netlist had two drivers on the port's name.
- Functional mode: ``scan_in`` and ``scan_out`` carry chain data only in shift mode, so their setup
  checks to and from ``clk`` are cut in the functional SDC, with a written reason, and the ``pclk``
  chain's scan output is bounded to one shift period. Hold checks stay.
- Stations: the registers of the south end, the mid station and the north end are set out on a grid
  in bands of the spine (0 to 80 um, 40 um either side of the channel between rows 1 and 2, the top
  80 um) and held there through global placement. The placer's own regions diverged on this
  floorplan::

      [INFO GPL-0017] Fixed instances area:       277944.839 um^2
      [INFO GPL-0019] Utilization:                    -0.139 %
      [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

  It counts the eight slices against each region's 2,894 um2.
- Raw reset: the pins of ``rst_n``, ``ack_ready`` and ``inv_valid`` stand on the spine's centre line.
  The buffers that placement put on the reset paths are removed, each gate and port buffer stands at
  its pin, and the reset loads of the north end hang on a chain of ``BUFx16f`` repeaters every 160 um.
- The flow times ``scan_en`` to the ``pclk`` flops at the 10 ns shift pace. Without it, the bound on
  crossings from ``clk`` to ``pclk`` held it to one core period and showed -2.6 ns at the APB block's
  scan flops.

Results
-------

The figures are at SS with ideal clocks, the functional SDC and the placement's wire estimate, with
``scan_en`` held low for the report, as in ``top_place_1``.

==================================== ==================== ====================
                                     ``top_place_1``      ``top_place_2``
==================================== ==================== ====================
WNS                                  -294 ps              -254 ps
WNS of the ``clk`` group             -247 ps              -9 ps
TNS                                  -27.9 ns             -0.51 ns
worst hold                           +11 ps               +24 ps
spine cells                          30,276               34,995
spine cell area                      4,321 um2            5,426 um2
spine scan chains                    none                 10
==================================== ==================== ====================

=================================================== ================== ======================
path group of ``top_place_1``                       ``top_place_1``    ``top_place_2``
=================================================== ================== ======================
``rst_n`` to ``ack_ready``, ``inv_valid``           -294 ps            -254 ps, -238 ps
``rst_n`` to ``req_ready``, ``rsp_valid``           -204 ps, -28 ps    +377 ps, +384 ps
response queue counts to ``output_data_q``          -247 ps            met
``u_request.port_slice_q`` to ``req_ready``         -171 ps            no such path
``rsp_ready`` to the response arbiter and queues    -141 ps            met
slice ``scan_out`` to the top's ``scan_out``        -93 ps             setup cut
invalidation queue counts to ``inv_data``           -89 ps             met
``inv_credit`` to ``u_invalidation.link_credit_q``  -78 ps             met
``ack_data`` to ``u_ack.port_slice_q``              -66 ps             no such path
=================================================== ================== ======================

"Met" means that no path of the group is among the ten worst of its clock, the tenth of which has
+9 ps. The worst paths of ``clk`` now run from the response arbiter to the head registers of the
far queues, from ``u_response.g_queue[3].u_queue.nonempty`` to
``u_response.g_queue[7].u_queue.head[44]`` (-8.8 ps, two endpoints), and the only other failing
endpoints are the two north outputs of the raw reset::

    Startpoint: rst_n (input port)
    Endpoint: ack_ready (output port clocked by clk)
         6.3    6.3 v rst_n (in)
        24.1   30.5 v input21649/Y (BUFx12f_ASAP7_75t_L)
        53.2   83.7 v reset_north_1/Y (BUFx16f_ASAP7_75t_L)
       104.1  187.8 v reset_north_2/Y (BUFx16f_ASAP7_75t_L)
       ...
                           -253.8   slack (VIOLATED)

The longest segment of each spine bus, against its budget, is in the bus plan (section Segment
timing). Two segments to and from slice pins exceed the spine's 600 ps share while their paths meet
the period: the acknowledgment to rows 2 and 3 (844 ps), because the hash now follows the port
register, and the responses of rows 0 and 1 (604 ps).

A run with the hash ahead of the acknowledgment port register (the other choice for the
``ack_data`` group) brought that segment back, but its placement drew ``u_ack.walk_done_north``
through a detour of about 1,200 um of wire to the invalidation queues' clock gates (-220 ps), so
the committed RTL registers the address first.

Raw reset
---------

The bound is one period less the 550 ps output delay, 450 ps from the ``rst_n`` pin at the south
edge to ``ack_ready`` and ``inv_valid`` at the north edge, 800 um apart. With the placement's mean
wire (32 ohm and 0.17 fF per um), a ``BUFx16f`` stage of 160 um takes about 104 ps, and no spacing
brings a repeated wire under about 72 ps per 100 um, so 800 um alone take about 570 ps. The same
placement timed with the wire of M7 (``reports/place_reset_m7.txt``, 12.5 ohm and 0.15 fF per um)
gives 60 ps a stage::

    ack_ready (output)     450.0 required   442.6 arrival    +7.4 slack
    inv_valid (output)     450.0 required   430.7 arrival   +19.3 slack

So the 450 ps can be met only with the whole chain on M7, with under 20 ps to spare before the clock
tree and extraction. The flow's global router has no layer range for a single net, so the route
stage must pre-route the chain on M7 or prove that the router put it there.

Early sign-off
--------------

The early run on the top's synthesized netlist of this RTL, with the slice views of the run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   placement    a netlist has no taps to judge
    PASS  exceptions   3 of 3 items passed, 109 s
    PASS  constrained  19 of 19 items passed, 109 s
    PASS  sdc          21 of 21 items passed, 110 s

The 76 unconstrained endpoints of ``top_place_1`` are gone. On the placed database, with the
chains stitched, the first form of the scan constraints (setup cut from every ``scan_in`` and to
every ``scan_out``) failed::

    FAIL  constrained  18 of 19 items passed, 164 s
            fail crossings/func: clk to pclk: no bound on the paths to u_spine.u_apb.access_q[0]$_DFF_P_/SI

The cuts now name ``clk``, and the ``pclk`` chain keeps a bound. The placed database was built with
the first form; timed again with the committed SDC it gives the same WNS and TNS (-253.8 ps,
-508.9 ps), the ``pclk`` chain's ``scan_in`` path +471 ps and its ``scan_out`` path +8.8 ns.

With the committed SDC, the early run on the placed database passes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 10 s
    PASS  exceptions   3 of 3 items passed, 129 s
    PASS  constrained  19 of 19 items passed, 129 s
    PASS  sdc          21 of 21 items passed, 130 s

The early run on the synthesized netlist was made with the first form of the scan constraints. An earlier early run in this pass, on a
placement that still stored status bit 2 of the slice responses, failed ``constrained`` on 48
endpoints (``u_spine.u_mid.g_bus[0].response_data_q[29]`` and the like), which led to zeroing that
bit as well. The netlist was synthesized with ``SPINE_CHAINS = 10`` from the run's copy of the
package, while the committed package still says 8.

Not checked
-----------

No clock tree, routing or parasitics. The slice views are of a placed slice with an ideal clock and
a typical-only SRAM view, so every figure here is an estimate. The scan chains were not simulated.
In the netlist written from the placed top every ``scan_out`` port has one driver, but there the
RTL's constant reached the spine's ports straight from a tie cell; the stitch's removal of a
buffered constant was not run on a slice in this pass. The top's clock tree and routing stages
were not written in this pass.
