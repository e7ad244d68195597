Slice tree stage, hold buffers by endpoint class
================================================

The slice's tree stage (``flow/dir_slice/cts.tcl``) ends with ``repair_timing -hold -hold_margin 15
-max_buffer_percent 30`` at SS and FF together. On the build of the seventh pass (``slice_cts_8``, commit 9fff7d0) it inserted 8,607
buffers, and this record sorts them by the endpoint that each one serves. The work was analysis
only: ``10_cts.odb`` was read, and every change described below was made in memory and never saved.

::

  [INFO RSZ-0046] Found 5634 endpoints with hold violations.
      final |       0 |    8607 |            0 |    +3.3% | -20.635 | -656.927 | ack_data_q[12]$_SDFF_PN0_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  sram clock: at offset 0 read setup 498.5 ps, input setup 470.4 ps, input hold -27.3 ps; offset -37.3 ps at FF, reached -68.5 ps at SS and -10.5 ps at FF


.. list-table::
   :header-rows: 1

   * - figure (stage's own reports)
     - after the tree (``cts_tree.txt``)
     - after repair (``cts.txt``)
   * - cells, tap and filler cells excluded
     - 55,679
     - 64,323
   * - standard cell area
     - 7,894.6 um2
     - 8,527.9 um2
   * - utilization
     - 56.47%
     - 58.34%
   * - hold at FF
     - -39.8 ps
     - -20.3 ps
   * - hold at SS
     - -57.8 ps
     - -6.6 ps


The 56,405 cells of ``detail_place.txt`` include the tap cells. The stage added 8,644 cells: the
8,607 hold buffers, 35 buffers of ``repair_design`` and 2 of the setup repair.

Method
------

Every hold buffer is a ``BUFx2_ASAP7_75t_R`` named ``hold<N>``, and no instance of that name exists in
``9_detail_place.odb`` (``buffer_names.tcl``). Each one was followed forward through further hold
buffers and logic to the register D, SI and SE pins, the macro pins and the output ports that it
reaches, and kept against the endpoints that had less than 15 ps of hold before repair
(``hold_trace.tcl``). The hold buffers were then taken out of the database in memory with
``remove_buffers``, which gives the slack that the repair started from. It differs from the stage's
own figure only by the legalization that followed the repair. A buffer that reaches endpoints of
two classes (916 of them, almost all a write data register whose output feeds both its macro pin
and the next flop's SI) is counted in its main class, and the second buffer column splits it.

This analysis chose ``u_forward.g_entry[3].data_reg[100]$_DFF_P_/CLK`` as the reference register of
the port budgets, which is another register than the stage chose. Port paths therefore read about
5 ps apart from the stage's reports (FF -15.5 ps and SS -0.2 ps after repair here, against -20.3 and
-6.6 ps). Before repair this analysis reads FF -36.3 ps and SS -51.0 ps, and 5,627 endpoints below
15 ps against the repair's 5,634.

Endpoint classes
----------------

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - buffers, shared ones split
     - endpoints
     - worst before repair, FF / SS
     - median before repair
     - worst FF after repair
     - buffer delay per endpoint at FF
   * - SRAM write data (``wd_in``)
     - 2,046
     - 1,648
     - 593
     - -36.3 / +53.6 ps
     - -17.8 ps
     - +13.7 ps
     - 52.2 ps
   * - slice input port to register
     - 279
     - 279
     - 114
     - -29.9 / -35.9 ps
     - -10.9 ps
     - -15.5 ps
     - 29.4 ps
   * - scan path (SI)
     - 6,162
     - 6,571
     - 4,842
     - -35.0 / -51.0 ps
     - +6.8 ps
     - +14.6 ps
     - 20.6 ps
   * - scan enable (SE)
     - 4
     - 4
     - 23
     - -12.7 / -15.6 ps
     - +12.4 ps
     - +29.8 ps
     - 46.0 ps
   * - register to register
     - 116
     - 105
     - 120
     - +4.4 / +22.8 ps
     - +10.8 ps
     - +15.2 ps
     - 18.0 ps


No buffer serves a macro address, write enable or chip enable pin, a path from the read data, a
clock gate enable or an output port. The SRAM class is limited at FF at every pin, and the other
classes almost always at FF. The 33 endpoints still below 0 ps after repair are the acknowledgment
port registers (``ack_data_q[*]``, ``ack_valid_q``).

.. list-table::
   :header-rows: 1

   * - class
     - how the two clock pins share the tree
     - endpoints
     - buffers, split
     - median before repair
     - skew seen by hold at FF
     - CRPR at FF
   * - SRAM write data
     - trunks split at the ``clk`` port
     - 593
     - 1,648
     - -17.8 ps
     - 37.0 ps
     - 0
   * - scan path
     - same leaf buffer
     - 671
     - 630
     - +14.1 ps
     - 0.2 ps
     - 25.7 ps
   * - scan path
     - same gate group, other leaf
     - 1,102
     - 1,089
     - +11.2 ps
     - 5.4 ps
     - 20.8 ps
   * - scan path
     - two gate groups, shared trunk
     - 2,279
     - 3,180
     - +4.0 ps
     - 12.1 ps
     - 14.5 ps
   * - scan path
     - gated and free registers, trunks split at the port
     - 782
     - 1,635
     - -7.7 ps
     - 26.7 ps
     - 0
   * - scan path
     - from a ``scan_in`` port
     - 8
     - 37
     - -36.4 ps
     -  
     -  
   * - register to register
     - two gate groups, shared trunk
     - 55
     - 50
     - +11.1 ps
     - 16.5 ps
     - 14.5 ps
   * - register to register
     - trunks split at the port
     - 65
     - 56
     - +10.4 ps
     - 37.9 ps
     - 0


The skew seen by hold is the capture pin's late latency less the launch pin's early latency, after
the CRPR credit. The nominal skew (midpoint to midpoint) is 12.1 ps for the macro pins, 0.0 ps for
the scan links and 2.7 ps for the register paths. Linked scan flops sit a median 1.9 um apart.

Causes
------

**SRAM write data.** Each macro's clock hangs on a ``BUFx4f`` at the macro's foot, and the ``clk`` pin
is at the top corner of its edge (y 178.56 um), 84 um up the channel. That wire takes 77 ps at FF
on ``g_bank[0].g_pair[1]`` (buffer output 129.2 ps, pin 206.2 ps). Its delay does not shrink with the
corner as the register tree's cells do, so the six macros of pairs 0 to 2 reached +15.0 to -6.1 ps
of the register mean at FF against the -37.3 ps asked, while they are 40 to 63 ps early at SS. These
six hang on the clock gates' trunk (``clkbuf_0_clk``), which meets the write data registers' tree only
at the port, so the 5% OCV on both clock paths counts in full. The macro's derated hold of 55 ps
and the 10 ps uncertainty then need 37 ps more than a direct path gives. The two pair 3 macros hang
on the register trunk (``delaybuf_17_clk``), reached -37.7 and -34.8 ps, and took no buffer. The
buffers per macro follow the offset reached: 449 at +15.0 ps, 435 at +10.5, 375 at +14.3, 327 at
+6.0, 236 at -1.1 and 224 at -6.1 ps. The offset formula also aims at +10 ps of hold at the worst
pin (``hold_target``), which is below the 15 ps repair margin.

**Scan paths.** The flow times shift paths in the functional run (``read_constraints`` frees
``scan_en``), and hold does not depend on the period, so these are the checks of shift mode too. A
link between flops on one leaf has about 14 ps of hold at FF, so the 15 ps margin sends almost every
link to repair. The chains were stitched by placement before the tree, and only 671 of 4,834
links ended on one leaf. The 782 links between a gated group and the free registers lose all CRPR
and carry 1,635 buffers. The eight links from ``scan_in`` ports and the 23 ``scan_en`` endpoints fail
like the data ports, because the multicycle of ``-setup 10 -hold 9`` on ``scan_en`` puts its hold check
back on the launch edge.

**Input ports.** The budgets give every input ``-min 0`` at the reference register's early clock
(168.9 ps at FF), and the port register captures at its late clock (205.1 ps for ``ack_data_q[12]``).
Of those 36 ps, 9 ps is nominal skew and 27 ps is the OCV spread of two clock paths that CRPR cannot
relate. The acknowledgment registers could take one buffer each: their setup at SS has 40.4 ps
without hold buffers and 15.4 ps with one, because the budget gives the spine 800 ps.

**Register to register.** All 120 endpoints had at least 4.4 ps before repair, so the margin alone
put them in repair. Most of their 29 to 38 ps of seen skew is OCV where the two trunks split.

**Margin.** A whole-buffer estimate (each endpoint needs its shortfall over the buffer step that
its repaired path shows) gives 8,540 buffers at 15 ps against the 8,607 inserted. It gives 5,784 at
10 ps, 3,926 at 5 ps and 2,636 at 0 ps, so the 15 ps margin costs about 5,900 buffers over a 0 ps
margin. 3,689 endpoints (3,779 buffers) had between 0 and 15 ps before repair, 3,446 of them scan
links.

Placement
---------

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - within 10 um of a macro pin edge
     - in the band under the macros (y 80 to 95 um)
   * - SRAM write data
     - 2,046
     - 959
     - 1,726
   * - input port
     - 279
     - 0
     - 30
   * - scan path
     - 6,162
     - 40
     - 466
   * - all
     - 8,607
     - 999
     - 2,222


No SRAM class buffer is placed at or above the macros' lower edge (y 94.99 um). All 999 buffers
within 10 um of a pin edge stand at its lower end, at the feet. Counted from the lower end of each
edge, there are 189, 188 and 148 at the east feet
of ``g_bank[0]`` pairs 0 to 2, 101, 180 and 160 at the west feet of ``g_bank[1]`` pairs 0 to 2, and 1 and
36 at pair 3. The write data pins are at y 134 to 171 um, so each of these nets climbs 40 to 75 um
up the 14 um channel from the foot.

The routed and final DRC reports (``route_drc.rpt``, ``eco_drc.rpt``) have their shorts at the feet of
exactly those six macros, on M3
and M4 from y 95 to 108 um (x 12.5 to 16.7, 30.7 to 36.9, 61.2 to 64.2, 78.2 to 84.8 and 125.6 to
130.8 um), and across ``g_bank[1].g_pair[3]`` at y 124 to 157 um (x 173.1 to 189.8, centre 181.4 um).
Of the 21 signal nets in them, 11 are read data and 10 go to macro inputs (nine ``wd_in``, one
``ce_in``). Three of those 10 are driven by hold buffers (``hold13872``, ``hold13911``, ``hold14181``, to
``g_bank[0].g_pair[1]``), and the other seven by placement and wire buffers. The shorts over pair 3
involve no hold buffer. The hold buffers add to the crowding at the feet, but they own few of the
shorted nets (``short_nets.tcl``).

Fixes and expected savings
--------------------------

.. list-table::
   :header-rows: 1

   * - class
     - fix
     - buffers now
     - expected
     - basis
   * - SRAM write data
     - clock buffer beside each macro's ``clk`` pin, macros hung again by the stage's own ``hang_srams``
     - 2,046
     - about 460 at 15 ps, 72 at 5 ps
     - measured in memory
   * - SRAM write data
     - ``hold_target`` at least the repair margin, and only register trunk nets as candidates
     -  
     - fewer, not measured
     - pair 3
   * - input ports
     - ``-min`` in the port budgets from the spine's own minimum path (42 ps clears the acknowledgment registers)
     - 279 and 33 left failing
     - about 170 at 20 ps, 40 at 40 ps
     - estimate
   * - scan paths
     - chains stitched again after the tree, by gate group and then by leaf
     - 6,162
     - about 4,400 at 15 ps, about 270 at 5 ps
     - estimate
   * - register to register
     - none beyond the margin
     - 116
     - 1 at 5 ps
     - estimate
   * - all
     - margin set to the difference that flat timing shows (5 ps)
     - 8,607
     - about 3,900
     - estimate


The SRAM run (``whatif_hang.tcl``) moved the eight ``sram_clkbuf`` cells beside their clock pins and
ran the tree stage's ``hang_srams`` unchanged for -37.3 ps at FF. Every macro then reached -25.2 to
-36.3 ps at FF and -58.5 to -94.0 ps at SS, and the worst ``wd_in`` hold at FF without any hold buffer
went from -36.3 to -1.6 ps, with 451 of 1,024 pins below 15 ps and 6 below 0 ps. Read setup at SS
stayed between 602 and 652 ps. A target of -60 ps could not be reached, and the stage kept its first
choice of nets. An upsized ``BUFx12f`` at the foot or beside the pin made the offset later at FF
(``whatif.tcl``). The port estimate assumes that the spine's minimum path really supplies the delay,
which flat timing must confirm. The scan estimate assumes that links which no longer cross between
trunks behave like today's links within one gate group.

Not checked
-----------

The moved clock buffers were not legalized, and the run checked no setup other than the macros'
read and input paths. At an offset of about -36 ps the pair 3 macros read +30.5 ps of hold as built
but +10.3 ps in the run, which was not explained. The estimates come from a whole-buffer model
calibrated only at 15 ps. The link between the buffers at the feet and the shorts rests on position
and net names, and no route was run. The difference that flat timing reads against the block, which
sets the margin, was not measured here.

Scripts
-------

``run.sh SCRIPT`` runs one script on the build (``BUILD_DIR``) with two threads from the repository
root (``REPO``). ``setup.tcl`` loads ``10_cts.odb`` as the stage timed it. ``buffer_names.tcl`` counts
instances by name pattern in ``9_detail_place.odb`` and ``10_cts.odb``. ``hold_trace.tcl`` traces the
buffers and writes the worst hold path of each endpoint with and without them. ``clocks.tcl`` writes
every clock pin's latency and tree branch, and ``macro_pins.tcl`` the macros' orientation and pin
heights. ``whatif.tcl`` and ``whatif_hang.tcl`` are the macro clock runs (the latter with ``HOLD_OFFSET``
in seconds), and ``short_nets.tcl`` lists the shorted nets in ``12_eco.odb``. ``analyze.py`` turns their
output into the tables above (``analysis.md``). The JSON path files that ``hold_trace.tcl`` writes are
about 800 MB together and are not kept.


Taken into the flow
-------------------

The tree stage's margin goes from 15 to 8 ps, since the ECO stage repairs hold again on the
extracted wires with 10 ps. The clock gates now hang on the register tree (``runs/slice_cts_gates``),
which gives the scan links and register paths between gated and free registers a common trunk, and
the port minima are derived in ``runs/slice_port_budgets``. The clock buffer beside each macro's
``clk`` pin is not a legal place: no row reaches into the macro band or its halo
(``flow/dir_slice/macros.tcl``), so the channel has no site for it, and the what-if above left the
buffers unlegalized. Stitching the chains again after the tree was not tried.
