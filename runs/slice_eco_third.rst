ECO stage of the frozen slice
=============================

The slice's ECO stage (``flow/dir_slice/eco.tcl``) ran on the route stage of five passes
(``slice_drt_4``, 745 violations, -172.5 ps at SS) at commit c4db4c5, on 6 threads
(``slice_eco_3``, 5,567 s), and wrote the slice's final database, GDS and views.

A first start of this run rerouted every net of every cell that the repair had touched, 4,650
nets, and its router read 34,442 violations after pass 0, as many as a route from scratch. 1,102
of the 1,882 changed cells were Vt swaps, whose outline and pins are those of the cell they
replace, so the stage was stopped and changed (c4db4c5): a swapped cell keeps its place and its
nets keep their wires, and the router stops after 12 passes, since the route stage's violations at
the foot of the macro channels had not cleared in 13 passes before.

Repair
------

::

    eco: route stage left 745 violations on 245 signal nets
    eco: setup -172.5 ps, hold -35.6 ps, 12 slew and capacitance misses
    [INFO RSZ-0038] Inserted 11 buffers in 14 nets.
    [INFO RSZ-0051] Resized 1699 instances: 497 up, 0 up match, 0 down, 1202 VT
        final |  ... |  -22.262 | ... | 47 | u_lookup.stage5_way_q\[143\]$_SDFFE_PN0P_/D
    [INFO RSZ-0032] Inserted 352 hold buffers.
    eco: 780 cells added or resized, 1102 Vt swaps kept in place, 2150 nets rerouted (with 245 from violations)

The detailed route stopped once at pass 0 with ``DRT-1231`` (no access point at
``u_forward.data_q[525]/SE``, a pin of a cell that the round had not touched), rerouted that
cell's five nets and started again. Its passes then read::

    34,159  8,254  6,885  1,149  845  778  770  751  750  747  523  434

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route stage (``slice_drt_4``)
     - ECO stage (``slice_eco_3``)
   * - router violations
     - 745
     - 434 (248 shorts), 337 of them at x 60 to 70 um, y 90 to 100 um
   * - setup at SS
     - -172.5 ps, TNS -139.1 ns
     - -212.8 ps, TNS -12.7 ns
   * - hold at SS / FF
     - +3.3 / -35.6 ps
     - -7.3 / -9.5 ps
   * - cells, utilization
     - 61,701, 58.01%
     - 62,064, 58.17%

The violations are those of the route stage, at the foot of pair 1's channel, fewer by 42%.
Setup over the whole slice improved tenfold in TNS, but the worst path grew by 40 ps: the
stage's ``repair_design`` put an ``HB1xp67`` (``wire18968``, a hold buffer) on the net from the
``AOI21x1`` that drives ``u_forward.data_q[575]``, and the sizing repair timed that new net by
wire load models (``EST-0027``), so it saw -22.3 ps where the extraction reads::

     1   10.8  183.8  196.0 1345.1 ^ _90429_/Y (AOI21x1_ASAP7_75t_L)
     1   11.1  209.1  135.4 1480.5 ^ wire18968/Y (HB1xp67_ASAP7_75t_L)
                                  -212.8   slack (VIOLATED)

The next ECO round should keep the delay cells out of ``repair_design``'s buffers and time its new
nets on an estimate of their routes. No second round ran in this pass. The sign-off run on this
database is recorded in ``runs/signoff_third.rst``.
