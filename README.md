# Sifaka-DIR

Sifaka-DIR is the sparse-directory eviction and back-invalidation subsystem of
a NUMA node controller's home agent. It tracks which of 64 caching agents hold
each line, answers every directory request with the line's prior state and
sharers, and evicts entries from full sets by sending back-invalidations and
collecting the agents' acknowledgments. It is built in ASAP7 at 1.0 GHz as
eight hardened directory slices (`dir_slice`, 4,096 entries in eight
`fakeram_256x128` macros each) in two mirrored columns around a spine of
top-level logic (`sifaka_dir`).

![The slice after its ECO stage: eight SRAM macros in facing pairs along the north edge, the M3 to M5 wires of their channels and feet, cells below, pins on the east edge](runs/slice_eco_11_final.png)

The slice of the tenth pass after its ECO stage (run `slice_eco_11`, f36c35c; M3 to M5 signal
wires in the channels and at the macros' feet, every fourth M5 strap). The foot of pair 1's
channel is in `runs/slice_eco_11_channel.png`. Pictures of earlier passes and what each shows
are listed in `runs/pictures.rst`.

## Targets and measured results

The design is not signed off. The table gives the eleventh pass (`runs/signoff_eleventh.rst`):
`make -k signoff` from a fresh clone of 5b9ded6 into an empty build folder, with the top's ECO
stage and every stage after it run again at a992fbb. Its slice stages repeat the tenth pass's
figures exactly (`runs/signoff_tenth.rst`), since the slice's RTL and flow did not change; the
top's synthesized netlist did (7df3db8), so the top differs from the tenth pass's. The rows of
flat timing and scan shift are the tenth pass's, on the top of f36c35c. Timing is at SS (0.63 V, 100 C)
with 5% OCV, 30 ps setup and 10 ps hold uncertainty. The SRAM has a typical view only, derated by
10%, so every SRAM path is an estimate. The figures of the first to ninth passes are in their
records (`runs/signoff_first.rst` to `runs/signoff_ninth.rst`) and in `runs/runs.csv`.

| target | required | measured | run, commit |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | OPEN: 23 passed; routing (4 markers), lvs (3 shorts), slack and electrical (41 slew pins) open under their pending rows | `signoff run` on `slice_eco_12`, 5b9ded6 (the figures of `slice_eco_11`, f36c35c) |
| core clock, slice | 1.0 ns at SS | setup -99.3 ps (968 endpoints, 23.45 ns), the forwarding table's write data and the address compare into the S5 way registers; hold -18.0 ps at FF at the `ack_data` inputs (37 endpoints) | `signoff run` on `slice_eco_12`, 5b9ded6 |
| slice routing | no violation | 9 after the ECO stage's router; sign-off reads 4 markers at the foot of pair 1's channels and lvs 3 shorts there | `slice_eco_12`, 5b9ded6 |
| slice slew | at most 0.32 ns | 41 pins over at SS, worst 0.3572 ns | `slice_eco_12`, 5b9ded6 |
| top sign-off | SIGNOFF PASS | OPEN: 25 passed; slack, levels (the slice is open) and goals (the eviction rate) open under their pending rows (the first run, at a992fbb, failed only on the clocks row of the tenth pass, under which nothing failed, and which 57eae28 removes) | `signoff run` on `top_eco_11`, 57eae28 |
| core clock, top | 1.0 ns at SS | setup -75.8 ps (`u_spine.u_response.u_arbiter.after_winner_q[5]` into `u_spine.u_response.g_queue[7].u_queue.head[25]`, 75 endpoints); hold -21.7 ps at FF (`req_data[95]` into `u_spine.u_request.spare_q[58]`, 32 endpoints) | `signoff run` on `top_eco_11`, a992fbb |
| top slew | at most 0.32 ns | no pin over, worst 0.2886 ns at the trunk's `slice_branch_1/A`; 2 pins over (0.3533 ns) after the ECO stage of 5b9ded6 | `signoff run` on `top_eco_11`, a992fbb; `--only electrical` on `top_eco_10`, 5b9ded6 |
| top clocks | port registers within 50 ps of the mean, clock slew at most 60 ps at TT | 45.1 ps at SS (`u_spine.u_response.slice_credit[1]`), 51.75 ps | `signoff run` on `top_eco_11`, a992fbb |
| flat timing across both levels | every mode | func at SS: setup -99.3 ps (the slice's paths), hold +3.5 ps; func at FF: hold -15.4 ps (`u_spine.u_ack.slice_data[25]` into `u_slice_7/ack_data_q[25]`), setup +166.5 ps; shift at SS passes (hold +23.5 ps); shift at FF had not finished when this table was written | `make checks` on both sign-off folders of the tenth pass, f36c35c; not run on the eleventh pass's top |
| request latency, farthest slice | at most 12 cycles | 12 | bench `test=latency`, 08edec5 on the RTL of aeeef12 (landing test of a69ffdd) |
| acknowledgment latency | at most 6 cycles | 4 | bench `test=latency`, 08edec5 on the RTL of aeeef12 (landing test of a69ffdd) |
| requests accepted | 1,000 per 1,000 cycles | 1,000 | bench `test=workload`, 08edec5 on the RTL of aeeef12 (landing test of a69ffdd) |
| single-sharer evictions, sustained | `RECALL_ENTRIES` / 16 per cycle, 500 per 1,000 cycles at 8 entries | 496 per 1,000 cycles sustained, a miss (465 with a 128-cycle port-to-port agent delay) | bench `test=workload`, 08edec5 on the RTL of aeeef12 |
| slice utilization | 56% | 56.21% placed, 57.88% after the ECO stage | `slice_place_16`, `slice_eco_11` |
| outlines | 34,154 and 309,358 um2 | 34,153 um2 slice, 309,358 um2 top (goals pass) | `slice_eco_12`, `top_eco_11`, a992fbb |
| coverage | 90% of lines and branches | slice 743/743 lines, 347/348 branches; top 1,159/1,159 lines, 497/499 branches | `signoff run` of both levels, eleventh pass (5b9ded6, a992fbb) |
| mutants caught | 85% of 30, 70% of 20 more | slice 27/30 and 20/20; top 28/30 and 19/20 | `signoff run` of both levels, eleventh pass |
| gate-level simulation | every run on both netlists | slice 24/24; top 24/24 | `signoff run` of both levels, eleventh pass |
| static IR drop | 3% (1.0% slice, 2.0% top) | slice 0.357% (VDD), top 1.991% (VSS), sum 2.347% (`scripts/ir_total.py`); power 45.9 mW a slice and 374.4 mW the top | `signoff run` of both levels and `scripts/ir_total.py`, eleventh pass |
| SLVT share | at most 35% per level | 0% at both levels: slice 0 of 60,606 cells, top 0 of 36,316 (the flow maps to LVT and RVT only) | `scripts/vt_share.tcl`, eleventh pass |
| scan shift on the final netlists | every chain | slice: 8 chains of up to 940 flops pass; top: had not finished when this table was written | `scripts/scan_shift.sh`, f36c35c |

The eleventh pass's sign-off runs read the current testbench, with the tests of the three RTL
repairs and the sustained eviction measurement: both levels record 496 evictions per 1,000
cycles. Each of the three new checks fails on the RTL of de20c46 (`doc/verification.rst`).

## Status

Both levels are laid out on the RTL of 5b9ded6 and have a full sign-off run; neither passes.
`signoff/pending` lists every miss with its figure. The RTL was frozen at 5c35bf8 and has since
changed for the ECC repair write (75c5c5b, a883354, 4de1bb2), the spine's registered request
input and carried core reset (d2e1fab), and the three repairs of the tenth pass:

- The recall buffer sends its invalidations oldest first by allocation order, so that a steady
  stream of misses that reuses the low entries no longer holds the high entries' invalidations
  back (5b8f391, `test=recall`).
- The APB side's copy of the core's ready is not cleared by an APB reset alone, so an access that
  needs the core completes from the first cycle after that reset (747f827, `test=apb_reset`).
- Only a write that updates the request's way takes or disarms the error injection, never a
  write-back of its own pair (aeeef12, `test=ecc`).

Closed in the eleventh pass (`runs/signoff_eleventh.rst`):

- The top's electrical check on the top of 5b9ded6, where two mid station inverters read up to
  0.3533 ns of slew after the ECO stage: the stage sizes the drivers of nets near the slew limit
  before it routes (a992fbb), and no pin is over a limit.
- The top's clocks check passes on the top of 5b9ded6, with no change made for it: port
  registers within 45.1 ps of the mean at SS, clock slew at most 51.75 ps at TT.

Closed in the tenth pass (`runs/signoff_tenth.rst`):

- The three repairs above, each with a bench check that fails on the RTL of de20c46.
- The top's lvs, drc, routing, IR, bench, coverage, mutants and gate-level checks pass, the last
  for the first time on the registered request input and carried core reset.
- The slice's ECO stage finishes: 923 nets rerouted and 9 router violations after twelve passes,
  where the ninth pass's stage was stopped at 41,151.
- The four-state check compiles the RTL again (7df3db8) and passes on the RTL and the top's
  final netlist of f36c35c.

Open, with the figures of the table and of `signoff/pending`:

- The slice's setup (-99.3 ps): the forwarding table's and the lookup's registers are farther
  apart at placement density 0.57 (`runs/slice_congestion_density.rst`), and the ECO stage now
  repairs by Vt swaps only, because sizing moved enough cells that its router could not settle
  (`runs/signoff_tenth.rst`).
- The slice's routing markers and lvs shorts at the foot of pair 1's channels, and its 41 slew
  pins.
- Hold at FF at input ports at both levels (the slice's `ack_data`, the top's `req_data` into
  the request input's spare register), where the port budgets leave no window
  (`bus_plan:port_budgets`).
- The top's setup (-75.8 ps), from the response arbiter's winner register into the response
  queues' heads.
- Flat timing: the slice's setup at func SS and the acknowledgment hold at func FF on the tenth
  pass; shift at FF and the top's scan shift had not finished then, and none of it has run on
  the top of 5b9ded6.
- The top's levels check, which does not pass while the slice is not signed off.
- The sustained eviction rate (496 per 1,000 cycles against 500).

Weaknesses found and not yet acted on:

- The top's ECO stage cannot size the slices' output drivers: 48 top pins driven by a slice read
  256 to 279 ps of slew at SS on the route stage's extraction, under the limit in the eleventh
  pass. `repair_design` at its 10% margin left `_19489_/Y` at 325.8 ps on the route stage's
  extraction, over the limit; the cause inside the tool was not found, and the stage's own sizing
  round now acts on such drivers.
- The gated registers' clocks arrive later on global-route wires than on the tree stage's
  estimate (read on two paths: 52 ps on `u_lookup.raw_clk`), because the clock nets are longer
  than estimated.
- The top's spine tree is about 817 ps at SS before any slice balance, so 5% derate on branches
  that part early costs about 80 ps on response-merge paths.
- ECC write-back: the repair register holds one write, so a second repair before the first is
  written replaces it, and a read that finds errors in two other pairs repairs the lower one.
- A miss in a full set can wait up to two cycles behind a read-shared of another line of its set,
  and allocation waits behind a drop (review finding A2); `test=allocation_wait` fails on it and
  is outside the bench list.
- The SRAM clock offset at FF stays short of its target, because the 84 um wire up the channel
  to each macro's clock pin does not scale with the corner.
- The ECO trim round (`SLICE_ECO_TRIM`) is in the flow but off, since it has run only on a
  ten-cell netlist.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the landing test that CI runs: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice through global placement, `signoff run --early` at both levels and the floorplan check |
| `make signoff` | both levels to GDS and hand-off views side by side, then `signoff run --record` at each level, slice first, and `make -k checks`, so that every check reports (keep `FLOW_CORES` at its default: the thread count is part of each stage's digest, so another count rebuilds every stage) |
| `make handoff` | both levels to their final stages, then the hand-off views copied to `build/handoff/` with a `MANIFEST` of size, SHA-256 and making target (below); `make signoff` writes the same folder |
| `make size` | the plan's table of cells and area by unit (`doc/size_by_unit.inc`) from `SLICE_BUILD` and `TOP_BUILD` |
| `make slice-picture-final`, `make slice-congestion-picture`, `make top-picture-final` | the layout pictures of `runs/pictures.rst`, from this build or any run's database (`SLICE_FINAL_ODB`, `SLICE_ROUTE_ODB`, `TOP_FINAL_ODB`) |
| `make bench` | every testbench run on the RTL |
| `make model` | the Murphi models of the messages and the slice pipeline (needs the Debian package `rumur`; outside CI) |
| `make slice-place`, `make top-place` | the flow of each level through detailed placement |
| `make slice-final`, `make top-final` | each level through clock tree, route, ECO stage, GDS and hand-off views; the top's flow reads the views that the slice's clock tree stage writes (`make slice-cts-views`, the default of `TOP_SLICE`) up to its route stage, so that it runs beside the slice's route, and its ECO stage, like sign-off, reads the slice's final views. Every stage needs the variables that `make` exports (the flow stops without `FLOW_DONT_USE`) |
| `TOP_SLICE=...`, `TOP_SLICE_ECO=...` | the slice views that the top's flow reads up to its route stage (the clock tree stage's from `make slice-cts-views`, the route stage's, or the final ones) and from its ECO stage on; `make` stops if their pins differ |
| `make slice-route-gds`, `make top-route-gds` | each level's route stage as GDS, for a sign-off run with `-D stage=... -D gds=...` (see the comments in `signoff/*.toml`); `ROUTE_PASSES=N` in `FLOW_ENV` cuts the slice's route stage short |
| `make checks` | the project's own checks (four-state reset, SLVT share, flat timing, IR sum, scan shift, bench figures); it stops at the first failing one unless run with `-k` |

The landing test took 1,889 s in CI on 5b9ded6 and passed there. From a fresh clone of 57eae28 it passed all seven steps in about 36 minutes on this machine with no other run beside it (bench 16 items at the top and 15 at the slice, coverage and mutants pass at both levels); a first attempt beside the top's sign-off run stopped when the machine ran out of memory and killed the top bench's compiler. The eleventh pass's sign-off runs give coverage 1,159 of 1,159 lines and 497 of 499 branches and mutants 28 of 30 and 19 of 20 at the top, and 743 of 743 lines, 347 of 348 branches, 27 of 30 and 20 of 20 at the slice. Every survivor is one that `doc/verification.rst` gives as equivalent.

## Hand-off views

`make handoff` builds both levels to their final stages and copies the views to `build/handoff/`,
with `build/handoff/MANIFEST` giving each file's size, SHA-256 and the make target that wrote it.
Each Liberty file is written in a session of its own, one corner per session, from an SDC without
`set_driving_cell`, and the script stops if that SDC sets one. None of them is committed.

| view | path |
|---|---|
| subsystem GDS, slices merged (SRAM macros as empty cells) | `build/handoff/sifaka_dir.gds` |
| slice abstract | `build/handoff/dir_slice.lef` |
| slice Liberty, SS, TT, FF | `build/handoff/dir_slice_SS.lib`, `dir_slice_TT.lib`, `dir_slice_FF.lib` |
| top abstract | `build/handoff/sifaka_dir.lef` |
| top Liberty, SS, TT, FF | `build/handoff/sifaka_dir_SS.lib`, `sifaka_dir_TT.lib`, `sifaka_dir_FF.lib` |
| top netlist | `build/handoff/sifaka_dir.v` |
| top SPEF, SS, TT, FF (one extraction) | `build/handoff/sifaka_dir_SS.spef`, `sifaka_dir_TT.spef`, `sifaka_dir_FF.spef` |
| top SDC by mode | `build/handoff/sifaka_dir.func.sdc`, `sifaka_dir.shift.sdc` |
| bus plan and slice port budgets | `doc/bus_plan.rst` |

Pins, power, clocks, resets and scan are described in `doc/integration.rst`. The script was run on
copies of the seventh pass's views (15 views) and seen to fail on a missing Liberty, an empty SPEF
and an SDC with a driving cell; `make handoff` has not yet run end to end on a full build.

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
