Second sign-off: the route stages on the frozen RTL
===================================================

Neither level's ECO stage wrote a database in this rebuild (``runs/slice_route_fourth.rst``,
``runs/top_route_fourth.rst``), so both levels were judged on their route stages through the
configuration variables that name them.

Slice
-----

::

    signoff run signoff/dir_slice.toml -D stage=11_route -D gds=11_route -j 4 --out build/signoff/dir_slice

at commit 0881ad6, on ``slice_drt_4`` (five passes, 745 router violations) and its GDS
(``make slice-route-gds``). It took 106 minutes and ended ``SIGNOFF FAIL``: 21 checks passed, drc,
clocks and record failed, and routing, lvs, slack and electrical stayed open on their pending rows.

Passed: lock, size, structure, design, placement, crossings, grid, equiv, macros, power, rtl, ir,
coverage (703 of 703 lines, 332 of 333 branches), bench, mutants (26 of 30 and 20 of 20),
parasitics, corners, gatesim (24 of 24), sdc, constrained and exceptions. Clock slew and skew now
pass, and clocks failed only because its pending row had nothing under it; the row was removed. The static drop with ideal
supplies at the M5 pins is 2.27 mV on VSS and 2.06 mV on VDD (0.32% and 0.29%). The misses, each a
row of ``signoff/pending``:

- slack: setup -172.5 ps at SS, from ``u_lookup.stage7_way_q[0]`` to
  ``u_forward.data_q[575]`` (3,459 of 15,923 endpoints, 138 ns in all); output setup -3.6 ps at
  ``rsp_data[21]``; hold -16.0 ps at SS and -20.7 ps at TT from ``ack_data[8]``, and -35.6 ps at FF
  into the SRAM write data (151 endpoints). Hold was left to the ECO stage.
- electrical: slew up to 0.467 ns at SS on 12 pins (``_71224_/A2``).
- lvs: 23 shorts, one joining VDD, VSS and two signal nets, the rest between read data nets of the
  macros and nets beside them, at the foot of the macro channels.
- routing: the route stage's violations, at the foot of the macro channels, mostly at pair 1's
  (64 to 66 um across, 93 to 97 um up).
- drc: 22 markers of M4.S.2, M5.S.2 and V4.S.1-2-3 at the same place, on the 72 of 360 windows that
  the deck ran on. New row ``dir_slice:drc``.
- record: every main figure moved with the rebuild on the frozen RTL (60,941 to 52,499 synthesized
  cells, a die of 35,778 to 34,153 um2, setup -240.5 to -172.5 ps). The figures in
  ``runs/signoff.csv`` stay those of the earlier slice until a final database is signed off, and the
  item is the new row ``dir_slice:record``.

Top
---

::

    signoff run signoff/sifaka_dir.toml -D stage=8_route -D gds=8_route -D slice_views=route_views \
        -D slice_gds=11_route -j 6 --out build/signoff/sifaka_dir_route \
        --only lock,design,size,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,frozen,rebuilt

at commit c50d35e, on ``top_drt_4`` with the slice's route-stage views and GDS. The run left out
drc, levels and the functional groups (bench, coverage, mutants, gatesim, equiv, rtl), so that it
could end before the landing; it took 23 minutes and ended ``SIGNOFF FAIL`` with 12 checks passed.

- grid passes: the spine's rows now start a row height above the die's south edge, and no rail
  loses its vias.
- routing and lvs pass: 0 shorts and 0 opens over 41,298 nets, where the first sign-off found the
  VDD-to-VSS short on M1 at the west slice's edge.
- ir passed at 0.69% (4.82 mV) on VDD at ``clock_input`` and 0.50% (3.47 mV) on VSS, but this run
  counted no power for the slices: the slice's own run had not ended, so the power check took only
  what the slice's Liberty states. The run on the ECO stage's database below counts them.
