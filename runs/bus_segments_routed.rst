Bus segments of the top after clock tree and global route
=========================================================

The bus plan's segment delays had been measured on the placed top of
``top_place_2``, with ideal clocks, the placement's wire estimate and the
older outline. This run (``top_segments_1``) measured them again on the
top's new floorplan (slice 189.81 um by 188.50 um, outline 415.75 um by
778.03 um) after its clock tree and global route. The detailed route of the
top was still running, so the run took ``8_global_route.odb`` with
global-route parasitics (``estimate_parasitics -global_routing``) and
propagated clocks. The slice was the SS view of its placement abstract (14 um
macro channels, ideal clock inside the slice). Both databases were copied
into a scratch folder first, and the script ran on two threads.

``flow/sifaka_dir/bus_segments.tcl`` now takes the database and the
parasitics from ``SEGMENTS_ODB`` and ``SEGMENTS_PARASITICS`` (placement,
global_routing or a SPEF file), and keeps the placed database and the
placement estimate as its default for ``make top-segments``. With a clock
tree, a segment's delay is counted from the launching register's clock pin,
so the tree's latency of about 870 ps is left out. The script also lists the
slice's part of each port path, the repeaters on the path and the layers of
the path's route guides, adds the configuration and slice reset buses, and
writes every segment's path to ``reports/bus_segments.paths.txt``. An unknown
parasitics setting stops it before anything is read::

    Error: bus_segments.tcl, 13 SEGMENTS_PARASITICS: global_route is neither placement, global_routing nor a SPEF file

The same script was also run on the top's ``6_place.odb`` with its defaults,
which gives the figures before the clock tree on the new floorplan. From the
report of the global-route run::

    database 8_global_route.odb, parasitics global_routing, clocks propagated
    wns_ps -51.8 tns_ps -364.9
    segment                                    um       ps    slice    slack repeaters
    acknowledgment, north end to rows 2 and 3  260.3    713.6    105.2     72.1         4
    response, rows 0 and 1 to the queues       110.9    495.0    139.5     56.3         3
    error events, mid to the counters          394.6    812.2        -      5.0         7
    core reset, south synchronizer to mid      320.4    772.6        -    -31.7        12
    rst_n to ack_ready and inv_valid           787.7    435.5        -     14.5         7

Findings
--------

Every bus segment meets its cycle, so the cycle counts of the bus plan hold.
The one failing segment is the core reset to the mid station's
acknowledgment clock gate. The gate's enable is captured at its clock pin,
186 ps ahead of the registers, with 76 ps of setup::

                      875.2  875.2   clock network delay (propagated)
     1    5.3   74.4   70.4 1456.7 ^ _31071_/Y (OAI21x1_ASAP7_75t_L)
                42.2    8.9 1647.8 ^ u_spine.u_mid.u_ack_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                      689.1 1689.1   clock network delay (propagated)
                      -75.6 1616.1   library setup time
                             -31.7   slack (VIOLATED)

The slices' clock pins hang on a trunk of their own, so a slice port path has
only 6 ps of clock reconvergence credit, and the 5% OCV on both branches of
the tree costs about 85 ps on every slice port. It moved the acknowledgment
to rows 2 and 3 from +146.6 to +72.1 ps although the segment's own delay
hardly changed (718.2 and 713.6 ps). The responses of rows 0 and 1 lost
212 ps, because they end on the enables of their queue entries' clock gates,
which are clocked about 200 ps ahead of the registers.

Measured against the slice's constraints, which give the spine 600 ps at
every slice port, the spine takes more at seven port groups: 793 ps at the
acknowledgment inputs, 774 ps at the response outputs, 698 ps at the
invalidation outputs, 658 ps at ``req_credit``, 639 ps at the configuration
inputs, 608 ps at the request inputs and 604 ps at the status outputs. Their
paths still meet at the top, because the placed slice uses at most 322 ps of
its 400 ps there. The bus plan (section Slice port budget) derives a budget
for each port group and proposes that the slice's constraints and sign-off
configuration take them.

The global router put most long runs on M3 and M5 in the spine with up to
12 repeaters a path, not on M7 with one repeater as planned. Only the raw
reset, which the route stage types as a clock net, runs on M7 (776 um of
guides), and it meets its 450 ps bound by 14.5 ps.

Results
-------

Slack at SS on the new floorplan, before and after the clock tree and global
route.

============================================ ===================== ======================
segment                                      placed, ideal clocks  global route, propagated
============================================ ===================== ======================
WNS of the top                               -233.0 ps             -51.8 ps
request, south end to mid                    +155.2 ps             +112.6 ps
response, rows 0 and 1 to the queues         +268.8 ps             +56.3 ps
response, mid to the queues                  +35.3 ps              +54.4 ps
acknowledgment, north end to rows 2 and 3    +146.6 ps             +72.1 ps
acknowledgment, north end to mid             +186.3 ps             +127.4 ps
status, slices to mid                        +181.4 ps             +73.9 ps
error events, mid to the counters            +5.8 ps               +5.0 ps
core reset, south synchronizer to mid        -21.0 ps              -31.7 ps
``rst_n`` to ``ack_ready``                   -233.0 ps             +14.5 ps
============================================ ===================== ======================

Not checked
-----------

The detailed route and its extracted SPEF were not ready, so every figure
rests on global-route parasitics. The slice is its placement abstract with
an ideal clock and a typical-only SRAM view, and its routed views will
change the slice's part of each port path and the trunk's balance, so every
figure is an estimate. This run reads the SS libraries alone, with the
newest release of each group, while the route stage reads SS and FF with the
first release, and its WNS (-51.8 ps) differs from the route stage's own
report (-39.5 ps). The cause of that difference was not traced. Hold was not
looked at. The layers are those of the route guides of every net on a path,
branches to other loads included. The cycle counts of the bus plan were
read from the RTL's stations, and the testbench's latency run was not
repeated for this floorplan.
