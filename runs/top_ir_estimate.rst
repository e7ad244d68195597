Top static drop: scratch estimates of the grid
==============================================

The top's sign-off run on its ECO stage (commit 877933d) read a worst VSS drop of 15.5 mV (2.22%)
at ``u_slice_6`` and 13.9 mV (1.99%) on VDD at ``u_slice_5``, against 2.0%. To find a change that
brings it under the budget, the grid was studied with OpenROAD's ``analyze_power_grid`` in scratch
sessions on copies of that run's databases (``3_power.odb`` and ``10_final.odb``), outside the
repository's flow. These are estimates of the project's own, not sign-off figures.

Calibration
-----------

Each slice was set to the 45.54 mW of its own sign-off run, the spine's cells to their powers from
sign-off's power report where their names matched (3.7 of 5.7 mW), and the bump points of
``signoff/sifaka_dir.sources.toml`` were the voltage sources. With M8 and M9 at 0.338 and
0.356 ohm a square the estimate read 14.84 mV on VSS at ``u_slice_6`` and 13.28 mV on VDD at
``u_slice_5``, 2.5 to 5% under sign-off's figures on every slice and in the same order, so the
estimates below are scaled by 1.05 to predict sign-off. The values that the flow gives M8 and M9
for its own reports (8.4e-3 and 8.9e-3) are per-length figures of the extraction rules at minimum
width; read as ohms a square they gave 8.72 mV, far under sign-off.

Where the drop builds up
------------------------

The model feeds each slice's current into one node joined to the midpoints of its 36 M5 supply
pins, so all of it enters at the midline. On ``u_slice_6`` (VSS, 13.58 mV with the sources of
commit 93a07a2)::

    M5 strap, midpoint to the M8 strap's via rows     about 6.2 mV
    stacked vias V5 to V7                             about 2.2 mV
    M8 to M9 cuts                                     about 0.1 mV
    M8 and M9 to the bumps                            about 5.1 mV, up to 7.9 mV at the west edge

The first two rows, 8.4 mV, do not change with M8 or M9. The west column is worst because its
outer edge lies farthest from a bump column.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - VSS, predicted
     - VDD, predicted
     - Cost
   * - grid and bump sources of the first sign-off (one M9 strap a bump, 1,080 points)
     - 15.6 mV (2.23%)
     - 13.9 mV
     -
   * - same grid, a bump feeding every M9 strap of its net under its 16 um pad (2,970 and 2,835 points)
     - 14.2 mV (2.03%)
     - 12.9 mV
     -
   * - and a second M8 pair midway between each two, joined to M9 only
     - 13.0 mV (1.85%)
     - 11.4 mV (1.63%)
     - 94 M8 straps and their M8-M9 cuts, no M6 or M7
   * - more straps beside the midline pair, with stacks to the slice straps
     - 12.7 mV
     - 11.6 mV
     - 576 stacks, about 66 M6 tracks a slice

M9 is at the deck's densest (2 um straps 1 um apart on a 6 um pitch), and more M8-M9 cuts act only
on their 0.1 mV. Taking stacks away was not pursued: a real slice draws its current along the whole
length of its straps, which the midpoint feed does not show.

Result
------

The bump model of commit 93a07a2 and the second M8 pairs of commit 2bda934, which the top's ECO
stage adds on the routed database, were taken into the flow. Not run in these estimates: sign-off,
DRC and routing on the changed grid. The sign-off figure on the rebuilt top is in the top's route
record of this pass.
