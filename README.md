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
which this scale does not show. The slice after its ECO stage (run `slice_eco_4`, commit 7799aa1;
cells and fillers in blue, no wires drawn) is in `runs/dir_slice_route.png`, and the wires of its
GDS at the foot of pair 1's channel, where most of its last router violations lie (x 52 to 84 um,
y 84 to 106 um; M2 blue, M3 green, M4 red, M5 purple), in `runs/dir_slice_channel_foot.png`,
drawn by `flow/zoom.py`. The placed top of run `top_place_5` (418.042 x 740.016 um, the M8 pairs
and M9 straps in green over the slices and the spine) is in `runs/sifaka_dir_place.png`, and the
top after its ECO stage (run `top_eco_4`, commit 7c858ca) in `runs/sifaka_dir_route.png`.

## Targets and measured results

Figures are from the runs named, at the commit given; `runs/runs.csv` lists every run. Timing is
at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup and 10 ps hold uncertainty, on the flow's own
estimates or extraction unless a `signoff` run is named. The SRAM has a typical view only,
derated by 10%, so every SRAM path is an estimate. No level has been signed off. The runs below
are on the frozen RTL and outline (see RTL freeze); those of earlier RTL are in `runs/`.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, slice, placed | 1.0 ns at SS | WNS -39.5 ps (TNS -72.5 ps), ideal clock | `slice_place_9`, e2eba4e |
| core clock, slice, clock tree | 1.0 ns at SS | WNS -66.5 ps (TNS -30.8 ns); hold -13.6 ps at SS, -18.0 ps at FF | `slice_cts_5`, e2eba4e |
| core clock, slice, global route | 1.0 ns at SS | WNS -126.7 ps (TNS -74.9 ns) after setup repair; hold -25.2 ps at FF | `slice_grt_7`, e2eba4e |
| core clock, slice, detailed route (30 passes) | 1.0 ns at SS | WNS -155.9 ps (TNS -97.6 ns), S7 way register to the forwarding table's data registers; hold -18.1 ps at SS, -24.6 ps at FF | `slice_drt_5`, e2eba4e |
| core clock, slice, ECO stage | 1.0 ns at SS | WNS -160.1 ps (TNS -45.2 ns); hold -17.8 ps at SS, -24.4 ps at FF, at the `ack_data` inputs, where 28 ps of setup slack blocks the repair | `slice_eco_4`, 7799aa1 |
| core clock, top, placed | 1.0 ns at SS | WNS -204.7 ps, on the raw `rst_n` paths at the placement estimate | `top_place_7`, 7799aa1, on the slice's route-stage views of `slice_drt_4` |
| core clock, top, clock tree | 1.0 ns at SS | WNS -178.5 ps (raw reset at the estimate), TNS -1.55 ns; hold +9.4 ps at SS, +0.8 ps at FF (5,180 hold buffers) | `top_cts_6`, 7799aa1 |
| core clock, top, global route | 1.0 ns at SS | WNS -46.6 ps (`req_data` into the request hash), TNS -0.38 ns; raw reset +43.4 ps; hold -10.8 ps at FF; overflow 0 | `top_grt_6`, 7799aa1 |
| core clock, top, detailed route | 1.0 ns at SS | WNS -53.5 ps (mid station to the error log), TNS -3.71 ns; raw `rst_n` to `ack_ready` -10.6 ps; hold -20.9 ps at FF | `top_drt_6`, 7799aa1 |
| core clock, top, ECO stage | 1.0 ns at SS | WNS -118.9 ps (`ack_valid` behind an HB4xp67 that the hold repair added), TNS -0.33 ns; raw `rst_n` to `ack_ready` -10.2 ps; hold +16.4 ps at SS, -11.7 ps at FF; on the slice's final views | `top_eco_4`, 7c858ca |
| request latency, farthest slice | at most 12 cycles | 12 | bench `test=latency`, 961b638 |
| acknowledgment latency | at most 6 cycles | 4 | bench `test=latency`, 961b638 |
| requests accepted | 1,000 per 1,000 cycles | 1,000 | bench `test=workload`, 961b638 |
| one slice, one query per cycle | 1,000 per 1,000 cycles | 1,000 | bench `test=single_slice`, 6817216 |
| single-sharer evictions | 1,000 x `RECALL_ENTRIES` / 16 = 500 | 507 (467 at a 128-cycle port-to-port agent delay) | bench `test=workload`, 961b638 |
| slice utilization | 56% | 56.01% placed, 58.11% after the tree and repair, 58.19% after global route, 58.30% after the ECO stage | `slice_place_9`, `slice_cts_5`, `slice_grt_7`, `slice_eco_4` |
| slice macro channels | plan 14 um (10 um needed 82% of the tracks) | 13.990 um, each macro moved by up to 24 nm so that the first M3 track outside its pin edge lies 29 nm away; global route overflow 1,986 | `slice_grt_7`, e2eba4e (`runs/slice_macro_phase.rst`) |
| slice routing | no router violation | 35 after the ECO stage (12 passes), 43 after the route stage (30 passes), 22 of them at the foot of pair 1's west macro; 745 after five passes on the plan's grid | `slice_eco_4`, `slice_drt_5`, `slice_drt_4` |
| top routing | no router violation | 0 after the route stage and 0 after the ECO stage | `top_drt_6`, `top_eco_4`, 7c858ca |
| plain channels between slices | at most 10 um | 8.016 um | `top_place_5`, fd817fc |
| SLVT share | at most 35% per level | 0% at both levels (the flow maps to LVT and RVT only): slice 0 of 62,064 cells, top 0 of 35,928 | `scripts/vt_share.tcl` on `12_eco.v` and `10_final.v`, c4db4c5 and 2bda934 |
| scan shift on the final netlist | every chain | slice: 8 chains of up to 924 flops pass; top: 74 chains of up to 924 flops pass; both with the scan flops' 50 ps clock-to-output delay (without it three spine chains raced in the zero-delay simulation) | `scripts/scan_shift.sh` on `12_eco.v` and `10_final.v`, 4aabca2 (`runs/checks_final.rst`) |
| slice cells | plan 27,000 (size check 81,000) | 52,499 synthesized, 55,961 placed, 62,250 after the tree and repair, 62,593 after the ECO stage | `slice_place_9`, `slice_cts_5`, `slice_eco_4` |
| spine cells | plan 16,000 (size check 48,000) | 20,511 synthesized, 35,947 placed with taps, scan and repair, 36,085 after the tree, 36,766 after the ECO stage | `top_place_7`, `top_cts_6`, `top_eco_4` |
| outline | fixed at RTL freeze | slice 190.810 x 178.992 um; top 418.042 x 740.016 um | `slice_place_8`, `top_place_5` |
| static IR drop | 3% (1.0% slice, 2.0% top) | slice 0.32% (2.27 mV on VSS, 2.07 mV on VDD, ideal supplies at its M5 pins); top, with each slice at the 45.56 mW of its own run: VSS 1.83% (12.8 mV), VDD 1.60% (11.2 mV), with a bump feeding every M9 strap of its net under its pad (2,970 and 2,835 points) and the second M8 pairs; sum 2.16% (`scripts/ir_total.py`). The full top run read 0.58% because it started before the slice's run had ended and counted no slice power | `signoff run` of the slice, ecd47d1; `signoff run --only power,ir` of the top, acb76b3, on `top_eco_3` |
| flat timing across both levels | every mode | func SS setup -209.2 ps (the slice's forwarding table path), func FF hold -35.0 ps (`u_ack.slice_data` into `u_slice_6`), shift SS passes, shift FF hold -31.3 ps | `make flat-timing` on both sign-off folders, 4acc2bf (`runs/checks_final.rst`) |
| coverage | 90% of lines and branches at each level | slice 703/703 lines, 332/333 branches; top 1,084/1,084 lines, 477/479 branches | `signoff run` of the slice, ecd47d1, and of the top, 74f0108 |
| mutants caught | 85% of 30, 70% of 20 more | slice 26/30 and 20/20; top 28/30 and 19/20 with the new round-robin and latency checks (27/30 and 18/20 before) | `signoff run` of the slice, ecd47d1, and of the top, 74f0108 |
| gate-level simulation | every run on both netlists | 24/24 at each level, on the synthesized and the final netlists | `signoff run` of the slice, ecd47d1, and of the top, 74f0108 |
| equivalence | netlist against RTL and synthesis | equiv and rtl pass at both levels on the final netlists | `signoff run` of the slice, ecd47d1, and of the top, 74f0108 |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | Not signed off. Slice, final database: SIGNOFF OPEN, 23 checks passed, routing, drc, lvs, slack and electrical open on their pending rows (the first run, before the stale record row went, ended FAIL with 22). Top, final database: SIGNOFF FAIL with 21 checks passed; macros and ir failing only on stale pending rows (removed; ir judged again with the slices counted, 1.83%); routing (2 violations at `scan_in[11]`) and drc (M6.W.2 at the grid's stacks) fail; slack, clocks and electrical open; levels open while the slice is OPEN (`--only levels` after the slice's second run) | `signoff run` of the slice, ecd47d1 and 4acc2bf; of the top, 74f0108 (`runs/signoff_third.rst`) |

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
final databases. The RTL is frozen (see RTL freeze). This pass's slice, with its macros on the
track grid, is in `runs/slice_macro_phase.rst`, the top's sixth route in
`runs/top_route_sixth.rst`, and both sign-off runs in `runs/signoff_fourth.rst`. The design is not
signed off.

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table, Murphi models (`make model`,
  every fix shown necessary by a counterexample), reference model and testbench.
- All twelve testbench runs pass at both levels, coverage passes at both levels, and the mutants
  pass both bars at both levels. The random run now ends with a 20,000-request stress on 24 lines
  of one set, which catches review finding A1 with its fix taken out. Two new checks (the response merge's round robin and
  back-to-back read-shared misses in a full set) catch the top's former survivors all 19 and
  control 96; the others are equivalent (`doc/verification.rst`, section Mutants).
- The four-state reset check passes on the RTL and on both final netlists.
- The top's static drop, with each slice at the 45.56 mW of its own run: VSS 1.83% and VDD 1.60%
  against 2%, after a bump was taken to feed every M9 strap of its net under its 16 um pad and the
  top's ECO stage added a second M8 pair between each two (`runs/top_ir_estimate.rst`). With the
  slice's 0.32% the sum is 2.16% against 3%.
- The slice abstract's obstructions span its outline at every stage, so the top's layout matches
  the final abstract and sign-off's `macros` check passes.
- The slice's drc and electrical checks pass, and the top routes with no violation after its route
  and ECO stages.
- Scan shift passes through every chain of both levels' final netlists (8 in the slice, 74 at the
  top). The check now gives the scan flops a clock-to-output delay, since zero-delay clock buffers
  made neighbours on three of the top's spine chains race in simulation while sign-off's shift
  hold on every scan input is positive.
