Fourth sign-off: both levels' final databases
=============================================

Both levels were taken to GDS again in this pass (``runs/slice_macro_phase.rst``,
``runs/top_route_sixth.rst``), and each was signed off on its final database, GDS and views with
the configurations' defaults, that is every check, every mode and every corner.

Slice
-----

::

    signoff run signoff/dir_slice.toml -j 6 --record --out build/signoff/dir_slice

at commit 6bc5557, on ``slice_eco_4`` (flow of 7799aa1), its GDS and its final views. It took 34
minutes and ended ``SIGNOFF FAIL`` with 21 checks passed: lock, size, structure, placement, grid,
crossings, design, macros, equiv, parasitics, corners, rtl, coverage, bench, power, constrained,
exceptions, sdc, ir, gatesim and mutants.

- ir: 1.71 mV on VDD and 1.67 mV on VSS (0.24%) against 1%.
- coverage: 703 of 703 lines and 332 of 333 branches; mutants 26 of 30 and 20 of 20; gatesim 24 of
  24. The bench's random run now includes the line-order stress of review finding A1.
- drc and electrical failed only because their pending rows had nothing under them: the deck
  found no judged marker on its 72 windows, and no slew or capacitance limit is broken. Both rows
  were removed.
- clocks failed on a new miss: 68.1 ps of clock slew at TT against 60 ps at two register clock pins
  of the recall buffer (``u_recall.g_entry[4].sharers_reg[8]``), in both modes. It has a pending
  row now.
- Open, each on its row of ``signoff/pending``:

  - slack: setup -160.1 ps at SS to ``u_forward.data_q[600]`` (2,134 of 15,923 endpoints, 45.3 ns),
    output setup -6.9 ps at ``inv_data[94]``, hold -7.2 ps at SS, -10.4 ps at TT and -15.4 ps at
    FF from the ``ack_data`` inputs (20 endpoints at FF);
  - routing: 35 rule markers and 17 shorts, at the foot of pair 1's west macro and over pair 3's
    east macro;
  - lvs: 7 shorts, one from VDD to three signal nets on M4 at x 181.4 um.

The slice's figures went to ``runs/signoff.csv`` (8,513.4 um2 of cells, 45.52 mW, setup
-0.160 ns, hold -0.015 ns).

Top
---

::

    signoff run signoff/sifaka_dir.toml -j 12 --record --out build/signoff/sifaka_dir

at commit 497cc40, on ``top_eco_4`` (flow of 7c858ca) with the slice's final views and GDS. It
ended ``SIGNOFF FAIL`` with 23 checks passed, among them lvs, grid, placement, macros, crossings,
equiv, rtl, coverage, mutants, gatesim, bench, power and ir.

- ir: 1.64% on VDD and 1.91% on VSS against 2%; power 369.9 mW.
- clocks and routing failed only because their pending rows had nothing under them: clock slew
  41.9 ps and port skew 31.2 ps are inside their limits, and the router and the deck found no
  routing marker. Both rows were removed.
- levels failed because the slice's own sign-off fails.
- Open, each on its row of ``signoff/pending``:

  - slack: setup -135.7 ps at SS from ``ack_valid`` to ``u_spine.u_ack.port_valid_q`` (37
    endpoints, 0.58 ns in all), behind a hold buffer (HB4xp67) that the ECO stage put on a long
    wire; output setup -10.2 ps on the raw ``rst_n`` to ``ack_ready``; hold -3.0 ps at FF at
    ``req_data[65]`` (3 endpoints);
  - electrical: 120 pins over the slew limit, the worst 1.313 ns at ``wire28898/A``: the west APB
    and test pins reach the spine across the west slice column on 190 um of M6 with no repeater;
  - drc: 1,674 markers of M6.W.2 and 6 of M6.S.2 near the west pins. The via stacks of the grid are
    split into three stacks of eight rows 80 nm apart in the database, but the detailed router
    bridges each 58 nm gap with a ``DRCFILL`` patch on VDD or VSS, because the technology's M6
    spacing for shapes wider than 33 nm is 72 nm; the bridged landings are 1.97 um tall again.

The top's figures went to ``runs/signoff.csv`` (6,450.9 um2 of cells, 369.9 mW, setup -0.136 ns,
hold -0.003 ns).
