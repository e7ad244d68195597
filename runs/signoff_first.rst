First full sign-off runs
=======================

dir_slice
---------

``signoff run signoff/dir_slice.toml -j 6 --record`` (signoff 1.6d) on the slice's ECO stage
database, GDS and views of run ``slice_eco_1`` (commit 6c01496, RTL of 6c01c86), started at 07:25
and ended after 5,803 s::

    SIGNOFF FAIL dir_slice (not signed off): 21 passed; failed: lvs, clocks, electrical;
    open: mutants, routing, slack; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

The run read the pending list as it stood when it started, with the rows written before the
route; the rows that cover lvs, clocks and electrical were added while it ran, so the verdict is
FAIL rather than OPEN. The figures are in ``runs/signoff.csv``.

Passed: lock, size, structure, design, placement, grid, crossings, equiv (6 of 6), rtl (7 of 7,
582 of 25,219 points by 20,000 random cycles), parasitics, corners, coverage (lines 100%, branches
99.7%), macros, power, bench (15 of 15), exceptions, constrained, sdc, gatesim (24 of 24 on the
final netlist), ir, drc (73 of 361 windows; 23,936 markers in 12 rules that stock blocks break too,
not judged).

Misses::

    slack       setup/func/SS -240.5 ps, u_lookup.compare_line[5] to u_lookup.stage5_way_q[154];
                2,427 of 17,055 endpoints, 111.7 ns in all. TT +54.3 ps, FF +170.7 ps.
                Hold: +14.9 ps SS, +13.5 ps TT, +1.6 ps FF.
    electrical  slew/func/SS: 40 pins over, worst place10766/A 0.549 ns (at most 0.32)
    clocks      slew/func/TT: 72.2 ps (at most 60) at u_lookup.stage4_raw_q[364]/CLK, 13 of 7,951
    lvs         shorts: VSS to g_bank[1].g_pair[0].u_sram.rdata[98] to net13517 to net13656
    routing     11 router violations, all at the SRAM macros' pin edges (9 shorts on M4 with VSS,
                one M2 and one M4 spacing)
    mutants     25 of 30 (83.3%, at least 85%)

Figures: 60,941 synthesized cells, 70,295 placed, cell area 9,472.7 um2, utilisation 58.1% of the
core (189.81 x 188.19 um), wire 736,812 um, power 45.8 mW of which the eight SRAMs 34.6 mW, IR drop
0.34% (2.4 mV) with ideal supplies at the M5 pins, clock latency 336.5 ps at SS and skew 51.9 ps,
port skew 21.9 ps.

Own checks on this run's final netlist:

- ``tclsh scripts/vt_share.tcl dir_slice build/signoff/dir_slice/layout/final.v``: SLVT 0 of
  70,295 (R 48,827, L 21,468).
- ``scripts/scan_shift.sh`` on ``layout/final.v`` with the flow's chain report:
  ``scan_shift signoff/dir_slice/layout/final.v PASS: 8 chains, longest 994 flops``.
