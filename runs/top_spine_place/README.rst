Top placement on the registered request input and the carried core reset (``top_spine_place``)
================================================================================================

The spine RTL of d2e1fab registers the request input at the south end (head and spare places,
with the slice hash and the credit test behind the head) and synchronizes ``rst_n`` once, at the
south end. Registers carry the core reset to the mid station and the north end, and each of
``req_ready``, ``rsp_valid``, ``ack_ready`` and ``inv_valid`` is the AND of a register and its
end's copy of the core reset. The top's flow, constraints and sign-off configuration still named
the raw reset's pin gates, its repeater chain up the spine and the synchronizers of the mid
station and the north end. This run places the top on that RTL with the flow brought in line.

Flow changes
------------

- Constraints: the ``rst_n`` bound of one period and its hold exception stay, and their comments
  name the one load, the d input of the synchronizer's first stage.
- Sign-off: the reset crossing of ``rst_n`` names the d-input synchronizer and the register carry.
  The entry of scheme other for ``rst_n`` at the port registers and pin gates is gone.
- Floorplan: the station bands hold ``u_spine.reset_south_q*``, ``u_spine.u_mid.*`` (relay and
  own copy) and ``u_spine.north_reset_n*``. The synchronizer and the south copies stand in one
  row by ``rst_n`` and the south gated pins, and the north copy by the north ones. The five pins
  keep their places on the spine's centre line, so the pin map of the integration notes is
  unchanged.
- Placement: the ``rst_n`` repeater chain and its M7 report are gone. Each pin gate takes its
  end's copy from the register's own net, ahead of the tree that global placement builds, and
  the stage stops if legalization moved a carry register out of its band
  (``reports/place_reset_carry.txt``).
- Routing: the raw reset's nets are no longer typed as clock nets to hold them on M6 and M7.
- Bus segments: rows for the request input, ``req_ready`` and the request valids, and the reset
  carry from ``rst_n`` to the synchronizer, on to mid and north, and from each end's copy to its
  gated outputs.

A trial of the first version on a scratch abstract of the slice (written from its scan-stage
database, so its timing meant nothing) showed two faults of the flow itself. In the band grid's
name order the north copy fell at the far edge of the north band, 80 um from its pins, and the
north gated outputs met by 5.7 ps. The south copy reached ``rsp_valid``'s gate through two
buffers of the placement tree, 444.7 ps to the pin. The last two items above mend them.

The run
-------

``run.sh /var/cache/sifaka-spineflow/sifaka_dir /var/cache/sifaka-spineflow/slice_views`` at
be7afd5, four threads. The views are a copy of the clock tree stage's views of a full slice build
at 662bf7e, whose slice RTL the spine commits leave unchanged. Synthesis took 29 s, the power
stage 78 s, global placement 91 s, detailed placement 26 s and the segments 18 s::

  core reset carry: 4 registers of the south end at 0.270 um
  core reset carry: 1 registers of the north end at 739.260 um
  _30934_ (NOR2x1_ASAP7_75t_R) and output18610 at req_ready
  req_ready: _30934_/B on u_spine.reset_south_q[1]$_DFF_P_'s own net
  rsp_valid: _27483_/B on u_spine.reset_south_q[1]$_DFF_P_'s own net
  core reset carry: every register inside its station's band

Synthesis kept every carry register apart (``u_spine.u_reset_sync.stage1_q``, ``.q``,
``reset_south_q[0]``, ``reset_south_q[1]``, ``u_mid.reset_chain_out``, ``u_mid.reset_local_q``,
``north_reset_n``). The ten spine chains end on no synchronizer's first stage, and the chain that
holds the two clk synchronizers takes each second stage right after its first.

Results
-------

At SS, placement parasitics and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - TNS (ps)
     - Cells
     - Area (um2)
   * - ``top_place_11`` (a883354)
     - -202.9
     - -395.8
     - 36,328
     - 5,665.9
   * - ``top_spine_place``
     - -0.04
     - -0.04
     - 36,455
     - 5,711.2

