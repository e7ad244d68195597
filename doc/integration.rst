Integration notes
=================

Sifaka-DIR is delivered as one hard block, ``sifaka_dir``, which holds its
eight ``dir_slice`` partitions in two columns around the spine. The chip
carries two copies, one per home agent. Port behaviour is specified in the
interface document (``doc/interface.rst``) and the spine's buses in the bus
plan (``doc/bus_plan.rst``). The block is not signed off. Each figure below
names the run that produced it, and most come from the seventh sign-off pass
(runs ``slice_eco_7`` and ``top_eco_7``, ``runs/signoff_seventh.rst``), so
they will change with the next full run.

Hand-off views
--------------

``make handoff`` takes both levels through their final stages and copies the
views below into ``build/handoff/``. ``make signoff`` runs the same copy after
both sign-off runs. ``build/handoff/MANIFEST`` lists each file with its size
in bytes, its SHA-256 and the make target that wrote it. The copy fails, and
leaves the folder empty, when a view is missing or empty or when the SDC that
a Liberty session reads sets a driving cell. No view is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/``
     - Written by
   * - layout of ``sifaka_dir`` with the routed slices merged
     - ``sifaka_dir.gds``
     - ``make top-gds``
   * - abstract of ``dir_slice``
     - ``dir_slice.lef``
     - ``make slice-views``
   * - timing model of ``dir_slice``
     - ``dir_slice_SS.lib``, ``dir_slice_TT.lib``, ``dir_slice_FF.lib``
     - ``make slice-views``
   * - abstract of ``sifaka_dir``
     - ``sifaka_dir.lef``
     - ``make top-views``
   * - timing model of ``sifaka_dir``
     - ``sifaka_dir_SS.lib``, ``sifaka_dir_TT.lib``, ``sifaka_dir_FF.lib``
     - ``make top-views``
   * - netlist of ``sifaka_dir``
     - ``sifaka_dir.v``
     - ``make top-views``
   * - parasitics of ``sifaka_dir``
     - ``sifaka_dir_SS.spef``, ``sifaka_dir_TT.spef``, ``sifaka_dir_FF.spef``
     - ``make top-views``
   * - constraints by mode
     - ``sifaka_dir.func.sdc``, ``sifaka_dir.shift.sdc``
     - ``make top-views``, copies of ``constraints/``
   * - bus plan and slice port budgets
     - ``doc/bus_plan.rst``
     - committed

Each Liberty file is written in an OpenROAD session of its own with one
corner's libraries, because a second corner leaks into the first one's arcs.
The session reads a copy of the functional SDC without ``set_driving_cell``
(``views/dir_slice_views.sdc`` and ``views/sifaka_dir_views.sdc`` in the
build folders), since ``write_timing_model`` would add the driving cell's
delay to every arc and the chip would count it twice. The slice views come
from the slice's ECO stage and are the ones that the top's ECO stage,
sign-off and flat timing read.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
extraction of the top's final database. The netlist and the SPEF stop at the
slice instances, whose timing is in the slice's Liberty files.

The GDS holds each cell once, the routed slice included, and references it.
``fakeram_256x128`` has no layout in the kit, so its 64 instances stay empty
cells, and the chip must merge the SRAM's own layout before DRC and LVS.

Both SDC files take ``at_mean_arrival`` from the sign-off command's SDC
procedures (``/opt/signoff/sdc.tcl``). It names as reference pin the register
clock pin nearest the mean arrival of the clock, so every input and output
delay counts from the clock at that register and not at the ``clk`` pin
(see Clocks). A flow without those procedures must name such a reference pin
itself.

Outline and pins
----------------

The outline is 418.042 um by 740.016 um (run ``top_place_5``, unchanged in
``top_eco_7``). Slices 0, 2, 4 and 6 stand in the west column in R0 and
slices 1, 3, 5 and 7 in the east column in MY, each 190.810 um by
178.992 um (run ``slice_place_8``), with plain channels of 8.016 um between
the rows and a spine of 36.4 um between the columns. The top routes signals
on M2 to M7, and over the slices M6 and M7 carry only top-level signals and
the supply's via stacks. M8 and M9 carry power only. The slice abstract has
every signal pin on M4 along its east edge, which faces the spine in R0, and
its supply pins on M5.

The tables were written by ``scripts/pin_map.tcl`` from the final database
of run ``top_eco_7`` (``10_final.odb``)::

    env PIN_MAP_ODB=build/sifaka_dir/10_final.odb PIN_MAP_OUT=pins.rst \
        openroad -no_init -exit scripts/pin_map.tcl

