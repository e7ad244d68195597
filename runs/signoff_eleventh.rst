Eleventh pass
=============

The eleventh pass is ``make -k signoff`` from a fresh clone of 5b9ded6 into an empty build folder,
at the flow's thread counts (slice 8, top 6), and then the top's ECO stage and everything after it
again at a992fbb in the same clone. It was run because ``make signoff`` of 5b9ded6 failed the top's
electrical check on two pins that no pending row covered (``_19411_/Y`` at 0.3533 ns and
``_19489_/Y`` at 0.3232 ns against 0.32 ns at SS, in both modes).

Why the tenth pass did not show them: 7df3db8 (the RTL assertions rewritten for Icarus) changed no
logic and no register, but it did change the top's synthesized netlist. Synthesis of f36c35c and of
5b9ded6, each run here, gives the same 7,616 registers and differently mapped logic (137,551 and
137,586 netlist lines without their source attributes; for example 1,110 and 856 BUFx2 in LVT).
Synthesis itself repeats exactly: 5b9ded6 synthesized twice in two clones gave the same netlist.
The tenth pass laid out the top of f36c35c, so the top of 5b9ded6 had not been laid out before
this pass. The slice's RTL and flow are the same at f36c35c and 5b9ded6.

Slice
-----

Every slice stage repeats the tenth pass's figures exactly (``runs/signoff_tenth.rst``):

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - SS setup, TNS
     - worst hold
     - other
   * - ``slice_place_17``
     - detailed placement, density 0.57
     - -0.8 ps, -0.8 ps
     -
     - 56,490 cells, 56.21%
   * - ``slice_cts_13``
     - clock tree
     - -34.3 ps, -4.71 ns
     - -28.2 ps (FF)
     - 60,043 cells, 57.72%
   * - ``slice_grt_15``
     - global route
     - -70.8 ps, -46.4 ns
     - -21.9 ps (FF)
     - 60,142 cells
   * - ``slice_drt_13``
     - detailed route
     - -125.6 ps, -95.4 ns
     - -22.1 ps (FF)
     - 9 router violations, 56 minutes
   * - ``slice_eco_12``
     - ECO stage
     - -99.3 ps, -23.6 ns
     - -13.4 ps (FF)
     - 9 router violations, 60,606 cells, 57.88%, 40 minutes

``signoff run signoff/dir_slice.toml --record`` on ``slice_eco_12`` (from ``make -k signoff``)
ends ``SIGNOFF OPEN dir_slice (not signed off): 23 passed; open: routing, lvs, slack,
electrical``: every failure is under its pending row, with the tenth pass's figures (setup
-99.3 ps, hold -18.0 ps at FF at ``ack_data[26]``, 41 slew pins up to 0.3572 ns, 3 lvs shorts and
the routing markers at the foot of pair 1's channels). Its bench ran the testbench with the new
tests (15 of 15 items, ``evict_per_kcycle`` 496). The lock comparison was not applicable in the
clone, which has no lock folder beside it.

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - SS setup, TNS
     - worst hold
     - other
   * - ``top_place_13``
     - placement, on the slice's clock tree views of ``slice_cts_13``
     - +0.3 ps
     -
     - 36,246 cells
   * - ``top_cts_12``
     - clock tree
     - -14.2 ps, -254.5 ps
     - -53.1 ps (FF)
     - 35,836 cells
   * - ``top_grt_13``
     - global route
     - -5.8 ps, -15.1 ps
     - -0.6 ps (FF)
     - overflow 0
   * - ``top_drt_13``
     - detailed route
     - -57.9 ps, -3.59 ns
     - -31.8 ps (FF)
     - 0 router violations, 33 minutes
   * - ``top_eco_10``
     - ECO stage of 5b9ded6, on the slice's final views of ``slice_eco_12``
     - -82.4 ps, -596.9 ps
     - -24.2 ps (FF)
     - 360 cells added or resized, 510 nets rerouted, 0 router violations; 2 pins over the slew
       limit on the stage's own extraction (``_19411_/Y`` 353.26 ps, ``_19489_/Y`` 323.15 ps)
   * - ``top_eco_11``
     - ECO stage of a992fbb, on the same views
     - -75.8 ps, -509.1 ps
     - -25.1 ps (FF)
     - 107 drivers sized up for slew, 459 cells added or resized, 721 nets rerouted, 0 router
       violations; no pin over the slew limit on the stage's own extraction

