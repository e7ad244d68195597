Third route of sifaka_dir: on the routed slice's views
=====================================================

The top was rebuilt from synthesis with ``make top-route`` and then ``make top-final`` at commits
467c4fd to 6c01496 (flow) on 6 threads (``TOP_CORES``), on the views that the slice's route stage
wrote (``slice-route-views``, ``build/dir_slice/route_views``: run ``slice_drt_2``). The south and
north pins were placed in the power stage clear of the M5 straps (``runs/top_route_second.rst``).
The outline is unchanged, 415.746 x 778.032 um.

Stages
------

::

    stage                 seconds   cells    SS WNS (ps)   SS TNS (ns)   hold SS / FF (ps)
    synthesis                  68   20,637
    global placement          345   32,093     -574.9
    detailed placement        259   37,475     -235.3        -0.73
    clock tree               1346   41,375     -211.3        -1.45       +13.9 / +2.7
    global route              615   41,835      -44.4        -0.28       +14.9 / +9.7
    detailed route           4636   41,835     -258.0        -3.82      -138.0 / -122.3

The clock tree stage read a slice insertion of 241.9 ps at SS and 173.6 ps at FF from the views,
put 12 + 1 + 1 BUFx4f delay buffers at the trunk's head and 2 at the spine's root, and brought the
slices to +6.9 ps of the spine registers' mean (841.9 ps) at SS. Hold repair inserted 9,340
buffers (5,232 endpoints at -98.3 ps, nearly all scan inputs between chain neighbours) and stopped
with ``RSZ-0064`` short of its 10 ps margin.

Global route ended without overflow. Its repair left -44.4 ps at SS, all on the core reset from
the south synchronizer (``u_spine.u_reset_sync.q``) to clock-gate enables: the mid station's
acknowledgment gate and the invalidation queues' head gates at the north end. The gates' clock
pins are reached 191 ps before the synchronizer's, and the path carries three wire segments of
120 to 140 ps.

Detailed route
--------------

The route stage's detailed route (64 passes at most) reached zero violations at pass 19, in
68 minutes after 6.4 minutes of pin access::

    pass   violations   minutes
    0      13,788       22.6
    1       2,928       21.5
    2       2,417       10.1
    3          74        4.6
    7           3        5.4
    16          1        0.2
    19          0        0.1

The three pins that had stayed against a strap in the trial (``runs/top_route_second.rst``) did not
come back.

Timing after detailed route
---------------------------

On the stage's extraction the top read -258.0 ps at SS (TNS -3.82 ns), hold -138.0 ps at SS and
-122.3 ps at FF. Two causes:

- Every slice clock pin arrived at 371.3 ps at SS (209.2 ps at FF), against 594 to 619 ps at
  global route, so the slices' registers stood 204.6 ps at SS (119.2 ps at FF) ahead of the spine
  registers' mean (817.9 ps). The trunk's wires on M6 and M7 are much faster in the extraction than
  in the tree stage's and the global route's estimates, and the trunk had been balanced on those.
  Setup into the slices then failed (``u_spine.u_ack.slice_data[2]`` to ``u_slice_5/ack_valid``,
  -142.0 ps), and hold out of them.
- The core reset to the mid station's clock gate read -258.0 ps: the two long wires of the path
  took 207.0 and 236.6 ps (138.5 and 122.9 ps at global route).

ECO stage
---------

The ECO stage (``flow/sifaka_dir/eco.tcl``) now measures the slices against the spine on the
extracted wires first and puts delay buffers at the trunk's head as the tree stage does. Its first
start stopped at ``insert_buffer`` (``RSZ-3017``), because the trunk's first cell is marked
dont-touch by the tree stage; the second start frees the load cells as well::

    before: slices -204.6 ps from the spine's mean at SS
    round 1: 13 delay buffers, 16.2 ps each, slices now +6.4 ps from the spine's mean at SS
    eco: route stage left 0 violations on 0 signal nets
    eco: setup -258.0 ps, hold -10.1 ps, 71 slew and capacitance misses

The repair that follows times changed nets with the placement estimate
(``estimate_parasitics -placement`` ahead of ``read_spef``).

The second start stopped in repair_timing with ``GRT-0703`` (no segment connects to a pin), on a
net that the trunk's delay buffers had made before ``global_route -start_incremental``; the
incremental route now starts ahead of them (ad681d7). The third stopped at ``insert_buffer`` with
``EST-0104`` (inconsistent parasitics state), from the placement estimate read ahead of the SPEF
together with the incremental route, which was taken out again (6b48a7c). The fourth start, on
commit 6b48a7c, ran through::

    eco: 13 trunk delay buffers, slices +4.9 ps from the spine's mean at SS
    eco: route stage left 0 violations on 0 signal nets
    eco: setup -258.0 ps, hold -11.1 ps, 71 slew and capacitance misses
    repair_design     90 buffers in 95 nets, 7 cells resized (99 slew misses)
    repair_timing     43 cells resized, 14 pin swaps; -9.3 ps as the repair saw it
    hold repair       376 hold buffers, +10.0 ps
    eco: 745 cells added or resized, 1338 nets rerouted (with 0 from violations)

Its detailed route went from 6,084 violations to none in seven passes (30 minutes). On the stage's
own extraction::

    SS wns_ps -264.0 tns_ps -5535.5 hold_ps -5.1
    FF wns_ps 160.7 tns_ps 0.0 hold_ps -1.2

with 42,532 cells (6,824 um2). The slices now stand +45.3 ps after the spine's mean at SS (the
delay buffers' routed wires add about 40 ps to what the stage measured before routing them), and
every failing setup path starts at the south reset synchronizer: to the mid station's clock gate
(-264.0 ps), to the mid station's acknowledgment valid registers (-149.4 ps) and to the north
queues' head gates (-147.3 ps). The repair, which times the nets that it changes by wire load
models, cannot see or mend these. GDS (62 s, with the slice's GDS merged) and the views (262 s,
one session a corner) followed. The picture of the top after the stage is
``runs/sifaka_dir_route.png``.

Names and sign-off
------------------

The first ``signoff run`` of the top on ``9_eco.odb`` (started 09:17) stopped in every check that
reads the final netlist through yosys (rtl, structure, crossings, equiv, power, ir)::

    ERROR: Cannot add cell `\clock_input' because a signal with the same name was already created

The tree stage had named the spine's root buffer and its net alike, and each trunk cell and its
net, and the placement stage each raw-reset repeater and its net. The run was stopped. The flow
now names those nets apart (commit 5981105), and a names stage after the ECO stage
(``flow/sifaka_dir/names.tcl``) renamed the 14 such nets of this database, wrote ``10_final.odb``
with a new extraction in 81 s, and the GDS (60 s) and views were written again from it. Since the
placement and tree stages' scripts changed, ``make top-final`` would now rebuild the top from
placement; the names, GDS and views stages were run through ``flow/stage.sh`` with the recipes
that ``make -n top-final`` prints, so that the routed database of this run stayed.
