Slice route: macro channels in the global route (``slice_grt_fix1``, ``slice_drt_fix1``)
=======================================================================================

The seventh pass's route stage (``slice_drt_8``) ended its 30 passes at 35 violations and its ECO
stage (``slice_eco_7``) at 48. Sign-off read them as 44 M4 shorts, 13 M3 shorts and 3 M2 markers,
and as one LVS short joining VDD, VSS, ``g_bank[0].g_pair[0].u_sram.rdata[106]`` and
``g_bank[0].g_pair[3].u_sram.rdata[101]``.

Violations
----------

.. list-table::
   :header-rows: 1

   * - Place
     - Layer and objects
     - Route stage
     - ECO stage
   * - over pair 3's east macro (173.05 to 189.77 um, y 124 to 157 um)
     - M4 wire across the whole macro, against its obstruction and its VDD or VSS stripes
       (``rdata[101]``, ``rdata[120]``, ``rdata[127]``, ``net11415``, ``net11453``, ``net22390``)
     - 13
     - 13
   * - feet of pairs 0 to 2, 1 to 7 um inside a macro's corner (y 95 to 108 um)
     - M3 down the macro and an M4 jog to its pin edge, against the obstruction and the stripes
       (read data of the macro, write data and ``ce_in`` of wire and hold buffers)
     - 15
     - 32
   * - halo strip at pair 1's west corner (64.2 um, 94.8 um)
     - M3 short between two hold buffers' nets
     - 2
     - 0
   * - pin edges of pairs 0 to 2
     - M2 end 15 nm from the macro's M2 obstruction
     - 5
     - 3

