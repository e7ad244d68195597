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
green, pins on the east edge). The slice after its five-pass route stage (run `slice_drt_4`, commit
961b638; cells and fillers in blue, no wires drawn) is in `runs/dir_slice_route.png`. The placed top
of run `top_place_5` (418.042 x 740.016 um, the M8 pairs and M9 straps in green over the slices and
the spine) is in `runs/sifaka_dir_place.png`, and the top after its route stage (run `top_drt_4`,
commit fd817fc) in `runs/sifaka_dir_route.png`.

## Targets and measured results

Figures are from the runs named, at the commit given; `runs/runs.csv` lists every run. Timing is
at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup and 10 ps hold uncertainty, on the flow's own
estimates or extraction unless a `signoff` run is named. The SRAM has a typical view only,
derated by 10%, so every SRAM path is an estimate. No level has been signed off. The runs below
are on the frozen RTL and outline (see RTL freeze); those of earlier RTL are in `runs/`.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, slice, placed | 1.0 ns at SS | WNS -13.4 ps (TNS -25.0 ps), ideal clock | `slice_place_8`, 673a7a0 |
| core clock, slice, clock tree | 1.0 ns at SS | WNS -46.1 ps (TNS -14.5 ns); hold -23.4 ps at SS, -24.7 ps at FF (repair short of its margin) | `slice_cts_4`, 673a7a0 |
| core clock, slice, global route | 1.0 ns at SS | WNS -128.0 ps (TNS -93.4 ns) after setup repair, -223.3 ps before; hold -66.9 ps at FF | `slice_grt_6`, 673a7a0 |
| core clock, slice, detailed route (5 passes) | 1.0 ns at SS | WNS -172.5 ps (TNS -139.1 ns), S7 way register to the forwarding table's data registers; hold +3.3 ps at SS, -35.6 ps at FF | `slice_drt_4`, 961b638 |
| core clock, slice, ECO stage | 1.0 ns at SS | WNS -212.8 ps (TNS -12.7 ns, -139.1 before it), the forwarding table's data register behind a delay cell (`HB1xp67`) that the stage's `repair_design` put on its input net; hold -7.3 ps at SS, -9.5 ps at FF | `slice_eco_3`, c4db4c5 |
| core clock, top, placed | 1.0 ns at SS | WNS -188.7 ps, on the raw `rst_n` paths at the placement estimate | `top_place_6`, 15f3f11, on the slice's route-stage views |
| core clock, top, clock tree | 1.0 ns at SS | WNS -173.4 ps (raw reset at the estimate), TNS -1.14 ns; hold +12.6 ps at SS, +9.4 ps at FF | `top_cts_5`, 15f3f11 |
| core clock, top, global route | 1.0 ns at SS | WNS -16.9 ps, TNS -0.02 ns; hold +8.1 ps at FF; overflow 0 | `top_grt_5`, 15f3f11 |
| core clock, top, detailed route | 1.0 ns at SS | WNS -60.8 ps (invalidation arbiter to `inv_data`), TNS -2.45 ns; raw `rst_n` to `ack_ready` -16.4 ps; hold -28.7 ps at FF | `top_drt_5`, 15f3f11 |
| core clock, top, ECO stage | 1.0 ns at SS | WNS -37.4 ps (`u_ack.slice_data` to the mid station's `ack_data_out`), TNS -0.56 ns; raw `rst_n` to `ack_ready` -0.2 ps; hold +25.8 ps at SS, -29.4 ps at FF (`scan_in[61]` into `u_slice_7`); on the slice's route-stage views | `top_eco_3`, 2bda934 |
| request latency, farthest slice | at most 12 cycles | 12 | bench `test=latency`, 961b638 |
| acknowledgment latency | at most 6 cycles | 4 | bench `test=latency`, 961b638 |
| requests accepted | 1,000 per 1,000 cycles | 1,000 | bench `test=workload`, 961b638 |
| one slice, one query per cycle | 1,000 per 1,000 cycles | 1,000 | bench `test=single_slice`, 6817216 |
| single-sharer evictions | 1,000 x `RECALL_ENTRIES` / 16 = 500 | 507 (467 at a 128-cycle port-to-port agent delay) | bench `test=workload`, 961b638 |
| slice utilization | 56% | 55.92% placed, 57.93% after the tree and repair, 58.01% after global route | `slice_place_8`, `slice_cts_4`, `slice_grt_6`, 673a7a0 |
| slice macro channels | plan 14 um (10 um needed 82% of the tracks) | global route overflow 2,096 (1,683 in the macro band); 745 router violations after 5 passes, 466 of 505 (pass 10) at the foot of the channels | `slice_grt_6`, `slice_drt_3`, `slice_drt_4` |
| slice routing | no router violation | 434 after the ECO stage (12 passes), 337 of them at the foot of pair 1's channel; 745 after the route stage's 5 passes; 704 in a trial without straps in the channels | `slice_eco_3`, c4db4c5; `slice_drt_4`; `slice_x_drt` |
| top routing | no router violation | 1 after the route stage; 249 after the ECO stage, on M2 to M4 within 100 um of the spine's south and north ends | `top_drt_5`, 15f3f11; `top_eco_3`, 2bda934 |
| plain channels between slices | at most 10 um | 8.016 um | `top_place_5`, fd817fc |
| SLVT share | at most 35% per level | 0% at both levels (the flow maps to LVT and RVT only): slice 0 of 62,064 cells, top 0 of 35,928 | `scripts/vt_share.tcl` on `12_eco.v` and `10_final.v`, c4db4c5 and 2bda934 |
| scan shift on the final netlist | every chain | slice route stage: 8 chains of up to 924 flops pass; top not run | `scripts/scan_shift.sh` on the slice's sign-off netlist, 0881ad6 |
| slice cells | plan 27,000 (size check 81,000) | 52,507 synthesized, 55,677 placed, 61,701 after the tree and repair | `slice_synth_6`, `slice_place_8`, `slice_grt_6` |
| spine cells | plan 16,000 (size check 48,000) | 20,519 synthesized, 35,968 placed with taps, scan and repair, 40,078 after the tree and repair | `top_synth_4`, `top_place_5`, `top_grt_4` |
| outline | fixed at RTL freeze | slice 190.810 x 178.992 um; top 418.042 x 740.016 um | `slice_place_8`, `top_place_5` |
| static IR drop | 3% (1.0% slice, 2.0% top) | slice 0.32% (2.27 mV on VSS, 2.06 mV on VDD, ideal supplies at its M5 pins); top, with each slice at the 45.54 mW of its own run: VSS 2.22% (15.5 mV at `u_slice_6`), VDD 1.99%, with the bump grid's 1,080 source points a rail and the new M8 and M9 grid (VDD 6.55% before it). The route-stage run's 0.69% counted no slice power, since the slice's run had not ended | `signoff run` of the slice's route stage, 0881ad6; of the top's ECO stage, 877933d |
| flat timing across both levels | every mode | not run on this rebuild: it reads both levels' final sign-off folders, and neither level has reached its ECO stage's database | none |
| coverage | 90% of lines and branches at each level | slice 703/703 lines, 332/333 branches; top 1,081/1,081 lines, 475/477 branches | `signoff run` of the slice's route stage, 0881ad6; `signoff run --only coverage`, 6817216 |
| mutants caught | 85% of 30, 70% of 20 more | slice 26/30 and 20/20 on the ten-entry table (again in the slice's sign-off run); top 27/30 and 18/20 | `signoff run --only mutants`, 961b638; `signoff run` of the slice, 0881ad6; top `build/top_func6`, c3d7c6d |
| gate-level simulation | every run on both netlists | slice: 24/24 on the synthesized and the route stage's netlist | `signoff run` of the slice's route stage, 0881ad6 |
| equivalence | netlist against RTL and synthesis | slice: equiv 6/6 and rtl 7/7 on the route stage's netlist | `signoff run` of the slice's route stage, 0881ad6 |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | Slice, route stage of five passes: SIGNOFF FAIL, 21 checks pass (grid, ir, bench, coverage, mutants, gatesim, equiv and rtl among them); clocks passed under its pending row, which goes; drc (22 markers at the channel of pair 1) and record fail, both now pending; routing, lvs, slack and electrical open. Top, ECO stage without drc, levels and the functional groups: SIGNOFF FAIL, 15 checks pass, grid, routing and lvs among them (their pending rows go); ir fails at 2.22% on VSS (now pending); macros (the abstract it was built with), slack, clocks and electrical open (`runs/signoff_second.rst`); the top's bench (16/16) and coverage pass in its functional run | `signoff run` of the slice's route stage, 0881ad6; of the top's route stage, c50d35e, and ECO stage, 877933d; `build/top_func6`, c3d7c6d |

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
through detailed routing, GDS and `signoff run`; the top also through its ECO stage and views.
The RTL is frozen (see RTL freeze) and both levels were rebuilt on it from synthesis
(`runs/slice_route_fourth.rst`, `runs/top_route_fourth.rst`); their sign-off runs are in
`runs/signoff_second.rst`. The design is not signed off.

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table, Murphi models (`make model`,
  every fix shown necessary by a counterexample), reference model and testbench.
- All twelve testbench runs pass at both levels, coverage passes at both levels, and the slice's
  mutants pass both bars since the testbench fills eight forwarding entries at once and checks the
  latency of requests behind a request that waits on a recall (`doc/verification.rst`, section
  Mutants).
- The four-state reset check passes on the RTL (`runs/checks_xcheck.rst`).
- The top's structure and crossings lists, the shift mode's APB crossing constraints, the mid
  station's own reset synchronizer, the spine's rows clear of the die's edges and of the slices'
  rails, and one tie cell for each constant output.
- The top's route stage detail-routes without a violation, with its south and north pins clear of
  the M5 straps, and its grid, routing and LVS pass sign-off on its route and ECO stages.
- Each synchronizer's first stage is followed in its scan chain by its own second stage.

Open, each with its figure in the table above or in `signoff/pending`:

- Slice routing: the foot of each macro channel overflows at global route (2,096, 1,683 in the
  macro band) and the detailed router cannot clear it: 372 violations when the route of 30 passes
  was stopped in pass 13, 745 after the five passes of the route that was kept, and 23 shorts at
  LVS, all at the channels' feet, most at pair 1's (`runs/slice_route_fourth.rst`). The global
  router does not count the M5 keep-out over the macros, which a scratch run showed. Soft
  placement blockages below the channel mouths, or the SRAM clock buffers placed away from them,
  are the next trials.
- Slice timing: -172.5 ps at SS on the route stage, from the S7 way register to the forwarding
  table's data registers, through an `AOI21x1` (the largest of its kind) that drives 21.6 fF. The
  ECO stage's sizing saw -49.1 ps before the stage was stopped; the rest needs a buffer or a
  placement of the table's data registers near their logic. Hold: -35.6 ps at FF at the SRAM write
  data and -20.7 ps at TT at the `ack_data` inputs before the ECO stage.
- Slice ECO stage: its detailed route stopped with `DRT-1231` (a pin without access point at a
  scan enable); the stage now reroutes that cell's nets and starts again, and was stopped on its
  second start to free the cores, so the slice has no final database or final views from this
  rebuild.
- Top timing on the route stage, on the slice's route-stage views: setup -82.7 ps from the mid
  station's response valid to the response queues' clock-gate enables, -58.0 ps on the raw
  `rst_n` to `ack_ready`, hold -33.6 ps at FF into `u_slice_2/ack_valid`. The top was built on the
  slice's clock tree views. Its ECO stage, on the route-stage views, brought setup to -57.3 ps (the
  raw reset alone) and hold to -21.1 ps at FF, but its second detailed route, after `DRT-1231`,
  started from 15,852 violations and ended at 396 in the spine near the south and north edges,
  where the route stage had left none.
- Top clock slew: 160.4 ps at TT at 40 register clock pins, the worst at the north reset
  synchronizer, on leaf nets that the tree's `max_length` buffers drive over 90 to 150 um of the
  spine; port skew 50.9 ps at FF against 50 ps. A tree with smaller sink clusters made it worse
  (307.9 ps), so the cause lies in the leaf nets' repair (`runs/top_route_fourth.rst`).
- The top's layout was made with the slice's clock tree stage abstract, whose obstructions differ
  from the routed slice's by 0.216 um at its south edge, so sign-off's `macros` check fails. The
  abstract's obstructions should span the slice's outline whatever its wires.
- Top IR drop: VSS 2.22% (15.5 mV at `u_slice_6`) and VDD 1.99% against 2% on the ECO stage's
  database, with each slice at the 45.54 mW of its own run. The M8 pairs across every slice's
  supply midline and the denser M9 took VDD from 6.55%; M8 and M9 are already at the deck's widest
  strap, so more straps or more source points a bump are what is left. The route-stage run read
  0.69% because it counted no slice power.
- Electrical: slew up to 0.467 ns in the slice on its route stage and 0.637 ns at the top after its
  ECO stage, at the `test_mode` input and the scan enable's wire buffers.
- Not run on this rebuild: `drc` and levels of the top's sign-off (its runs left them out to end
  before the landing), flat timing, the top's scan shift, the IR sum script and the four-state
  check on final netlists.
- The top's ECO stage left 396 violations in the router's report that sign-off's routing check did
  not find; drc, which would judge them, did not run.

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
| `make slice-final`, `make top-final` | each level through clock tree, route, ECO stage, GDS and hand-off views; the top's flow reads the views that the slice's route stage writes (`make slice-route-views`), so that it can start while the slice's ECO stage runs, and sign-off reads the slice's final views |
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
