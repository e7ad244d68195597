Third sign-off: both levels' final databases
============================================

Both levels' ECO stages wrote their databases in this pass (``runs/slice_eco_third.rst``,
``runs/top_route_fifth.rst``), and each level was signed off on its final database, GDS and views
with the configurations' defaults, that is every check, every mode and every corner.

Slice
-----

::

    signoff run signoff/dir_slice.toml -j 5 --record --out build/signoff/dir_slice

at commit ecd47d1, on ``slice_eco_3`` (flow of c4db4c5), its GDS and its final views. It took about 45
minutes and ended ``SIGNOFF FAIL`` with 22 checks passed: lock, size, structure, placement,
crossings, grid, design, equiv, rtl, parasitics, corners, power, bench, macros, constrained,
clocks, exceptions, sdc, coverage, ir, gatesim and mutants. Antenna, frozen, rebuilt, levels, goals
and faults had nothing to judge.

- ir: 2.27 mV on VSS and 2.07 mV on VDD (0.32% and 0.30%) against 1%.
- coverage: 703 of 703 lines and 332 of 333 branches; mutants 26 of 30 and 20 of 20; gatesim 24 of
  24 on the synthesized and the final netlists.
- record failed only because its pending row had nothing under it: the run wrote the slice's 16
  figures to ``runs/signoff.csv`` (die 34,153.5 um2, 52,499 synthesized cells, 45.56 mW, setup
  -0.213 ns), and the row was removed.
- Open, each on its row of ``signoff/pending``:

  - slack: setup -212.8 ps at SS to ``u_forward.data_q[575]`` (712 of 15,923 endpoints, 12.4 ns in
    all), output setup -1.6 ps at ``rsp_data[21]``, hold -25.2 ps at SS from ``ack_data[19]``
    (33 endpoints);
  - electrical: slew up to 0.481 ns against 0.32 ns on 5 pins at SS;
  - routing: 443 violations, 196 of them shorts, at the foot of pair 1's channel;
  - drc: 12 markers of M4.S.2, M5.S.2 and V4.S.1-2-3 at the same place;
  - lvs: 13 shorts at the same place, one of them VDD to VSS.

The same run again at commit 4acc2bf, with the record row gone (``-j 8``, about 30 minutes),
ended ``SIGNOFF OPEN``: 23 checks passed, record among them, and routing, drc, lvs, slack and
electrical open on their rows with the same figures.

Top
---

::

    signoff run signoff/sifaka_dir.toml -j 5 --record --out build/signoff/sifaka_dir

at commit 74f0108, on ``top_eco_3`` (names stage, views and GDS merged with the slice's final
GDS), with the slice's final views. It took 84 minutes, most of them in drc (630 of the die's
3,150 windows), and ended ``SIGNOFF FAIL`` with 21 checks passed: lock, size, structure,
crossings, equiv, design, rtl, parasitics, corners, lvs, grid, power, coverage, placement,
constrained, exceptions, sdc, bench, gatesim, mutants and goals.

- coverage: 1,084 of 1,084 lines and 477 of 479 branches; mutants 28 of 30 and 19 of 20, the new
  checks catching all 19 and control 96; gatesim 24 of 24.
- lvs and grid pass on the final database with the second M8 pairs.
- macros passes its comparisons now that the slice abstract's obstructions span the outline; it
  failed only on its stale pending row, which was removed.
- ir failed only on its stale pending row, but its figure is not the top's: the run started
  before the slice's own run had ended, so it counted no slice power (5.73 mW in all) and read
  0.58%. ``signoff run --only power,ir`` at acb76b3, after the slice's run, counted each slice at
  45.56 mW (370.2 mW in all) and read VSS 1.83% (12.8 mV) and VDD 1.60% (11.2 mV), as the
  scratch estimate had predicted (1.85% and 1.63%). The row was removed.
- record wrote the top's 17 figures to ``runs/signoff.csv``; its power figure, 5.73 mW, was that
  of the run without slice power. ``signoff run --only power --record`` after the slice's second
  run renewed it to 370.2 mW (a first try of it, during that slice run, again found no slice
  report and read 5.73 mW).
- routing fails on 2 violations between ``scan_in[11]`` and ``u_slice_1`` at the south edge. The
  power stage's ``place_pins`` moved 172 of the 233 APB and test pins off the west edge, this one
  to 24 nm from the slice, which the slice's full obstruction now meets. New row
  ``sifaka_dir:routing``.
- drc fails on 1,669 markers of M6.W.2 (M6 at most 640 nm tall), at the M6 landings of the grid's
  M5-M8 stacks, 1.97 um tall under the 2 um M8 straps, over slices and spine alike, and on 18
  markers of M4.S.1 and M4.AUX.3 inside the slices at their channels' feet. New row
  ``sifaka_dir:drc``.
- levels failed, because the slice's first run ended ``SIGNOFF FAIL``. Run alone
  (``--only levels``) after the slice's second run, it is open: the slice's report says
  ``OPEN``.
- Open on their rows: slack (setup -37.7 ps from ``u_spine.u_ack.slice_data[23]``, hold -30.4 ps
  at FF into ``u_slice_6/ack_data[3]``, output setup -0.2 ps on the raw reset), clocks (clock slew
  420.6 ps at TT at 116 pins behind the leaf split, port skew 59.8 ps at SS) and electrical (slew
  up to 0.500 ns at SS on 42 pins).
