Seventh sign-off pass: a rebuild from an empty build folder
===========================================================

The sixth pass ran ``make signoff`` on the fifth pass's build folder. This pass is the same
``make signoff`` from a fresh clone of commit 9fff7d0 (RTL frozen at 5c35bf8, flow as at fc3efc4)
into an empty build folder, so that every stage, view and sign-off run comes from committed files
alone. Nothing in the RTL, the constraints or the flow changed between the two passes.

The rebuild
-----------

``git clone`` of the project at 9fff7d0 into a new checkout, with ``build`` linked to a new,
empty folder, then ``make signoff`` (started 02:27 UTC, FLOW_CORES 8 for the slice and 6 for the
top, as committed). Every stage ran from nothing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result against the sixth pass
   * - slice, global place to detail place
     - 12 minutes
     - ``9_detail_place.odb`` the same byte for byte (``slice_place_12``)
   * - slice, clock tree
     - 13 minutes
     - every report the same (``slice_cts_8``)
   * - slice, detailed route
     - 53 minutes
     - ``11_route.def`` and the router's report the same (``slice_drt_8``, 35 violations)
   * - slice, ECO stage
     - 31 minutes
     - every report and ``eco_drc.rpt`` the same (``slice_eco_7``, 48 violations)
   * - top, detailed route
     - 32 minutes
     - ``8_route.def`` the same (``top_drt_9``)
   * - top, ECO stage
     - 59 minutes
     - ``10_final.def`` the same (``top_eco_7``, 460 violations)

Every text report of both build folders equals the sixth pass's, and so do the route and final
DEF files. The synthesized netlists differ only in the source paths that yosys writes into their
attributes, and the GDS files in their time stamps.

The top's ECO stage did not finish in the first ``make signoff``. The kernel's out-of-memory killer
stopped it 10 minutes in, while the slice's sign-off compiled its gate-level benches (two compilers
of about 11 GB each) and a router of the experiment below (about 12 GB) shared the machine's 47 GB.
``make signoff`` then ended with an error after the slice's sign-off. The experiment's router was
stopped (and run again from its start beside the top's ECO stage once the slice's sign-off had
ended), and the rest of ``make signoff``'s recipe was run as separate commands in the same checkout
and build folder: ``make top-final``, ``scripts/signoff_all.sh sifaka_dir 12`` and
``scripts/signoff_all.sh checks``. ``make`` found every earlier stage's inputs unchanged by their
digests, so only the top's ECO stage and the stages after it ran again. The slice's sign-off was
not repeated.

Sign-off
~~~~~~~~

``scripts/signoff_all.sh dir_slice 8`` on ``slice_eco_7`` (inside the first ``make signoff``):
``SIGNOFF OPEN`` with 24 checks passed and none failed; open: routing, lvs, slack. It took 37
minutes. ``scripts/signoff_all.sh sifaka_dir 12`` on ``top_eco_7`` with the slice's final views
and GDS: ``SIGNOFF OPEN`` with 25 checks passed and none failed; open: drc, slack, clocks, levels.
It took 54 minutes, against 41 in the sixth pass, since its drc sample ended last, at 3,253 s.

Both ``report.json`` files carry the same figures as the sixth pass's runs, apart from the time
of the RTL simulation, and ``--record`` left ``runs/signoff.csv`` unchanged. The drc sample drew
the same windows and the same 14 M4 markers inside the slices, and every open item reads as in
``signoff/pending``, whose rows now name this pass's runs.


Traced after the sixth pass
---------------------------

The sixth pass left two clock questions open. Both were traced on its databases, with the flow's
own procedures and OpenROAD at two threads, without changing the flow.

Slice, S5 way gate
~~~~~~~~~~~~~~~~~~

