Fourth route of sifaka_dir: the frozen outline and the new grid
==============================================================

The top was rebuilt from synthesis at commit fd817fc on 5 threads (``TOP_CORES``), on the views that
the slice's clock tree stage wrote (``slice-cts-views``, copied to ``build/slice_cts_views``: run
``slice_cts_4``), so that it could start while the slice routed. The slice's outline and pins are
fixed at its floorplan, so its abstract is the same at every stage; the ECO stage, the names stage
and the views can be given another set of slice views (``TOP_SLICE_ECO``), and ``make`` stops if
their abstract differs. The outline is the frozen one, 418.042 x 740.016 um.

Changes since the third route:

- The mid station has its own reset synchronizer, and synthesis keeps the three core reset
  synchronizers apart (it had merged the north one into the south one).
- The spine's rows start 1 um clear of the slices and skip the rows within one row height of the
  south and north edges, where pdngen drops the vias of a rail on the die's edge (PDN-0195).
- One tie cell no longer drives ten constant outputs (``repair_tie_fanout`` in the floorplan).
- M8 runs in VSS and VDD pairs, 2 um wide with 1 um between them, twelve pairs to a row pitch of
  slices (15.584 um), so that one pair crosses every slice 0.5 um either side of the midline of its
  M5 supply pins (89.505 um up), where sign-off feeds the slice's current. M9 is 2 um wide at a
  6 um pitch. The power stage checks the pairs' position against every slice after pdngen. The bump
  sources were written again from the new grid (120 bumps a rail).
- Each synchronizer's first stage is followed in its scan chain by its own second stage. All seven
  first stages are paired in the chain report.

Stages
------

::

    stage                 seconds   cells    SS WNS (ps)   SS TNS (ns)   hold SS / FF (ps)
    synthesis                  36   20,519
    global placement          154   31,333     -489.3       -201.7
    detailed placement        214   35,968     -221.0         -0.43
    clock tree                805   39,330     -189.4         -0.45       +11.0 / +8.6
    global route              542   40,078      -19.8         -0.03       +17.0 / +9.2
    detailed route           4067   40,078      -82.7         -5.20        -2.5 / -36.3

Placement and the clock tree read the raw ``rst_n`` paths to ``ack_ready`` and ``inv_valid`` at
-221 ps on the placement estimate, as before; they are on M7 repeaters and read -58.0 ps after
detailed route. The clock tree stage read a slice insertion of 272.1 ps at SS and 179.0 ps at FF from
the clock tree stage's views, and balanced the trunk to -3.9 ps of the spine registers' mean
(828.3 ps) in three rounds of delay buffers. Hold repair inserted 8,502 buffers and stopped with
``RSZ-0064`` short of its margin.

Global route ended without overflow. Detailed route reached zero violations (68 minutes). On the
route stage's extraction the worst path runs from the mid station's response valid register to the
response queues' clock-gate enables (-82.7 ps), then the raw reset to ``ack_ready`` (-58.0 ps).

Clock slew
----------

On the clock tree stage's database the worst clock slew at SS was 188.9 ps, at the north reset
synchronizer's two registers, then 184.9 ps at an invalidation queue's registers. Their leaf net is
driven by a ``max_length`` buffer of the tree's repair at y = 579 um and runs to sinks at 669 to
728 um. A scratch tree with ``-sink_clustering_max_diameter 40 -sink_clustering_size 20`` made it
worse (307.9 ps at the invalidation arbiter's registers, and hold repair stopped at -122.4 ps), so it
was not taken.

The third route's trunk, read again
-----------------------------------

The third route's record says that the slices stood 204.6 ps ahead of the spine on the route
stage's extraction, and that the trunk's wires were faster there than in the estimates. That reading
was wrong. The route stage's SPEF did not annotate the trunk and reset nets, whose names clashed
with cells' names, and OpenSTA timed them without wires, warning only (``STA-1652``, 2,002 such
messages on that SPEF). The ECO stage then added 13 delay buffers to a trunk that was not early, and
on sign-off's own extraction the slices' pins arrived about 226 ps after the spine's registers.
Every stage now reads extraction through ``read_parasitics``, which stops on any such warning (seen
to fail on that SPEF and to pass on the names stage's), and the placement and tree stages name their
nets apart from their cells.

ECO stage
---------

The first start of the ECO stage, on the clock tree stage's views, repaired by sizing and Vt swaps
(864 cells added or resized, 1,728 nets rerouted) and its detailed route stopped in pass 2 with
``DRT-1231``: the scan enable pin of ``u_spine.u_response.g_queue[1].u_queue.head[8]`` had no access
point, on a net that the stage had not touched. The stage now catches that error, takes the wires
off every signal net of that pin's cell under a new incremental global route, and starts the
detailed route again, up to five times (``eco_detailed_route`` in ``flow/route_violations.tcl``).
Its first version looked the cell up without the escapes that the router prints and stopped with
``no cell for pin``.

The second start (``top_eco_2``, commit 878579c) ran on the slice's route-stage views
(``TOP_SLICE_ECO=build/dir_slice/route_views``), whose insertion is 364.8 ps at SS against the clock
tree views' 345.3 ps in the views' own clock tree arcs. It put 2 delay buffers on the trunk (slices
+5.1 ps from the spine's mean at SS), resized or added 784 cells and rerouted 1,574 nets. Its detailed
route stopped at the same pin in pass 2 (495 violations), rerouted that cell's five nets, and started
again from 15,852 violations. That route stayed at 396 violations from about pass 8 to pass 30, 220
of them on M2 and 144 on M3, all in the spine (x = 190 to 230 um), 139 of them within 100 um of the
south edge and 216 within 100 um of the north edge, where the hold buffers stand densest. The stage
took 88 minutes. On its extraction::

    SS wns_ps -57.3 tns_ps -309.9 hold_ps 18.6
    FF wns_ps 77.7 tns_ps 0.0 hold_ps -21.1

with 40,815 cells (6,675.2 um2); the worst paths are the raw ``rst_n`` to ``ack_ready`` and
``inv_valid``. The names stage renamed no net, and the views (one session a corner) and GDS
followed. The retry's incremental global route after the failed route seems to have rerouted far
more than the five nets, which the 15,852 violations of its first pass show; why is not known yet.

The abstracts of the clock tree and route stages differ only in their obstructions, which start
0.247 um and 0.031 um above the slice's south edge, since the route stage's wires reach lower. The
make rule that compares the two abstracts now leaves the obstructions out; it was seen to fail on a
copy of the route-stage abstract with one supply pin moved by 1 nm.

Sign-off of the route stage
---------------------------

The top's route stage was judged with the slice's route-stage views and GDS, without drc, levels and
the functional groups (``runs/signoff_second.rst``): grid, routing and lvs pass. Its ir check passed
at 0.69%, but counted no slice power; on the ECO stage's database, with each slice at the 45.54 mW
of its own run, VSS drops 2.22% and VDD 1.99% against 2% (6.55% on VDD in the first sign-off).