The cause
~~~~~~~~~

Both pins are mid station inverters (INVx3) that drive a north request bit, ``slice_req_data[251]``
and ``[272]``, over about 190 um of wire to the pins of slices 4 to 7. Before this pass's change the
ECO stage ran ``repair_design`` at a 10% margin on the route stage's extraction, and went no further
on slew. A trial of the stage on this pass's routed top (``top_drt_13``) with the slice's clock tree
views in place of the final ones read, for ``_19411_/Y``: 303 ps on the route stage's extraction,
left by ``repair_design``; after the stage's routing of 522 nets, with its own wires unchanged (the
net's routing in the DEF is the same), 48.4 fF of wire capacitance had become 57.8 fF by coupling,
and the pin read 356.1 ps. ``_19489_/Y`` read 325.8 ps before the stage, already over the limit,
and ``repair_design`` left it too. ``top_eco_10`` with the final views read 353.26 and 323.15 ps on
the stage's own extraction, and sign-off on ``top_eco_10`` read the same two pins, in a run of the
electrical group alone (``signoff run signoff/sifaka_dir.toml --only electrical`` in a checkout of
5b9ded6 with a copy of the pass's top build)::

  FAIL  electrical   11 of 13 items passed, 310 s
          fail slew/func/SS: 2 pins over; worst _19411_/Y 0.3533 ns (at most 0.32), _19489_/Y 0.3232 ns (at most 0.32)
          fail slew/shift/SS: 2 pins over; worst _19411_/Y 0.3533 ns (at most 0.32), _19489_/Y 0.3232 ns (at most 0.32)

The same trial with the sizing round (``top_eco_trial_2``; ``top_eco_trial_1`` is the first)
sized 109 drivers, rerouted 737 nets with 0 router violations, and left no pin over 320 ps and none
of a standard cell over 288 ps but the trunk's ``slice_branch_1/A`` (288.6 ps).

a992fbb sizes, before the stage's setup and hold repair, each standard cell that drives a net with
a pin over 256 ps on the route stage's extraction (20% under the limit) to the next stronger cell
of its family and Vt, up to three rounds, and writes ``reports/eco_slew_drivers.txt``. In
``top_eco_11`` it sized 107 drivers (30 INVx3 to INVx4, 22 BUFx5 to BUFx6f, 17 BUFx6f to BUFx8, 14
INVx4 to INVx5 among them). It left the trunk's ``slice_branch_1/A`` (288.3 ps, its driver kept as
routed), 48 reports of pins driven by a slice's output (up to 279.0 ps), and two AOI21x1 and four
scan flops that have no stronger cell the flow may use (up to 280.6 ps). The stage's figures now
count the pins over the limit on its own extraction (``slew_misses``): 0.

Top sign-off
~~~~~~~~~~~~

