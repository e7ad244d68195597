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

The placed slice of run `slice_place_7` at commit 6c01c86 (macros in orange, four facing pairs
with 14 um channels along the north edge, standard cells in blue below, pins on the east edge).
The slice after its ECO stage (run `slice_eco_1`, commit 6c01496; cells and fillers in blue, no wires drawn) is in
`runs/dir_slice_route.png`. The top after its ECO stage (run `top_eco_1`, commit 6b48a7c) is in `runs/sifaka_dir_route.png`. The placed top of run `top_place_3` (415.75 x 778.03 um, slices in orange in two columns, spine cells in blue, M8 and M9 straps in green) is in `runs/sifaka_dir_place.png`.

## Targets and measured results

Figures are from the runs named, at the commit given; `runs/runs.csv` lists every run. Timing is
at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup and 10 ps hold uncertainty, on the flow's own
estimates or extraction unless a `signoff` run is named. The SRAM has a typical view only,
derated by 10%, so every SRAM path is an estimate. No level has been signed off. The slice's
sign-off run read -240.5 ps at SS, as its ECO stage's extraction did.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, slice, placed | 1.0 ns at SS | WNS -0.5 ps (TNS -0.5 ps), ideal clock | `slice_place_7`, 6c01c86 |
| core clock, slice, clock tree | 1.0 ns at SS | WNS -31.9 ps (TNS -8.7 ns); hold +18.4 ps at SS, +14.5 ps at FF | `slice_cts_3`, 6c01c86 |
| core clock, slice, global route | 1.0 ns at SS | WNS -60.0 ps (TNS -57.1 ns) after setup repair; hold -62.7 ps at FF, left to the ECO stage | `slice_grt_4`, 53a7dc7 |
| core clock, slice, detailed route | 1.0 ns at SS | WNS -106.4 ps (TNS -91.5 ns), S4 compare to the S5 way registers; hold +11.4 ps at SS, -31.2 ps at FF | `slice_drt_2`, bfa8678 |
| core clock, slice, after the ECO stage | 1.0 ns at SS | WNS -240.5 ps (TNS -111.7 ns): the repair timed the nets it changed without wires; hold +14.9 ps at SS, +1.6 ps at FF | `slice_eco_1`, 6c01496 |
| core clock, top, placed | 1.0 ns at SS | WNS -235.3 ps, on the raw `rst_n` paths at the placement estimate | `top_place_4`, 467c4fd with the slice's route-stage views |
| core clock, top, clock tree | 1.0 ns at SS | WNS -211.3 ps (raw reset at the estimate), TNS -1.45 ns; hold +13.9 ps at SS, +2.7 ps at FF; slice insertion 241.9 ps at SS | `top_cts_3`, 467c4fd |
| core clock, top, global route | 1.0 ns at SS | WNS -44.4 ps (core reset to clock-gate enables), TNS -0.28 ns; hold +9.7 ps at FF; overflow 0 | `top_grt_3`, 467c4fd |
| core clock, top, detailed route | 1.0 ns at SS | WNS -258.0 ps (core reset to the mid station's clock gate); slices 204.6 ps early on the extraction, hold -138.0 ps, mended in the ECO stage | `top_drt_3`, 467c4fd |
| core clock, top, after the ECO stage | 1.0 ns at SS | WNS -264.0 ps (TNS -5.5 ns), every failing path from the south reset synchronizer; hold -5.1 ps at SS, -1.2 ps at FF; slices +45.3 ps from the spine's mean | `top_eco_1`, 6b48a7c |
| request latency, farthest slice | at most 12 cycles | 12 | bench `test=latency`, 6817216 |
| acknowledgment latency | at most 6 cycles | 4 | bench `test=latency`, 6817216 |
| requests accepted | 1,000 per 1,000 cycles | 1,000 | bench `test=workload`, 6817216 |
| one slice, one query per cycle | 1,000 per 1,000 cycles | 1,000 | bench `test=single_slice`, 6817216 |
| single-sharer evictions | 1,000 x `RECALL_ENTRIES` / 16 = 500 | 507 (467 at a 128-cycle port-to-port agent delay) | bench `test=workload`, 6817216 |
| slice utilization | 56% | 55.53% placed, 57.71% after the tree and repair, 58.1% of the core after the ECO stage (sign-off's count) | `slice_place_7`, `slice_grt_4`; `signoff run`, 6c01496 |
| slice macro channels | plan 14 um (10 um needed 82% of the tracks) | global route overflow 1,440 (22,371 with 10 um), all at the foot of the macros | `slice_grt_4`, 53a7dc7 |
| slice routing | no router violation | 22 after the route stage's 30 passes, 11 after the ECO stage, all at the SRAM macros' pin edges (wires that drop from M5 into the macro's M4 obstruction) | `slice_drt_2`, `slice_eco_1`, 6c01496 |
| top routing | no router violation | 0 after 19 passes of the route stage, 0 after the ECO stage's 7 | `top_drt_3`, 467c4fd; `top_eco_1`, 6b48a7c |
| plain channels between slices | at most 10 um | 8.016 um | `top_place_2`, d6c7bcc |
| SLVT share | at most 35% per level | 0% (the flow maps to LVT and RVT only); slice final netlist 0 of 70,295 | `scripts/vt_share.tcl` on the slice of 6c01496, `top_place_2` |
| slice cells | plan 27,000 (size check 81,000) | 60,949 synthesized, 62,715 placed, 69,438 after the tree and repair, 70,295 after the ECO stage | `slice_synth_5`, `slice_place_7`, `slice_grt_4`, `slice_eco_1` |
| spine cells | plan 16,000 (size check 48,000) | 20,637 synthesized, 34,995 placed with taps, scan and repair | `top_synth_3`, `top_place_2` |
| outline | fixed at RTL freeze (not frozen yet) | slice 189.81 x 188.50 um; top 415.75 x 778.03 um | `slice_place_7`, 6c01c86; `top_place_3` |
| static IR drop | 3% (1.0% slice, 2.0% top) | slice 0.34% (2.4 mV, ideal supplies at its M5 pins); top 6.55% on VDD (45.9 mV at slice 7, bump grid sources), VSS not judged | `signoff run` of the slice, 6c01496; of the top, c97ca51 |
| flat timing across both levels | every mode | not run | none |
| coverage | 90% of lines and branches at each level | slice 700/700 lines, 330/331 branches; top 1,081/1,081 lines, 475/477 branches | `signoff run --only coverage`, 6817216 |
| mutants caught | 85% of 30, 70% of 20 more | slice 25/30 (26 needed) and 17/20 (again 25/30 in the slice's full run); top 27/30 and 16/20 | `signoff run --only mutants`, 6817216; `signoff run` of the slice, 6c01496 |
| gate-level simulation | every run on both netlists | slice level: 24/24 on the synthesized and the final routed netlist | `signoff run` of the slice, 6c01496 |
| equivalence | netlist against RTL and synthesis | slice: equiv 6/6 and rtl 7/7 on the final routed netlist (582 of 25,219 points by random simulation) | `signoff run` of the slice, 6c01496 |
| slice power | none stated | 45.8 mW at TT on the bench's workload, 34.6 mW of it in the eight SRAMs | `signoff run` of the slice, 6c01496 |
| scan shift on the final netlist | every chain | slice: 8 chains of up to 994 flops pass | `scripts/scan_shift.sh`, slice of 6c01496 |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | slice: SIGNOFF FAIL, 21 passed; lvs, clocks and electrical fail; mutants, routing and slack open. Top: structure, crossings, grid, electrical, slack, lvs, clocks, routing and ir fail; equiv, rtl, bench, coverage, gatesim, mutants, power and seven more pass; drc and levels had not ended at the landing (`runs/signoff_first.rst`) | `signoff run` of the slice, 6c01496; of the top, c97ca51 |

## Status

The full RTL at full size, its testbench and models, constraints by mode, and both levels taken
through detailed routing, ECO stages, GDS and hand-off views, and `signoff run` at both levels
(`runs/signoff_first.rst`). The top's first run was stopped because every check that reads its
netlist through yosys failed on nets named like their cells, which a names stage now mends; its
second run had not finished drc and levels at the landing. The design is not signed
off.

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table, Murphi models (`make model`,
  every fix shown necessary by a counterexample), reference model and testbench.
- All twelve testbench runs pass at both levels, and coverage passes at both levels.
- The slice's clock gates no longer limit it after the clock tree (they missed by 103 ps before
  commit 6c01c86), and its macro channels route: no violation is left in them.
- The top detail-routes without a violation (19 passes), with its south and north pins clear of
  the M5 straps.

Open, each with its figure in the table above or in `signoff/pending`:

- Slice timing after routing: -106.4 ps at SS after the route stage, on the S4 tag compare through
  the hit's buffer tree to the S5 way registers, whose clock arrives 58.6 ps before the compare
  registers'. The ECO stage's repair made it -240.5 ps: once it changes a net it times that net by
  wire load models (`EST-0027`), so it saw -3.4 ps, and its sized and cloned cells were slower once
  routed. The same repair left 40 pins over the slew limit and 13 register clock pins at 72.2 ps of
  clock slew at TT (`runs/slice_route_third.rst`). Hold meets at both corners.
- Slice routing: 11 violations after the ECO stage, all at the SRAM macros' pin edges, where the
  router runs a net on M5 over a macro and drops into its M4 obstruction and supply shapes; LVS
  finds one short from it. A keep-out on M5 along each macro's pin edge from the floorplan on is the
  planned cure; a scratch reroute of the six nets with such keep-outs went from 202 to 36
  violations in three passes and was stopped to free the cores.
- The top's trunk to the slices was balanced on estimated wires and came out 204.6 ps fast on the
  extraction; the ECO stage now balances it again on the extracted wires (13 delay buffers).
- The core reset from the south synchronizer to the mid station's and the north queues' clock-gate
  enables: -44.4 ps at global route, -258.0 ps after detailed route. The gates' clock pins are
  reached 191 ps before the synchronizer's, and the path crosses 400 to 700 um on the spine's lower
  layers. A reset copy registered at each station, or the reset's tree on M7 like the raw reset's,
  would shorten it; neither is in yet.
- Slice mutants: 25 of 30 caught over all modules, 26 needed. Four survivors are equivalent and
  one acts only on forwarding entry 12, which no input can fill: at most 7 of the 14 forwarding
  entries are ever live (`doc/verification.rst`, section Mutants).
- ECC write-back: a request writes back only the pair that it updates, so a corrected or
  uncorrectable entry in another pair of the set is written back, or dropped, only by a later request
  that writes that pair. The specification asks for the write-back at once; the testbench reads the
  flipped line itself and does not show the difference.
- A miss in a full set still waits up to two cycles behind a read-shared of another line of its set
  (review finding A2), which departs from "allocation stalls only behind a full recall buffer".
- The bus plan shows the spine taking up to 793 ps of slice port paths where the slice's
  constraints leave it 600 ps (`doc/bus_plan.rst`, `runs/bus_segments_routed.rst`); the slice's
  SDC is not yet held to the derived budgets.
- The four-state reset check (`scripts/xcheck.sh`) fails on the RTL as it stands, because Icarus
  cannot elaborate two constructs in `dir_forward_table.sv` and `dir_lookup.sv`
  (`runs/checks_xcheck.rst`); rewriting them reruns the whole slice, and was left for its next
  rebuild.
- The slice's clock-gate change added load muxes on about 3,000 register bits: the slice grew from
  52,566 to 60,949 synthesized cells. Only 7 of the 14 forwarding entries are ever live, so the
  table is larger than it needs to be (`doc/verification.rst`, section Mutants).
- The top's first sign-off: its configuration lists no crossings and no structure allowances yet;
  the bottom row's VSS rail lies on the die's edge, where pdngen removed its vias, and the spine's
  bottom row meets the west slice's M1 rails with the other polarity (a VDD-to-VSS short); the
  slices' ports miss setup by up to 314.6 ps and hold by up to 250.1 ps against the final slice
  views; VDD drops 6.55% at slice 7. Each is a row of `signoff/pending`.
- Not yet run: flat timing (the check looked for SPEF files
  under the corner names slow and fast, where signoff writes SS and FF, and was mended), the IR
  sum, the four-state check and the scan shift simulation on the top's final netlist, and RTL
  freeze.

The CI test (`make test`, called by `.ci/run`) runs the functional groups of both levels with
coverage and mutants, the slice flow through global placement with its checks, both early
sign-off runs and the floorplan check, in build folders of its own. A clean clone of e5d2f63,
before coverage was added, took 36 minutes on 15 cores and ended `7 passed, 0 failed`.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the landing test that CI runs: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice through global placement, `signoff run --early` at both levels and the floorplan check |
| `make signoff` | both levels to GDS and hand-off views, then `signoff run` at each level, slice first, and `make checks` |
| `make bench` | every testbench run on the RTL |
| `make model` | the Murphi models of the messages and the slice pipeline (needs the Debian package `rumur`; outside CI) |
| `make slice-place`, `make top-place` | the flow of each level through detailed placement |
| `make slice-final`, `make top-final` | each level through clock tree, route, ECO stage, GDS and hand-off views; the top's flow reads the views that the slice's route stage writes (`make slice-route-views`), so that it can start while the slice's ECO stage runs, and sign-off reads the slice's final views |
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
