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

sifaka_dir
----------

The first run on ``9_eco.odb`` was stopped after a few minutes, since every check that reads the
netlist through yosys stopped at a net named like its cell (``runs/top_route_third.rst``). The
second, ``signoff run signoff/sifaka_dir.toml -j 12 --record`` on ``10_final.odb`` of the names
stage (commit c97ca51), with the slice's final views and GDS, started at 09:30. Results as they
stood at 10:25, after 3,222 s:

Passed: lock, size, design, equiv (6 of 6), bench (16 of 16), coverage, rtl (6 of 6), macros,
placement, parasitics, corners, exceptions, constrained, sdc, gatesim (24 of 24 on the final
netlist, slices as RTL), power.

Misses::

    structure   10 constant outputs and 15 unread inputs not listed under [[allow]]
    crossings   254 crossings with no [[crossing]] entry (APB crossing, presetn, rst_n gates,
                scan_in to the slices)
    grid        72 cells of the bottom row cut off from VSS (rail on the die's edge, vias
                removed by pdngen, PDN-0195)
    electrical  slew/func/SS: 20 pins over, worst _31318_/A 1.984 ns
    slack       setup/func/SS -314.6 ps (u_slice_0/inject_armed to the mid station), 662 of
                17,486 endpoints; hold/func/SS -250.1 ps, FF -197.2 ps (mid station to
                u_slice_2/ack_valid); output setup -30.8 ps (rst_n to ack_ready); shift-mode
                hold -749 ps into the APB crossing's synchronizer, output hold -140 ps at
                scan_out[73]
    lvs         a VDD-to-VSS short and the bottom row's VSS open
    clocks      slew/func/TT 117.7 ps at 30 of 8,227 clock pins (u_spine.u_mid.error_log_out)
    routing     the VDD-to-VSS short on M1 at 189.810, 0.270 um, where the spine's bottom row
                meets the west slice's edge
    ir          VDD 6.55% (45.9 mV) at u_slice_7 against 2%; VSS not judged (not in one piece)

At 10:44 (4,164 s) mutants passed as well (2 of 2 items); drc and levels were still running when
this record was last written, and the run's line in ``runs/signoff.csv`` is written only when it
ends, so it is not in this commit.

The slice-port figures come from the slices' final views (ECO stage) against a top whose trunk
was balanced to the route-stage views and then on its own extraction; flat timing across both
levels has not been run on these netlists yet, so which side of each port miss is real is not
known.
