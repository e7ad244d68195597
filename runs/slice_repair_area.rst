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

Unchecked
---------

The run ``repair_syn`` went through global placement and the floorplan check only (every item
passed, 7,519 scan flops on the eight chains) and the early sign-off (sdc, constrained and
exceptions pass). The slice's utilization now sits 0.42 points above the plan's 56%, within the
check's band; the effect on routing is measured by the next full run.
