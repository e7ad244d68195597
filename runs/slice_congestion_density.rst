Slice congestion at the forwarding table: placement density
============================================================

The ninth pass started from an empty build folder at 662bf7e, whose slice RTL is that of 4de1bb2
(the repair as one more input of the forwarding table's one-hot entry select). At the flow's
eight threads its slice reached global route with 793 overflows, where the eighth pass on
a883354 had 12. The detailed router then lowered its violations only slowly:

::

  [INFO GRT-0096] Final congestion report:
  M2              605788        281669           46.50%             6 /  1 / 293
  M3              869390        441154           50.74%             0 /  6 / 105
  M4              608482        262704           43.17%             5 /  0 / 357
  M5              779866        204969           26.28%             1 /  7 / 38
  Total          2863526       1190496           41.57%            12 / 14 / 793

  [INFO DRT-0199]   Number of violations = 52764.    (initial pass)
  [INFO DRT-0199]   Number of violations = 12277.    (third)
  [INFO DRT-0199]   Number of violations = 6190.     (tenth, after 110 minutes)

The route stage was stopped after the tenth pass, since at 7 to 15 minutes a pass its 30 passes
would have ended near 6,000 violations, which the ECO stage cannot clear.

Cause
-----

458 of the 793 overflows lie in one 20 um square below pair 1's channel mouth (x 60 to 80 um,
y 80 to 100 um), and most of the rest in the column under it
(``slice_density060_congestion.png``, gcell load after global route). The nets of those gcells
are mostly the SRAMs' read and write data and placement-repair buffers (BUFx6f 553, BUFx2 490,
macro outputs 180 of the drivers), with loads in the forwarding table (1,008), the lookup (647)
and the macro registers (1,173). The forwarding table's entry registers sit at x 0 to 80 um and
the lookup's stage registers at x 60 to 140 um near the bottom edge, so the read data of all eight
macros and the table's write data meet in that column. With a target density of 0.60 against a
utilization of 55.8%, the placer packed the table and the lookup to the target and left the east
third near 50% (blue in the picture), so there was no room to spread the column.

The one-hot select of 4de1bb2 is smaller than the indexed select with the repair as an eleventh
entry, which was tried as an alternative: synthesized from the same RTL with the select written as
``source_data[head_source]``, the slice needs 7,929.9 um2 of cells, and the floorplan stops
("7929.9 um2 of cells need a die 180.576 um high, over the frozen 178.992 um"). That variant was
not placed.

Fix
---

The slice's global placement takes a target density of 0.57 (9d2c630), which spreads the table
and the lookup into the east third. The netlist and every other setting are unchanged.

.. list-table:: Slice on 662bf7e's RTL, eight threads
   :header-rows: 1

   * - Stage
     - Density 0.60 (``slice_place_14`` to ``slice_drt_10``)
     - Density 0.57 (``slice_place_15`` to ``slice_grt_13``)
   * - global placement estimate, SS setup and TNS
     - -73.7 ps, -37.9 ns
     - -209.2 ps, -251.2 ns
   * - detailed placement
     - 55,361 cells, 55.77%, -2.0 ps
     - 56,362 cells, 56.17%, -2.8 ps
   * - clock tree, SS setup and TNS, FF hold
     - -25.6 ps, -1.14 ns, -27.6 ps
     - -48.5 ps, -12.5 ns, -30.6 ps
   * - global route overflow
     - 793 (macro band markers 140)
     - 51 (macro band markers 23)
   * - global route after repair, SS setup and TNS
     - -81.7 ps, -53.4 ns
     - -95.3 ps, -132.3 ns
   * - global route, worst hold at SS and FF
     - -65.6 ps, -61.9 ps
     - -20.0 ps, -28.9 ps
   * - detailed route
     - 6,190 violations after 10 of 30 passes, stopped
     - see the ninth pass's record

At 0.60 the worst hold paths at global route were scan links into the table's data registers
(``u_lookup.stage6_way_q[42]`` to ``u_forward.g_entry[0].data_reg[52]/SI``), whose clock read
520 ps against a mean of 387 ps at the tree stage. At 0.57 the capture clocks of the worst hold
paths still read 486 to 530 ps (``u_forward.last_data[69]``, ``u_lookup.stage4_raw_q[157]``), so
those late clocks do not come from the congestion; why the gated registers' clocks read 100 to
140 ps later on global-route wires than on the tree stage's estimate was not traced.

The price is setup: the spread places lengthen the table-to-lookup paths, and the worst one at
global route runs from ``u_forward.last_data[23]`` through four placement buffers into
``u_lookup.stage6_way_q[40]`` (-95.3 ps). The total negative slack at global route is 2.5 times
that of the congested placement. The density 0.57 run at four threads gave the same figures as at
eight in every stage read (clock tree and global route).

Not checked
-----------

Only one other density was tried, and no region or padding on the table and the lookup. Whether
the congested placement would have routed within the ECO stage's passes is not known, since its
route stage was stopped. The pictures are drawn by ``make slice-congestion-picture`` from each
run's ``11_global_route.odb``.