The placed database of ``top_place_10`` gives the same tables, because the
pins are fixed at the power stage. The outline has 571 signal pins. A
position is a pin's centre, x from the west corner along the south and north
edges and y from the south corner along the west edge. A group whose pins
lie in two channels has a row for each. The east edge has no signal pin.

.. list-table:: South edge
   :header-rows: 1

   * - Port group
     - Layer
     - Pins
     - Pin centres, x (um)
   * - ``clk``
     - M5
     - 1
     - 191.868
   * - ``req_data``
     - M5 (42), M7 (54)
     - 96
     - 192.156 to 223.824
   * - ``rsp_ready``
     - M7
     - 1
     - 196.432
   * - ``rsp_data``
     - M7
     - 96
     - 196.560 to 216.912
   * - ``req_valid``
     - M7
     - 1
     - 203.856
   * - ``req_ready``
     - M7
     - 1
     - 208.400
   * - ``rst_n``
     - M7
     - 1
     - 209.040
   * - ``rsp_valid``
     - M7
     - 1
     - 209.680

.. list-table:: North edge
   :header-rows: 1

   * - Port group
     - Layer
     - Pins
     - Pin centres, x (um)
   * - ``ack_data``
     - M5 (17), M7 (15)
     - 32
     - 192.080 to 224.220
   * - ``inv_data``
     - M7
     - 104
     - 201.168 to 216.912
   * - ``inv_credit``
     - M7
     - 1
     - 201.424
   * - ``ack_ready``
     - M7
     - 1
     - 208.400
   * - ``ack_valid``
     - M7
     - 1
     - 208.720
   * - ``inv_valid``
     - M7
     - 1
     - 209.680

.. list-table:: West edge
   :header-rows: 1

   * - Port group
     - Layer
     - Pins
     - Pin centres, y (um)
   * - ``pclk``
     - M4
     - 1
     - 179.532
   * - ``presetn``
     - M6
     - 1
     - 179.536
   * - ``psel``
     - M4
     - 1
     - 179.628
   * - ``penable``
     - M6
     - 1
     - 179.664
   * - ``pwrite``
     - M4
     - 1
     - 179.724
   * - ``paddr``
     - M4 (7), M6 (5)
     - 12
     - 179.792 to 180.396
   * - ``pwdata``
     - M4 (18), M6 (14)
     - 32
     - 180.432 to 182.124
   * - ``prdata``
     - M4 (18), M6 (14)
     - 32
     - 182.220 to 183.888
   * - ``pready``
     - M4
     - 1
     - 183.948
   * - ``pslverr``
     - M6
     - 1
     - 184.016
   * - ``scan_en``
     - M4
     - 1
     - 184.044
   * - ``test_mode``
     - M4
     - 1
     - 184.140
   * - ``scan_in``
     - M4 (24), M6 (19)
     - 43
     - 184.144 to 186.448
   * - ``scan_in``
     - M4 (18), M6 (13)
     - 31
     - 366.540 to 368.172
   * - ``scan_out``
     - M4 (42), M6 (32)
     - 74
     - 368.208 to 372.204

The south and north pins lie within the spine, and the west pins in the west
halves of the two lower channels, where each pin's port buffer stands at the
pin.

Power
-----

The supply pins are the M9 straps, which run the full height of the block,
2 um wide with 1 um between a VDD and a VSS strap and a 6 um pitch for each
net. The abstract of ``top_eco_7`` has 69 VDD and 70 VSS straps. It also
shows 47 M8 shapes of each net, 40 nm wide, at the west edge, while the M8
straps themselves lie under its obstruction. M8 carries VSS and VDD pairs of
the same width and spacing, twelve pairs to a row pitch of slices so that one
pair crosses every slice at the midline of its M5 supply pins, and a second
pair midway between each two, joined to M9 only. Via stacks from M8 reach the
slices' M5 straps, which are the slices' supply pins.