``bash scripts/signoff_all.sh sifaka_dir 12`` (``signoff run signoff/sifaka_dir.toml --record``) on
``top_eco_11``::

  PASS  electrical   13 of 13 items passed, 482 s
  OPEN  slack        25 of 30 items passed, 484 s
          fail setup/func/SS: -0.075812 ns (at least 0), u_spine.u_response.u_arbiter.after_winner_q[5]$_SDFFE_PN1P_/QN to u_spine.u_response.g_queue[7].u_queue.head[25]$_DFF_P_/D; 75 of 17619 endpoints miss, by 0.7112 ns in all
          fail hold/func/FF: -0.021688 ns (at least 0), req_data[95] to u_spine.u_request.spare_q[58]$_DFF_P_/D; 32 of 17688 endpoints miss, by 0.2128 ns in all
  FAIL  clocks       16 of 17 items passed, 939 s
          fail pending/*: nothing fails under the pending row sifaka_dir:clocks: remove the row
  PASS  gatesim      24 of 24 items passed, 1209 s
  PASS  ir           2 of 2 items passed, 1301 s
  PASS  mutants      2 of 2 items passed, 2029 s
  PASS  drc          3 of 3 items passed, 2491 s
  OPEN  levels       0 of 1 items passed, 0 s
  OPEN  goals        4 of 5 items passed, 0 s
  SIGNOFF FAIL sifaka_dir (not signed off): 24 passed; failed: clocks; open: slack, levels, goals

The electrical check passes: the worst slew is the trunk's ``slice_branch_1/A`` at 0.2886 ns at
SS, the worst capacitance ``_25173_/Y`` at 16.61 fF against 23.04 fF. The clocks check passes on
its own items (port registers within 45.1 ps of the mean at SS, the worst at
``u_spine.u_response.slice_credit[1]``; clock slew at most 51.75 ps at TT), so its pending row of
the tenth pass is removed (57eae28), and with it the only failure of the run. The same sign-off
run again in the clone at 57eae28, on the same databases, ends
``SIGNOFF OPEN sifaka_dir (not signed off): 25 passed; open: slack, levels, goals`` with the same
figures. The setup miss moved with the new netlist from the request input
(-12.3 ps in the tenth pass) to the response arbiter's winner register into the response queues'
heads (-75.8 ps; -57.9 ps at the route stage, -82.4 ps after the ECO stage of 5b9ded6), and the
hold miss at FF to the request input's spare register (``req_data[95]``, -21.7 ps). Lvs, drc,
routing, IR drop (1.991% VSS, 1.746% VDD), bench (16 of 16, ``evict_per_kcycle`` 496, under its
pending row), coverage (1,159 of 1,159 lines, 497 of 499 branches), mutants (28 of 30, 19 of 20)
and gate-level simulation (24 of 24) pass; power 374.4 mW. The slice's sign-off gives IR drop
0.357% (VDD), coverage 743 of 743 lines and 347 of 348 branches, mutants 27 of 30 and 20 of 20,
gate-level 24 of 24 and power 45.9 mW.

The top's mutant survivors are all 2 (the clock gate of slice 7's last replay slot opened out of
reset), all 12 (the spine's configuration gate not forced open in reset) and control 100 (a chip
enable of slice 3's macro held on): the same changes that ``doc/verification.rst`` gives as
equivalent under the numbers all 3, all 13 and control 100 of the draw on c3d7c6d.

Own checks
~~~~~~~~~~

Three of the own checks ran in the clone on both sign-off folders (``make ir-total vt-share
bench-figures``)::

  ir_total PASS: dir_slice=0.357 (pass) + sifaka_dir=1.991 (pass) = 2.347% of the supply, limit 3.0%
  vt_share sifaka_dir slvt=0 total=36316 pct=0.00
  bench_figures FAIL: req_latency_cycles=12 ack_latency_cycles=4 req_per_kcycle=1000 evict_per_kcycle=496; evict_per_kcycle at least 500 (RECALL_ENTRIES=8)

The slice's Vt share is that of the tenth pass (0 of 60,606 cells). The bench figures' failure is
the eviction rate under its pending row.

Not run or not checked
----------------------

- Flat timing, the four-state check and the scan shift simulations did not run in this pass. Their
  figures in the README are the tenth pass's, on the top of f36c35c, whose netlist is not the one of
  5b9ded6 and later.
- Only the electrical group ran on ``top_eco_10``; the full sign-off ran on ``top_eco_11``.
- Stopped runs: the clone's ``make -k signoff`` was stopped after ``top_eco_10`` and its views, so
  that the top's stages from the ECO stage on ran again with the change; the slice's sign-off it
  had started ran on to its end. A first ``make top-final`` with the sizing procedures in
  ``flow/sifaka_dir/backend.tcl`` began the top's clock tree stage again, since that file is an
  input of every top stage from the tree on; it was stopped, the procedures moved into the ECO
  stage's own script (a992fbb), and the tree stage's stamp restored from a copy, its database
  being unchanged. A first landing test beside the top's sign-off run lost the top bench's
  compiler to the machine's memory limit (bench ERROR, "Killed signal terminated program
  cc1plus"); the second, alone, passed 7 of 7.

Pictures
--------

``runs/top_eco_11_final.png`` and ``runs/top_eco_11_spine.png``, drawn from ``top_eco_11`` as
``runs/pictures.rst`` gives. No picture of the slice was drawn, since its layout is the tenth
pass's (``runs/slice_eco_11_final.png``).
