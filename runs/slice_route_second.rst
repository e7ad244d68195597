Second clock tree and route of dir_slice
========================================

The slice was rebuilt from synthesis at commit 6c01c86 with ``make slice-final slice-abstract``
(8 threads), after two changes that the first clock tree and route called for
(``runs/slice_route_first.rst``).

Changes
-------

The clock gates of S4, S5, S6 and the forwarding entries now open on registered valids
(``stage3_valid_q``, ``stage4_valid_q || stage5_valid_q``, ``stage5_valid_q`` and
``create_enable``), and the late hold, spill or target selects at the registers, with the same
function. The equivalence and RTL checks of ``signoff`` passed on the placed netlist of this RTL
(``--only gatesim,equiv,rtl,structure,crossings,size``, 22:38). The muxes cost cells: synthesis
gave 60,949 cells where the RTL before gave 52,566, and the placed standard-cell area grew from
7,827 to 8,600 um2.

The macro channels are 14 um wide instead of 10 um, so that the lowest 37 um of a channel,
which carries both macros' read data and the pair's write data and control, needs 58% of its
raw tracks instead of 82%. The slice is now 189.81 um wide.

Placement
---------

================== ============ =========== ========== ========== ==============
stage              cells        std area    util.      SS WNS     SS TNS
================== ============ =========== ========== ========== ==============
global placement   61,343       8,411.6     55.00%     -217.5     -235.1 ns
detail placement   62,715       8,599.7     55.53%     -0.5       -0.5 ps
================== ============ =========== ========== ========== ==============

The die is 189.810 x 188.496 um. Eight scan chains of 994 flops each were stitched.

Clock tree
----------

The gate enables no longer limit the tree. Before repair the worst endpoints were S5 and S6 way
registers (-68.9 ps at SS), and setup repair (863 cells swapped to LVT) left -31.9 ps with
TNS -8.7 ns. Hold repair added 7,256 buffers, most of them on scan inputs, since the flow leaves
``scan_en`` free so that shift paths get hold repair too.

========================== ============== ==============
clock arrival              SS             FF
========================== ============== ==============
registers (7,951), mean    342.7 ps       195.7 ps
registers, spread          319 to 382 ps  179 to 214 ps
port registers (298)       -11.3 to +29.2 -5.8 to +16.9
SRAM clock pins            -119 to -69    -48 to -5
========================== ============== ==============

The SRAM clock offset is set at FF by the macros' input hold (-24.3 ps at offset 0); it came
out at -21.9 ps at FF and -85.5 ps at SS, where the read path has 498 ps to spare. The worst
setup path after the tree is a tag compare into ``stage5_way_q``, whose capture clock arrives
52 ps before its launch clock::

    367.9  u_lookup.compare_line[3]/CLK          launch clock
    1292.7 u_lookup.stage5_way_q[153]/D          arrival
    315.3  capture clock
    -30.0  uncertainty, -24.5 library setup
    -31.9  slack (VIOLATED)

Global route
------------

The first global route (10 congestion iterations, a quarter of M2 to M5 held back) ended with
an overflow of 1,440, against 22,371 with the 10 um channels::

    M2              650133        318692           49.02%             3 /  0 / 118
    M3              853117        497256           58.29%             0 /  5 / 1041
    M4              655129        259416           39.60%             4 /  0 / 60
    M5              622540        178534           28.68%             0 /  5 / 221
    Total          2780919       1253898           45.09%             7 /  7 / 1440

All 1,229 congestion markers lie between 100 and 120 um, at the foot of the macros (which start
at 104.5 um): 751 in the channels' mouths and 478 on the macros' bottom edges, where a gcell
that holds a pin reads no capacity.

Three attempts were made at this stage.

1. The route stage as committed at 6c01c86 (``slice_grt_2``) finished repair on global-route
   parasitics (hold repair took about 27 minutes) and then ran the reroute after repair
   (``global_route -end_incremental``) without ``-allow_congestion`` and with the default 50
   iterations. That had not ended 35 minutes later and was stopped, since it could not remove the
   macro-edge overflow and would then have stopped the stage. The stage was split:
   ``slice-global-route`` runs the route, the repair and a reroute of 10 iterations that keeps the
   overflow, and saves ``11_global_route.odb``, and ``slice-route`` starts the detailed route from
   it.
2. The split stage (``slice_grt_3``) was stopped after 27 minutes in hold repair, with its first
   iteration not yet reported. A stack trace showed each hold buffer rerouting its nets globally
   (``RepairHold::makeHoldDelay`` calling ``GlobalRouter::updateDirtyRoutes``).
3. Hold repair was moved to the ECO stage, which reads the routed parasitics (``slice_grt_4``,
   commit 53a7dc7). The detailed route then stopped at once, because the installed router
   refuses ``-bottom_routing_layer`` (DRT-0509), and now takes its layers from
   ``set_routing_layers``.

==================================== ========== ========== ========== ==========
global route                         SS WNS     SS TNS     FF hold    overflow
==================================== ========== ========== ========== ==========
before repair                        -117.9     -95.3 ns   -62.7      1,440
after repair_design and setup repair -60.0      -57.1 ns   -62.7      1,440
==================================== ========== ========== ========== ==========

The hold misses at FF lie at the SRAM write data inputs (``u_ram/wd_in``), on global-route
parasitics.

Detailed route
--------------

The detailed route (``slice-route``, 8 threads, up to 64 passes) started at 00:44 from
``11_global_route.odb``. Its violation count by pass::

    pass      0      1     2    3    4    5   ...   10   15   20   25 to 49
    count 27203   5599  4158  422  274  251        185   89  127   22 to 24

The first three passes took 16, 17 and 14 minutes, and later passes one to two minutes each,
until pass 50, which had run for more than 15 minutes at 02:52. After the third pass the count
fell slowly and from pass 25 it stayed at 22 to 24, at pass 38 19 shorts and two spacing faults
on M4 and one spacing fault on M2::

    Viol/Layer          M2     M4
    Metal Spacing        1      2
    Short                0     19

M4 carries the macros' pins, so these are probably at the pin edges of the macros, where global
route also left its overflow; this was not yet read from the marker report. The stage was still
iterating toward its limit of 64 passes when this record was written, so the database, the
extraction, the ECO stage, the GDS, the timing views and the sign-off run of the routed slice
have no figures here. The route stage now stops after 30 passes (commit dcd3bc0) and leaves the
rest to the ECO stage.

Gate-level simulation
---------------------

The first ``signoff run --only gatesim`` on this slice's synthesized and placed netlists (22:38)
failed every run from every start, at the first clock edge: the spine's RTL assertion
``never_above_start`` in ``dir_request_fanout`` saw a random credit count before the reset had
passed its synchronizer. The bench now turns assertions on only after 20 cycles of reset (commit
6817216), and the rerun passed 24 of 24 in 1,762 s with 4 jobs.

Not run or not checked
----------------------

Timing above is on the flow's estimates, and SRAM paths rest on the typical-only SRAM view,
derated by 10%. A ``signoff`` run on the clock-tree database (``--only placement,macros,grid,
power,ir,...``) passed placement, grid and macros, and could not judge timing, power or IR drop,
which need a routed database (``extraction found no routed net``).