The raw reset's path to the north outputs, which missed by 213.9 ps at the placement estimate of
``top_place_9`` and ``top_place_10``, no longer exists. One endpoint misses: the south copy of the
core reset into ``u_spine.u_errors.uncorrectable_count_q[2]``, whose next-state gate
(OA211x2 ``_28481_``) stands at y = 352 um beside the mid station's error events and whose
register stands at y = 22 um, so the reset runs up the spine and the gate's output back down::

  455.9 v wire19696/Y (BUFx16f_ASAP7_75t_R)
  591.7 v _28481_/Y (OA211x2_ASAP7_75t_R)
  878.2 v wire19358/Y (BUFx12_ASAP7_75t_R)
  946.3 v u_spine.u_errors.uncorrectable_count_q[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
    0.0   slack (VIOLATED)

The next are the error events from mid to the counters (+8.1 ps, ``log_entry_q[0]``), a segment
that the frozen top had at +5 ps after global route. The hold slack at SS is +35.2 ps. No slew,
capacitance or fanout limit is broken.

Segments (``reports/bus_segments.txt``, delay from the launching clock pin; a port's input delay
of 450 ps is included):

.. list-table::
   :header-rows: 1

   * - Segment
     - um
     - ps
     - Slack (ps)
     - Repeaters
   * - request input, pins to the south end (``req_data[78]`` to the head)
     - 28.4
     - 777.3
     - +168.5
     - 1
   * - ``req_valid`` to the places' clock-gate enables
     - 36.9
     - 587.5
     - +318.7
     - 1
   * - ``ready_q`` to ``req_ready``
     - 38.4
     - 238.2
     - +281.8
     - 1
   * - request valid, south end to rows 0 and 1 (``u_slice_3``)
     - 196.3
     - 605.7
     - +193.8
     - 4
   * - request, south end to mid
     - 400.2
     - 639.9
     - +307.0
     - 9
   * - request valid, mid to rows 2 and 3 (``u_slice_7``)
     - 192.8
     - 655.2
     - +121.8
     - 5
   * - ``rst_n`` to the synchronizer
     - 2.4
     - 27.1
     - +944.7
     - 1
   * - core reset, synchronizer to mid
     - 406.1
     - 524.7
     - +421.3
     - 7
   * - core reset, mid to north end
     - 343.1
     - 447.9
     - +483.7
     - 6
   * - core reset, south copy to ``req_ready`` and ``rsp_valid``
     - 1.6
     - 251.3
     - +268.7
     - 1
   * - core reset, north copy to ``ack_ready`` and ``inv_valid``
     - 1.5
     - 242.7
     - +177.3
     - 1
   * - slice reset, south end to rows 0 and 1
     - 252.2
     - 325.1
     - +480.7
     - 1
   * - slice reset, mid to rows 2 and 3
     - 226.0
     - 275.4
     - +530.4
     - 1

Review finding S4 estimated the near request valid at 620 to 700 ps at the slice pin against the
slice's 600 ps input maximum. Here the head reaches ``req_valid`` of slices 2 and 3 after 599.1
and 605.7 ps (slices 0 and 1: 448.9 and 435.5), and the mid station reaches slices 6 and 7 after
645.4 and 655.2 ps (slices 4 and 5: 495.2 and 535.7), through the hash, the decode and the credit
gate. The top's tree clocks the slices' registers with the spine's, so these are close to the
spine's parts in the slice's frame: the near rows exceed the budget by 5.7 ps and the far rows
by 55.2 ps, at placement, before routing adds to them. The flat slacks against the clock tree
views (+193.8 and +121.8 ps) come from ideal clocks, with the slices' pins clocked with the spine,
and do not show it. The head to ``ready_q`` takes 626.5 ps (+319.6 ps), and the core reset's
worst endpoints are the south copy's above, the mid copy's at +510.1 ps and the north copy's at
``ack_ready`` (+177.3 ps).

Checks
------

``signoff run signoff/sifaka_dir.toml --early`` on this ``6_place.odb``, with the copied views
(``-D slice_views``)::

  PASS  constrained  19 of 19 items passed, 68 s
        note: timed by set_max_delay alone, with no port budget: presetn, rst_n
  PASS  exceptions   3 of 3 items passed, 69 s
  PASS  sdc          21 of 21 items passed, 69 s
  SIGNOFF PARTIAL sifaka_dir (not signed off): 5 passed

``--only crossings`` on the same database passed 9 of 9, and ``crossings.tsv`` lists ``rst_n``
at ``u_spine.u_reset_sync.stage1_q`` alone (``reset/rst_n``). The shift mode was not searched by
that check (it shifts scan chains only).

Clock tree and global route
---------------------------

The clock tree stage (``make top-cts``, 403 s) and the global route stage (``flow/stage.sh
global_route`` with the make target's command, 327 s) then ran on this placement, to run the
changed reports of ``backend.tcl`` and the global route without clock-typed reset nets. The
segments were read again on ``8_global_route.odb`` (``SEGMENTS_ODB``, ``SEGMENTS_PARASITICS =
global_routing``, propagated clocks), into ``reports/bus_segments_grt.txt`` of the build.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS, TNS (ps)
     - Hold SS, FF (ps)
     - Other
   * - clock tree
     - -4.9, -7.5
     - -69.5, -60.3
     - port registers -24.8 to +40.6 ps of the mean at SS
   * - global route
     - -2.2, -7.2
     - +19.3, -16.7
     - overflow 0, 36,615 cells, 6,385.4 um2

After the tree, hold repair left ``req_data[2]`` and ``req_data[3]`` into the spare place
(``spare_q[56]``, ``spare_q[57]``) at -69.5 ps: the spare place takes the pins with no logic, and
its clock through ``u_spare_gate`` arrived 112 ps after the input delay's reference. The global
route stage's repair cleared them. Its worst setup paths run from ``req_data`` into the head place
(-2.2 ps at ``slice_data[16]``), its worst hold is ``ack_valid`` into ``u_ack.port_valid_q`` at FF,
the kind already listed in ``signoff/pending``. With the tree built, the request valid reaches
``u_slice_3`` 614.5 ps after the head's clock with a flat slack of +34.9 ps against the clock tree
view, and ``u_slice_6`` 593.6 ps after the mid station's clock with +23.0 ps. The four gated
outputs meet by +146.0 ps (``ack_ready``) and more.

Not checked
-----------

Detailed routing and the ECO stage were not run, and no figure here has extracted parasitics.
The spine's parts in the slice's frame were not measured with ``port_paths.tcl``, which needs the
final database, so the excess over the slice budget rests on the balance of the tree. No bench, scan shift or four-state simulation ran on this netlist. The
other S4 remedies (a new split of the budget, or the decode behind the slice's input register)
are RTL or budget decisions and were not tried.

Detailed route in the ninth pass
--------------------------------

The ninth pass built the top from synthesis on 75f55c6 (this RTL and flow) in the main build
folder at the flow's six threads, on the clock tree views of the slice's first attempt of that
pass (density 0.60, ``runs/slice_congestion_density.rst``). Run ``top_drt_11``:

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS, TNS
     - Hold SS, FF
     - Other
   * - global route (``top_grt_11``)
     - -2.2 ps, -7.2 ps
     - +19.3 ps, -16.7 ps
     - overflow 0, 36,615 cells
   * - detailed route (``top_drt_11``)
     - -79.7 ps, -10.06 ns
     - +7.0 ps, -24.6 ps
     - 0 router violations

The request input no longer appears among the worst paths, and the four gated outputs are not
among them either. The worst setup paths run inside the response merge, from the far queues'
``nonempty`` registers into ``g_queue[4].u_queue.head[7]`` and ``output_data_q[44]``::

                      892.1  892.1   clock network delay (propagated)
     1   20.5  325.9  176.3 1688.5 ^ _25064_/Y (AOI21x1_ASAP7_75t_R)
                      752.8 1752.8   clock network delay (propagated)
                       27.5 1750.3   clock reconvergence pessimism
                             -79.7   slack (VIOLATED)

The spine's registers have a mean clock arrival of 816.8 ps at SS (777.6 to 860.0 ps), because
the spine's tree is made as long as the slices' pin-to-register insertion. With 5% derate on each
side that length costs about 80 ps on a path whose launch and capture branches part early, and
the common path credits only 27.5 ps. An AOI21x1 drives a routed load of 20.5 fF with a 326 ps
slew on the same path. The route stage's repair does not size on detailed-route parasitics; the
ECO stage sizes by Vt and drive, and the shared part of the spine's tree was not measured here.
The worst hold at FF is ``ack_valid`` into ``u_spine.u_ack.port_valid_q`` (-24.6 ps), the port
hold already listed in ``signoff/pending``. The ECO stage was not run on these databases in this
pass.
