Fourth route of dir_slice: the frozen RTL
=========================================

The slice was rebuilt from synthesis with ``make slice-final`` on 10 threads (``FLOW_CORES``) at
commit 673a7a0, whose RTL is the one declared frozen in the README: a forwarding table of ten
entries, the mid station's own reset synchronizer at the top, the port budgets of the bus plan in
the slice's SDC, pins 1 um clear of the core, and M5 kept off the SRAM macros.

Stages
------

::

    stage                 seconds   cells    SS WNS (ps)   SS TNS (ns)   hold SS / FF (ps)
    synthesis                 175   52,507
    global placement          624   54,546     -250.7       -232.0
    detailed placement         23   55,677      -13.4         -0.03
    clock tree               1120   61,578      -46.1        -14.5       -23.4 / -24.7
    global route              766   61,701     -128.0        -93.4        -5.3 / -66.9

The floorplan gave a die of 190.810 x 178.992 um for 7,763.7 um2 of standard cells at 56%
utilization, 9.5 um lower than the slice of the 14-entry table. Detailed placement used 55.92% of
the core.

The clock tree's hold repair inserted 6,447 buffers and stopped with ``RSZ-0064`` at -24.7 ps, short
of its 15 ps margin, on input ports such as ``ack_data[8]``: their registers are clocked 70 ps after
the clock's mean at SS once the 5% derates on either side are counted. The route and ECO stages
repair hold again.

Global route
------------

Global route ended with an overflow of 2,096, 1,683 of it in the macro band (1,440 in the slice of
the 14-entry table, ``slice_grt_4``), and its estimate put setup at -223.3 ps before repair
(-46.1 ps after the tree). Setup repair brought it to -128.0 ps, on the forwarding table's data
registers (``u_lookup.stage7_way_q[0]`` to ``u_forward.data_q[575]``), whose clock arrives 59 ps
before the launching register's, behind an ``AOI21x1`` that drives 18.2 fF with 247 ps of slew.

A scratch run (``slice_strip_grt``) kept M5 off only a strip over each macro's pin edge, from 1 um
inside the macro to 0.3 um outside, in place of the whole macro. Its global route gave the same
overflow and the same resources and usage on every layer, to the last track: the global router does
not count the block's M5 obstructions, so the keep-out acts on the detailed router only and does not
explain the extra overflow. The run was stopped after global route.

Detailed route
--------------

The route stage's detailed route (30 passes at most) did not converge. It was stopped in pass 13,
after 76 minutes, so no database was written (``slice_drt_3``)::

    pass   violations   minutes        pass   violations   minutes
    0      32,704       10.4           7         719        2.4
    1       8,017        9.9           8         715        7.6
    2       6,287        8.8           9         694        4.8
    3         977        5.9           10        505        6.0
    4         802        3.2           11        405        6.6
    5         745        2.9           12        402       11.3
    6         727        2.5           13        372       18.2

In the report of pass 10, 466 of the 505 violations lay between y = 90 and 100 um, at the foot of
the macro channels, where the macros start at 94.992 um: 360 at the channel of pair 1 (x = 64.2 to
78.2 um), 68 at pair 2's, 29 at pair 0's and 18 at pair 3's. 274 were shorts, mostly between read
data nets of the pair's macros and the nets of buffers beside them on M2 to M4, 55 of them against a
macro's own shapes. Each pass from pass 12 on took over ten minutes for a few violations.

Route stage of five passes
--------------------------

For a first sign-off of the slice on the frozen RTL, the route stage ran again from the same global
route with five passes (``ROUTE_PASSES=5``, ``slice_drt_4``, 48 minutes). It repeated the counts of
the stopped run exactly (32,704, 8,017, 6,287, 977, 802, 745) and wrote its database with
745 violations: 430 shorts, 191 end-of-line keep-outs, 46 metal spacings, 36 cut spacings, 33
end-of-line spacings and 9 cut shorts. On its extraction::

    SS wns_ps -172.5 tns_ps -139072.5 hold_ps 3.3
    FF wns_ps 62.4 tns_ps 0.0 hold_ps -35.6

The worst path is the one of global route, now 208.2 ps through the ``AOI21x1`` that drives the
forwarding table's data register ``u_forward.data_q[575]`` over 21.6 fF, with 294.5 ps of slew at
the register. ``AOI21x1`` is the largest of its kind in the library, so sizing cannot mend it.

ECO stage, stopped
------------------

The ECO stage started on that database. Its repair, by sizing and Vt swaps only on the route
stage's extraction, resized 2,039 cells (549 up, 1,490 to a faster Vt) and saw setup at -49.1 ps
(TNS -2.80 ns, 67 endpoints, the worst at ``u_lookup.stage5_way_q[143]``), and 715 hold buffers took
hold to -10.4 ps against its 10 ps margin. With 245 nets from the route stage's violations it
rerouted 5,545 nets. Its detailed route stopped in pass 2 with ``DRT-1231`` (no access point at
``u_forward.data_q[525]/SE``), a trap that ``signoff help closing`` describes. The stage's retry
rerouted that cell's five nets and started the detailed route again. The stage was stopped at 17:10 on its second start, in pass 0 at 15,756
violations, to free the cores for the top's ECO stage and the sign-off runs, so it wrote no
database.
