Repair write against the frozen slice outline
=============================================

The landing test stopped at the slice's floorplan stage on the RTL with the first repair write
(75c5c5b):

::

  Error: floorplan.tcl, 58 floorplan: 8053.3 um2 of cells need a die 181.728 um high, over the frozen 178.992 um

Cause
-----

The repair held the two entries twice, as data in an S7 register of the lookup and as encoded
codewords in the forwarding table's repair register, with the encoders between them. Synthesis
grew by 249 flip-flops and 303.7 um2 of standard cells (6,401.8 to 6,705.6 um2), which at the plan's
56% needs 2.7 um more height than the outline, a locked goal, allows.

Fix
---

The repair register loads at the end of S6, where an update of the same pair in that cycle stops
the load, and holds the entries as data; the encoders sit between it and the write port (a883354).
That removes the S7 copy and the check bits. It still needs 181.008 um at 56%, so the floorplan
keeps the frozen height and stops only when its estimate there leaves the floorplan check's band of
56 +/- 1% (a copy of the stage with the utilization set to 0.555 stops with "at the frozen
178.992 um the utilization would be 56.64%, over 55.5% + 1").

.. list-table::
   :header-rows: 1

   * - Figure
     - 5c35bf8 (run ``slice_place_12``)
     - 75c5c5b (landing test)
     - a883354 (run ``repair_syn``)
   * - flip-flops after synthesis
     - 7,397
     - 7,646
     - 7,519
   * - floorplan estimate, standard cells with scan and allowance
     - 7,707.3 um2
     - 8,053.3 um2
     - 7,977.3 um2
   * - height needed at 56%
     - 178.464 um
     - 181.728 um
     - 181.008 um
   * - estimated utilization at the frozen outline
     - 55.84%
     - stopped
     - 56.64%
   * - utilization after global placement
     - 55.92%
     - not placed
     - 56.42%
   * - WNS at global placement (estimate)
     - not recorded in this form
     - not placed
     - -219.2 ps

Second fix
----------

The clean run at a883354 read at global route -91.7 ps (TNS -63.8 ns) at SS from
``u_forward.g_bank[1].read_q[0]`` to ``g_bank[1].g_pair[0].wdata_q[10]``, and -124.5 ps
(TNS -135.5 ns) after detailed route: the queue-or-repair select sat between the table's entry
select and the macro registers, on a path that the SRAM clock offset already makes short. At
4de1bb2 the repair register is one more input of the entry select, whose one-hot terms include
the registered queue count, with its check bits encoded from the register. The write path has its
former depth again, the estimate falls to 7,717.9 um2 (178.608 um at 56%, within the frozen
178.992 um), and the floorplan's strict rule is restored.

.. list-table::
   :header-rows: 1

   * - Figure
     - a883354 (clean run, 8 threads)
     - 4de1bb2 (run ``repair2``, 4 threads)
   * - floorplan estimate
     - 7,977.3 um2
     - 7,717.9 um2
   * - clock tree stage, SS
     - -36.4 ps, TNS -8.17 ns, 63,025 cells
     - -25.6 ps, TNS -1.14 ns, 58,866 cells
   * - global route, SS
     - -91.7 ps, TNS -63.8 ns, write data worst
     - -81.7 ps, TNS -53.4 ns, ``compare_line`` to ``stage5_way_q`` worst
   * - global route overflow
     - 12
     - 793
   * - hold after global route, SS / FF
     - +1.7 / -19.1 ps
     - -65.6 / -61.9 ps

The run ``repair2`` used 4 threads, so its placement differs from the clean run's, and its global
route left 793 overflow and hold misses of about 60 ps on scan links into the table's gated
registers, whose clock read 520 ps against about 370 ps at the clock tree stage. Neither is
explained yet; the next full run at the flow's own thread count judges this RTL.

Unchecked
---------

The run ``repair_syn`` went through global placement and the floorplan check only (every item
passed, 7,519 scan flops on the eight chains) and the early sign-off (sdc, constrained and
exceptions pass). The slice's utilization now sits 0.42 points above the plan's 56%, within the
check's band; the effect on routing is measured by the next full run.
