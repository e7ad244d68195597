Fifth route of sifaka_dir
=========================

The top was rebuilt from its floorplan on the slice's route-stage views (``route_views``), with
four changes against ``runs/top_route_fourth.rst``:

- the slice abstract's obstructions span its whole outline (93a07a2), so the top's slice master
  matches the final abstract, which sign-off's ``macros`` check compares;
- a port buffer for ``test_mode``, which ``buffer_ports`` skips under case analysis (15f3f11);
- long clock leaf nets split at their registers, leaves only (15f3f11);
- in the ECO stage, Vt swaps kept in place with their wires (c4db4c5), and a second M8 pair midway
  between each two, joined to M9 only (2bda934, ``runs/top_ir_estimate.rst``).

Every stage ran on 5 threads.

Clock tree
----------

The first start of the tree stage split every net of the tree whose farthest load lay over 60 um
from its driver, the upper levels too: 41 nets and 60 buffers. Buffers at the centre of a level's
loads slowed the whole tree, the registers' mean went from 794 to 1,017 ps and their spread from
155 to 320 ps, and hold read -152.4 ps at SS. That start was stopped after its global route had
begun, and the split was limited to leaf nets (registers only)::

    long clock leaves: 9 nets over 60 um, 9 buffers
    slice balance: 12 delay buffers, slices -14.0 ps from the spine's mean at SS

Stages
------

::

    stage             seconds   cells    SS WNS (ps)   SS TNS (ns)   hold SS / FF (ps)
    global placement      475
    detailed placement    197   34,686     -188.7        -0.38
    clock tree            715   34,890     -173.4        -1.14        +12.6 / +9.4
    global route          409   35,428      -16.9        -0.02        +21.9 / +8.1
    route                3208   35,428      -60.8        -2.45         +6.5 / -28.7
    ECO                  3249   35,928      -37.4        -0.56        +25.8 / -29.4

Global route ended without overflow. The route stage left one violation. Its worst paths were the
invalidation arbiter's ``after_winner_q[0]`` to ``inv_data`` (-60.8 ps) and the raw reset to
``ack_ready`` (-16.4 ps, -57.3 ps in the fourth route).

ECO stage
---------

::

    eco: 1 trunk delay buffers, slices -7.4 ps from the spine's mean at SS
    eco: setup -60.8 ps, hold -28.7 ps, 43 slew and capacitance misses
    [INFO RSZ-0038] Inserted 62 buffers in 67 nets.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    eco: 518 cells added or resized, 3 Vt swaps kept in place, 1010 nets rerouted (with 1 from violations)
    eco: 94 M8 straps added 7.792 um above the first set

The first start of the stage was killed by the kernel when three runs shared the memory. In the
second, the detailed route read 3,990 and 247 violations in passes 0 and 1, then stopped with
``DRT-1231`` (no access point at ``u_spine.u_response.g_queue[3].u_queue.g_entry[1].entry_q[34]/SE``)
and started again::

    15,819  4,096  3,176  667  369  331  261  253  ... 251 (passes 11 to 25)  250  ...  249

249 violations were left after 30 passes, 84 end-of-line keep-outs, 61 shorts and 39 metal
spacings, on M2 to M4 within 100 um of the south and north ends of the spine (x 180 to 240 um),
as in the fourth route. The spine's north end holds 388 hold buffers of the earlier stages and the
response queues' logic in a strip 36 um wide.

The worst paths after the ECO stage at SS run from ``u_spine.u_ack.slice_data`` to the mid
station's ``ack_data_out`` (-37.4 ps), and hold at FF from ``scan_in[61]`` into ``u_slice_7``
(-29.4 ps), where the hold repair added only 11 buffers and stopped with ``RSZ-0064``. The raw
reset to ``ack_ready`` reads -0.2 ps.

The sign-off run on this database is recorded in ``runs/signoff_third.rst``.
