Tenth pass
==========

The tenth pass is ``make -k signoff`` from a fresh clone of aeeef12 into an empty build folder,
at the flow's thread counts (slice 8, top 6). It carries the three RTL repairs of 5b8f391 (the
recall buffer's oldest-first invalidation choice), 747f827 (the APB side's copy of the core's
ready kept through an APB reset) and aeeef12 (injection only with a write that updates the
request's way). Its first slice ECO stage was stopped, the stage was changed (f36c35c), and the
same ``make -k signoff`` was started again in the same clone, which kept every earlier stage of
both levels (their inputs' digests were unchanged) and ran the slice's ECO stage and everything
after it. The sign-off runs read the testbench of the clone (8a0e018 and f36c35c), which has
neither the new tests of the three repairs nor the sustained eviction measurement.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - SS setup, TNS
     - worst hold
     - other
   * - ``slice_place_16``
     - detailed placement, density 0.57
     - -0.8 ps, -0.8 ps
     -
     - 56,490 cells, 56.21%
   * - ``slice_cts_12``
     - clock tree
     - -34.3 ps, -4.71 ns
     - -28.2 ps (FF)
     - 60,043 cells, 57.72%; registers 369.1 to 423.5 ps at SS
   * - ``slice_grt_14``
     - global route
     - -70.8 ps, -46.4 ns (-169.0 ps before repair)
     - -21.9 ps (FF)
     - overflow 36, 8 markers in the macro band
   * - ``slice_drt_12``
     - detailed route, 30 passes
     - -125.6 ps, -95.4 ns
     - -22.1 ps (FF)
     - 9 router violations, 67 minutes
   * - ``slice_eco_10``
     - ECO stage of the flow before f36c35c
     - stopped
     -
     - sizing and Vt swaps to -29.1 ps on the stage's estimate (577 cells up, 1,256 Vt swaps), 1,624
       hold buffers at a 10 ps margin (1,351 endpoints), 4,450 nets rerouted; router 39,076
       violations after its initial pass and 14,903 after the first optimization pass, stopped
   * - ``slice_eco_11``
     - ECO stage of f36c35c
     - -99.3 ps, -23.6 ns
     - -13.4 ps (FF)
     - 2,287 Vt swaps kept in place, 417 hold buffers at a 2 ps margin, 47 slew buffers, 923 nets
       rerouted, 9 router violations after 12 passes; 60,606 cells, 57.88%

The first ECO stage would have run into the time that the top's ECO stage and both sign-off runs
needed: its router had 4,450 nets to route again, and the ninth pass's stage, which rerouted
4,640, stood at 41,151 violations after three passes. Most of those nets belonged to the hold
buffers, which the 10 ps margin added on 1,351 endpoints, although the constraints already carry
10 ps of hold uncertainty, and to the 577 cells that sizing moved to new outlines. The stage of
f36c35c repairs setup by Vt swaps only (``repair_timing -sequence vt_swap``), which keep every
outline and pin, and hold with a 2 ps margin. It rerouted 923 nets, and its router went from
30,641 to 4,885 violations in its first pass and to 9 after twelve. The price is setup: the swaps
alone reach -87.5 ps on the stage's estimate where sizing had reached -29.1 ps.

The worst paths after the ECO stage are those of the ninth pass: the table's entry loaded flags
into the macro write data (``u_forward.g_entry[1].loaded_q`` to ``g_bank[1].g_pair[3].wdata_q[28]``,
-99.3 ps), the address compare into the S5 way registers (``u_lookup.compare_line[8]`` to
``u_lookup.stage5_way_q[374]``, -96.7 ps) and the newest-update register into the same
registers (``u_forward.last_data[4]``, -96.3 ps).

Clock arrivals at global route, read on the same two paths' capture clocks at the tree stage
and at global route with the flow's estimates: the gated ``u_lookup.raw_clk`` registers arrive at
356.5 ps at the tree stage and at 408.5 ps at global route, and the branch buffer
``clkbuf_1_0_0_u_lookup.raw_clk`` drives 41.0 fF instead of 30.7 fF (73.0 ps instead of 45.6 ps).
The clock nets are longer on global-route wires than the tree stage's estimate, on the gated
branches more than on the free registers' (425.6 to 449.7 ps). This was read on two paths only.

Slice sign-off
~~~~~~~~~~~~~~

``signoff run signoff/dir_slice.toml --record`` on ``slice_eco_11`` (from ``make signoff``)::

  FAIL  electrical   7 of 13 items passed, 220 s
          fail slew/func/SS: 41 pins over; worst _73174_/A3 0.3572 ns (at most 0.32), _76381_/A3 0.3571 ns (at most 0.32)
  OPEN  slack        31 of 36 items passed, 228 s
          fail setup/func/SS: -0.099344 ns (at least 0), u_forward.g_entry[1].loaded_q$_SDFF_PN0_/QN to g_bank[1].g_pair[3].wdata_q[28]$_DFF_P_/D; 968 of 16197 endpoints miss, by 23.45 ns in all
          fail hold/func/FF: -0.018019 ns (at least 0), ack_data[26] to ack_data_q[26]$_SDFF_PN0_/D; 37 of 16197 endpoints miss, by 0.4441 ns in all
  FAIL  lvs          6 of 7 items passed, 240 s
          fail shorts: 3 shorts: g_bank[1].g_pair[1].u_sram.rdata[0] to g_bank[1].g_pair[1].u_sram.rdata[3], net12004 to net14140, net14117 to net14125
  OPEN  routing      4 of 10 items passed, 2182 s
          fail rules/Lef58SpacingEndOfLine/M5: 1 ... net14108 and obstruction: at 78.156 94.986 um
          fail rules/Metal_Spacing/M2: 1 ... _00039_ and inst:g_bank[0].g_pair[1].u_sram.u_ram at 64.175 97.011 um
          fail rules/Metal_Spacing/M4: 2 ... VSS and net14108 at 78.207 94.980 um, ...
  PASS  bench        15 of 15 items passed, 1520 s
  PASS  coverage     3 of 3 items passed, 1714 s
  PASS  gatesim      24 of 24 items passed, 2252 s
  PASS  mutants      2 of 2 items passed, 2395 s
  SIGNOFF FAIL dir_slice (not signed off): 23 passed; failed: lvs, electrical; open: routing, slack

Coverage is 743 of 743 lines and 347 of 348 branches; mutants 27 of 30 and 20 of 20, whose
survivors (``head_index`` of the table's entry select, ``sole_owner`` of ``u_update_last`` and
``stage6_hit_q`` for a diverted request) are those that ``doc/verification.rst`` gives as
equivalent. Power 45.725 mW; IR drop, drc, clocks, grid, equivalence and the sdc checks pass.
The three shorts of lvs and the routing markers lie at the foot of pair 1's channels, where the
ECO stage's router ended with 9 violations. The 41 slew pins are read by sign-off's extraction;
the ECO stage found 46 slew and capacitance misses on its own and added 47 buffers.

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - SS setup, TNS
     - worst hold
     - other
   * - ``top_place_12``
     - placement
     - -18.3 ps
     -
     - 35,926 cells, on the slice's clock tree views of ``slice_cts_12``
   * - ``top_cts_11``
     - clock tree
     - -6.2 ps, -27.5 ps
     - -63.0 ps (SS)
     - 35,300 cells
   * - ``top_grt_12``
     - global route
     - -1.8 ps, -3.0 ps
     - -11.2 ps (FF)
     - overflow 0
   * - ``top_drt_12``
     - detailed route
     - -46.3 ps, -2.95 ns
     - -22.3 ps (FF)
     - 0 router violations, 37 minutes
   * - ``top_eco_9``
     - ECO stage, on the slice's final views of ``slice_eco_11``
     - -7.6 ps, -39.2 ps
     - -19.8 ps (FF)
     - 124 cells added or resized, 236 nets rerouted, 0 router violations; port registers -21.3 to
       +66.0 ps of the mean at SS

Top sign-off
~~~~~~~~~~~~

``signoff run signoff/sifaka_dir.toml --record`` on ``top_eco_9`` (from ``make signoff``)::

  FAIL  electrical   13 of 14 items passed, 496 s
          fail pending/*: nothing fails under the pending row sifaka_dir:electrical: remove the row
  OPEN  slack        25 of 30 items passed, 498 s
          fail setup/func/SS: -0.012326 ns (at least 0), req_data[35] to u_spine.u_request.slice_data[9]$_DFF_P_/D; 45 of 17619 endpoints miss, by 0.2559 ns in all
          fail hold/func/FF: -0.012166 ns (at least 0), ack_data[29] to u_spine.u_ack.slice_data[29]$_DFF_P_/D; 52 of 17688 endpoints miss, by 0.2973 ns in all
  FAIL  clocks       13 of 16 items passed, 1060 s
          fail port_skew/func/SS/clk: 0.065966 ns (at most 0.05), u_spine.north_reset_n$_DFF_P_/CLK at 0.9135, mean 0.8475; 1 of 360 port registers over
          fail slew/func/TT: 79.529 ps (at most 60), u_spine.u_response.g_queue[6].u_queue.write_select_q[6]$_SDFFE_PN0P_/CLK; 5 of 8293 pins over
  PASS  gatesim      24 of 24 items passed, 1322 s
  PASS  ir           2 of 2 items passed, 1734 s
  PASS  routing      6 of 6 items passed, 1737 s
  PASS  mutants      2 of 2 items passed, 2510 s
  PASS  drc          3 of 3 items passed, 3025 s
  FAIL  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL sifaka_dir (not signed off): 24 passed; failed: clocks, electrical, levels; open: slack

The electrical check passes on its own items: no pin of the top is over a limit, so the eighth
pass's row is removed. The top's setup went from -41.2 ps (eighth pass, old spine) to -12.3 ps,
now on the registered request input into the slices' data registers, and the raw reset and
response-merge paths of the ninth pass's route stage are gone after the ECO stage. The north
end's reset carry register is a port register by sign-off's rule (it feeds ``ack_ready``), and
it hangs 66.0 ps after the mean at SS; the ECO stage's early-register delays act on early
registers only. Coverage 1,144 of 1,144 lines and 493 of 495 branches, mutants 28 of 30 and 19
of 20, gate-level simulation 24 of 24 on the synthesized and final netlists (the first of the
new spine), IR drop 1.983% (VSS), power 372.6 mW, lvs, drc and routing pass. ``make signoff``
then wrote the hand-off views (``handoff PASS: 15 views in build/handoff``).

Own checks
~~~~~~~~~~

``make -k checks`` of ``make signoff`` and a second run of the same targets beside it
(``CHECKS_BUILD=build/checks_early``) read both sign-off folders:

::

  xcheck rtl FAIL: iverilog stopped, 12 errors, first: rtl/dir_mid_station.sv:216: syntax error
  vt_share dir_slice slvt=0 total=60606 pct=0.00
  vt_share sifaka_dir slvt=0 total=35575 pct=0.00
  flat_timing func SS FAIL: setup -99.3 ps, hold 3.5 ps, 8 slice copies, flavours R L; negative setup slack
  flat_timing func FF FAIL: setup 166.5 ps, hold -15.4 ps, 8 slice copies, flavours R L; negative hold slack
  flat_timing shift SS PASS: setup 4938.4 ps, hold 23.5 ps, 8 slice copies, flavours R L
  scan_shift signoff/dir_slice/layout/final.v PASS: 8 chains, longest 940 flops
  ir_total PASS: dir_slice=0.356 (pass) + sifaka_dir=1.983 (pass) = 2.339% of the supply, limit 3.0%

The four-state check stopped in Icarus on the concurrent assertions with implication and
``$past`` that the spine change had brought, which ``-gno-assertions`` does not drop. 7df3db8
writes them as immediate assertions on registered copies, with no change to the logic; on it the
RTL part passes (528 samples), and the netlist part passes on the top's final netlist of this pass
(``xcheck netlist ... PASS: samples=528``). The top's synthesized netlist does change with 7df3db8
(the same registers, differently mapped logic), so the top of this pass, laid out on f36c35c, is
not the top of 7df3db8 and later; the eleventh pass lays that one out
(``runs/signoff_eleventh.rst``).

The hold miss at func FF is the acknowledgment path from the spine's ``u_spine.u_ack.slice_data[25]``
into ``u_slice_7/ack_data_q[25]``, the same direct path that both levels' sign-off runs read at
their ports. Flat timing at shift FF and the top's scan shift simulation were still running when
this record was written, and ``bench_figures`` of ``make checks`` reads the sign-off runs' 507
from the older testbench.

Not run or not checked
----------------------

- The sign-off runs used the testbench without the tests of the three repairs and without the
  sustained eviction measurement. That testbench (08edec5) ran on the RTL of aeeef12 in builds of
  its own: ``signoff run signoff/sifaka_dir.toml --only bench`` passes 16 of 16 items with
  ``evict_per_kcycle`` 496 (465 with a 128-cycle port-to-port agent delay), coverage passes with
  1,144 of 1,144 lines and 493 of 495 branches, and each new check fails on the RTL of de20c46
  (``doc/verification.rst``). Its mutants and gate-level runs did not run before this record.
- The clock arrivals were compared on two paths only; the ECO stage's sizing was not tried with
  a bounded reroute.

Pictures
--------

``runs/slice_eco_11_final.png`` and ``runs/slice_eco_11_channel.png`` were drawn by
``make SLICE_FINAL_ODB=build/dir_slice/12_eco.odb SLICE_PICTURE_NAME=slice_eco_11
slice-picture-final`` in the pass's clone, with the settings that ``runs/pictures.rst`` describes
for ``slice_full2``'s pictures of the same names.
