Fifth sign-off pass: both levels rebuilt by make signoff
========================================================

This pass took both levels from the committed files to GDS, views and sign-off with one command,
``make -k signoff SIGNOFF_JOBS=3``, which builds the slice and the top side by side (the top reads
the slice's clock tree views until its ECO stage, which reads the final ones), signs off the slice
while the top's flow runs, then the top, then runs the project's own checks. It records two tries:
one that stopped at the top's route stage, and the clean rebuild that followed on a new machine.

Changes since the fourth sign-off
---------------------------------

Slice ECO stage (``flow/dir_slice/eco.tcl``, ``flow/dir_slice/backend.tcl``):

- Clock leaves with slow edges. The fourth sign-off read 68.1 ps of clock slew at TT against
  60 ps at two register clock pins of the recall buffer (``u_recall.g_entry[4].sharers_reg[8]``),
  whose leaf net spreads over about 70 um behind a BUFx8. ``upsize_slow_clock_leaves 55.0`` sizes
  up each leaf buffer whose register clock pins read more than 55 ps, up to two steps, and leaves
  the macros' clock buffers alone, since they set the macros' clock offset. On a scratch copy of the
  clock tree stage's database with the placement estimate it took ``sharers_reg[8]`` from 69.8 to
  55.1 ps in four steps on three nets.
- Hold at the ``ack_data`` inputs. The fourth ECO stage missed hold at FF by up to 15.4 ps on the
  direct paths from the ``ack_data`` inputs (port buffer, reset gate, input register). A try that
  put delay cells at the input port buffers was measured on a scratch copy of the clock tree
  stage's database: ``ack_data[5]`` read -29.7 ps of hold at FF and +24.8 ps of setup at SS on one
  path, and a delay cell that gains 10 ps at FF costs about 22 ps at SS there. The capture
  register's clock arrives at 243.2 ps at FF against the 193.7 ps of the register at the tree's
  mean arrival, from which the minimum input delay (0) and the maximum (800 ps) are counted, and
  5% OCV applies to both branches. No input delay cell and no skew of that register closes both
  checks, so the try was taken out again and the lowered minimum input delay of an earlier try
  with it; the registers' hold repair acts where setup slack allows. The miss stays on the slice's
  slack row.

Top (``flow/sifaka_dir``):

- The APB and test pins stand in the west halves of the two lower channels between slice rows,
  on free M4 and M6 tracks, with rows there for their port buffers and two BUFx4f repeaters for
  each pin (``doc/plan.rst``, ``doc/integration.rst``). On a scratch placement the estimate's slew
  misses fell from 69 (pins alone) to 0.
- The grid's M5-M8 via stacks are split into stacks of at most seven cut rows, 112 nm apart, so
  that their M6 landings are at most 534 nm tall and 90 nm apart (443,520 cuts for 528,000).
- Hold delay cells that the top's ECO stage adds are moved beside their loads before
  legalization (``move_delay_cells_to_loads``).

Flow:

- ``make signoff`` builds both levels in one parallel make. Its first run on a new machine
  stopped in synthesis after 2 s, because the jobserver started ORFS's ``do-yosys`` before
  ``do-yosys-canonicalize`` had written the RTLIL that it reads; ``flow/synth.sh`` now runs them
  with ``-j1``.

First try: stopped at the top's route stage
-------------------------------------------

The first ``make -k signoff`` of this pass reproduced the fourth pass's slice exactly through
global route (WNS -126.7 ps, TNS -74.9 ns, as ``slice_grt_7``). The top's route stage ran for
5,166 s and then failed on its own supply-patch check: 7,040 ``DRCFILL`` shapes on M6 of VDD and
VSS although the split landings now stand 90 nm apart. The stage wrote its database before it
failed, but with ``-k`` the top's ECO stage, GDS, views and sign-off did not run, and the session
ended before they could be run by hand. The check had thereby been seen failing on a real route.

In this pass the same count came out of the top's route stage again, and the report now gives the
shapes: all 7,040 are 54 nm wide and 1.974 um tall, one over each M5-M8 stack of the grid (46 on
each M5 strap position), and the same 7,040 are in the power stage's database (``3_power.odb``:
M6 ``DRCFILL`` 7,040, M3 ``DRCFILL`` 17,624, before any routing). They are pdngen's fills over the
whole stack, which make each stack's cross-shaped M6 landing (the M5-M6 cut's upper enclosure
46 x 534 nm, the M6-M7 cut's lower one 54 x 512 nm) a rectangle, and they outlive the split of
the stacks; so it was pdngen, not the detailed router as the fourth sign-off's record supposed,
that joined the landings into the shapes that M6.W.2 flagged. The power stage now replaces each
such fill by one rectangle a sub-stack, as wide as the fill and as tall as the sub-stack's
landings (``split_stack_fill``); in a scratch run of the power stage it replaced 7,040 fills by
21,120 and left none over 640 nm. The supply-patch check now writes its count by layer and size
to the stage's report and lets the stage go on; sign-off's drc group judges the layout.