- The top's structure and crossings lists, grid, LVS and the functional groups pass sign-off.

Open, each with its figure in the table above or in `signoff/pending`:

- Slice routing: 35 router violations after the ECO stage, 22 of them at the foot of pair 1's west
  macro and the rest along pair 3's east pin edge; sign-off reads 17 shorts and 7 LVS shorts there
  (one from VDD to three signal nets on M4 over pair 3's east macro). Moving each macro by up to
  24 nm, so that the first M3 track outside its pin edge lies 29 nm away, took the route stage
  from 745 violations after five passes to 43 after thirty (`runs/slice_macro_phase.rst`). The
  same corner at the same gap read 65 and 244 violations after five passes in two placements, so
  the gap is not the only cause; soft blockages at the inner pairs' channel mouths are untried.
- Slice timing: -160.1 ps at SS on the S7 way register to the forwarding table's data registers
  (2,134 endpoints, 45.3 ns). Hold -15.4 ps at FF at the `ack_data` inputs, where the capture
  registers are clocked 70 ps after the register at the tree's mean arrival and only 28 ps of setup
  slack remains, so the fix lies in the slice's clock tree.
- Slice clock slew: 68.1 ps at TT against 60 ps at 2 register clock pins of the recall buffer.
- Top timing on the ECO stage: setup -118.9 ps on `ack_valid`, behind an HB4xp67 that the ECO
  stage's hold repair put on a longer wire than it estimated (the route stage read -53.5 ps
  elsewhere, TNS -3.71 ns, against -0.33 ns now); hold -11.7 ps at FF. Most of the hold misses into
  the slices cannot be repaired without breaking setup on the same paths.
