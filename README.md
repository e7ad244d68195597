# Sifaka-DIR

Sifaka-DIR is the sparse-directory eviction and back-invalidation subsystem of
a NUMA node controller's home agent. It tracks which of 64 caching agents hold
each line, answers every directory request with the line's prior state and
sharers, and evicts entries from full sets by sending back-invalidations and
collecting the agents' acknowledgments. It is built in ASAP7 at 1.0 GHz as
eight hardened directory slices (`dir_slice`, 4,096 entries in eight
`fakeram_256x128` macros each) in two mirrored columns around a spine of
top-level logic (`sifaka_dir`).

![Slice after its ECO stage: eight SRAM macros in facing pairs along the north edge, the signal wires of their channels and feet, logic below, pins on the east edge](runs/slice_eco_8_final.png)

The slice of the eighth pass after its ECO stage (run `slice_eco_8`, a883354; M3 to M5 signal
wires in the channels and at the macros' feet, every fourth M5 strap). The top of the same pass
with the slice outlines and the spine's M6 and M7 buses is in `runs/top_eco_8_final.png`, the
spine at its mid station in `runs/top_eco_8_spine.png`, the foot of pair 1's channel in
`runs/slice_eco_8_channel.png`, and the slice's gcell load after global route (run
`slice_grt_11`) in `runs/slice_eco_8_congestion.png`.


The placed slice of run `slice_place_8` on the RTL of commit 673a7a0 (`runs/dir_slice_place.png`), with the same outline (macros in orange, four
facing pairs with 14 um channels along the north edge, standard cells in blue below, M5 straps in
green, pins on the east edge); the final slice moves each macro by at most 24 nm for its pin edge,
which this scale does not show. The slice after its ECO stage (run `slice_eco_6`, commit fc3efc4;
cells and fillers in blue, no wires drawn) is in `runs/dir_slice_route.png`, and the wires of an
earlier GDS at the foot of pair 1's channel, where most of its last router violations lie (x 52 to
84 um, y 84 to 106 um, run `slice_eco_4`), in `runs/dir_slice_channel_foot.png`, drawn by
`flow/zoom.py`. The placed top of run `top_place_5` (418.042 x 740.016 um, the M8 pairs and M9
straps in green over the slices and the spine) is in `runs/sifaka_dir_place.png`, and the top
after its ECO stage (run `top_eco_6`, commit fc3efc4) in `runs/sifaka_dir_route.png`.

The ninth pass's slice after its route stage (run `slice_drt_11`, 9d2c630, placement density 0.57) is in `runs/slice_drt_11_final.png` and its channel foot in `runs/slice_drt_11_channel.png`; the gcell load after global route at densities 0.60 and 0.57 is in `runs/slice_density060_congestion.png` and `runs/slice_density057_congestion.png`.

Pictures that show the design rather than the grid (`runs/pictures.rst`): the slice of run
`slice_full2` after its ECO stage with the channel wires (`runs/slice_full2_final.png`) and the
foot of pair 1's channel with its M2 to M5 wires over the cells (`runs/slice_full2_channel.png`),
its gcell load after global route (`runs/slice_full2_congestion.png`, no gcell over 100%), and the
top of run `top_eco_exp2` with the slice outlines, the spine's cells and its M6 and M7 buses
(`runs/top_exp2_final.png`, grid thinned) and the spine at its mid station
(`runs/top_exp2_spine.png`). Both runs are experiments of the flow after the seventh pass, at
3ea2841 and f9cd958, not sign-off runs.

## Targets and measured results

### Ninth pass

Started from an empty build folder at 662bf7e at the flow's thread counts and carried on as the
changes below were committed (`runs/signoff_ninth.rst`); it is not a clean `make signoff`, and
neither level was signed off in it. The slice was built twice: at the old placement density of
0.60 global route overflowed 793 times and the router stalled, and at 0.57 (9d2c630) it
overflowed 51 times (`runs/slice_congestion_density.rst`). The top ran on the registered request
input and carried core reset (d2e1fab, flow of `runs/top_spine_place`) through detailed route.

