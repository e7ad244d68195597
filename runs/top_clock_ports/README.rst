Top clock tree: gate drivers off repeated wires, two-corner balance, early port registers (``top_cts_exp2`` to ``top_eco_exp2``)
================================================================================================================================

The seventh pass's top failed the clocks check on 67 port registers behind
``u_spine.u_request.u_port_gate``, up to 67.6 ps after the registers' mean at FF, and its FF hold
on the request port registers (-80.3 ps at sign-off). The tree builder had hung that gate's leaf
(``clkbuf_leaf_31_clk``) on the north branch, 509 um away down a wire of long-wire repeaters
(``runs/top_cts_exp1``). The trial of ``runs/top_cts_exp1`` mended the late side and left
``u_spine.u_response.skid_valid_q`` 55.1 ps early at SS once routed.

Changes in the flow
-------------------

``flow/sifaka_dir/cts.tcl``:

- ``move_gate_drivers 150``: a buffer that drives a clock gate and hangs more than 150 um down a
  chain of the tree's long-wire repeaters (``wire*``) moves to the nearest net of the tree that
  drives buffers, outside its own subtree and the repeated wires, and the repeaters that are left
  without a load are removed from the far end back. ``tree_below`` is the one tree walk that
  ``main_tree`` and the move share.
- ``balance_groups`` takes a list of corners, and each group's error is the mean of its errors at
  SS and FF (``corner_mean``, ``register_latencies``), in the first balance and after legalization.

``flow/sifaka_dir/eco.tcl``:

- The slices' trunk is balanced to the mean of its errors at SS and FF.
- A port register more than 30 ps before the registers' mean at SS or FF on the extracted wires
  gets BUFx2 delay buffers at its clock pin, one at a time while the mean of its two errors asks for
  more than half a buffer (``reports/eco_port_clock.txt``). A late one is only reported.

The run
-------

``run.sh`` ran the four stages at six threads on ``6_place.odb`` of ``top_place_10`` (the seventh
pass) with the slice's clock tree views and final views of ``slice_cts_8`` and ``slice_eco_7``,
from the working tree of this commit. The route stage was started three times, because the machine's
memory ran out twice beside other jobs; it ran from the saved ``8_global_route.odb`` each time.

::

  gate driver clkbuf_leaf_31_clk: 509 um down a repeated wire, now on clknet_leaf_17_clk 6.2 um away
  gate driver clkbuf_leaf_18_clk: 160 um down a repeated wire, now on clknet_2_1__leaf_clk 4.8 um away
  gate drivers: 3 moved, 1 repeaters removed
  eco: 2 trunk delay buffers, slices -5.6 ps from the spine's mean
  u_spine.u_response.skid_valid_q$_SDFFE_PP0P_/CLK early: -55.1 ps at SS, -28.8 ps at FF, 3 delay buffers, now -2.7 ps at SS, -2.1 ps at FF
  u_spine.u_response.slice_credit[0]$_SDFF_PN0_/CLK early: -55.5 ps at SS, -29.1 ps at FF, 3 delay buffers, now -3.0 ps at SS, -2.1 ps at FF

Port registers against the mean of all 8,106 registers, from the stages' ``*.clock.txt``:

.. list-table::
   :header-rows: 1

   * - Stage
     - seventh pass, SS
     - this run, SS
     - seventh pass, FF
     - this run, FF
   * - tree
     - -40.1 to +8.0 ps
     - -40.2 to +3.8 ps
     - -24.2 to +33.7 ps
     - -22.2 to +8.8 ps
   * - global route
     - -43.8 to +18.6 ps
     - -35.2 to +6.2 ps
     - -16.5 to +11.4 ps
     - -16.8 to +4.5 ps
   * - detailed route
     - -45.5 to +36.2 ps
     - -55.1 to +13.2 ps
     - -25.9 to +63.0 ps
     - -28.8 to +21.9 ps
   * - ECO
     - -38.0 to +40.9 ps
     - -24.5 to +13.0 ps
     - -20.9 to +67.6 ps
     - -15.1 to +21.7 ps

Timing from the stages' own reports (the ECO stage's on its extraction, ``9_eco.spef``):

.. list-table::
   :header-rows: 1

   * - Stage
     - seventh pass
     - this run
   * - tree, after repair
     - SS setup -171.7 ps, hold -107.0 ps at SS, -103.6 ps at FF
     - SS setup -171.7 ps, hold +12.0 ps at SS, -6.8 ps at FF
   * - global route
     - SS setup -41.9 ps (TNS -0.27 ns), hold +0.5 ps at FF
     - SS setup -40.3 ps (TNS -0.09 ns), hold -4.0 ps at FF
   * - detailed route
     - SS setup -76.5 ps (TNS -12.09 ns), hold -36.7 ps at SS, -77.7 ps at FF, 0 violations
     - SS setup -73.6 ps (TNS -9.77 ns), hold +6.8 ps at SS, -23.8 ps at FF, 0 violations
   * - ECO
     - SS setup -46.1 ps (TNS -1.04 ns), hold -44.4 ps at SS, -82.3 ps at FF, 460 router violations, 944 hold cells moved
     - SS setup -73.0 ps (TNS -0.55 ns), hold +4.8 ps at SS, -23.1 ps at FF, 277 router violations, 227 hold cells moved

The two worst setup paths of this run's ECO stage are the raw reset's combinational paths from
``rst_n`` to ``inv_valid`` (-73.0 ps) and ``ack_ready`` (-70.4 ps), which grew from -46.1 ps with
the rerouting. Every other path has at least 249 ps. The router violations all lie on the spine's
centre line at its two ends (y 600 to 716 um and 0 to 100 um), as in the seventh pass.

Slices against the spine
------------------------

The trunk's balance is still off. The stage measured the slices -5.6 ps from the spine's mean
(mean of SS and FF) after its two delay buffers, while its final extraction reads -1.8 to +18.2 ps
at SS and +25.8 to +43.0 ps at FF (seventh pass +20.3 to +31.5 and +44.9 to +54.3 ps). The
difference is the estimate of the new buffers' nets, which are timed by wire load models until
they are routed, and the four slices of rows 2 and 3 now arrive 17 ps after those of rows 0 and 1.
A second measurement after the extraction, with the buffers placed again, is not in the flow.

Not checked
-----------

Sign-off was not run on this database, so the clocks check's own figures at TT and the hold
that sign-off reads on the slices' views are not known. The run used the seventh pass's slice, not
the slice of ``runs/slice_cts_gates``, at six threads, the top stages' own count.