- Top electrical: the 235 APB and test pins stand on the west edge, as the plan asks, and their
  wires cross the west column on 190 um of M6 with no place for a repeater, so sign-off's BUFx2
  port driver gives up to 1.31 ns of slew at their first loads against 0.32 ns (route-stage
  sign-off). Pins in the 8 um channels between slice rows, with repeaters there, would cut that;
  the fifth route hid it by letting `place_pins` move 172 of those pins off the west edge.
- Raw reset: `rst_n` to `ack_ready` reads -10.2 ps after the ECO stage; the pin sits on the south
  edge and the output on the north, 740 um apart, and its repeater chain now keeps to M7 through a
  resistance-aware global route.
- The top's levels check stays failed while the slice's own run fails.
- Flat timing, the scan shift check and the IR sum have not been run on this pass's databases;
  their figures above are from the previous pass.
- The top's flow up to its route stage read the previous slice's route-stage views; the slice's
  abstract pins are identical (checked by `make`), and the ECO stage and sign-off read the final
  views.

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
| `make signoff` | both levels to GDS and hand-off views, then `signoff run` at each level, slice first, and `make checks` |
| `make bench` | every testbench run on the RTL |
| `make model` | the Murphi models of the messages and the slice pipeline (needs the Debian package `rumur`; outside CI) |
| `make slice-place`, `make top-place` | the flow of each level through detailed placement |
| `make slice-final`, `make top-final` | each level through clock tree, route, ECO stage, GDS and hand-off views; the top's flow reads the views that the slice's route stage writes (`make slice-route-views`) up to its route stage, so that it can start while the slice's ECO stage runs, and its ECO stage, like sign-off, reads the slice's final views. Every stage needs the variables that `make` exports (the flow stops without `FLOW_DONT_USE`) |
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
