Slice clock gates on the register tree, layer reserves and resistance-aware layers (``slice_full1``, ``slice_full2``)
=====================================================================================================================

The seventh pass's worst slice path (-102.4 ps at SS, ``u_lookup.compare_line[5]`` to
``u_lookup.stage5_way_q[301]``) lost 52 of its 57 ps clock gap to derate: the tree builder files
the 55 clock gates as macro sinks (``CTS-0011 Clock net "clk" for macros has 55 sinks``) and builds
them a tree that meets the register tree only at ``clk``, so the path had no common clock path
to credit (``0.0 clock reconvergence pessimism``). The same path lost 79 ps at routing on one net
(``net7288``, 144 um routed, 6.2 kohm, 90 um on M2 and M3).

Changes in the flow
-------------------

- ``flow/dir_slice/cts.tcl``, ``hang_gates``: each leaf of the gates' tree (19 buffers) hangs
  through a BUFx4f of its own beside the driver of the register tree net (or the trunk net ahead
  of ``clk_regs``) whose arrival, plus the measured delay to the leaf, comes nearest the free
  registers' mean less the leaf's delay to its registers. Late counts twice, wire length and the
  leaves already on a net are tie-breaks, four rounds, the best kept. The branch left behind is
  removed (13 buffers). A first version that hung the 55 gates directly put 26 on one net and
  slowed every register by 34 ps.
- ``flow/dir_slice/cts.tcl``: tree stage hold margin 8 ps instead of 15 (``runs/slice_hold_buffers``).
- ``flow/dir_slice/global_route.tcl``: ``-resistance_aware``, and the layer reserves of
  ``runs/slice_route_fix`` (M3 15%, M5 none).

Both runs started from ``9_detail_place.odb`` of ``slice_place_12`` (the seventh pass) at six
threads against the flow's eight. ``slice_full1`` had the tree changes and resistance-aware layers
with the old reserves. ``slice_full2`` took ``slice_full1``'s tree database and ran global route,
route and ECO with the reserves as well. Its global route read the port budgets of the seventh pass
and its route and ECO stages those of ``runs/slice_port_budgets`` (negative minima), because the
constraints changed while it ran.

::

  kept the round with the worst leaf 42.9 ps from the mean
  13 buffers of the gates' branch removed
  sram clock: ... offset -32.6 ps at FF, reached -76.1 ps at SS and -15.0 ps at FF
  global route: overflow 0, 0 congestion markers in the macro band        (slice_full2)

.. list-table:: Stage figures (the stages' own reports; SS setup WNS / TNS, hold at FF)
   :header-rows: 1

   * - Stage
     - seventh pass (``slice_cts_8`` to ``slice_eco_7``)
     - ``slice_full1``
     - ``slice_full2``
   * - tree, before repair
     - -64.2 ps / -48.99 ns, -39.8 ps
     - -57.0 ps / -26.23 ns, -36.5 ps
     - as ``slice_full1``
   * - tree, after repair
     - -44.8 ps / -7.95 ns, -20.3 ps, 64,323 cells, 58.34%
     - -28.1 ps / -1.80 ns, -17.0 ps, 59,782 cells, 57.36%
     - as ``slice_full1``
   * - global route, before repair
     - -200.8 ps / -66.87 ns
     - -148.0 ps / -34.52 ns
     - -61.3 ps / -19.87 ns
   * - global route
     - -81.4 ps / -26.22 ns, overflow 1,948
     - -47.0 ps / -9.76 ns, overflow 1,971
     - -28.5 ps / -1.51 ns, overflow 0
   * - detailed route
     - -97.1 ps / -41.65 ns, -9.9 ps, 35 violations
     - -83.7 ps / -30.61 ns, -15.9 ps, 39 violations
     - -57.6 ps / -9.10 ns, -51.2 ps, 1 violation
   * - ECO
     - -102.4 ps / -14.36 ns, -9.6 ps, 48 violations
     - -70.6 ps / -11.09 ns, -12.9 ps, 1,462 violations
     - -132.6 ps / -11.76 ns, -39.7 ps, 0 violations

The worst paths of ``slice_full1``'s route now credit 15.5 to 32.6 ps of common clock path. The
compare-to-S5 paths stand at -82.5 ps after route (CRPR 15.5 ps), against -97.1 ps, and the worst
path is ``init_done`` into a write data register through a placement buffer tree with 220 ps of
slew. The tree stage's insertion delay rose from 322.3 to 344.0 ps at SS (the leaves' buffers), and
the registers spread over 57 ps instead of 45 ps.

In ``slice_full2`` the ECO stage's worst path is the input ``req_data[27]`` into
``u_input.input_q[27]``: the hold repair delayed the request inputs for their -50 ps minimum and
took their setup to -132.6 ps, so the input budgets' window (-50 to 600 ps) is too narrow for the
slice as built. ``slice_full1``'s ECO stage, on the old budgets, rerouted 2,343 nets and ended
with 1,462 router violations over the old reserves' overflow.

Not checked
-----------

Sign-off was not run on either database, nor flat timing. The runs used the seventh pass's
placement at six threads, with the frozen RTL of 5c35bf8, not the repair write RTL now merged.
The gated groups were not measured on extracted wires, and the SRAM clock offset at FF (asked
-32.6 ps, reached -15.0 ps) is as far from its target as before.

``runs/slice_full2_eco.png`` is the flow's picture of ``slice_full2``'s ECO database
(``flow/picture.tcl``, ``flow/picture.py``); it shows the macros, the cell area and the straps, not
the signal wires at the macro feet.