The IR figures assume a bump grid on M9 with a 50 um pitch in both directions
for each net. VDD bumps stand at x = 25 + 50i um and VSS bumps at
x = 50 + 50i um, both at y = 25 + 50j um, 120 of each net over the outline.
Each bump is taken as a 16 um square pad that joins every M9 strap of its net
under it (``signoff/sifaka_dir.sources.toml``, written by
``scripts/bump_sources.tcl`` from the top's grid). Sparser or offset bumps
will raise the top's drop above the figures below.

The 3% static drop is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Worst drop
     - Run
   * - ``dir_slice``, fed at its M5 pins
     - 1.0%
     - 0.357% on VDD (2.5 mV), 0.293% on VSS
     - sign-off of ``slice_eco_12``
   * - ``sifaka_dir``, fed at the bumps, each slice at its own power
     - 2.0%
     - 1.991% on VSS (13.9 mV at ``u_slice_6``), 1.746% on VDD
     - sign-off of ``top_eco_11``
   * - sum
     - 3.0%
     - 2.347%
     - IR sum of both runs (``runs/signoff_eleventh.rst``)

The macros' power comes only from their typical view and the 1.5 mW a macro
that sign-off is given. On the workload run at TT a slice draws 45.91 mW and
the block 374.4 mW (``power_mw`` rows of ``runs/signoff.csv``, runs
``slice_eco_12`` and ``top_eco_11``).

Clocks
------

``clk`` is the memory-controller clock divided by four outside the block and
must arrive as a plain 1 GHz clock at its pin on the south edge. ``pclk`` is
a 100 MHz clock with no phase relation to ``clk``. Both clocks run at 10 ns
in the shift mode.

The insertion delay is the mean arrival of each clock at the spine's
registers, and the skew at the ports is the farthest port register from that
mean. Sign-off's clocks check allows 50 ps of port register skew for ``clk``
in the functional mode.

.. list-table:: Sign-off of ``top_eco_7``, clocks check
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay
     - Port register skew
   * - ``clk``
     - SS
     - 876.1 ps
     - 40.9 ps
   * - ``clk``
     - TT
     - 658.7 ps
     - 59.6 ps (over)
   * - ``clk``
     - FF
     - 535.3 ps
     - 67.6 ps (over)
   * - ``pclk``
     - SS
     - 251.6 ps
     - 1.2 ps
   * - ``pclk``
     - TT
     - 193.6 ps
     - 1.1 ps
   * - ``pclk``
     - FF
     - 160.1 ps
     - 1.1 ps

On that run 67 of the 306 port registers of ``clk``, all behind
``u_spine.u_request.u_port_gate``, arrive more than 50 ps after the mean at
TT and FF. The ECO stage's own report of ``top_eco_7`` puts the slices'
registers 20.3 to 31.5 ps after the spine's mean at SS and 44.9 to 54.3 ps
after it at FF. The flow since then
moves that gate's driver and balances on SS and FF together. On its ECO
stage, without sign-off, the port registers lie from -24.5 to +13.0 ps of
the mean at SS and from -15.1 to +21.7 ps at FF, and the slices from -1.8 to
+18.2 ps at SS and +25.8 to +43.0 ps at FF (run ``top_eco_exp2``,
``runs/top_clock_ports/``).

The top's Liberty files carry the insertion delay of each clock as clock
tree path arcs. In the views of ``top_eco_7`` the ``clk`` arcs at TT and FF
give a minimum above the maximum (604.1 against 516.9 ps rising at TT,
490.4 against 429.6 ps at FF), which has not been traced. A chip timer that
reads these arcs should be compared with the sign-off arrivals above.

APB crossing
~~~~~~~~~~~~

``pclk`` clocks only the APB block at the south-west corner of the spine.
Configuration crosses into ``clk`` and status out of it through four-phase
request and acknowledge handshakes with two-stage synchronizers. Each
crossing is bounded by a maximum delay of one ``clk`` period, with no hold
check between the clocks, and the chip needs no relation between them. A
register that needs the core completes within 20 ``pclk`` cycles of the setup
phase unless the core reset cuts its crossing.
Sign-off's crossings check of ``top_eco_7`` passes with every crossing listed
(258).

Resets
------

Both resets are active low and may be asserted at any time. Every register
resets synchronously. ``rst_n`` reaches only the first stage of one core reset
synchronizer at the south end, and registers carry the core reset from it to
the mid station and the north end, so that every station takes it at the same
edge, four edges after ``rst_n`` is sampled. ``presetn`` has a synchronizer
of its own in the APB block. The four ready and valid outputs are each the
AND of a register and their end's copy of the core reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - While asserted
     - First cycle after
   * - ``rst_n`` (``presetn`` high)
     - ``req_ready``, ``ack_ready``, ``rsp_valid`` and ``inv_valid`` fall
       just after edge ``A + 3``, where ``A`` is the first edge at which
       ``rst_n`` is sampled low, and a transfer at edges ``A`` to ``A + 3``
       is void. Every request, response,
       recall and invalidation inside is discarded, the credit counter
       returns to eight, and the error counters and ``ECC_LOG`` clear.
     - Each slice writes every entry invalid (256 cycles). ``req_ready`` and
       ``ack_ready`` rise together just after an edge from ``R + 256`` to
       ``R + 272``, where ``R`` is the first edge at which ``rst_n`` is
       sampled high again, and a request or acknowledgment offered in that
       cycle is accepted. An APB access that needs the core can still end
       with ``pslverr`` for up to ten ``pclk`` cycles after ``req_ready``
       rises.
   * - ``presetn`` (``rst_n`` high)
     - No APB access completes. ``INJECT`` returns to zero and the core's
       copy follows. The core keeps running and keeps its counters.
     - An access whose setup phase starts in the first ``pclk`` cycle after
       the APB side leaves reset, two ``pclk`` edges after ``presetn``
       rises, completes normally.

An access that needs the core while ``rst_n`` is asserted or during the SRAM
walk ends with ``pslverr`` and changes nothing. A crossing that has already
started is always completed, after the walk if the core had not answered it
before the reset. The interface document (section Resets) states each case
in full.

No path runs from ``rst_n`` to an output. Both resets are bounded by a
maximum delay of one period of their clock and have no hold check.

Duties of the system
--------------------

The block relies on the system for the following. Each follows from a
failing case found in the design review or in the Murphi models.

* Every agent named in an invalidation's mask sends exactly one
  acknowledgment for it, whether or not it holds the line.
* A response is delivered to its agent before any invalidation that leaves
  the invalidation port later. The block holds an invalidation until the
  earlier responses to its line have left the response port, but the path
  from those ports to the agents must keep that order.
* The home agent acts on the prior sharers of a response (invalidates them
  for a read-own, downgrades an exclusive owner for a read-shared) before it
  grants the line.
* ``rst_n`` also resets the invalidation receiver, every acknowledgment
  source and the network between them, and clears the agents' copies of the
  home agent's lines. No invalidation or acknowledgment from before the reset
  may reach the block after it.
* The invalidation receiver starts with eight free places after ``rst_n``
  and returns one credit for each place that it frees, never more.

Scan
----

Scan is full at both levels. ``scan_en`` and ``test_mode`` are low in
functional use and both high in the shift mode, where every clock gate is
open. Each chain holds the flops of one clock, and every chain flop is an
``SDFHx1``, whose only output is inverted, so the expected scan-out pattern
is the shifted pattern inverted once per flop of the chain.

.. list-table:: Chains of ``slice_eco_7`` and ``top_eco_7`` (the flow's chain reports)
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
     - Flops per chain
   * - ``scan_in[8k]`` to ``scan_in[8k+7]`` and the same ``scan_out``
     - the eight chains of slice ``k`` (0 to 7)
     - ``clk``
     - 925, the last one 922
   * - ``scan_in[64]`` to ``scan_in[72]``
     - the spine's ``clk`` chains
     - ``clk``
     - 901, the last one 898
   * - ``scan_in[73]``
     - the APB block's chain
     - ``pclk``
     - 126

The shift mode's constraints time ``scan_in[73]`` and ``scan_out[73]``
against ``pclk`` and the other scan ports against ``clk``. The scan shift
check passes through all 74 chains of the top with its slices, and through
the slice's eight on their own, on the final netlists of the seventh pass
(``runs/signoff_seventh.rst``).

Port budgets
------------

The block's input and output delays are those of the plan (section Clocks)
and stand in both SDC files, counted from the reference register of each
clock. The slices' port budgets, which split each path between the spine and
the slice, are derived in the bus plan (section Slice port budget). Their
current figures come from ``top_eco_exp2`` against the slice frame of
``slice_eco_7``, and both levels still miss setup and hold at some ports
(``bus_plan:port_budgets`` in ``signoff/pending``).

Estimates
---------

``fakeram_256x128`` has a typical timing view only, derated by 10%, and an
abstract with no layout. The following rest on it and
are estimates:

* Every SRAM path in the slice's timing, and with it the slice's Liberty
  files at each corner, the top's Liberty files and flat timing across both
  levels.
* The SRAM clock offset inside the slice, chosen from the read path's setup
  and the SRAM inputs' hold.
* Power and static drop at both levels.
* DRC and LVS of the GDS, which see each macro as an empty cell.
