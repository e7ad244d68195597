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

The placed slice of run `slice_place_4` (macros in orange in facing pairs along the north edge,
standard cells in blue below, pins on the east edge). The placed top is in `runs/sifaka_dir_place.png`.

## Targets and measured results

Figures are from the runs named, at the commit given; `runs/runs.csv` lists every run. Timing is
at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup and 10 ps hold uncertainty. The SRAM has a typical
view only, derated by 10%, so every timing figure is an estimate. No level has been routed or
signed off yet.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, slice | 1.0 ns at SS | WNS -5.5 ps (TNS -8.3 ps) after placement, ideal clock; +0.4 ps before the review fixes | `slice_place_6`, 85c0110; `slice_place_5`, 2e3fdf7 |
| core clock, slice after the clock tree | 1.0 ns at SS | WNS -102.7 ps (clock-gate enables), hold +14.7 ps at FF | `slice_backend` CTS, placement of the RTL that became 2e3fdf7 |
| core clock, top | 1.0 ns at SS | WNS -8.8 ps in the `clk` group; -254 ps on the raw `rst_n` path to `ack_ready` | `top_place_2`, d6c7bcc |
| request latency, farthest slice | at most 12 cycles | 12 | bench `test=latency`, 85c0110 |
| acknowledgment latency | at most 6 cycles | 4 | bench `test=latency`, 85c0110 |
| requests accepted | 1,000 per 1,000 cycles | 1,000 | bench `test=workload`, 85c0110 |
| one slice, one query per cycle | 1,000 per 1,000 cycles | 1,000 | bench `test=single_slice`, 85c0110 |
| single-sharer evictions | 1,000 x `RECALL_ENTRIES` / 16 = 500 | 507 (467 at a 128-cycle port-to-port agent delay) | bench `test=workload`, 85c0110 |
| slice utilization | 56% | 55.66% | `slice_place_6`, 85c0110 |
| plain channels between slices | at most 10 um | 8.016 um | `top_place_2`, d6c7bcc |
| SLVT share | at most 35% per level | 0% (the flow maps to LVT and RVT only) | `slice_place_5`, `top_place_2` |
| slice cells | plan 27,000 (size check 81,000) | 52,566 synthesized, 55,080 placed | `slice_place_6`, 85c0110 |
| spine cells | plan 16,000 (size check 48,000) | 20,637 synthesized, 34,995 placed with taps, scan and repair | `top_synth_3`, `top_place_2` |
| outline | fixed at RTL freeze (not frozen yet) | slice 173.8 x 197.4 um; top 383.7 x 799.9 um (with the 194.0 um slice of `slice_place_4`) | `slice_place_6`, `top_place_2` |
| static IR drop | 3% (1.0% slice, 2.0% top) | not measured | none |
| flat timing across both levels | every mode | not run | none |
| mutants caught | 85% of 30, 70% of 20 more | top passes both bars; slice 23/30 (26 needed) and passes the control bar | `make test` in a clean clone of e5d2f63 |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | lock, design and bench pass at both levels; slice mutants fail; the other checks have not run | `signoff run --only lock,design,bench`, 85c0110 |

## Status

This is the trial netlist: the full RTL at full size, its testbench and models, constraints
by mode, and both levels placed on their designed floorplans. The design is not signed off.

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table, Murphi models (`make model`,
  every fix shown necessary by a counterexample), reference model and testbench.
- All twelve testbench runs pass at both levels (`signoff run --only lock,design,bench`).
- The placed slice is within 6 ps of 1.0 ns at SS before the clock tree; the floorplan check and
  the early sign-off checks pass.

Open, each with its figure in the table above or in `signoff/pending`:

- Slice mutants: 23 of 30 caught over all modules, 26 needed (`signoff/pending`).
- ECC write-back: a request writes back only the pair that it updates, so a corrected or
  uncorrectable entry in another pair of the set is written back, or dropped, only by a later request
  that writes that pair. The specification asks for the write-back at once; the testbench reads the
  flipped line itself and does not show the difference.
- A miss in a full set still waits up to two cycles behind a read-shared of another line of its set
  (review finding A2), which departs from "allocation stalls only behind a full recall buffer".
- The raw `rst_n` path to `ack_ready` and `inv_valid` across the 800 um outline misses by 254 ps at
  the placement's wire estimate; it meets only on M7 (`runs/top_place_second.rst`).
- After the clock tree the slice misses by 103 ps on clock-gate enables, and the lower part of each
  macro channel is at 82% of its tracks in global route (`runs/slice_route_first.rst`).
- Not yet run: detailed routing, GDS, DRC and LVS, the top's clock tree and route, flat timing, IR
  drop, power, gate-level simulation, equivalence, coverage, and RTL freeze.

The CI test (`make test`, called by `.ci/run`) runs the functional groups of both levels with
mutants, the slice flow through global placement with its checks, both early sign-off runs and the
floorplan check. In a clean clone of e5d2f63 it took 36 minutes on 15 cores and ended
`7 passed, 0 failed`, with the slice's mutant score open on the pending list.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the landing test that CI runs: `signoff run --only lock,design,bench,mutants` at both levels, the slice through global placement, `signoff run --early` at both levels and the floorplan check |
| `make bench` | every testbench run on the RTL |
| `make model` | the Murphi models of the messages and the slice pipeline (needs the Debian package `rumur`; outside CI) |
| `make slice-place`, `make top-place` | the flow of each level through detailed placement |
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
