First clock tree and route of sifaka_dir
=======================================

The top was taken from floorplan through its new back-end stages (``flow/top_backend.mk``:
``top-cts``, ``top-route``, ``top-eco``, ``top-gds``, ``top-views``) with 4 threads
(``TOP_CORES``), on the placement abstract of the slice with 14 um macro channels. The abstract
was written by ``flow/dir_slice/abstract.tcl`` from a copy of that slice's ``9_detail_place.odb``
into a folder of the run's own, and the top read it through
``TOP_SLICE=build/top_slice_abstract/abstract``. Its clock is ideal inside the slice, so every
figure at a slice pin is an estimate.

Slice views
-----------

The placement abstract and the routed views are now two sets of files, ``abstract/`` from
``slice-abstract`` and ``views/`` from ``slice-views``. Before, both wrote ``dir_slice.lef`` and
``dir_slice_*.lib`` in the slice's build folder, so whichever ran last stood in for the other. The
top reads the set named by ``TOP_SLICE``, the routed views by default.

The placement abstract gave the slice's clock pin the capacitance of its whole unbuffered clock
net, 1,402 fF. Against it a tap of the top's trunk took 3.2 ns to switch in a first trial. The
abstract now gives the pin the input capacitance of the slice tree's root buffer
(``BUFx12f``, 2.3 fF at SS), as well as dropping the clock tree arcs as before.

Placement
---------

The slice is 189.81 um by 188.50 um, so the outline is 415.7 um by 778.0 um (383.7 by 799.9
before), with a 36.1 um spine and 8.0 um channels. Placement ended at -233.0 ps (TNS -0.54 ns) at
the placement's wire estimate, again only on the raw ``rst_n`` paths to ``ack_ready`` and
``inv_valid``, which have +17.7 and +26.8 ps with the wire of M7. The worst path of the ``clk``
group runs from the south reset synchronizer to the mid station (-21.0 ps).

Clock tree
----------

The slices' clock pins are taken off the net before the tree builder runs, and get a trunk of
their own up the spine's centre line: a ``BUFx16f`` at the pin, two ``BUFx12f`` repeaters to the
middle of rows 1 and 2, a split to the middle of rows 0 and 1 and of rows 2 and 3, and one
``BUFx4f`` tap per row between its two slices' pins. The tree builder sees only the spine's
registers and clock gates.

The stock tree missed badly. Its registers spread from 772.9 to 1,026.1 ps at SS, the port
registers from -62.8 to +10.8 ps of the mean, and the tree builder had put 92 delay buffers into
the tree to balance it::

    SS registers 8101 mean 868.1 min 772.9 max 1026.1 ps
    SS port registers 306 from -62.8 to +10.8 ps of the mean, spread 73.6 ps
    SS wns_ps -451.7 tns_ps -123056.6 hold_ps -231.3

Within each group of registers behind one clock gate, or behind one leaf buffer, the arrivals
lie within 1 to 3 ps. The groups themselves lay from 89 ps before to 159 ps after the mean. 7,388
of the 8,101 ``clk`` registers sit behind 129 clock gates, whose subtrees the tree builder balances
coarsely, and the long-wire buffers that it adds after balancing made the branches to the south
end 90 ps late. The stage now moves each group whose mean is more than 10 ps off onto the tree
net whose arrival comes nearest what it needs, measured again after each round, and gives the
groups that no net reaches late enough delay buffers ahead of their gate or leaf buffer
(``reports/cts_groups.txt``). After legalization the early groups are measured once more.

========================================= ================== ==================
                                          stock tree         groups balanced
========================================= ================== ==================
groups, earliest to latest (SS)           -88.6 to +159.3    -15.3 to +16.1
registers, earliest to latest (SS)        772.9 to 1,026.1   772.9 to 882.0
port registers from the mean (SS)         -62.8 to +10.8     -20.1 to +10.9
port registers from the mean (FF)         not measured       -15.4 to +29.5
hold before repair (SS, FF)               -231.3, -181.3     -127.2, -102.2
========================================= ================== ==================

