Top clock tree: far gate leaves and two-corner balance (``top_cts_exp1``)
=========================================================================

The sixth pass's top failed the clocks check on 67 port registers behind
``u_spine.u_request.u_port_gate``, up to 67.6 ps after the registers' mean at FF. The tree builder
had hung that gate's leaf (``clkbuf_leaf_31_clk``, at the spine's south end) on the north branch,
509 um away down a wire of three long-wire repeaters, and the group balance measured SS only
(``runs/signoff_seventh.rst``, section "Top, port register clock").

This run changes the tree stage in two ways and nothing else (``cts.diff`` against
``flow/sifaka_dir/cts.tcl`` of 9fff7d0):

- Before the group balance, every buffer that drives a clock gate and hangs more than 150 um down
  a chain of the tree's long-wire repeaters (``wire*``) moves to the nearest net of the tree that
  drives buffers, outside its own subtree and the repeated wire. Repeaters left without a load are
  removed.
- The group balance takes each group's error as the mean of its errors at SS and FF.

``run.sh`` ran it on ``6_place.odb`` of ``top_place_9`` with the slice's clock tree views of
``slice_cts_7``, then the flow's own global route and route stages. The ECO stage and sign-off were
not run on it, because the rebuild of the seventh pass needed the machine's memory.

Three cells moved (from ``cts.log``)::

  far cell delaybuf_3_clk: 432 um down repeated wire, now on delaynet_53_clk 1.7 um away
  far cell clkbuf_leaf_31_clk: 509 um down repeated wire, now on clknet_leaf_17_clk 6.2 um away
  far cell clkbuf_leaf_18_clk: 160 um down repeated wire, now on clknet_2_1__leaf_clk 4.8 um away
  far cells: 3 moved, 1 repeaters removed

Port registers against the mean of all 8,106 registers (the flow's ``*.clock.txt`` reports):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``top_cts_8``, FF
     - this run, FF
     - ``top_cts_8``, SS
     - this run, SS
   * - tree stage
     - -24.2 to +33.7 ps
     - -22.2 to +8.8 ps
     - -40.1 to +8.0 ps
     - -40.2 to +3.8 ps
   * - global route
     - -16.5 to +11.4 ps
     - -16.8 to +4.5 ps
     - -43.8 to +18.6 ps
     - -35.2 to +6.2 ps
   * - detailed route
     - -25.9 to +63.0 ps
     - -28.8 to +21.9 ps
     - -45.5 to +36.2 ps
     - -55.1 to +13.2 ps

Timing at each stage (the flow's ``*.txt`` reports):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``top_cts_8`` to ``top_drt_8``
     - this run
   * - tree stage, after repair
     - setup -171.7 ps, hold -107.0 ps at SS and -103.6 ps at FF
     - setup -171.7 ps, hold +12.0 ps at SS and -6.8 ps at FF
   * - global route
     - setup -41.9 ps (TNS -0.27 ns), hold +0.5 ps at FF
     - setup -40.3 ps (TNS -0.09 ns), hold -4.0 ps at FF
   * - detailed route
     - setup -76.5 ps (TNS -12.09 ns), hold -36.7 ps at SS and -77.7 ps at FF, 0 violations
     - setup -73.6 ps (TNS -9.77 ns), hold +6.8 ps at SS and -23.8 ps at FF, 0 violations

The late side is mended: after detailed route no port register is later than 21.9 ps at FF, and
hold at FF improves by 54 ps. The early side is not. ``u_spine.u_response.skid_valid_q``, under the
register leaf ``clkbuf_leaf_26_clk_regs``, stands 55.1 ps before the mean at SS (45.5 ps in
``top_drt_8``), which would fail the 50 ps bar. Register leaves are not moved by this change, and
the group balance judges a leaf by its registers' mean, not by its port registers. The ECO stage,
which measured only the slice trunk on extracted wires in the sixth pass, would also have to
measure the port registers' groups at both corners before this change can pass the clocks check.
