Top: sixth route
================

The fifth route's sign-off (``runs/signoff_third.rst``) failed the top on drc (1,669 markers of
M6.W.2 at the grid's via stacks) and routing (two violations at ``scan_in[11]``), and left clock
slew (420.6 ps at 116 pins) and the hold into the slices open. This pass changes the grid, the
pins, the clock tree's leaf split, the ECO stage's repair and the global route, and takes the top
from its floorplan to GDS again on the slice of ``runs/slice_macro_phase.rst``. Every stage ran
with 6 threads.

Changes
-------

Grid
   pdngen's M5-M8 stacks filled the 2 um of an M8 strap, so their M6 landings stood 1,974 nm tall
   against the deck's 640 nm. Each stack of 25 cut rows is now three stacks of eight rows, 80 nm
   apart between cut groups, whose landings are 614 nm tall and 58 nm apart. The stacks keep 24 of
   their 25 cuts (496,800 of 517,500 in the grid). A check in the power stage stops the flow on any
   supply via with an M6 or M7 landing over 640 nm; it stops on the fifth route's grid
   (``via6_7_120_2000_25_1_340_80``, 54 x 1952 nm). The second M8 pairs, which the ECO stage had
   added to the routed database, are now part of the power stage.

Pins
   ``place_pins`` in the power stage moved every pin that the floorplan had only placed: 172 of the
   233 APB and test pins left the west edge, and ``scan_in[11]`` landed 24 nm from ``u_slice_1``.
   The floorplan's pins are now fixed before it (235 on the west edge, was 63). Held on the west
   edge at a step of four M6 tracks (60 um), their wires overflowed the first global route over
   the south of the west column (M6 462, M7 28; ``top_grt_6a``), so they are spread over the
   west span at ten tracks (0.64 um).

Clock tree
   A long leaf's registers are grouped along the spine, each group within 60 um, and each group
   gets its own buffer. The fifth route's single buffer at the centre of a leaf whose registers
   spread over 335 um gave 420.6 ps of clock slew. The tree stage now splits five leaves into ten
   groups with 18 buffers, and the spine's registers lie from 758.2 to 803.8 ps at SS (753.1 to
   862.5 ps before).

Global route
   The raw reset's repeater chain kept to M6 and M7 only by chance: the first global route of this
   pass put 178 um of its last two nets on M5, and the reset outputs missed by 63 ps after the
   route. Routed resistance-aware, with the worst 5% of nets first, the chain kept to M7 (154 um a
   net) and the outputs met by 57 ps before repair.

Cells left out
   The stages of this pass were first run by hand, outside make, which exports the list of cells
   that the flow leaves out. With none left out, the ECO stage's slew repair put 159 HB1xp67 delay
   cells on long wires, and a spine path read 108.7 ps through one of them. The flow now stops
   when the list is unset. With the list in force, the tree stage's hold repair took 8,496 BUFx2
   where the delay cells had served with 4,560, so the top's hold repairs take HB delay cells and
   no other repair does (``repair_hold``); the tree stage then took 5,180.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS
     - Hold (worst corner)
     - Violations or overflow
   * - ``top_grt_6a``
     - global route, west pins at four tracks
     -
     -
     - overflow 490 (M6 462, M7 28); stopped
   * - ``top_eco_4a``
     - ECO stage of the run without the cell list (stopped there, not taken)
     - -70.8 ps (raw reset)
     - -2.4 ps at FF
     - 0
   * - ``top_cts_6``
     - clock tree and repair
     - -178.5 ps (raw reset at the placement estimate)
     - +0.8 ps at FF
     -
   * - ``top_grt_6``
     - global route
     - -46.6 ps (``req_data`` into the request hash)
     - -10.8 ps at FF
     - overflow 0
   * - ``top_drt_6``
     - detailed route
     - -53.5 ps (mid station to the error log), TNS -3.71 ns
     - -20.9 ps at FF
     - 0
   * - ``top_eco_4``
     - ECO stage, on the slice's final views
     - -118.9 ps (``ack_valid`` behind a hold delay cell), TNS -0.33 ns
     - -11.7 ps at FF
     - 0

ECO stage
---------

The first start of the ECO stage stopped after 27 minutes with DRT-0206 (checkConnectivity) on
four nets of west pins (``pwdata[10]``, ``pwdata[11]``, ``scan_out[48]`` and one more), which
its slew repair had buffered and whose wires it had destroyed. Rerouted from a pin on the die's
edge, they did not connect. The stage now keeps every net with a port, and the cells on those
nets, as routed (568 nets, 553 cells), and the second start routed clean in 19 minutes. The
stage's hold repair found 140 endpoints and could place only seven buffers, since most of those
paths have less setup slack than the delay needed. One of the seven, an HB4xp67 on the
``ack_valid`` input path, drives a longer wire than the repair estimated and costs 211.7 ps at
SS, so that path now misses setup by 118.9 ps, where the route stage had -53.5 ps elsewhere.

Route-stage sign-off
--------------------

``signoff run`` on the route stage (``-D stage=8_route -D gds=8_route``, 6 threads, at commit
1890c34's flow with the later ECO changes not yet in it) was stopped after 25 minutes, ahead of
drc, to give its threads to the final run. Up to then: lvs, grid, placement, structure,
crossings, design, equiv, parasitics, corners, exceptions, power and coverage passed; slack read
setup -53.5 ps (282 of 17,496 endpoints, 3.96 ns), output setup -10.6 ps on the raw reset to
``ack_ready`` and hold -10.9 ps at FF from ``ack_valid``; electrical read slew up to 1.313 ns at
``wire28898/A`` against 0.32 ns (125 pins at SS). The worst slews lie on the west pins' nets,
which now cross the west column from the edge to the spine on 190 um of M6 with no place for a
repeater, driven by sign-off's BUFx2. On the fifth route 172 of those pins had been moved off
the west edge by ``place_pins``, which hid this. Pins in the 8 um channels between the slice rows,
where rows and repeaters fit, would cut these wires to a channel's length; that floorplan change
was not made in this pass.

Not run in this pass: flat timing, the scan shift check and the IR sum on the new databases.
