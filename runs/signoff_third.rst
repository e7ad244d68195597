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
