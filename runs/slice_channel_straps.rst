Slice trial: no supply straps in the macro channels
===================================================

The route stage of the frozen slice (``runs/slice_route_fourth.rst``) leaves its violations at the
foot of the macro channels, where every wire of a pair's two macros leaves the channel on M3 and
M5. Above the rows the channels hold no cells, and the macros take their supply from the straps
over them, so the M5 straps that run through a channel feed nothing there. The trial
(``slice_x_*``, build folder ``build/dir_slice_x``, 4 threads, ``ROUTE_PASSES=5``) ended each of
the 20 channel straps at the macro band's halo (92.992 um), freeing about 22 of the 291 M5
tracks of each channel. Everything else was as at commit 93a07a2. The change to the slice's
``power.tcl`` was, in short::

    foreach strap on M5 that lies between the macros' x spans and reaches above the halo:
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $band_bottom STRIPE

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route stage of the rebuild (``slice_grt_6``, ``slice_drt_4``)
     - Trial (``slice_x_grt``, ``slice_x_drt``)
   * - global route overflow (macro band markers)
     - 2,096 (1,683)
     - 1,318 (1,031)
   * - M3 / M5 overflow
     - 1,309 / 243
     - 859 / 182
   * - setup at SS after the global route's repair
     - -128.0 ps
     - -85.3 ps
   * - violations after passes 0 to 5
     - 32,704, 8,017, 6,287, 977, 802, 745
     - 33,707, 7,637, 6,352, 799, 704, 704
   * - setup at SS on the route's extraction
     - -172.5 ps
     - -108.2 ps
   * - violations at the channel of pair 1 (x 60 to 70 um, y 90 to 100 um)
     - 438
     - 475

Global route lost a third of its overflow, but the detailed router left nearly as many
violations, again at the foot of pair 1's channel, where the west macro's pins face east. The
straps are not what binds there. The timing figures differ more than the grid explains: the
global route's repair took another course on the changed congestion, and no conclusion about
timing is drawn from them.

The change was not taken into the flow, because the slice that this pass signs off was already
routed on the full grid and the gain in violations was small. The trial's database stays in
``build/dir_slice_x`` and was not taken through an ECO stage.
