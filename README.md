# Sifaka-DIR

Sifaka-DIR is the sparse-directory eviction and back-invalidation subsystem of
a NUMA node controller's home agent. It tracks which of 64 caching agents hold
each line, answers every directory request with the line's prior state and
sharers, and evicts entries from full sets by sending back-invalidations and
collecting the agents' acknowledgments. It is built in ASAP7 at 1.0 GHz as
eight hardened directory slices (`dir_slice`, 4,096 entries in eight
`fakeram_256x128` macros each) in two mirrored columns around a spine of
top-level logic (`sifaka_dir`).

![Placed slice: eight SRAM macros in facing pairs along the north edge, logic below, pins on the east edge](runs/dir_slice_place.png)

The placed slice of run `slice_place_8` on the frozen RTL at commit 673a7a0 (macros in orange, four
facing pairs with 14 um channels along the north edge, standard cells in blue below, M5 straps in
green, pins on the east edge); the final slice moves each macro by at most 24 nm for its pin edge,
which this scale does not show. The slice after its ECO stage (run `slice_eco_5`, commit e803cf2;
cells and fillers in blue, no wires drawn) is in `runs/dir_slice_route.png`, and the wires of an
earlier GDS at the foot of pair 1's channel, where most of its last router violations lie (x 52 to
84 um, y 84 to 106 um, run `slice_eco_4`), in `runs/dir_slice_channel_foot.png`, drawn by
`flow/zoom.py`. The placed top of run `top_place_5` (418.042 x 740.016 um, the M8 pairs and M9
straps in green over the slices and the spine) is in `runs/sifaka_dir_place.png`, and the top
after its ECO stage (run `top_eco_5`, commit ecb9bef) in `runs/sifaka_dir_route.png`.

## Targets and measured results

