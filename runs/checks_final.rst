Own checks on the final netlists
================================

The project's own checks (``doc/checks.rst``) ran on both levels' final databases of this pass:
the slice's ECO stage (``slice_eco_3``) and the top's (``top_eco_3``). Flat timing, the four-state
check, the SLVT share and the bench figures ran through ``make`` on the sign-off folders of
``runs/signoff_third.rst`` at commit 4acc2bf; scan shift ran on the flow's final netlists
(``12_eco.v``, ``10_final.v``), written from the databases that sign-off reads.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset (``make xcheck``)
     - RTL and netlists pass: 528 samples, no control output unknown, walk ended 265 cycles after
       reset
   * - SLVT share (``make vt-share``)
     - 0 of 62,064 slice cells and 0 of 35,928 top cells (LVT and RVT only)
   * - flat timing, func SS
     - fails: setup -209.2 ps inside ``u_slice_2``, the slice's forwarding table path; hold
       +25.8 ps
   * - flat timing, func FF
     - fails: hold -35.0 ps from ``u_spine.u_ack.slice_data[3]`` to
       ``u_slice_6/ack_data_q[3]``; setup +113.0 ps
   * - flat timing, shift SS
     - passes: setup +4,499.5 ps, hold +32.1 ps
   * - flat timing, shift FF
     - fails: hold -31.3 ps
   * - IR sum (``scripts/ir_total.py``)
     - 0.325% (slice) + 1.831% (top, from the run of power and ir alone) = 2.155% against 3%
   * - scan shift, slice
     - 8 chains of up to 924 flops pass
   * - scan shift, top
     - 74 chains of up to 924 flops pass, in 35 minutes of Icarus
   * - bench figures
     - request latency 12, acknowledgment latency 4, 1,000 requests and 507 evictions per 1,000
       cycles

Flat timing read all eight slice copies with their own SPEF (``-path``). Its hold at FF across
the slice boundary is 4.6 ps worse than the top's own sign-off, which read -30.4 ps at the same
port through the slice's views.

The first scan shift of the top failed 3 of its 74 chains (33, 91 and 53 wrong bits on spine
chains 64 to 66). The chains behaved as if 27 to 106 stages shorter: at each such place the
receiving flop's clock passed 8 to 13 more zero-delay cells (the tree's delay buffers) than the
sending flop's, behind a clock gate, so in the simulation it took the new value at the same edge.
Sign-off's shift-mode timing on the same database puts every such pair's receiving clock 17 to
59 ps earlier and their hold at +58 ps or more at FF, and no scan input has negative hold in shift
mode. The check now gives each scan flop a 50 ps clock-to-output delay (4aabca2); with it both
levels pass, and the broken two-level case still fails.

Not run: the checks of ``make checks`` as one target (each was run alone), and ``make
scan-shift`` itself, whose two scripts ran with the same arguments by hand.
