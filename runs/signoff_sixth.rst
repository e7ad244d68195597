Sixth sign-off pass: the forwarding table's late data copy
==========================================================

The fifth pass left the slice 163 ps short of setup at SS, on 895 paths from the S7 way register
into the data registers of the forwarding table (``u_lookup.stage7_way_q`` to
``u_forward.data_q``, the largest of the 2,064 failing endpoints' groups). This pass changes the
RTL for that path, keeps the slice's outline as frozen, and rebuilds both levels with
``make signoff``.

Changes since the fifth sign-off
--------------------------------

Forwarding table (``rtl/dir_forward_table.sv``, commit 5c35bf8). In the fifth pass the sharer
update of S7 ended at every entry of the table: ``create_data`` (114 bits) fanned out to the data
registers of all ten entries, which placement spreads over the slice. On the worst path the last
three cells of the cone (a fan-out of 35, then an AO21 and an AOI21 on long wires) took 0.31 ns of
the 1.03 ns from the launching register. Now an entry's set and pair still load at the edge that
ends S7, but its data loads one edge later from the newest-update register (``last_data``), which
already holds the same value, through a clock gate of its own opened by a registered flag
(``loaded_q``). While the flag is set, reads of the entry (the S4 lookup and the write queue's
head) take ``last_data`` itself, so every read sees exactly the data it saw before. The S7 cone
now ends at the 114 bits of ``last_data``. The change adds ten flags and ten clock gates and
removes the data registers' load multiplexers.

Checks of the change before the rebuild:

- ``signoff run signoff/dir_slice.toml --only lock,design,bench``: all 15 bench items pass with
  the same figures as before (request latency 12 cycles, acknowledgment latency 4, 1,000 requests
  and 507 evictions per 1,000 cycles).
- A bounded equivalence check of the old and the new table (SymbiYosys, a miter of both modules
  with shared inputs, the kit's clock gate modelled as a latch and an AND, clocks and inputs
  free after two reset cycles): every output and every register of the table's state compared at
  each step. The figures are in the section "Equivalence of the change" below. Induction did not
  close: it finds states that reset cannot reach (a write queue with six entries of an index
  beyond the table), so the proof is bounded only.

Slice floorplan (``flow/dir_slice/floorplan.tcl``). The die height follows the cells' area at 56%
utilization, and the new netlist needs less area (7,707.3 um2 with the repair allowance, against
7,763.7 um2), which gave a die 178.464 um high. The outline was fixed at RTL freeze, so the
floorplan now keeps the frozen height (178.992 um) when the netlist needs less and stops when it
needs more. A first start of this pass ran the slice to its clock tree and the top to its clock
tree on the shorter die before it was stopped; none of its figures are used.

Top (``flow/sifaka_dir/detail_place.tcl``). A west input pin whose port buffer drives more than
four loads gets a BUFx12f as its channel-mouth repeater instead of a BUFx4f. Such a net runs the
spine's length to every slice; the fifth sign-off read 0.328 ns of slew against 0.32 ns at the
``test_mode`` repeater, while the flow's own estimate stayed inside its 20% margin.

Own checks (``scripts/xcheck.sh``). The four-state check gives every flop and latch output of the
kit's models 10 ps of delay (``runs/checks_xcheck.rst``), which removes the zero-delay race that
failed it on the fifth pass's top netlist.

The fifth pass's own checks, completed
--------------------------------------

The top's scan shift and the bench figures had not finished in the fifth pass's session. Both
were run at the start of this session on the fifth pass's sign-off folders:

- ``scripts/scan_shift.sh`` on the top's final netlist of ``top_eco_5`` with the slice's of
  ``slice_eco_5``: PASS, 74 chains, the longest 924 flops.
- ``scripts/bench_figures.py``: PASS, request latency 12 cycles, acknowledgment latency 4,
  1,000 requests and 507 evictions per 1,000 cycles (at least 500 needed).
- ``scripts/xcheck.sh`` with the flop delay on the same netlists: PASS, 528 samples.

Equivalence of the change
-------------------------

``runs/forward_table_equiv/`` holds the miter and its runner. The bounded check passed every
assertion through step 15 (two reset cycles and six free clock cycles) before its one-hour limit
stopped it in step 16; a broken copy, whose reads skip ``last_data`` in the cycle after a load,
fails in step 6. This is a bounded result from reset, and the bench runs are the rest of the
evidence.

The rebuild
-----------

``make signoff`` at fc3efc4 rebuilt both levels side by side from the changed RTL and flow (the
build folder of the fifth pass was in place, and every stage whose inputs changed ran again; the
top's synthesis, which holds the slice as a black box, gave the same netlist). Stage figures
(``runs/runs.csv``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Fifth pass
     - This pass
   * - slice, detail placement
     - -39.5 ps, 55,961 cells, 56.01%
     - -9.2 ps, 56,405 cells, 55.92%
   * - slice, clock tree
     - -66.5 ps (TNS -30.8 ns)
     - -44.8 ps (TNS -7.9 ns), 8,607 hold buffers
   * - slice, global route
     - -126.7 ps (TNS -74.9 ns), overflow 1,986
     - -81.4 ps (TNS -26.2 ns), overflow 1,948
   * - slice, detailed route (30 passes)
     - -155.9 ps (TNS -97.6 ns), 43 violations, about two hours
     - -97.1 ps (TNS -41.6 ns), 35 violations, 48 minutes
   * - slice, ECO stage
     - -163.0 ps (TNS -44.1 ns), hold -24.5 ps at FF, 35 violations
     - -102.4 ps (TNS -14.4 ns), hold -9.6 ps at FF, 48 violations
   * - top, detailed route
     - -90.8 ps, hold -42.0 ps at FF
     - -76.5 ps, hold -77.7 ps at FF

The forwarding table's paths left the worst list of every slice stage. From the clock tree on,
the worst paths run from the address compare registers (``u_lookup.compare_line``) into the S5
way registers (``u_lookup.stage5_way_q``), whose gated clock arrives early, and from
``u_lookup.stage5_first_set_q`` into the S6 way registers. The ECO stage's 108 hold buffers and
768 rerouted nets took the router's count from 35 to 48.

Slice sign-off
~~~~~~~~~~~~~~

``scripts/signoff_all.sh dir_slice 8`` on ``slice_eco_6``: ``SIGNOFF OPEN`` with 24 checks passed
and none failed; open: routing, lvs, slack. It took 30 minutes.

- slack: setup -102.4 ps at SS from ``u_lookup.compare_line[5]`` to
  ``u_lookup.stage5_way_q[301]`` (895 of 15,953 endpoints, 14.26 ns in all). The capture clock,
  behind the S5 way gate (``u_lookup.u_way_gate``), arrives at 294.7 ps against the launch's
  351.7 ps, and two cells on long wires (an OR4x2 of 106 ps and an OA211x2 of 175 ps) end the
  path. Output setup -15.2 ps at ``rsp_data[0]`` (6 endpoints). Hold -8.8 ps at TT and -14.2 ps
  at FF from ``ack_data[27]`` (33 endpoints at FF), in both modes.
- lvs: 1 short (5 in the fifth pass), joining VDD, VSS and two read data nets of the macros.
- routing: 44 M4 shorts, 13 M3 shorts and 3 M2 spacing markers, 15 shorts; the M4 shorts lie over
  pair 3's east macro at x 181.4 um, as before, and at the feet of the macros from x 12 to 127 um.
- drc, electrical, ir (0.306% on VDD), power (44.98 mW), equiv, rtl, coverage (712 of 712 lines,
  338 of 339 branches), bench, gatesim and mutants (26 of 30 and 20 of 20) pass on the new RTL.

Top stages and sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The top ran on the slice's new clock tree views (slice insertion 230.2 ps at SS and 151.1 ps at
FF). Its clock tree stage found 4,683 hold misses (TNS -29.3 ns) and left -107.0 ps at the
``req_data`` port registers (``u_spine.u_request.slice_data``), whose setup missed by 115.7 ps
at the placement estimate, so its hold repair could add no delay there; global route repaired them
(hold +0.5 ps at FF). The route stage read -76.5 ps (the invalidation queue's ``nonempty``
register to ``inv_data``, as in the fifth pass) and hold -77.7 ps at FF with no router violation.
The ECO stage found 478 hold misses, inserted 191 hold buffers and moved 944 hold delay cells
beside their loads (155 in the fifth pass). It rerouted 2,048 nets, restarted once after
DRT-1231 at a response queue flop's ``SE`` pin, and its router stopped at 460 violations after
30 passes, all in the spine's north end (y 680 to 720 um) and south end (y 0 to 100 um), where
5,985 HB delay cells now stand (5,056 after the route stage): 135 M2 end-of-line keep-outs,
78 M2 and 47 M3 shorts, 41 M3 metal spacings and others. This pass did not run a further ECO.

``scripts/signoff_all.sh sifaka_dir 12`` on ``top_eco_6`` with the slice's final views and GDS:
``SIGNOFF FAIL`` with 24 checks passed; failed: drc, clocks, electrical; open: slack, levels. It
took 41 minutes.

- electrical failed only because its pending row had nothing under it: the BUFx12f mouth
  repeater took ``test_mode`` under the limit, and the worst pin reads 0.3187 ns against 0.32 ns
  (``_19285_/Y``). The row was removed.
- clocks: port register skew 59.6 ps at TT and 67.6 ps at FF against 50 ps, 67 of 306 port
  registers over, the latest ``u_spine.u_request.slice_data[4]``; 40.9 ps at SS passes. Now a
  pending row.
- drc: 14 markers in the 630 sampled windows, all on M4 inside slices, at slice coordinates of
  about (81.3, 102.0), (32.7, 105.0) and (16.5, 108.1) um, the macros' feet, where the slice's
  router left its M4 shorts (6 M4.AUX.3 bends, 8 M4.S.1 spacings). Now a pending row.
- slack: setup -51.3 ps at SS from ``req_data[42]`` to ``u_spine.u_request.ready_q`` (99 of
  17,496 endpoints, 1.02 ns); output setup -37.2 ps on the raw ``rst_n`` to ``inv_valid``; hold
  -41.9 ps at SS, -67.6 ps at TT and -80.3 ps at FF from ``req_data[76]`` to
  ``u_spine.u_request.slice_data[58]`` (89 endpoints at FF, 1.63 ns), in both modes.
- routing and lvs pass: sign-off's own router check and extraction do not see the flow's 460
  markers as errors, and its drc windows did not fall on the spine's ends.
- levels is open, since the slice's run is open.
- ir (1.950% on VSS, 1.711% on VDD), power (365.6 mW), grid, macros, crossings, coverage
  (1,093 of 1,093 lines, 483 of 485 branches), mutants (28 of 30 and 19 of 20), bench, gatesim,
  equiv and rtl pass.

Both runs' figures went to ``runs/signoff.csv``.

The pictures were drawn by the picture command of ``flow/flow.mk`` run directly, on
``12_eco.odb`` of ``slice_eco_6`` and ``10_final.odb`` of ``top_eco_6``. The slice's picture
(``runs/dir_slice_route.png``) came out byte for byte the same as the fifth pass's: it draws no
wires, and at 600 pixels the moved cells do not show.

With ``sifaka_dir:electrical`` removed and the clocks and drc rows written (c0b367c), the top was
signed off again on the same database and views (``scripts/signoff_all.sh sifaka_dir 12``, 39
minutes): ``SIGNOFF OPEN`` with 25 checks passed and none failed; open: drc, slack, clocks,
levels. Every figure equals the first run's (the drc sample drew the same 630 windows and the
same 14 markers), so both levels now stand with every miss in ``signoff/pending``.

Own checks
~~~~~~~~~~

Run one by one on both sign-off folders while ``make signoff`` went on to its own ``make checks``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state simulation, RTL and both final netlists
     - PASS, 528 samples each
   * - SLVT share
     - PASS, 0 of 64,491 slice cells and 0 of 36,551 top cells
   * - flat timing, func SS
     - FAIL, setup -112.7 ps, hold +1.4 ps
   * - flat timing, func FF
     - FAIL, setup +84.1 ps, hold -32.6 ps (``req_data[76]`` into
       ``u_spine.u_request.slice_data[58]``, the mid station's ``ack_data_out`` registers, and
       the spine's ``ack`` data into the slices' ``ack_data_q``)
   * - flat timing, shift SS
     - PASS, hold +30.6 ps
   * - flat timing, shift FF
     - FAIL, hold -8.4 ps (``u_spine.u_response.slice_credit[0]`` into
       ``u_slice_0/rsp_credit_q``, across the slice boundary)
   * - IR sum
     - PASS, 0.306% + 1.950% = 2.256% of 3%
   * - scan shift, slice
     - PASS, 8 chains, the longest 925 flops
   * - scan shift, top with its slices
     - PASS, 74 chains, the longest 925 flops
   * - bench figures
     - PASS, 12 and 4 cycles, 1,000 requests and 507 evictions per 1,000 cycles

Not done in this pass
---------------------

- The top's port register skew grew between its stages: at FF the port registers stood from
  -24.2 to +33.7 ps of the spine's mean after the clock tree stage, from -25.9 to +63.0 ps after
  detailed route and from -20.9 to +67.6 ps after the ECO stage (``reports/*.clock.txt`` of the
  top's build). The same registers carry the ``req_data`` hold misses. Whether the routed clock
  wires or the crowding of the spine's ends causes the growth was not traced.
- The slice's worst path is a matter of the clock as much as of logic. Its launch register
  hangs on the register tree behind the SRAM offset's delay buffers (``delaybuf_17_clk``,
  ``delaybuf_18_clk``, then ``clkbuf_regs_0_clk``), while the S5 way gate (``u_lookup.u_way_gate``)
  hangs on the other branch of the root (``clkbuf_0_clk``), which also feeds the macros. The tree
  stage put that group 3.1 ps before the registers' mean on its estimate
  (``reports/cts_gated_groups.txt``); sign-off reads it 57 ps early. Balancing the gated groups
  on extracted wires, as the top's ECO stage does for its trunk, was not tried.
- No second top ECO was run for its 460 router violations, and the slice's M4 shorts at the
  macros' feet were not worked on; both stay listed.
- ``make signoff`` ran its own ``make checks`` after the top's sign-off, which stops at the first
  failing check (flat timing). It was stopped while it ran, to free the top's sign-off folder for
  the second top run below, and its figures were not read; the table above comes from the same
  scripts run one by one. ``scripts/signoff_all.sh`` now runs ``make -k checks``, so that every
  check reports.