Figures are from the runs named, at the commit given; `runs/runs.csv` lists every run. Timing is
at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup and 10 ps hold uncertainty, on the flow's own
estimates or extraction unless a `signoff` run is named. The SRAM has a typical view only,
derated by 10%, so every SRAM path is an estimate. No level has been signed off. The runs below
are on the frozen RTL and outline (see RTL freeze); those of earlier RTL are in `runs/`.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, slice, placed | 1.0 ns at SS | WNS -39.5 ps (TNS -72.5 ps), ideal clock | `slice_place_10`, e803cf2 (the same as `slice_place_9`, e2eba4e) |
| core clock, slice, clock tree | 1.0 ns at SS | WNS -66.5 ps (TNS -30.8 ns); hold -13.6 ps at SS, -18.0 ps at FF | `slice_cts_6`, e803cf2 (the same as `slice_cts_5`) |
| core clock, slice, global route | 1.0 ns at SS | WNS -126.7 ps (TNS -74.9 ns) after setup repair; hold -25.2 ps at FF | `slice_grt_8`, e803cf2 (the same as `slice_grt_7`) |
| core clock, slice, detailed route (30 passes) | 1.0 ns at SS | WNS -155.9 ps (TNS -97.6 ns), S7 way register to the forwarding table's data registers; hold -18.1 ps at SS, -24.6 ps at FF | `slice_drt_6`, e803cf2 (the same as `slice_drt_5`) |
| core clock, slice, ECO stage | 1.0 ns at SS | WNS -163.0 ps (TNS -44.1 ns), S7 way register to `u_forward.data_q[600]`; hold -18.0 ps at SS, -24.5 ps at FF, at the `ack_data` inputs, where the input delays leave no window (`runs/signoff_fifth.rst`) | `slice_eco_5`, e803cf2 |
| core clock, top, placed | 1.0 ns at SS | WNS -205.4 ps (TNS -0.40 ns), on the raw `rst_n` paths at the placement estimate | `top_place_8`, e803cf2, on the slice's clock tree views of `slice_cts_6` |
| core clock, top, clock tree | 1.0 ns at SS | WNS -178.1 ps (raw reset at the estimate), TNS -1.92 ns; hold -14.4 ps at SS, -25.7 ps at FF (152 hold buffers) | `top_cts_7`, e803cf2 |
| core clock, top, global route | 1.0 ns at SS | WNS +0.1 ps; hold -12.2 ps at SS, -18.2 ps at FF; overflow 0 | `top_grt_7`, ecb9bef |
| core clock, top, detailed route | 1.0 ns at SS | WNS -90.8 ps (the invalidation queue's `nonempty` register to `inv_data`, through a BUFx6f with 83 loads), TNS -7.10 ns; raw `rst_n` to `ack_ready` -16.2 ps; hold -33.6 ps at SS, -42.0 ps at FF; 0 router violations | `top_drt_7`, ecb9bef |
| core clock, top, ECO stage | 1.0 ns at SS | WNS -35.5 ps, TNS -0.46 ns; hold -32.3 ps at SS, -32.5 ps at FF, on the flow's extraction with the slice's final views; 0 router violations | `top_eco_5`, ecb9bef |
| request latency, farthest slice | at most 12 cycles | 12 | bench `test=latency`, 961b638 |
| acknowledgment latency | at most 6 cycles | 4 | bench `test=latency`, 961b638 |
| requests accepted | 1,000 per 1,000 cycles | 1,000 | bench `test=workload`, 961b638 |
| one slice, one query per cycle | 1,000 per 1,000 cycles | 1,000 | bench `test=single_slice`, 6817216 |
| single-sharer evictions | 1,000 x `RECALL_ENTRIES` / 16 = 500 | 507 (467 at a 128-cycle port-to-port agent delay) | bench `test=workload`, 961b638 |
| slice utilization | 56% | 56.01% placed, 58.11% after the tree and repair, 58.19% after global route, 58.28% after the ECO stage | `slice_place_10`, `slice_cts_6`, `slice_grt_8`, `slice_eco_5` |
| slice macro channels | plan 14 um (10 um needed 82% of the tracks) | 13.990 um, each macro moved by up to 24 nm so that the first M3 track outside its pin edge lies 29 nm away; global route overflow 1,986 | `slice_grt_7`, e2eba4e (`runs/slice_macro_phase.rst`) |
| slice routing | no router violation | 35 after the ECO stage (12 passes), 43 after the route stage (30 passes); 745 after five passes on the plan's grid | `slice_eco_5`, `slice_drt_6` (as `slice_eco_4`, `slice_drt_5`), `slice_drt_4` |
| top routing | no router violation | 0 after the route stage and 0 after the ECO stage; 21,120 grid M6 fills of at most 534 nm (pdngen's 7,040 whole-stack fills of 1.974 um cut up) | `top_drt_7`, `top_eco_5`, ecb9bef |
| plain channels between slices | at most 10 um | 8.016 um | `top_place_5`, fd817fc |
| SLVT share | at most 35% per level | 0% at both levels (the flow maps to LVT and RVT only): slice 0 of 62,501 cells, top 0 of 36,774 | `scripts/vt_share.tcl` on `slice_eco_5` and `top_eco_5`, a35b226 (`runs/signoff_fifth.rst`) |
| scan shift on the final netlist | every chain | slice: 8 chains of up to 924 flops pass on `slice_eco_5`; top: not finished in the session on `top_eco_5` (74 chains of up to 924 flops passed on `top_eco_4`, 4aabca2) | `scripts/scan_shift.sh`, `make -k checks`, a35b226 (`runs/signoff_fifth.rst`) |
| slice cells | plan 27,000 (size check 81,000) | 52,499 synthesized, 55,961 placed, 62,250 after the tree and repair, 62,501 after the ECO stage | `slice_place_10`, `slice_cts_6`, `slice_eco_5` |
| spine cells | plan 16,000 (size check 48,000) | 20,511 synthesized, 36,302 placed with taps, scan, port repeaters and repair, 36,417 after the tree, 36,774 after the ECO stage | `top_place_8`, `top_cts_7`, `top_eco_5` |
| outline | fixed at RTL freeze | slice 190.810 x 178.992 um; top 418.042 x 740.016 um | `slice_place_8`, `top_place_5` |
| static IR drop | 3% (1.0% slice, 2.0% top) | slice 0.246%, top 1.974% (with each slice's power counted, a bump feeding every M9 strap of its net under its pad), sum 2.220% (`scripts/ir_total.py`); power 45.52 mW a slice, 369.94 mW the top | `signoff run` of the slice on `slice_eco_5` and of the top on `top_eco_5`, and `make -k checks`, a35b226 |
| flat timing across both levels | every mode | func SS setup -158.7 ps (the slice's forwarding-table path), hold +18.2 ps; func FF setup +111.6 ps, hold +2.3 ps; shift SS hold +33.8 ps; shift FF hold +6.0 ps | `make -k checks` on both sign-off folders of `slice_eco_5` and `top_eco_5`, a35b226 (`runs/signoff_fifth.rst`) |
| coverage | 90% of lines and branches at each level | slice 703/703 lines, 332/333 branches; top 1,084/1,084 lines, 477/479 branches | `signoff run` of the slice, ecd47d1, and of the top, 74f0108 |
| mutants caught | 85% of 30, 70% of 20 more | slice 26/30 and 20/20; top 28/30 and 19/20 with the new round-robin and latency checks (27/30 and 18/20 before) | `signoff run` of the slice, ecd47d1, and of the top, 74f0108 |
| gate-level simulation | every run on both netlists | 24/24 at each level, on the synthesized and the final netlists | `signoff run` of the slice, ecd47d1, and of the top, 74f0108 |
| equivalence | netlist against RTL and synthesis | equiv and rtl pass at both levels on the final netlists | `signoff run` of the slice, ecd47d1, and of the top, 74f0108 |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | Not signed off. Slice: SIGNOFF FAIL with 23 checks passed; clocks failed only on its stale pending row (removed: the clock slew now passes); routing (35 markers, 14 shorts), lvs (5 shorts) and slack (setup -163.0 ps, hold -15.4 ps at FF) open. Top: SIGNOFF FAIL with 25 checks passed; drc failed only on its stale pending row (removed: no M6.W.2 marker now); levels fails while the slice fails; slack (setup -59.0 ps, hold -22.5 ps at FF) and electrical (one pin at 0.328 ns against 0.32 ns) open | `signoff run` of the slice on `slice_eco_5` and of the top on `top_eco_5`, a35b226 (`runs/signoff_fifth.rst`) |

## RTL freeze

The RTL is frozen at commit 673a7a0: every file under `rtl/` is as it stands there. All twelve
testbench runs pass on it at both levels, coverage passes at both levels, the slice's mutants pass
both bars (26 of 30 and 20 of 20, with the testbench of 961b638), the top's too (27 of 30 and 18 of 20),
and the four-state check passes.
The 56% utilization of the slice's floorplan fixes the outlines, which never grow:

| level | width | height | area | from |
|---|---|---|---|---|
| `dir_slice` | 190.810 um | 178.992 um | 34,153.7 um2 | 7,763.7 um2 of standard cells at 56%, eight macros in a row of 189.8 um (run `slice_place_8`) |
| `sifaka_dir` | 418.042 um | 740.016 um | 309,357.8 um2 | two columns of four slices, a 36.4 um spine, 8.016 um channels (run `top_place_5`) |

The outlines are not yet part of the locked limits, which only the specification's owners change.

## Status

The full RTL at full size, its testbench and models, constraints by mode, and both levels taken
through detailed routing, their ECO stages, GDS, hand-off views and a full `signoff run` on their
final databases. The RTL is frozen (see RTL freeze). The last pass (`runs/signoff_fifth.rst`)
rebuilt both levels from an empty build folder with `make signoff` (the top run again from its
power stage after a fix) and signed both off; the design is not signed off.

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table, Murphi models (`make model`,
  every fix shown necessary by a counterexample), reference model and testbench.
- All twelve testbench runs pass at both levels, coverage passes at both levels, and the mutants
  pass both bars at both levels. Two checks (the response merge's round robin and back-to-back
  read-shared misses in a full set) catch the top's former survivors all 19 and control 96; the
  others are equivalent (`doc/verification.rst`, section Mutants).
- The slice's clock slew: clock leaf buffers with slow edges are sized up in the ECO stage, and
  sign-off's clocks check passes at both levels.
- The top's drc: the bridging M6 shapes at the grid's via stacks were pdngen's own fills over each
  whole stack, not the router's; the power stage now gives each split sub-stack its own fill, and
  the deck judges no marker.
- The top's pins: the APB and test pins stand in the west halves of the two lower channels with
  port buffers and repeaters; sign-off's slew misses fell from 120 pins (1.313 ns) to one
  (0.328 ns against 0.32 ns).
- The slice's drc and electrical checks pass; the top routes with no violation, and its lvs,
  routing, grid, macros, ir and functional groups pass.
- `make signoff` runs both levels' flows side by side to sign-off and the own checks.

Open, each with its figure in the table above or in `signoff/pending`:

- Slice routing: 35 router violations after the ECO stage, most at the foot of pair 1's west
  macro and on M4 at x 181.4 um; sign-off reads 14 shorts and 5 LVS shorts, one from VDD to three
  signal nets over pair 3's east macro. Soft blockages at the inner pairs' channel mouths are
  untried.
- Slice timing: -163.0 ps at SS on the S7 way register to the forwarding table's data registers
  (2,064 endpoints, 44.15 ns). Hold -15.4 ps at FF at the `ack_data` inputs, where with the ports'
  input delays neither a delay cell nor a skew of the capture register closes both setup and hold
  (`runs/signoff_fifth.rst`).
- Top timing on the ECO stage: setup -59.0 ps from `rsp_ready` into
  `u_spine.u_response.output_valid_q` (47 endpoints), -14.5 ps on the raw `rst_n` to `ack_ready`,
  hold -22.5 ps at FF at one `req_data` input.
- Top electrical: one channel-mouth repeater of `test_mode` at 0.328 ns of slew against 0.32 ns.
- The top's levels check stays failed while the slice's own run fails.
- The four-state check fails on the top's final netlist: `prdata` unknown while `pready` is high
  in the first APB read after the SRAM walk; it passes on the RTL. The cause is not yet found.
- Flat timing on this pass: func at SS misses setup by 158.7 ps (the slice's forwarding-table
  path); func at FF and both shift corners pass. The top's scan shift and the bench figures did not
  finish in the session.
- The build folder of the last session holds the slice's pre-route databases of a one-thread run
  (see the record); the next `make` at eight threads rebuilds them.

Weaknesses found and not yet acted on:

- ECC write-back: a request writes back only the pair that it updates, so a corrected or
  uncorrectable entry in another pair of the set is written back, or dropped, only by a later request
  that writes that pair. The specification asks for the write-back at once; the testbench reads the
  flipped line itself and does not show the difference.
- A miss in a full set still waits up to two cycles behind a read-shared of another line of its set
  (review finding A2), which departs from "allocation stalls only behind a full recall buffer".
- The forwarding table's bound (the two write queues hold at most `WRITE_QUEUE_DEPTH` writes) is
  guarded by assertions that the sign-off bench does not compile, since it runs Verilator without
  `--assert`.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the landing test that CI runs: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice through global placement, `signoff run --early` at both levels and the floorplan check |
| `make signoff` | both levels to GDS and hand-off views side by side, then `signoff run --record` at each level, slice first, and `make checks` (keep `FLOW_CORES` at its default: the thread count is part of each stage's digest, so another count rebuilds every stage) |
| `make bench` | every testbench run on the RTL |
| `make model` | the Murphi models of the messages and the slice pipeline (needs the Debian package `rumur`; outside CI) |
| `make slice-place`, `make top-place` | the flow of each level through detailed placement |
| `make slice-final`, `make top-final` | each level through clock tree, route, ECO stage, GDS and hand-off views; the top's flow reads the views that the slice's clock tree stage writes (`make slice-cts-views`, the default of `TOP_SLICE`) up to its route stage, so that it runs beside the slice's route, and its ECO stage, like sign-off, reads the slice's final views. Every stage needs the variables that `make` exports (the flow stops without `FLOW_DONT_USE`) |
| `TOP_SLICE=...`, `TOP_SLICE_ECO=...` | the slice views that the top's flow reads up to its route stage (the clock tree stage's from `make slice-cts-views`, the route stage's, or the final ones) and from its ECO stage on; `make` stops if their pins differ |
| `make slice-route-gds`, `make top-route-gds` | each level's route stage as GDS, for a sign-off run with `-D stage=... -D gds=...` (see the comments in `signoff/*.toml`); `ROUTE_PASSES=N` in `FLOW_ENV` cuts the slice's route stage short |
| `make checks` | the project's own checks (four-state reset, SLVT share, flat timing, IR sum, scan shift, bench figures) |

The flow needs the tools of this machine: OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, and the `signoff` command, which is the project's sign-off
and is not part of the repository. Only `SIGNOFF PASS` from `signoff run`
counts as signed off. `build/` holds every generated file and is never
committed.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: levels, data flow, clocks, resets, floorplan, power, sizes |
| `doc/interface.rst` | ports, formats, ordering, latencies, APB registers, resets |
| `doc/slice.rst` | the slice pipeline, forwarding table, recall buffer and replay queue |
| `doc/bus_plan.rst` | the spine buses, their stations, layers and repeaters, and the slice port budgets |
| `doc/verification.rst` | the testbench, the reference model and the runs |
| `doc/model.rst` | the Murphi models and their results |
| `doc/design_review.rst` | the review findings and the test or run that covers each |
| `doc/checks.rst` | the project's own checks |
| `runs/` | the run table (`runs/runs.csv`) and a record of each run that decided something |