- structure and crossings pass with the lists added before this run.
- The pending rows for grid, routing and lvs were removed, since nothing fails under them.
- macros fails: the layout was made with the slice's clock tree stage abstract, whose obstructions
  start 0.247 um up, while the route stage's start at 0.031 um. The pins are the same.
- slack: setup -82.7 ps at SS from ``u_spine.u_mid.response_valid_out[2]`` to a response queue's
  clock-gate enable (312 of 17,496 endpoints, 5.09 ns in all); output setup -58.0 ps on the raw
  ``rst_n`` to ``ack_ready``; hold -33.6 ps at FF from ``u_spine.u_mid.ack_valid_out[2]`` to
  ``u_slice_2/ack_valid`` (404 endpoints) and -16.7 ps at TT. The top was built on the clock tree
  stage's views of the slice and judged on its route stage's.
- clocks: clock slew 160.4 ps at TT at ``u_spine.u_reset_sync_north.q`` (40 of 8,232 pins over
  60 ps); port skew 50.9 ps at FF against 50 ps at ``u_spine.u_response.output_data_q[87]``.
- electrical: slew up to 0.635 ns at SS on 53 pins, the worst at the ``test_mode`` input and the
  scan enable's wire buffers (``wire31843``), ahead of the ECO stage's repair.

Top, ECO stage
--------------

::

    signoff run signoff/sifaka_dir.toml -D slice_views=route_views -D slice_gds=11_route -j 8 \
        --out build/signoff/sifaka_dir_eco --only (the same list)

at commit 877933d, on ``top_eco_2`` (names stage, views and GDS of ``make top-gds`` with the slice's
route-stage GDS), after the slice's run had ended. It took 21 minutes and ended ``SIGNOFF FAIL`` with
15 checks passed, ir failed, and macros, slack, clocks and electrical open.

- grid, routing and lvs pass on the final database. The router's own report of the ECO stage lists
  396 violations on M2 and M3 in the spine, which the routing check did not find; drc did not run.
- ir fails on VSS: 2.22% (15.5 mV) at ``u_slice_6``; VDD reads 1.99% (13.9 mV). The power check
  counted each slice at the 45.54 mW of its own run (370.0 mW in all), where the first sign-off,
  with the old grid, read 6.55% on VDD at slice 7. The new row ``sifaka_dir:ir`` holds it.
- slack: output setup -57.3 ps on the raw ``rst_n`` to ``ack_ready``; setup -26.3 ps from
  ``u_slice_5/inv_valid`` to an invalidation queue's clock-gate enable (23 endpoints); hold
  -21.1 ps at FF from the mid station to ``u_slice_5/req_data[56]`` (170 endpoints).
- clocks: clock slew 135.0 ps at TT at the north reset synchronizer (41 pins over 60 ps); the port
  skew now passes.
- electrical: slew up to 0.637 ns at SS on 7 pins (``test_mode`` and ``wire32559``).

The top's functional groups ran apart (``signoff run --only lock,design,bench,coverage,mutants``,
``build/top_func6``, commit c3d7c6d): bench 16 of 16, coverage, and mutants (27 of 30 and 18 of 20) pass.

Own checks on the slice
-----------------------

Run by hand on the slice's sign-off folder, with the script lines of ``scripts/checks.mk``::

    vt_share dir_slice slvt=0 total=61701 pct=0.00
    scan_shift signoff/dir_slice/layout/final.v PASS: 8 chains, longest 924 flops
    bench_figures PASS: req_latency_cycles=12 ack_latency_cycles=4 req_per_kcycle=1000 evict_per_kcycle=507

The bench figures pass on the top's functional run too (``build/top_func6``, commit c3d7c6d).

Not run
-------

The top's drc, levels and functional groups in its layout runs, and flat timing, the top's scan
shift and SLVT share, the IR sum and the netlist run of the four-state check, which read both
levels' final sign-off folders under their own names. Taken by hand from the slice's route stage
and the top's ECO stage, the IR sum is 0.32% + 2.22% = 2.54% against 3%, but
``scripts/ir_total.py`` did not run on them.