A few registers stay about 85 ps early. They hang on nets of the tree that also drive buffers or
gates, so they belong to no group that can move. That residue, and the skew between groups, is
what hold repair pays for below.

The trunk is then balanced to the slices' insertion delay, which the placement abstract gives
as zero, so the slice pins are brought to the spine registers' mean. The trunk reached them
437.8 ps early, and 30 delay buffers at its head and two at the spine's root closed that to
+3.4 ps before legalization (``reports/cts_balance.txt``). After legalization the slice pins are
+31.4 ps after the spine's mean at SS and +19.1 ps at FF, within 0.5 ps of each other.

Because the tree's mean arrival is now about 860 ps at SS, the functional SDC's bound of one core
period on the crossing from ``clk`` to ``pclk`` took the whole tree from ``scan_in``, whose input
delay counts from that mean, and the ``pclk`` chain's first scan input read -451.7 ps. Its scan
input matters only in shift mode, so the SDC now bounds ``scan_in`` to ``pclk`` to one shift period,
as it already did for the ``pclk`` chain's ``scan_out``.

Hold repair after the tree first stopped at its buffer limit (20%) with -64.5 ps left
(``RSZ-0060``). With a limit of 30% it inserted 9,076 hold buffers for 5,877 endpoints, almost all of
them scan inputs between neighbouring chain flops of different groups::

    cells 41160
    SS wns_ps -209.8 tns_ps -1509.6 hold_ps 10.3
    FF wns_ps -74.7 tns_ps -142.8 hold_ps 9.7

The stage runs 21 minutes, most of it in hold repair.

Route
-----

The raw reset's port net and every net of its buffer tree are typed as clock nets in the route
stage, and the clock's non-leaf nets are held to M6 and M7, so that the reset chain has the layer
rule that placement asked for. The global router kept its repeater runs on M7 (151 to 152 um of
M7 between each pair of ``BUFx16f``, the rest on M6 and in via stacks), and on global-route
parasitics before repair the raw reset meets::

    rst_n to ack_ready     416.7 arrival   450.0 required   +33.3 slack
    rst_n to inv_valid     408.9 arrival   450.0 required   +41.1 slack

Global routing (``flow/sifaka_dir/global_route.tcl``) ended with no overflow on M2 to M7, with a
quarter of each layer held back. The spine's vertical layers carry most of the load, and M6 and
M7 over the slices are almost empty::

    M3             1309597        737252           56.30%             0 /  0 /  0
    M5              969963        436312           44.98%             0 /  0 /  0
    M6             3270367         24761            0.76%             0 /  0 /  0
    M7             5964219         93072            1.56%             0 /  0 /  0
    Total         13541206       1566785           11.57%             0 /  0 /  0

Before repair, setup at SS was -107.1 ps (TNS -5.40 ns) on the response arbiter's paths from
``u_response.g_queue[3].u_queue.nonempty`` to the head registers of the other queues, and hold was
-54.0 ps at SS and -49.8 ps at FF. Repair brought setup to -39.5 ps (TNS -0.28 ns) and hold to
+13.0 and +9.3 ps, with 466 more hold buffers for 687 endpoints. The worst paths left run from
``rsp_ready`` to the response credit registers (-39.5 ps), and the raw reset keeps +14.5 ps to
``ack_ready`` and +25.9 ps to ``inv_valid``.

The first route stage ran global and detailed routing in one session and stopped after 35
minutes of repair, at ``detailed_route``::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The routing layers now come from ``set_routing_layers`` alone, and the stage is split: the global
route and its repair are saved as ``8_global_route.odb``, from which the detailed route starts.
A trial global route with ``pin_access`` ahead of it spent 16 minutes in pin access on two
threads. It also ended without overflow, with the raw reset at +33.3 and +41.1 ps against +16.5
and +27.9 ps without it, so the global route stage leaves pin access to the detailed router.
Hold repair on global-route parasitics took about a minute for each 100 endpoints in that first
stage (2,350 endpoints), and is now held to a tenth of the cells.

GDS and views
-------------