Every net of a short against a macro or a supply stripe crosses a gcell of capacity 0 in the
global route's congestion report, for example::

    violation type: Horizontal congestion
        srcs: net:g_bank\[0\].g_pair\[3\].u_sram.rdata\[101\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (183.5400, 123.6900) - (184.1100, 124.2600) on Layer -

The guides of ``net22390`` (driver at 189.5 um, 92.7 um, load ``wd_in[80]`` on the west edge of
pair 3's east macro) run up M3 in the 1 um strip east of that macro and then on M4 from 172.7 to
190.8 um at y 157 um, straight over the macro. The detailed router follows such guides and leaves
the wire in the obstruction.

Cause
-----

Each pair's channel carries 534 nets (256 read data, 256 write data, 16 address, and the enables
and clocks of both macros), each on one macro pin only. The channel is 13.99 um wide, about 388
M3 and 291 M5 tracks before the straps. The stage held back a quarter of every layer::

    set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25

so the channels read fewer tracks than their nets, and the global route ended as::

    M3              796472        435294           54.65%             0 /  6 / 1243
    M5              577795        154093           26.67%             0 /  4 / 317
    Total          2589612       1103201           42.60%             5 / 10 / 1948
    global route: overflow 1948, 1627 congestion markers in the macro band

Of the band's overflow, 860 lies in the channels with capacity left and 741 inside the macros at
capacity 0, which is the spill that became the shorts. The strip east of pair 3 and the macro
corners at the feet are the nearest way round a full channel.

The clock tree's hold buffers raise the cells under the mouths of pairs 0 to 2 from about 40% to
52% of the area (291 to 320 hold buffers in each window from 4 um outside the pin edges, y 84 to
93 um), against 44% under pair 3 (64 buffers). The foot shorts lay only at pairs 0 to 2. The hold
buffers do not add channel nets, since every macro pin already had its own net at synthesis, and
with the fix below the route has no foot short at any pair, so they are not the cause.

Fix
---

``flow/dir_slice/global_route.tcl`` keeps a quarter of M2 and M4, 15% of M3 and nothing of M5.
M5 holds no cell pin, and its straps and the keep-out over the macros are already subtracted
from its capacity. The overflow is now written to ``reports/global_route_overflow.txt``, since
``report_corners`` overwrote ``reports/global_route.txt`` with the timing figures.

Global route trials on ``10_cts.odb`` of ``slice_cts_8`` (one thread, without ``pin_access``,
layer adjustments only):

.. list-table::
   :header-rows: 1

   * - M3 / M5 held back
     - overflow
   * - 0.25 / 0.25 (the stage as it was)
     - 2,042
   * - 0.15 / 0.15
     - 184
   * - 0.24 / 0
     - 49
   * - 0.20 / 0
     - 39
   * - 0.15 / 0.05
     - 30
   * - 0.15 / 0
     - 0
   * - 0.10 / 0.10
     - 0

Region adjustments that were tried to keep the quarter below the macro band gave a row of
capacity 2 at the region's edge and were dropped.

Results
-------

The stages ran with ``make slice-global-route`` and ``make slice-route`` on 4 threads
(``FLOW_CORES=4``) in their own build folder, on a copy of ``10_cts.odb`` of ``slice_cts_8``,
with ``-o slice-cts`` and ``-o slice-global-route`` so that make kept the copied database. The
route stage ran on the global route made before the overflow report got its own file name,
which is the only difference to the committed script.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice_grt_10``, ``slice_drt_8`` (8 threads)
     - ``slice_grt_fix1``, ``slice_drt_fix1`` (4 threads)
   * - global route overflow (macro band markers)
     - 1,948 (1,627)
     - 0 (0), and no marker after the repair's reroute
   * - setup at SS after the global route's repair
     - -81.4 ps (TNS -26.2 ns)
     - -55.6 ps (TNS -21.5 ns)
   * - hold after the global route, SS / FF
     - -0.3 / -16.5 ps
     - -16.2 / -32.7 ps
   * - violations after passes 0, 1, 2, 3, 5, 7
     - 28,292, 6,156, 4,892, 643, 367, 259
     - 27,652, 6,205, 5,866, 340, 25, 1
   * - violations after the route stage
     - 35
     - 1
   * - setup at SS on the route's extraction
     - -97.1 ps (TNS -41.6 ns)
     - -92.6 ps (TNS -41.1 ns)
   * - hold on the route's extraction, SS / FF
     - +13.0 / -9.9 ps
     - -6.2 / -28.3 ps
   * - detailed route time
     - 44 min
     - 48 min

The one violation left from pass 7 to pass 30 is an M2 end 15 nm from pair 1's east macro::

    violation type: Metal Spacing
        srcs: inst:g_bank\[1\].g_pair\[1\].u_sram.u_ram net:net13354
        bbox = (78.1430, 111.4200) - (78.1580, 111.4380) on Layer M2

The same net held the same kind of marker in ``slice_drt_8`` (y 121.8 um) and ``slice_eco_7``
(y 102.8 um). Its driver, ``wire13366`` (BUFx6f), sits at 80.9 um, under the macro and 2.8 um
east of its pin edge.

The worst hold is at the ``ack_data`` inputs (``ack_data[24]`` to ``ack_data_q[24]``, -28.3 ps at
FF, -9.7 ps in ``slice_drt_8``), which the ECO stage and the clock tree already list as open. The
wires of the new route are shorter, and no cause was traced.

Not checked
-----------

- The ECO stage on ``slice_drt_fix1`` was started but was stopped before it finished, after
  one restart on ``DRT-1231`` (``u_recall.u_tracker.line_q[257]/SE``), so whether it adds
  violations is not known. It rerouted 895 nets, one of them from the route's violation.
- No sign-off run on the new route, so the LVS short and sign-off's rule markers are not
  measured.
- The M2 marker at ``net13354`` was not worked on. A placement blockage under the macro corners
  at the feet, which would move such drivers into the channel's mouth, was not tried.
- The global route trials ran without ``pin_access`` and on one placement only. The M3 figure
  of 15% is the largest of the trials with no overflow, not a measured margin.
- The hold buffers at the feet come from the clock tree stage, which was not changed.
