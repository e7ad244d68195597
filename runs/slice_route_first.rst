First clock tree and route of dir_slice
======================================

The back-end stages after detailed placement (``flow/backend.mk``: ``slice-cts``, ``slice-route``,
``slice-eco``, ``slice-gds``, ``slice-views``) were run with 8 threads on a copy of the retimed
slice's placement (53,407 cells, 55.41% utilization, WNS -1.7 ps at SS with an ideal clock), with
``make -o slice-place slice-final SLICE_BUILD=build/slice_backend``. Repair after the tree saw SS and
FF in one session, setup at SS and hold at both corners with a 15 ps hold margin.

Clock tree
----------

The tree was built with the SRAM clock pins disconnected, clock wires estimated on M5 and a tree of
``BUFx12f`` to ``BUFx4f``. Each macro then got a ``BUFx4f`` of its own at the top of the logic below
its clock pin, hung on the register tree. With the macros at the registers' mean arrival the SRAM
paths had these slacks, from which the offset was chosen::

    sram clock: at offset 0 read setup 542.4 ps, input setup 335.8 ps, input hold 6.3 ps;
    offset -3.7 ps at FF, reached -47.4 ps at SS and -1.6 ps at FF

The inputs' hold at FF sets the offset, and both setups have room to spare. The macro branch hangs
high in the tree, so its delay scales less from FF to SS than the registers' deeper branches, and
the same pins sit 35 to 65 ps early at SS.

========================== ============== ==============
clock arrival              SS             FF
========================== ============== ==============
registers (7,189), mean    320.4 ps       185.2 ps
registers, spread          302 to 354 ps  173 to 206 ps
port registers (297)       -9.3 to +15.5  -7.1 to +6.0
SRAM clock pins            -64.5 to -34.5 -6.3 to +6.4
========================== ============== ==============

Port registers are those on paths from the data inputs and to the outputs (the reset and the test
inputs left out), and their figures are ps from the mean. They stay within 30 ps of the mean at
both corners.

First attempts
~~~~~~~~~~~~~~

The first run chose each macro's tree net once, from an estimate of its buffer's delay, and ended
with the macros 4 to 66 ps late at SS where -90 ps was asked for: a far tree net adds its own wire.
The choice is now measured and repeated up to four times, keeping the best round. The first
version read every tree net's arrival once for each macro and took four minutes a round; the
arrivals are now read once a round.

In the same run ``repair_timing -setup -repair_tns 100`` had not finished its first pass after 15
minutes and was stopped. The tree had left these misses (SS)::

    -219.5  u_lookup.u_way_gate.u_icg/ENA     clock gating check
    -189.6  u_lookup.u_raw_gate.u_icg/ENA
    -169.1  u_forward.g_entry[*].u_gate.u_icg/ENA   (9 gates)
     -76.2  u_lookup.stage5_way_q[*]          237 endpoints
     -68.0  u_forward.data_q[*]               137 endpoints

The enable paths of the clock gates are about 880 ps of logic, which fitted the ideal clock. After
the tree a gate's clock pin arrives 170 to 210 ps before the registers that launch its enable,
since the gate stands above its own subtree, and its setup is 80 ps. Sizing cannot recover that.
Setup repair now works on the worst path of each pass (``-repair_tns 0 -max_passes 20``). Two
options of the tree builder that address balance (``-delay_buffer_derate 0.5`` and
``-balance_levels``) were each tried once on the same placement and gave exactly the default tree,
so neither is used. A step that delays a gated group found more than 12 ps early was added, and
found none in the final tree (the gated groups lie within 10 ps of the mean, as midpoints).

After the tree
~~~~~~~~~~~~~~

==================================== ========== ========== ========== ========== =========
stage                                SS WNS     SS TNS     SS hold    FF hold    util.
==================================== ========== ========== ========== ========== =========
placement, ideal clock               -1.7       -7.5 ps                          55.41%
tree, before repair                  -191.9     -44.7 ns   -42.3      -33.0      56.00%
after repair (``10_cts.odb``)        -102.7     -34.9 ns   +25.2      +14.7      57.23%
==================================== ========== ========== ========== ========== =========