| target | required | measured | run, commit |
|---|---|---|---|
| slice global route overflow | none | 793 at density 0.60; 51 at 0.57 | `slice_grt_12`, 662bf7e; `slice_grt_13`, 9d2c630 |
| core clock, slice, detailed route | 1.0 ns at SS | -134.1 ps (TNS -190.1 ns), forwarding, address compare and write data paths; 76 router violations | `slice_drt_11`, 9d2c630 |
| slice sign-off on the route stage (slack, clocks, electrical, sdc only) | SIGNOFF PASS | setup -134.15 ps (3,141 endpoints, 188.2 ns); hold -26.9 ps at FF on scan links into the table (304 endpoints); 24 data slew pins at SS (0.3571 ns); 3 clock pins at 139.76 ps at TT; sdc passes | `slice_drt_11`, 9d2c630 |
| slice ECO stage | 1.0 ns at SS, no router violation | not finished: sizing reached -31.0 ps on its own estimate, its reroute of 4,640 nets stood at 41,151 violations after three of twelve passes and was stopped | `slice_eco_9`, 9d2c630 |
| core clock, top, detailed route | 1.0 ns at SS | -79.7 ps (TNS -10.06 ns) inside the response merge; the request input and raw reset paths of the eighth pass are not among its worst paths; hold -24.6 ps at FF (`ack_valid`); 0 router violations | `top_drt_11`, 75f55c6 |
| request latency, acknowledgment latency, requests, evictions | 12, 6, 1,000, 500 | 12, 4, 1,000, 507 on the merged spine (bench, 12 runs) | 5c679ac |
| top coverage and mutants | the tool's bars | lines 1,147 of 1,147, branches 493 of 495 (f7d6759); mutants 28 of 30 and 19 of 20 | cff994e |

### Eighth pass

`make -k signoff` from a fresh clone of a883354 into an empty build folder
(`runs/signoff_eighth.rst`); the slice's ECO stage ran twice, because the out-of-memory killer
stopped it once, with every earlier stage kept unchanged. Its RTL is that of a883354, not the
head's (4de1bb2 has the repair write as an input of the table's entry select and no layout yet).
Neither level is signed off.

| target | required | measured | run, commit |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | FAIL: 24 passed; lvs fails only on its stale pending row (every lvs item passes, the row is removed); routing and slack open | `slice_eco_8`, a883354 |
| core clock, slice, ECO stage | 1.0 ns at SS | sign-off setup -96.8 ps (1,478 endpoints, 27.54 ns), S6 valid through the S5 stall; hold -24.2 ps at FF at the `ack_data` inputs | `slice_eco_8`, a883354 |
| slice routing | no violation | sign-off 1 M2 spacing marker at a macro; the flow's router report lists 1,954 after a restart on a pin without access point (not traced) | `slice_eco_8`, a883354 |
| slice utilization | 56% | 56.93% placed, 58.75% after the ECO stage (a883354); 55.77% after global placement at 4de1bb2 (run `repair2`) | `slice_place_13`, `slice_eco_8`; `repair2` |
| top sign-off | SIGNOFF PASS | FAIL with 21 passed: electrical fails (2 slew pins); clocks and drc fail only on their stale pending rows (both removed: port registers within 50 ps, no marker in the 630 sampled windows); levels fails with the slice; slack open; gatesim and mutants ended in an error, "make had not finished after 60 minutes" on their bench compiles, while a memory guard of the machine held compiles back beside the flow, so neither is a result; lvs, bench, coverage, power, routing and ir pass | `top_eco_8`, a883354 |
| core clock, top, ECO stage | 1.0 ns at SS | sign-off setup -41.2 ps (`req_data[48]` to `u_spine.u_request.ready_q`), output setup -25.2 ps (raw `rst_n` to `ack_ready`), hold -25.0 ps at FF (`ack_data[28]` into `u_spine.u_ack.slice_data[28]`, 39 endpoints) | `top_eco_8`, a883354 |
| port register skew | within 50 ps | clocks passes (its pending row is removed); -22.6 to +9.4 ps of the mean at SS, -11.7 to +21.0 ps at FF | `top_eco_8`, a883354 |
| top routing | no router violation | 0 after the route stage and 0 after the ECO stage (460 in the seventh pass) | `top_drt_10`, `top_eco_8`, a883354 |
| top slew | at most 0.32 ns | 2 pins over, worst 0.3237 ns at SS | `top_eco_8`, a883354 |
| request latency, acknowledgment latency, requests, evictions | 12, 6, 1,000, 500 | 12, 4, 1,000, 507 (bench in both sign-off runs) | a883354 |
| outlines | 34,154 and 309,358 um2 | 34,153 um2 (goals pass) | `slice_eco_8` |

