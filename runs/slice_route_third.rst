Third route of dir_slice: 30 passes, then the ECO stage
======================================================

The slice of commit 6c01c86 (RTL) with the 14 um macro channels was taken from its global route
(run ``slice_grt_4``, ``11_global_route.odb``, unchanged) through the route stage of commit bfa8678:
``detailed_route`` stopping after 30 passes, with a violation report every five passes, on 8
threads. The stage ran 6,315 s (105 minutes), 100 of them in detailed routing.

Passes
------

The count follows the second route's (``runs/slice_route_second.rst``) exactly to pass 3, since
the inputs and the thread count are the same::

    pass   violations   minutes        pass   violations   minutes
    0      27,203       18.5           15         94        2.1
    1       5,599       16.8           16         89        0.2
    2       4,158       13.7           17        159        0.5
    3         422        5.5           18        127        2.7
    4         274        1.4           19        107        2.3
    5         251        0.8           20         22        2.3
    10        185        2.3           22         20        1.7
    11        157        3.4           25         24        0.2
    13        117        2.1           30         22        0.0

Where they lay
--------------

In pass 10, 104 of the 185 violations were shorts on M4. 36 of them were the slice's own pins on the
east edge against ``VDD``: the pins (0.192 um long on M4, at x 189.618 to 189.810 um) stand 0.066 um
east of the last M5 strap (VDD at 189.432 to 189.552 um, VSS at 189.240 to 189.360 um), whose via
stacks down to the M2 rails take M4 tracks at every rail. The router had cleared them all by pass 20.

The 22 left after pass 30 all lie at the SRAM macros' pin edges, on M4 and one on M2, 100 to 183 um
up (the macros stand from 104.5 um), and name 11 signal nets: read data nets and nets of buffers
beside the pins, each shorted both to the macro (``inst:...u_sram.u_ram``) and to ``VDD`` or ``VSS``
inside the macro's edge, for example::

    Short  inst:g_bank\[1\].g_pair\[0\].u_sram.u_ram net:g_bank\[1\].g_pair\[0\].u_sram.rdata\[107\]
           (30.7200, 123.3600) - (31.0430, 123.3840) on M4
    Short  net:VDD net:g_bank\[1\].g_pair\[0\].u_sram.rdata\[107\]
           (30.7680, 123.3600) - (31.0430, 123.3840) on M4

These wires run up to 2.5 um into the macro on M4, over its obstruction and its own supply shapes.

Timing on the route stage's extraction
--------------------------------------

At SS -106.4 ps (TNS -91.5 ns) and hold +11.4 ps; at FF +167.4 ps and hold -31.2 ps, with 69,438
cells (57.71%). The worst path runs from ``u_lookup.compare_line`` through the tag compare and the
hit's buffer tree (three buffers of fanout 11 to 14) to the way registers of S5
(``stage5_way_q``), and its capture clock arrives 58.6 ps before its launch clock (367.2 against
308.6 ps). At global route after repair the slice read -60.0 ps.

ECO stage
---------

The ECO stage (``flow/dir_slice/eco.tcl`` at commit 6c01496, 8 threads, 6,022 s) read the route
stage's extraction and its 22 violations (11 signal nets), then repaired on the routed database
after ``global_route -start_incremental``::

    eco: route stage left 22 violations on 11 signal nets
    eco: setup -106.4 ps, hold -31.2 ps, 0 slew and capacitance misses
    repair_design     8 buffers for 5 slew misses
    repair_timing     3,058 setup endpoints; 1,935 cells resized (692 up, 1,243 Vt), 55 cloned,
                      188 pin swaps; WNS -106.4 -> -3.4 ps as the repair saw it, 17 endpoints left
    hold repair       362 endpoints, 793 hold buffers, +10.0 ps (SRAM write data inputs)
    eco: 4 supply vias removed at 10 marks
    eco: 2475 cells added or resized, 5146 nets rerouted (with 11 from violations)

The detailed route of the 5,146 nets started at 24,866 violations and reached 11 after 30 passes
(60 minutes)::

    pass   violations        pass   violations
    0      24,866            11         19
    1       1,540            19         16
    2         901            21         14
    3          60            28         11
    6          24            30         11

On the ECO stage's own extraction the slice then read much worse than before it::

    SS wns_ps -240.5 tns_ps -111689.7 hold_ps 14.9
    FF wns_ps 174.6 tns_ps 0.0 hold_ps 1.6

with 70,295 cells (57.97%). The repair ran with ``EST-0027`` (no estimated parasitics, wire load
models): once it changes a net, the resizer times that net without wires, so it believed the
resized and cloned paths met. After the reroute the worst path is the same S4 compare to
``stage5_way_q``, now -240.5 ps, where a ``BUFx2`` (``place9092``) drives five loads over a long wire
(208.9 ps) and an ``AND3x1`` drives 19.9 fF (190.7 ps of slew). The repair must time changed nets
with their wires (an estimate from the routed guides, or a sizing-only round on the SPEF), which
the stage does not do yet. The hold repair held: +14.9 ps at SS and +1.6 ps at FF.

The 11 violations left name 6 signal nets, all at the SRAM macros' pin edges, as before the ECO.
The route of ``net13656`` (a buffer to ``wd_in[112]`` of ``g_bank[0].g_pair[0]``, whose pins face
east at x = 16.72 um) shows why: it runs on M5 over the macro at x = 15.948 um from y = 103.8 to
127.5 um, and drops to M4 there, so its M4 segment to the pin (15.948 to 17.001 um) crosses 0.77 um
of the macro's M4 obstruction and its supply shapes. The macro blocks M1 to M4 only, and M5 over it
is free for signals. A keep-out on M5 along each macro's pin edge, from the floorplan on, would
stop such routes. It was tried only as a scratch reroute of these six nets on the ECO stage's
database, with 1 um keep-outs on M5 along every macro's pin edge (3 threads): the keep-outs put
existing M5 wires in violation, so the first pass read 202 violations, then 37 and 36; the run was
stopped there after 80 minutes to free the cores for sign-off, so it decides nothing yet.

Sign-off
--------

``signoff run signoff/dir_slice.toml`` on the ECO stage's database, GDS and views is recorded in
``runs/signoff_first.rst``.
