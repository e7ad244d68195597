Second detailed route of sifaka_dir, and the south pins against the straps
========================================================================

The first top route (``runs/top_route_first.rst``) was stopped at 2,580 violations after three
passes. This run took the same global route (``build/sifaka_dir/8_global_route.odb`` of run
``top_grt_2``, on the slice's placement abstract) through eight passes of ``detailed_route`` in a
scratch session with 6 threads and ``-drc_report_iter_step 1``, with the route stage's layer
settings, to learn whether the top's router converges and where its violations lie. It wrote no
stage database that the flow uses.

Passes
------

Pin access took 6.6 minutes. Each pass's count and time (``drc`` is the report of that pass)::

    pass    violations   minutes
    0       14,097       20.2
    1        2,813       18.8
    2        2,580        9.2
    3           95        4.4
    4           14        0.6
    5           12        0.2
    6           12        0.3
    7            3        4.7

The whole detailed route took 58.5 minutes on 6 threads, against about 30 minutes a pass for
the first two passes on 4 threads in the first run.

Where the violations lay
------------------------

After the second pass (index 1), 1,971 of the 2,813 violations lay in the south 300 um of the
spine and 755 in the north 130 um, in the station bands that hold the request and response ports,
the response queues and the invalidation and acknowledgment ports; 82% were on M2 and M3
(``Lef58EolKeepOut`` most of all). A higher global-route adjustment for M2 and M3 was drafted on
that reading, but was not kept, since the same route then fell to 95 violations in the next pass and
to 3 by pass 7.

The three that stayed from pass 7 on::

    Metal Spacing  inst:u_slice_6 net:scan_in[49]  (189.8100, 777.9090) - (189.8400, 778.0320) on M5
    Metal Spacing  net:VSS net:req_data[49]        (210.7920, 0.0000) - (210.8400, 0.1710) on M5
    Short          net:VSS net:req_data[51]        (210.9590, 0.0000) - (210.9610, 0.1310) on M5

Two are south pins on M5 placed against a VSS strap (210.84 to 210.96 um) that runs to the
south edge. The IO placer ran in the floorplan stage, before the straps existed, and does not see
them, and no pass of the router can move a pin. The third is a wire of ``scan_in[49]`` at the
north edge beside slice 6's corner.

Changes
-------

- The south and north pins are now placed in the power stage after ``pdngen``, with the span of
  every M5 strap that ends within 1 um of those edges, widened by 0.1 um on each side, left out
  (``flow/sifaka_dir/power.tcl``). The reset pins on M7 and the west pins on M6 stay in the
  floorplan stage. Floorplan and power stages run in a scratch folder on the abstract: 12 strap
  spans left out, and none of the 115 pins on M5 within 60 nm of an M5 strap, against 4 in the
  power stage's database of run ``top_place_3`` (``req_data[8]``, ``req_data[51]`` and two more).
- Both ECO stages now read the route stage's report (``flow/route_violations.tcl``), take the wires
  of every signal net that a violation names, remove the supply vias within 0.2 um of each
  violation between a signal and a supply net, and route those nets again with the nets of new
  and resized cells. The parser was tried on this run's report of pass 1 (2,813 violations, 1,326
  signal nets) and fails on a missing report::

      missing report: no route report build/top_scratch/dr/reports/missing.rpt

  On a two-entry report with one short against ``VDD`` at a slice pin it removed 12 vias (the stacks
  of both straps at two rails) and none on a second call.
- The top now runs with 6 threads (``TOP_CORES``) beside the slice's 8.
