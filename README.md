# Sifaka-DIR

Sifaka-DIR is the sparse-directory eviction and back-invalidation subsystem of
a NUMA node controller's home agent. It tracks which of 64 caching agents hold
each line, answers every directory request with the line's prior state and
sharers, and evicts entries from full sets by sending back-invalidations and
collecting the agents' acknowledgments. It is built in ASAP7 at 1.0 GHz as
eight hardened directory slices (`dir_slice`, 4,096 entries in eight
`fakeram_256x128` macros each) in two mirrored columns around a spine of
top-level logic (`sifaka_dir`).

FIGURE_PLACEHOLDER

## Targets and measured results

TABLE_PLACEHOLDER

## Status

STATUS_PLACEHOLDER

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