The top's route that this pass had already built with the old fills (``top_drt_7a``) was kept
for its figures only, and the top was run again from its power stage.

The clean rebuild
-----------------

On a new machine, with an empty build folder, ``make -k signoff SIGNOFF_JOBS=3`` at e803cf2
rebuilt the slice and the top's first route; the top was then run again from its power stage at
ecb9bef (``make top-route``), and the slice's ECO stage, GDS and views, the top's ECO stage, names,
GDS and views, and both sign-off runs followed by ``make`` and ``scripts/signoff_all.sh`` in the
order that ``make signoff`` gives (the top's ECO stage started as soon as the slice's views were
written). Stage figures (``runs/runs.csv``):

- Slice: every stage through detailed route gave the same figures as the fourth pass
  (``slice_place_10`` to ``slice_drt_6``: WNS -39.5, -66.5, -126.7 and -155.9 ps; 43 router
  violations after 30 passes), since the flow through the route stage did not change and the
  thread count is fixed at 8. The ECO stage (``slice_eco_5``) sized nine clock leaf buffer steps,
  added no input delay cell, and ended at WNS -163.0 ps (TNS -44.1 ns), hold -24.5 ps at FF,
  35 router violations after 12 passes, 62,501 cells at 58.28%.
- Top: ``top_place_8`` WNS -205.4 ps at the estimate (36,302 cells, 90.19%); ``top_cts_7``
  -178.1 ps; ``top_grt_7`` +0.1 ps with no overflow; ``top_drt_7`` -90.8 ps (the invalidation
  queue's ``nonempty`` register to ``inv_data`` through a BUFx6f with 83 loads), 0 router
  violations, 21,120 M6 fills of at most 534 nm and none over 640 nm; ``top_eco_5`` -35.5 ps
  (TNS -0.46 ns), hold -32.5 ps at FF on the flow's own extraction, 0 router violations, 36,774
  cells. With pdngen's whole-stack fills, the first route of this pass (``top_drt_7a``) had read
  -125.2 ps.

Slice sign-off
~~~~~~~~~~~~~~

``scripts/signoff_all.sh dir_slice 8`` (``signoff run signoff/dir_slice.toml -j 8 --record``) on
``slice_eco_5``, its GDS and its final views: ``SIGNOFF FAIL`` with 23 checks passed; failed:
clocks; open: routing, lvs, slack. It took 32 minutes.

- clocks failed only because its pending row had nothing under it: the leaf sizing took the two
  register clock pins of the recall buffer under the 60 ps limit. The row was removed.
- drc, electrical, ir, power, equiv, rtl, coverage, bench, gatesim and mutants pass.
- slack: setup -163.0 ps at SS from ``u_lookup.stage7_way_q[0]`` to ``u_forward.data_q[600]``
  (2,064 of 15,923 endpoints, 44.15 ns in all); output setup -7.7 ps at ``inv_data[94]``; hold
  -6.3 ps at SS, -11.1 ps at TT and -15.4 ps at FF from ``ack_data[1]`` to ``ack_data_q[1]``
  (20 endpoints at FF).
- routing: 35 rule markers, 14 shorts, at the foot of pair 1's west macro and on M4 at x 181.4 um;
  lvs: 5 shorts (7 in the fourth pass), one from VDD to three signal nets on M4 at x 181.4 um.

Top sign-off
~~~~~~~~~~~~

``scripts/signoff_all.sh sifaka_dir 12`` on ``top_eco_5`` with the slice's final views and GDS:
``SIGNOFF FAIL`` with 25 checks passed; failed: drc, levels; open: slack, electrical. It took
34 minutes.

- drc failed only because its pending row had nothing under it: with one fill a sub-stack, the
  deck judged no M6.W.2 marker on its 630 sampled windows (1,674 in the fourth pass). The row was
  removed.
- routing, lvs, clocks, grid, macros, crossings, ir, power and the functional groups pass.
- levels fails because the slice's own run fails.
- slack: setup -59.0 ps at SS from ``rsp_ready`` to ``u_spine.u_response.output_valid_q``
  (47 of 17,496 endpoints, 0.65 ns in all); output setup -14.5 ps on the raw ``rst_n`` to
  ``ack_ready``; hold -22.5 ps at FF from ``req_data[66]`` to ``u_spine.u_request.slice_data[58]``
  (1 endpoint).
- electrical: one pin over the slew limit, 0.328 ns against 0.32 ns at
  ``west_mouth_test_mode19184/Y``, the channel-mouth repeater of ``test_mode`` (120 pins and up to
  1.313 ns in the fourth pass, before the pins moved into the channels).

Both runs' figures went to ``runs/signoff.csv``.

Own checks
~~~~~~~~~~

``make checks`` stopped at its first failure, so it was run again as ``make -k checks``:

- xcheck: passes on the RTL (528 samples) and FAILS on the top's final netlist: ``prdata while
  pready unknown at 460000 ps (after walk)``, in the first APB read after the SRAM walk. The
  fourth pass's netlist passed. The cause was not found in this session; a zero-delay race behind
  the netlist's clock buffers in the APB crossing, as the scan shift check met before, is one
  guess that has not been tested.
- SLVT share: 0 of 62,501 slice cells and 0 of 36,774 top cells.
- flat timing, func at SS: FAIL, setup -158.7 ps (the slice's forwarding-table path), hold
  +18.2 ps, eight slice copies.

After the sign-off runs, ``make slice-route-picture FLOW_CORES=1`` was started for a picture. The
thread count is part of each stage's command and so of its digest, and make ran the slice's
stages from the floorplan again at one thread, overwriting ``2_floorplan.odb`` to ``10_cts.odb``
and their reports in the build folder before it was stopped in global route. The route, ECO,
GDS and views of ``slice_eco_5``, which both sign-off runs read, were not touched, and the figures
above were read before. The next ``make`` at eight threads rebuilds the slice from its floorplan.
The pictures were drawn by the picture command of ``flow/flow.mk`` run directly.
- flat timing, func at FF: PASS, setup +111.6 ps, hold +2.3 ps; shift at SS: PASS, hold +33.8 ps;
  shift at FF: PASS, hold +6.0 ps.
- IR sum: PASS, slice 0.246% + top 1.974% = 2.220% against 3%.
- scan shift on the slice's final netlist: PASS, 8 chains, the longest 924 flops.
  It read the slice's chain list from ``build/dir_slice/reports/scan_chains.txt``, which the
  one-thread run described above had rewritten; whether that list differs from the eight-thread
  run's was not checked.
- scan shift on the top's final netlist and the bench figures had not finished when this record
  was committed at the session's end, so they stand as not run for this pass; the fourth pass's
  top netlist passed its 74 chains.