``flow/sifaka_dir/gds.py`` writes the top from its DEF like the slice's script, and then reads
each block's GDS into the empty cells that the slices' abstracts leave. The block's copies of the
kit's cells and of the shared vias are skipped, and only the still empty cells, marked as ghost
cells, take the block's layout. The slice's routed GDS does not exist yet, so the merge was tried
only in a scratch folder, on the top's DEF after global route and a placeholder slice of the right
outline that holds one kit cell and an empty ``fakeram_256x128``. The slice cell took the
placeholder's layout and its ``fakeram_256x128`` stayed an empty black box, while the kit cell kept
the kit's layout. Run without any block GDS, the script fails as it should::

    gds: ERROR dir_slice has no layout

``flow/sifaka_dir/views.tcl`` writes the LEF, the netlist and the two SDC files in the SS session,
and the Liberty of each corner in a session of its own from a copy of the functional SDC without
``set_driving_cell``. ASAP7 has one set of extraction rules, so each corner's SPEF is a copy of
the ECO stage's extraction. The script was tried in a scratch folder on the global-route database,
without parasitics: it wrote the 415.7 um by 778.0 um LEF with its pins on M5 to M7 and every
layer up to M9 obstructed, the netlist, and the three Liberty files, whose clock pin carries the
top's own clock tree arcs.

Detailed route
--------------

The detailed route (``flow/sifaka_dir/route.tcl``, 4 threads) spent about 13 minutes in pin
access and track assignment, and its first pass took 28.7 minutes and left 14,097 violations, most of them on M2 and M3
in the spine::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    270      0     57      0      4      0     30      0
    EOL                  0    683      0    344      0     87      0      7      0      2      0      0
    Metal Spacing       28    403      0   1012      0     49      0      4      0     11      0      3
    Recheck              6   1393      0   1209      0    406      0     75      0      6      0      8
    Short                0   1605    101    749     20     99      5     38      0     13      0     19
    eolKeepOut           0   3753      0   1099      0    443      0     39      0     16      0      1

The second pass took 29.4 minutes and left 2,813 violations, and the third 15.6 minutes and
2,580, so the count is falling more slowly than the passes shorten. The stage was stopped at
the start of its fourth pass, at 02:36, to give its cores to the slice's sign-off run, since it
could not have reached the ECO stage and the GDS in the time left and the top was routed on the
slice's placement abstract anyway. The routed database, its DRC count, the extraction and every
stage after it have no figures yet. The violations were not yet read by place, and the crowded
station bands (the south band holds every response queue) are the first suspect.

Results
-------

At SS with 5% OCV, on the placement abstract of the slice.

=============================== ============ ============ ============ ============
stage                           WNS (ps)     TNS (ns)     hold SS      hold FF
=============================== ============ ============ ============ ============
placement                       -233.0       -0.54
stock tree, before repair       -451.7       -123.1       -231.3       -181.3
groups balanced, before repair  -233.0       -17.3        -127.2       -102.2
after the tree's repair         -209.8       -1.51        +10.3        +9.7
global route, before repair     -107.1       -5.40        -54.0        -49.8
global route, after repair      -39.5        -0.28        +13.0        +9.3
=============================== ============ ============ ============ ============

The WNS up to the clock tree is the raw reset at the placement's wire estimate, which meets at
global route (+14.5 ps). The spine has 42,347 cells (6,806 um2) after global route, of which about
9,500 are hold buffers.

Not run or not checked
----------------------

The detailed route had not finished, so the ECO stage, the top's GDS and its views have not run on
this placement, and the route picture was not made. The top's GDS merge and the views were tried
only in scratch folders, the merge with a placeholder slice. The slice's routed views and GDS did
not exist during this run, so the top is balanced to an insertion delay of zero, and every figure
at a slice pin rests on the placement abstract with its ideal clock and the typical-only SRAM
view. No sign-off run, flat timing, IR drop, DRC or LVS was run on the top. Shift mode was not
timed after the tree. The about 85 ps early registers on mixed tree nets were not moved, and the
hold buffers that they and the chains between groups cost were not traced path by path.
