Layout pictures of ``slice_full2`` and ``top_eco_exp2``
=======================================================

The flow draws its layout pictures in two steps. ``flow/picture.tcl`` reads a database in OpenROAD
and writes the boxes to draw in um (outline, cells, macros, power straps, routed signal wires,
pins and gcell loads), and ``flow/picture.py`` draws them in KLayout with a legend strip below the
drawn area. Fillers and decaps are never drawn, so the logic stands apart from empty rows, and
vias are never drawn. When wires are drawn, cells, macros and straps take lighter colors.

The pictures below come from two runs that were not built by this checkout's make. They were made
with the make targets below, pointed at those runs' databases.

.. list-table::
   :header-rows: 1

   * - Picture
     - Database
     - Shows
     - Left out
   * - ``runs/slice_full2_final.png``
     - ``12_eco.odb`` of ``slice_full2`` (``runs/slice_cts_gates/``)
     - The eight macros, the standard cells, and the M3, M4 and M5 signal wires that reach the
       band from 15 um below the macros upwards, drawn whole
     - M1 and M2, the wires that stay lower in the logic, and three of every four M5 straps
   * - ``runs/slice_full2_channel.png``
     - the same
     - The foot of the channel of pair 1 (between ``g_bank[0].g_pair[1]`` and
       ``g_bank[1].g_pair[1]``, 2 um on each side, 9 um below the macros and 7 um above) with the
       cells and the M2 to M5 signal wires
     - M1
   * - ``runs/slice_full2_congestion.png``
     - ``11_global_route.odb`` of ``slice_full2``
     - The gcell load after global route as a heat map over the outline, with the macros in grey
     - cells, straps and wires
   * - ``runs/top_exp2_final.png``
     - ``9_eco.odb`` of ``top_eco_exp2`` (``runs/top_clock_ports/``), built in the folder
       ``top_exp2``
     - The eight slice outlines (named), the spine's standard cells and the top's M6 and M7
       signal wires
     - M2 to M5 wires, the M6 via landings of the grid, and eleven of every twelve M8 and M9
       straps of each net
   * - ``runs/top_exp2_spine.png``
     - the same
     - The spine around its mid station (x 170 to 250 um, y 320 to 420 um) with its cells and the
       M6 and M7 wires
     - the power grid and M2 to M5 wires

The commands were these, each at one thread, with about 1 GB for the top::

    make slice-picture-final SLICE_FINAL_ODB=.../slice_full2/12_eco.odb SLICE_PICTURE_NAME=slice_full2
    make slice-congestion-picture SLICE_ROUTE_ODB=.../slice_full2/11_global_route.odb SLICE_PICTURE_NAME=slice_full2
    make top-picture-final TOP_FINAL_ODB=.../top_exp2/9_eco.odb TOP_PICTURE_NAME=top_exp2

Without these settings the targets draw ``12_eco.odb``, ``11_global_route.odb`` and
``10_final.odb`` of this checkout's build and name the pictures after ``dir_slice`` and
``sifaka_dir``. ``SLICE_PICTURE_PAIR`` picks another channel and ``TOP_SPINE_WINDOW`` another part
of the spine.

Congestion map
--------------

The map is taken from the gcell grid that the global route stage saves in its database, so global
route was not run again. Each gcell shows the larger of its horizontal and vertical load, the usage
over the track capacity summed over the layers of that direction. The router counts the tracks
that blockages and the layer adjustments of ``flow/dir_slice/global_route.tcl`` take as usage, so
every gcell under a macro reads full (hence the grey) and an empty gcell reads about 25%, the
adjustment of M2 and M4. The stage's own report of the same run had no overflow::

    M3              869390        385585           44.35%             0 /  0 /  0
    M5              779866        187312           24.02%             0 /  0 /  0
    Total          2864601       1077572           37.62%             0 /  0 /  0

and the map agrees. Of the 70,331 gcells outside the macros none is above 100%:

.. list-table::
   :header-rows: 1

   * - Load
     - below 50%
     - 50 to 70%
     - 70 to 90%
     - 90 to 95%
     - 95 to 100%
   * - gcells
     - 20.9%
     - 25.8%
     - 44.5%
     - 4.6%
     - 4.3%

In the channels the gcells above 95% lie in the lowest 10 um (228, which is 13% of the gcells
there) and in the single column next to a macro edge higher up (259). Below the macros they gather
under pair 1's channel, where x 40 to 90 um holds 1,617 of the 2,243. The upper halves of the
channels are mostly below 50%.

Checks
------

The dump stops rather than draw an empty or wrong picture. Both failures were seen once on bad
inputs, and neither left a picture behind for its step::

    make slice-congestion-picture SLICE_ROUTE_ODB=.../slice_full2/10_cts.odb SLICE_PICTURE_NAME=bad_input
    Error: picture.tcl, 225 .../slice_full2/10_cts.odb holds no gcell grid, so it was not saved after global route

    make slice-picture-final ... SLICE_PICTURE_PAIR=7
    Error: picture.tcl, 37 pair 7: 0 macros found, 2 expected

The check for a grid without usage was not seen to fail, for want of such a database. The targets
were not run on this checkout's own build, which holds no routed database, so their dependencies
on ``slice-eco``, ``slice-global-route`` and ``top-names`` were only read with ``make -n``. The
older pictures (``runs/dir_slice_place.png``, ``runs/dir_slice_route.png``,
``runs/sifaka_dir_place.png``, ``runs/sifaka_dir_route.png`` and ``runs/slice_full2_eco.png``)
were not drawn again. Their targets now leave fillers out and add the legend.

Eighth pass
-----------

The same targets drew the eighth pass's databases from its build folder (a883354):
``make slice-picture-final slice-congestion-picture SLICE_FINAL_ODB=.../dir_slice/12_eco.odb
SLICE_ROUTE_ODB=.../dir_slice/11_global_route.odb SLICE_PICTURE_NAME=slice_eco_8`` and ``make
top-picture-final TOP_FINAL_ODB=.../sifaka_dir/10_final.odb TOP_PICTURE_NAME=top_eco_8``, giving
``slice_eco_8_final.png`` and ``slice_eco_8_channel.png`` (run ``slice_eco_8``),
``slice_eco_8_congestion.png`` (the global route of run ``slice_grt_11``), and
``top_eco_8_final.png`` and ``top_eco_8_spine.png`` (run ``top_eco_8``).

Eleventh pass
-------------

``make TOP_FINAL_ODB=build/sifaka_dir/10_final.odb TOP_PICTURE_NAME=top_eco_11
top-picture-final`` in the pass's clone (be69fe6) drew ``top_eco_11_final.png`` and
``top_eco_11_spine.png`` (run ``top_eco_11``). The spine picture is the window around the mid
station between slice rows 1 and 2, where the inverters that the ECO stage sized drive the north
slices' request bits.