### Seventh pass

Figures are from the runs named, at the commit given; `runs/runs.csv` lists every run. Timing is
at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup and 10 ps hold uncertainty, on the flow's own
estimates or extraction unless a `signoff` run is named. The SRAM has a typical view only,
derated by 10%, so every SRAM path is an estimate. No level has been signed off. The runs below
are on the frozen RTL and outline (see RTL freeze); those of earlier RTL are in `runs/`. The
seventh pass rebuilt both levels from an empty build folder at 9fff7d0, whose RTL and flow are
those of fc3efc4, and every stage report and sign-off figure came out as in the sixth pass
(`slice_eco_6`, `top_eco_6` and the stages before them, `runs/signoff_seventh.rst`).

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, slice, placed | 1.0 ns at SS | WNS -9.2 ps (TNS -43.6 ps), ideal clock | `slice_place_12`, 9fff7d0 |
| core clock, slice, clock tree | 1.0 ns at SS | WNS -44.8 ps (TNS -7.9 ns); hold -6.6 ps at SS, -20.3 ps at FF | `slice_cts_8`, 9fff7d0 |
| core clock, slice, global route | 1.0 ns at SS | WNS -81.4 ps (TNS -26.2 ns) after setup repair; hold -16.5 ps at FF | `slice_grt_10`, 9fff7d0 |
| core clock, slice, detailed route (30 passes) | 1.0 ns at SS | WNS -97.1 ps (TNS -41.6 ns), address compare registers to the S5 way registers; hold +13.0 ps at SS, -9.9 ps at FF | `slice_drt_8`, 9fff7d0 |
| core clock, slice, ECO stage | 1.0 ns at SS | WNS -102.4 ps (TNS -14.4 ns), `u_lookup.compare_line[5]` to `u_lookup.stage5_way_q[301]`, whose gated clock arrives 57 ps before the launch's, 52 ps of it derate on clock branches that share only the `clk` port; hold +13.3 ps at SS, -9.6 ps at FF, at the `ack_data` inputs, where the input delays leave no window (`runs/signoff_sixth.rst`) | `slice_eco_7`, 9fff7d0 |
| core clock, top, placed | 1.0 ns at SS | WNS -213.9 ps (TNS -0.43 ns), on the raw `rst_n` paths at the placement estimate | `top_place_10`, 9fff7d0, on the slice's clock tree views of `slice_cts_8` |
| core clock, top, clock tree | 1.0 ns at SS | WNS -171.7 ps (raw reset at the estimate), TNS -1.75 ns; hold -107.0 ps at SS, -103.6 ps at FF at the `req_data` port registers, which 97 hold buffers left behind their setup misses at the estimate | `top_cts_9`, 9fff7d0 |
| core clock, top, global route | 1.0 ns at SS | WNS -41.9 ps (`req_data[42]` to `u_spine.u_request.ready_q`); hold +20.9 ps at SS, +0.5 ps at FF; overflow 0 | `top_grt_9`, 9fff7d0 |
| core clock, top, detailed route | 1.0 ns at SS | WNS -76.5 ps (the invalidation queue's `nonempty` register to `inv_data`), TNS -12.09 ns; hold -36.7 ps at SS, -77.7 ps at FF; 0 router violations | `top_drt_9`, 9fff7d0 |
| core clock, top, ECO stage | 1.0 ns at SS | WNS -46.1 ps, TNS -1.04 ns; hold -44.4 ps at SS, -82.3 ps at FF, on the flow's extraction with the slice's final views; 460 router violations in the spine's two ends | `top_eco_7`, 9fff7d0 |
| request latency, farthest slice | at most 12 cycles | 12 | bench `test=latency` in `signoff run` of the top on `top_eco_7`, 9fff7d0 (the same at 961b638) |
| acknowledgment latency | at most 6 cycles | 4 | bench `test=latency` in `signoff run` of the top on `top_eco_7`, 9fff7d0 (the same at 961b638) |
| requests accepted | 1,000 per 1,000 cycles | 1,000 | bench `test=workload` in `signoff run` of the top on `top_eco_7`, 9fff7d0 (the same at 961b638) |
| one slice, one query per cycle | 1,000 per 1,000 cycles | 1,000 | bench `test=single_slice`, 6817216 |
| single-sharer evictions | 1,000 x `RECALL_ENTRIES` / 16 = 500 | 507 in `signoff run` of the top on `top_eco_7`, 9fff7d0 (467 at a 128-cycle port-to-port agent delay, 961b638) | bench `test=workload`, 9fff7d0 and 961b638 |
| slice utilization | 56% | 55.92% placed, 58.34% after the tree and repair, 58.38% after global route, 58.43% after the ECO stage | `slice_place_12`, `slice_cts_8`, `slice_grt_10`, `slice_eco_7` |
| slice macro channels | plan 14 um (10 um needed 82% of the tracks) | 13.990 um, each macro moved by up to 24 nm so that the first M3 track outside its pin edge lies 29 nm away; global route overflow 1,986 | `slice_grt_7`, e2eba4e (`runs/slice_macro_phase.rst`) |
| slice routing | no router violation | 48 after the ECO stage (12 passes), 35 after the route stage (30 passes); 745 after five passes on the plan's grid | `slice_eco_7`, `slice_drt_8`, `slice_drt_4` |
| top routing | no router violation | 460 after the ECO stage (0 after the route stage), which sign-off's routing, lvs and sampled drc windows do not show except for the slices' own M4 markers; 0 after both stages in the fifth pass | `top_eco_7`, `top_drt_9`, 9fff7d0; `top_eco_5`, ecb9bef |
| plain channels between slices | at most 10 um | 8.016 um | `top_place_5`, fd817fc |
| SLVT share | at most 35% per level | 0% at both levels (the flow maps to LVT and RVT only): slice 0 of 64,491 cells, top 0 of 36,551 | `scripts/vt_share.tcl` on `slice_eco_7` and `top_eco_7`, 9fff7d0 (`runs/signoff_seventh.rst`) |
| scan shift on the final netlist | every chain | slice: 8 chains of up to 925 flops pass on `slice_eco_7`; top: 74 chains of up to 925 flops pass on `top_eco_7` (and on `top_eco_6` and `top_eco_5`) | `scripts/scan_shift.sh`, 9fff7d0 (`runs/signoff_seventh.rst`) |
| slice cells | plan 27,000 (size check 81,000) | 52,947 synthesized, 56,405 placed, 64,323 after the tree and repair, 64,491 after the ECO stage | `slice_synth_8`, `slice_place_12`, `slice_cts_8`, `slice_eco_7` |
| spine cells | plan 16,000 (size check 48,000) | 20,511 synthesized, 35,902 placed with taps, scan, port repeaters and repair, 36,551 after the ECO stage | `top_place_10`, `top_eco_7` |
| outline | fixed at RTL freeze | slice 190.810 x 178.992 um; top 418.042 x 740.016 um | `slice_place_8`, `top_place_5` |
| static IR drop | 3% (1.0% slice, 2.0% top) | slice 0.306%, top 1.950% (with each slice's power counted, a bump feeding every M9 strap of its net under its pad), sum 2.256% (`scripts/ir_total.py`); power 44.98 mW a slice, 365.6 mW the top | `signoff run` of the slice on `slice_eco_7` and of the top on `top_eco_7`, 9fff7d0 |
| flat timing across both levels | every mode | func SS setup -112.7 ps (the slice's compare-to-S5 paths), hold +1.4 ps; func FF setup +84.1 ps, hold -32.6 ps (`req_data[76]` into the request port registers, and spine-to-slice `ack_data`); shift SS hold +30.6 ps; shift FF hold -8.4 ps | flat timing of `make checks` scripts on both sign-off folders of `slice_eco_7` and `top_eco_7`, 9fff7d0 (`runs/signoff_seventh.rst`) |
| coverage | 90% of lines and branches at each level | slice 712/712 lines, 338/339 branches; top 1,093/1,093 lines, 483/485 branches | `signoff run` of both levels on `slice_eco_7` and `top_eco_7`, 9fff7d0 |
| mutants caught | 85% of 30, 70% of 20 more | slice 26/30 and 20/20; top 28/30 and 19/20 | `signoff run` of both levels on `slice_eco_7` and `top_eco_7`, 9fff7d0 |
| gate-level simulation | every run on both netlists | 24/24 at each level, on the synthesized and the final netlists | `signoff run` of both levels, 9fff7d0 |
| equivalence | netlist against RTL and synthesis | equiv and rtl pass at both levels on the final netlists | `signoff run` of both levels, 9fff7d0 |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | Not signed off. Slice: SIGNOFF OPEN with 24 checks passed and none failed; routing (44 M4 shorts), lvs (1 short) and slack (setup -102.4 ps, hold -14.2 ps at FF) open. Top: SIGNOFF OPEN with 25 checks passed and none failed; drc (14 M4 markers inside the slices at their macros' feet), clocks (port register skew 67.6 ps at FF against 50 ps), slack (setup -51.3 ps, hold -80.3 ps at FF) and levels open. The same verdicts and figures as the sixth pass's runs on `slice_eco_6` and `top_eco_6` | `signoff run` of the slice on `slice_eco_7` and of the top on `top_eco_7`, 9fff7d0 (`runs/signoff_seventh.rst`) |

## RTL freeze

The RTL is frozen at commit 5c35bf8: every file under `rtl/` is as it stands there. The freeze
first stood at 673a7a0. The fifth sign-off pass missed setup in the slice by 163 ps on the
forwarding table's data registers, and 5c35bf8 is the one change that it called for: each
table entry copies its data from the newest-update register one edge after the update, and reads
take that register meanwhile (`doc/slice.rst`, `runs/signoff_sixth.rst`). Every output of the
table is unchanged, which a bounded equivalence check of the old and new table shows for six free
cycles (`runs/forward_table_equiv/`). On 5c35bf8 every bench run passes at both levels, coverage
and the slice's mutants pass (26 of 30 and 20 of 20), and the four-state check passes on the RTL
and on both final netlists; the top's figures are in the table above.

The 56% utilization of the slice's floorplan at 673a7a0 fixed the outlines, which never grow. The
new netlist needs less area, and the slice's floorplan keeps the frozen height:

| level | width | height | area | from |
|---|---|---|---|---|
| `dir_slice` | 190.810 um | 178.992 um | 34,153.7 um2 | 7,763.7 um2 of standard cells at 56%, eight macros in a row of 189.8 um (run `slice_place_8`) |
| `sifaka_dir` | 418.042 um | 740.016 um | 309,357.8 um2 | two columns of four slices, a 36.4 um spine, 8.016 um channels (run `top_place_5`) |

The outlines are now goals of the locked limits (`die_area_um2`: 34,154 and 309,358 um2), which
the seventh pass meets.

After the seventh pass the freeze was broken once (75c5c5b), for a failing test: `test=ecc` showed that an
error found in another pair of a set was not written back ("ECC_CORRECTED after a second flip of
way 0, whose first one a read-shared of pair 1 corrected", seed 1). The slice now writes a
corrected or dropped entry of such a pair back through a repair register of the forwarding table,
in a cycle in which its bank is neither read nor popping, with no stall and no latency change
(`doc/slice.rst`, `doc/design_review.rst`, finding E1). On that RTL the slice's function groups
pass (bench, coverage 100% lines and 99.7% branches, mutants 26 of 30 and 20 of 20), and so do the
top's (`signoff run signoff/sifaka_dir.toml --only lock,design,bench,coverage,mutants`: 5 passed).
Neither level has been synthesized or laid out on it, so gate-level simulation, equivalence and
every layout figure below still belong to 5c35bf8.

That RTL did not fit the frozen outline at 56%: the slice's floorplan stage stopped with "8053.3 um2
of cells need a die 181.728 um high, over the frozen 178.992 um". The repair register then loaded
from S6 and held its entries as data (a883354), with the floorplan allowed to stay within 56 +/- 1%
at the frozen outline (56.42% placed), but its 2:1 select in front of the macro registers put the
clean run's global route at -91.7 ps on the write data. At 4de1bb2 the repair is one more input of
the table's entry select, which restores the write path's depth and the area (7,717.9 um2 as the
floorplan estimates it, 178.608 um needed at 56%), so the floorplan's strict rule is back
(`runs/slice_repair_area.rst`). Of the repair's two surviving mutants, the cancel term is now caught
by `test=ecc`, which holds a repair behind traffic to its bank, and the head index bit of the
entry select acts only on entry 8, which the table never fills (a written argument from the
four-write queue bound, not a proof; `doc/verification.rst`). On 39f2010 the slice's function
groups pass with 26 of 30 and 20 of 20.

## Status

The full RTL at full size, its testbench and models, constraints by mode, and both levels taken
through detailed routing, their ECO stages, GDS, hand-off views and a full `signoff run` on their
final databases. The RTL is frozen at 5c35bf8 (see RTL freeze), broken since for the repair
write (75c5c5b, a883354, 4de1bb2) and since for the spine's registered request input and carried
core reset (d2e1fab, after a fresh review). The ninth pass (`runs/signoff_ninth.rst`) built the
slice of 4de1bb2 and the top of the new spine, without a sign-off run at the top. The eighth pass (`runs/signoff_eighth.rst`) rebuilt both levels
from a fresh clone of a883354; its figures are in the second table above. The pass before it
(`runs/signoff_seventh.rst`) rebuilt both levels with `make signoff` from a fresh clone at
9fff7d0 into an empty build folder, and reproduced every figure of the sixth pass
(`runs/signoff_sixth.rst`); the design is not signed off.

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table, Murphi models (`make model`,
  every fix shown necessary by a counterexample), reference model and testbench.
- All twelve testbench runs pass at both levels, coverage passes at both levels, and the mutants
  pass both bars at both levels. Two checks (the response merge's round robin and back-to-back
  read-shared misses in a full set) catch the top's former survivors all 19 and control 96; the
  others are equivalent (`doc/verification.rst`, section Mutants).
- The forwarding table's fan-out: the S7 update ends at the newest-update register, and the
  slice's worst setup path at sign-off went from -163.0 ps to -102.4 ps (TNS from 44.15 to
  14.26 ns).
- The clock slew at both levels and the top's electrical check: the `test_mode` mouth repeater is
  a BUFx12f, and no pin of the top is over the slew limit.
- The top's grid fills: each split sub-stack has its own M6 fill (`runs/signoff_fifth.rst`).
- The four-state check passes on both final netlists, now that flops in its simulation have an
  output delay (`runs/checks_xcheck.rst`); scan shift passes on both final netlists, the IR sum
  is 2.256% of 3%, and the bench figures pass.
- The slice's drc and electrical checks pass; the top's lvs, routing, grid, macros, ir and
  functional groups pass.
- `make signoff` runs both levels' flows side by side to sign-off and the own checks, and from a
  fresh clone into an empty build folder it gives every stage report and sign-off figure of the
  warm-folder pass (`runs/signoff_seventh.rst`).

Flow changes after the seventh pass, first judged on its placement (each run's record names its
figures) and signed off for the first time in the eighth pass:

- Top clock tree: gate drivers leave long repeated wires, groups and the slices' trunk balance to
  the mean of SS and FF, and the ECO stage delays early port registers. Port registers lie within
  -24.5..+13.0 ps at SS and -15.1..+21.7 ps at FF of the mean (was up to +67.6 ps at FF), FF hold
  -23.1 ps (was -82.3), 277 router violations at the spine's ends (was 460); the slices still sit
  26 to 43 ps late at FF (`runs/top_clock_ports/`, run `top_eco_exp2`, flow of 3ea2841).
- Slice clock tree: the gates' leaves hang on the register tree, so gated and free registers share
  the trunk (15.5 to 32.6 ps of CRPR on the worst paths, none before); tree stage hold margin 8 ps
  (59,782 cells after the tree instead of 64,323, `runs/slice_hold_buffers/`); global route with
  resistance-aware layers and the layer reserves of `runs/slice_route_fix/` (no overflow). On
  `slice_full2` the route stage ends at -57.6 ps with 1 router violation (was -97.1 ps and 35) and
  the ECO stage with none, but the ECO stage's hold repair for the new negative input minima took
  the request inputs to -132.6 ps (`runs/slice_cts_gates/`, runs `slice_full1` and `slice_full2`, flow of
  f9cd958 and 70fcd6a; picture `runs/slice_full2_eco.png`, macros and grid only).
- Slice port budgets: each group's minimum comes from the spine's shortest part at FF and its
  maximum from its longest at SS, both in the slice's frame (`doc/bus_plan.rst`, section Slice
  port budget, `runs/slice_port_budgets/`, budgets of ec9e992 from `top_eco_exp2`). The minima are below zero for most inputs while the
  slices arrive late at FF, and `slice_full2` shows that the request inputs cannot hold both sides.
- The proposed A2 hold rule had a fresh review with four serious findings and is not built
  (`doc/design_review.rst`, section Review of the proposed hold rule).

Closed by the eighth pass (`runs/signoff_eighth.rst`, a883354):

- The slice's lvs: every item passes on `slice_eco_8`, and sign-off's routing reads one marker
  where it read 44 M4 shorts (`slice_eco_7`).
- The top's clocks: port registers within -22.6..+9.4 ps at SS and -11.7..+21.0 ps at FF of the
  mean; its drc: no marker in 630 sampled windows; its ECO stage: 0 router violations.

Changed in the ninth pass:

- The spine's request input is registered at the south end, with the slice hash and the credit
  test behind the head register, and one core reset synchronizer at the south end is carried up
  the spine, so no port output comes from `rst_n` through logic. Its fresh review found S1 to S7
  (`doc/design_review.rst`), each with its test; S4 (the near request valid 605.7 ps into the
  600 ps slice budget at placement, 614.5 ps with the tree built, flat slack +34.9 ps) stays open.
  The bench, coverage and mutants pass on it at the top; gate-level simulation did not run. At
  detailed route the request and raw reset paths are not among the top's worst (`top_drt_11`).
- The slice's global placement spreads to a density of 0.57, which takes global route from 793
  overflows to 51 and lets the router converge, at a cost in setup
  (`runs/slice_congestion_density.rst`).

Open, each with its figure in the tables above or in `signoff/pending` (eighth pass, a883354,
unless named otherwise):

- The landing test failed on coverage at both levels, where the bench's coverage build no longer
  assembled; the bench's split process mends it for coverage and the bench, and the full landing
  test has not run on it (section Using the repository).
- Ninth pass: the slice's setup after detailed route on the spread placement (-134.1 ps, TNS
  -190.1 ns, `slice_drt_11`) and its ECO stage, which did not finish (first table above); the top's
  response merge at -79.7 ps after detailed route, where 5% derate on a spine tree of about 817 ps
  at SS meets only 27.5 ps of common path (`top_drt_11`); the top's ECO stage, sign-off and the
  hand-off views of the new spine.

- Slice timing: setup -96.8 ps at SS from S6's valid through the S5 stall into a register behind
  the way gate (1,478 endpoints, 27.54 ns); hold -24.2 ps at FF at the `ack_data` inputs.
- Slice routing: 1 M2 spacing marker at the macro of bank 1, pair 2; the flow's own router
  report lists 1,954 after a restart on a pin without access point, not traced.
- Top timing (eighth pass, old spine): setup -41.2 ps from `req_data[48]` into
  `u_spine.u_request.ready_q` and -25.2 ps on the raw `rst_n` to `ack_ready`, whose paths the new
  spine removes (not yet signed off); hold -25.0 ps at FF at the `ack_data` ports.
- Top slew: 2 pins over 0.32 ns (worst 0.3237 ns at SS).
- The top's gatesim and mutants gave no result in the eighth pass: their bench compiles ran past
  the tool's 60 minutes while a memory guard held compiles back beside the flow. On the new spine
  the mutants pass (cff994e) and gate-level simulation has not run.
- The top's levels check fails while the slice's run fails.
- Flat timing: func at SS misses setup by 96.8 ps, func at FF hold by 21.9 ps and shift at FF
  hold by 14.6 ps; shift at SS passes.
- The repair write of 4de1bb2 has a layout only in the ninth pass, which is not signed off; the
  ECO trim round (`runs/slice_input_window/`) is in the flow but off (`SLICE_ECO_TRIM`), since it
  has not run on a routed slice.

Weaknesses found and not yet acted on:

- The top's late port registers all hang behind `u_spine.u_request.u_port_gate`, whose leaf the
  tree builder fed from the north branch down 465 um of coupled M7. A scratch tree stage that moves
  such leaves to the nearest branch and balances on SS and FF together brought them to +21.9 ps at
  FF after detailed route, but left one port register 55.1 ps early at SS (`runs/top_cts_exp1/`);
  the flow does not have the change.
- The slice's worst path loses 52 ps to derate because the tree builder puts the clock gates on a
  tree of their own that meets the register tree only at the `clk` port; a single tree with the
  gates among the registers spread the registers over 120 ps (`runs/signoff_seventh.rst`).
- The slice's ECO stage raised the router's count from 35 to 48 while rerouting 768 nets, and the
  top's worst slew pin stands at 0.3187 ns against 0.32 ns.

- ECC write-back: the repair register holds one write, so a second repair before the first is
  written replaces it, and a read that finds errors in two other pairs repairs the lower one; the
  next read corrects the entry again. The bench cannot stack two flips in one codeword, so it shows
  the missing write-back as a second count of one flip.
- A miss in a full set still waits up to two cycles behind a read-shared of another line of its set,
  and allocation waits behind a drop (review finding A2), which departs from "allocation stalls
  only behind a full recall buffer". `test=allocation_wait` fails on it and is outside the list of
  twelve runs.
- The slices' trunk balance of the top's ECO stage is measured on estimated wires for its new
  buffers, and the final extraction reads the slices 20 ps later than the stage did.
- The SRAM clock offset at FF stays short of its target (asked -32.6 ps, reached -15.0 ps), because
  the 84 um wire up the channel to each macro's clock pin does not scale with the corner and the
  channels have no rows for a buffer beside the pin.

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

The landing test (`make test`) took 2,061 s, about 34 minutes, from a fresh clone of 50f7dbd on
this machine; its three groups run side by side. It failed there: the coverage item at both levels
stops while the coverage build of the bench is assembled (`Error: symbol
_ZZ51Vbench___024root___eval_initial__TOP__Vtiming__3__1P16Vbench___024rootENKUlvE_clEv is already
defined`), since the streams that `short_resets` gained for mutant all 25 (48875a5 to cff994e) put
one more set of timing lambdas into the bench's initial process. The plain bench build, the
bench runs, the mutants at both levels, the floorplan check and both early checks pass. Keeping the
task out of line (`no_inline_task`) is refused by Verilator, because the task reads the module's
variables. Commit 17968cd runs `short_resets` in a process of its own: on it, coverage passes (4 of 4 items)
and the bench passes its runs (`signoff run --only design,bench,coverage` at the top); the mutants
and the whole landing test were not run again on it.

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