The way gate's group is not early on extracted wires. Its 456 registers average 3.8 ps before the
registers' mean at SS on the sign-off parasitics (3.1 ps at the tree stage's estimate). The 57 ps
between the launch's late arrival (351.7 ps) and the capture's early arrival (294.7 ps) on the
worst path is almost all derating: the midpoints are 327.5 and 322.4 ps, and the two clock paths
share nothing below the ``clk`` port, so clock reconvergence pessimism removal credits 0.0 ps
(``0.0000 1.2647 clock reconvergence pessimism`` in sign-off's setup report).

They share nothing because the tree builder files the slice's 55 clock gates with the macros
(``[INFO CTS-0011] Clock net "clk" for macros has 55 sinks``, and ``"clk_regs" for registers has
3154 sinks``), builds them a tree of their own under ``clkbuf_0_clk`` and balances it against the
register tree with delay buffers at the root. Every path between a free register and a gated one
therefore pays the full early and late derate of both branches. The same path had a 59.5 ps gap
and -13.9 ps of slack at the tree stage; its data path then grew by 91.4 ps, 79 ps of it in one
stage, ``net7288`` from ``place7289`` to ``_75851_``, which runs from x 33 to 116 um and is routed
144 um, 90 um of it on M2 and M3 (29.2 fF against 14.8 fF estimated). With no clock gap at all
the path would still miss by 45.5 ps.

No gated group is off by more than 20 ps on the route parasitics (-13.3 to +17.3 ps at SS, -11.9
to +11.3 ps at FF), so a balancing pass of the gated groups on extracted wires would not mend this
path. Moving the way gate's clock onto the register tree in memory, with the net's parasitics
edited to match, gained the shared trunk's pessimism but lost elsewhere:

.. list-table::
   :header-rows: 1

   * - Case (on ``slice_eco_6``, not rerouted)
     - Worst setup at SS
     - TNS at SS
     - Hold at FF
   * - as signed off
     - -102.4 ps
     - -14.36 ns
     - -9.6 ps
   * - way gate on ``clknet_0_clk_regs``
     - -85.4 ps
     - -17.14 ns
     - -10.8 ps
   * - way and S6 gates moved together
     - -88.8 ps
     - -15.68 ns
     - -12.0 ps

A tree with the gates among the registers was then built in a scratch copy of the tree stage
(``runs/slice_cts_exp1/``: ``clock_tree_synthesis -no_insertion_delay``, one tree of 3,209 sinks, then
the top's group balance of two rounds). It spread the registers from 251.8 to 371.8 ps at SS
against 301.3 to 346.0 ps in ``slice_cts_7``, the port registers over 87.6 ps against 18.9 ps,
and left -104.1 ps before repair against -64.2 ps. It was stopped in its repair, and the gates
stay on their own tree. A common trunk for the gates that keeps the tree's balance, and the
long nets left behind the placement repair, are the slice's next steps.

Top, port register clock
~~~~~~~~~~~~~~~~~~~~~~~~

Every port register over the clocks check's 50 ps sits behind one clock gate,
``u_spine.u_request.u_port_gate``: 59 ``slice_data`` and 8 ``port_slice_q`` registers at the
spine's south end (x 192 to 224 um, y 24 to 29 um). The tree builder hung their gate's leaf,
``clkbuf_leaf_31_clk`` at (201.7, 42.7) um, on the north branch ``clkbuf_2_2__f_clk`` at y 542 um,
and its clock runs back down 465 um of M7 through three long-wire repeaters (``wire22838``,
``wire22837`` and ``wire22836``). All 378 registers under that leaf arrive 60 to 68 ps after the
mean at FF. The group balance runs at SS, where the cells are 1.7 times slower than at FF, so a
group centred at SS on extra wire is late at FF. Routing then added 36 ps at FF to the three
repeated nets, 97 to 99% on M7 beside the slice trunk and the register tree's trunk with no
spacing rule (``net22827``: 0.28 fF/um, 84% coupling, against the estimate's 0.172 fF/um).

.. list-table::
   :header-rows: 1

   * - Port gate's group against the mean
     - FF
     - SS
   * - tree stage, placement estimate
     - +33.2 ps
     - +3.0 ps
   * - detailed route
     - +62.3 ps
     - +35.2 ps
   * - ECO stage
     - +67.0 ps
     - +40.2 ps
   * - ECO stage, leaf moved in memory to ``delaynet_54_clk`` 11 um away
     - +11.0 ps
     - +13.1 ps

With the leaf moved in memory, hold into ``slice_data`` at FF went from -82.3 to -22.1 ps and
setup at SS from -6.4 to -35.2 ps, so the paths into those registers still need work on their
data side.

A scratch run of the tree stage then moved every buffer that drives a clock gate and hangs more
than 150 um down the tree's long-wire repeaters onto the nearest branch, and balanced the groups on
the mean of their SS and FF errors (``runs/top_cts_exp1/``). It moved ``clkbuf_leaf_31_clk`` and
two other cells. After detailed route the port registers stood from -28.8 to +21.9 ps of the mean
at FF (-25.9 to +63.0 ps in ``top_drt_8``) and hold at FF was -23.8 ps (-77.7 ps), but one port
register under a register leaf, ``u_spine.u_response.skid_valid_q``, stood 55.1 ps early at SS.
Its ECO stage and sign-off were not run, so the flow keeps its tree stage as it was.

Own checks
----------

``scripts/signoff_all.sh checks`` ran ``make -k checks`` on both sign-off folders after the top's
run. When this record was written it had finished every check but the top's scan shift and the
bench figures, and was still simulating the top's chains. Those two, flat timing in shift mode and
the IR sum were also run one by one beside it, with the scripts of this commit on the same
sign-off folders, and the four-state check once more with the change of 3f1113a, which names the
sequential model (the other scripts are unchanged since 9fff7d0). ``make -k checks`` then finished
its last two as well (top scan shift PASS with 74 chains, bench figures PASS), and
``signoff_all.sh checks`` ended with its two verdict lines and "own checks: FAIL", from flat
timing. Where both ran, both gave the same result:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - four-state simulation, RTL and both final netlists
     - PASS, 528 samples each
     - ``make -k checks``, and again with this commit's script
   * - SLVT share
     - PASS, 0 of 64,491 slice cells and 0 of 36,551 top cells
     - ``make -k checks``
   * - flat timing, func SS
     - FAIL, setup -112.7 ps, hold +1.4 ps
     - ``make -k checks``
   * - flat timing, func FF
     - FAIL, setup +84.1 ps, hold -32.6 ps
     - ``make -k checks``
   * - flat timing, shift SS
     - PASS, hold +30.6 ps
     - ``make -k checks`` and one by one
   * - flat timing, shift FF
     - FAIL, hold -8.4 ps
     - ``make -k checks`` and one by one
   * - IR sum
     - PASS, 0.306% + 1.950% = 2.256% of 3%
     - ``make -k checks`` and one by one
   * - scan shift, slice
     - PASS, 8 chains, the longest 925 flops
     - ``make -k checks`` and one by one
   * - scan shift, top with its slices
     - PASS, 74 chains, the longest 925 flops
     - ``make -k checks`` and one by one
   * - bench figures
     - PASS, 12 and 4 cycles, 1,000 requests and 507 evictions per 1,000 cycles
     - ``make -k checks`` and one by one

Every figure equals the sixth pass's.

Two checks of the project were mended on the way, and each was seen to fail on a bad input. The
four-state check's make target printed "not run" and passed when a final netlist was missing,
and now fails (``make xcheck`` with a netlist path that does not exist). The floorplan check
took the M3 pitch and offset from constants that repeated the macro stage's, and now reads them
from the database's track grid (it fails on a copy of the placement without M3 tracks, and passes
on ``slice_place_12`` and the clean checkout's global placement).

Not done in this pass
---------------------

- No change of the flow came out of this pass. The top's tree-stage change of
  ``runs/top_cts_exp1/`` was judged after detailed route only, with its early port register still
  over the clocks check's bar, and was not taken into the flow.
- The slice's worst path keeps its two halves: the derate between the gate tree and the register
  tree, and ``net7288`` behind the placement repair. Neither a common trunk that keeps the tree's
  balance nor a repair of that net was tried.
- The slice's M4 shorts at the macros' feet, the top ECO stage's 460 router violations in the
  spine's ends and the ``ack_data`` hold at the slice's ports were not worked on.