Setup repair swapped 468 cells to LVT and resized 3, and hold repair added 5,616 buffers (2.2% of
the area) for 4,301 endpoints, most of them scan inputs. The five worst setup endpoints are the
three gate enables above (-102.7 ps at ``u_raw_gate``, -94.6 at ``u_way_gate``, -59.3 at
``g_entry[11]``) and two S5 registers (-50.3 and -49.9 ps)::

    344.0  u_lookup.compare_line[19]/CLK        launch
    1164.6 u_lookup.u_raw_gate.u_icg/ENA        arrival
    171.1  clock network delay at the gate      capture
    -79.2  library setup time
    -102.7 slack (VIOLATED)

The gate enables need an RTL change: the enable must be ready about 250 ps before the end of the
cycle, or the gate must move below its own register stage.

Global route
------------

The first global route (50 congestion iterations, 0.25 held back on every layer) was still
iterating after 23 minutes. A probe of the same database with five iterations ended with this
report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              591996        267595           45.20%             4 /  1 / 9699
    M3              781285        434267           55.58%             1 /  7 / 9939
    M4              599705        189787           31.65%             3 /  1 / 1581
    M5              573257        132356           23.09%             1 /  5 / 1643
    Total          2546243       1024005           40.22%             9 / 14 / 22862

Every one of the 15,571 congestion markers lies in the macro band, none in the logic region:

======================== ============ ======================== ==========================
where                    direction    capacity, usage          markers
======================== ============ ======================== ==========================
gcells over the macros   horizontal   0, 1                     8,197
gcells over the macros   vertical     0, 1                     4,670
macro edges              both         0 to 21                  934
channels                 vertical     about 21, 24             1,770
======================== ============ ======================== ==========================

The macros block M1 to M4, so a gcell that holds a macro's edge pin reads no capacity, and a
route that must touch the pin there overflows by one. Those markers gather in the lowest 40 um of
the band, where the read data pins lie. The channel markers are real. The macro's read data pins
lie between 0.05 and 36.6 um of its edge, its write data pins between 39.2 and 75.8 um, and its
address, enables and clock above them, so the lowest 37 um of a channel carries the pair's shared
write data and control (about 140 wires) and both macros' read data (256) together, about 400
wires against 485 raw tracks on M3 and M5 (82%). With a quarter of each layer held back, a gcell
there offers about 21 vertical tracks where 24 are wanted. The plan's figure of 280 wires (60%)
left out that the read data of both macros share that part of the channel.

The route stage now lets the global router end with overflow (10 iterations,
``-allow_congestion``), so that the detailed router decides::

    M2              591996        284271           48.02%             6 /  2 / 8680
    M3              781285        444561           56.90%             1 /  8 / 9659
    M4              599705        180786           30.15%             5 /  2 / 2666
    M5              573257        124169           21.66%             0 /  5 / 1366
    Total          2546243       1033787           40.60%            12 / 17 / 22371
    global route: overflow 22371, 17022 congestion markers in the macro band

On global-route parasitics, before repair, setup at SS was -127.6 ps (TNS -128.6 ns) and hold
+33.5 ps at SS and -1.9 ps at FF. ``repair_design`` then took 15 minutes and added 621 buffers on
255 nets with slew misses, and setup repair brought SS to -118.4 ps (TNS -61.1 ns, 2,153 endpoints)
with 809 cells swapped to LVT. The worst endpoint is still ``u_lookup.u_raw_gate.u_icg/ENA``.

Two changes follow from this for the next run, and neither is in the scripts yet. The global
router should be given every track in the channels (a region adjustment of 0 on M3 and M5 there),
since no cell stands in a channel. If the detailed route then still leaves markers in the lowest
37 um of the channels, the channel width in the plan has to grow, which widens the slice.

Not run or not checked
----------------------

When this record was written the route stage was in hold repair on global-route parasitics. Detailed route, DRC,
antennas, the ECO stage, the GDS, the timing views and the sign-off run on the routed slice have no
figures yet. ``flow/dir_slice/views.tcl`` and ``flow/dir_slice/gds.py`` were tried once on earlier
databases (the views on the clock-tree database with estimated parasitics, the GDS on a placed
database), and ``flow/dir_slice/eco.tcl`` has not run. Timing above is on estimated parasitics,
and SRAM paths rest on the typical-only SRAM view, derated by 10%.
