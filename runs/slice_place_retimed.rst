Placement of the retimed slice
==============================

The slice RTL of commit 2e3fdf7 was placed with ``make slice-place`` in a folder of its own
(``SLICE_BUILD=build/slice_fix_place``), at SS with the functional SDC, 5% OCV, 10% on the
SRAMs, scan flops and clock gates in, and an ideal clock.

Cause and fix
-------------

The first placements (``runs/slice_place_first.rst``) missed by 163 to 203 ps in three places:
the write-queue head reached the macro pins through 16 levels and 80 um of channel, ``rst_n``
fanned out unregistered to about 3,000 flops, and S4 held 15 levels. The RTL now registers
``rst_n`` at the pin and copies it per unit, drives every macro input from its own register at
the channel mouth with ECC encoded before the write queue, and splits the plan's S4 in two
stages with recall match and allocation kept together. Request latency rose from 8 and 10 to
10 and 12 cycles (the bound is 12).

======================== ============ ============ ==============
run                      WNS (ps)     TNS (ns)     utilization
======================== ============ ============ ==============
``slice_place_1``        -203         -598         57.02%
``slice_place_5`` (gp)   -121         -33.6        55.31%
``slice_place_5``        +0.4         0            55.85%
======================== ============ ============ ==============

The worst path left runs from the write-queue head ``u_forward.g_bank[1].read_q[0]`` through
the table select to ``g_bank[1].g_pair[0].wdata_q[24]``::

     84.5 ^ u_forward.g_bank[1].read_q[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
    ...
    941.5 ^ g_bank[1].g_pair[0].wdata_q[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      0.4   slack (MET)

The die is 173.8 um by 196.2 um, 54,623 cells are placed (7,763 um2), and the eight scan
chains hold 987 flops each. Hold at the ideal clock has 12.5 ps of slack.

Not checked
-----------

No clock tree, routing or extraction; the SRAM has a typical view only, derated by 10%. Three
max-slew misses of under 7 ps remain on the inverters between ``ce_q`` and the macro pins.
Repair stopped at zero slack, so many endpoints lie within a few picoseconds.

After the review fixes
----------------------

The RTL of commit 85c0110 (oldest-entry waiting, a narrower hazard wait, replay places freed in
S5; 52,566 synthesized cells, 7,951 flops) was placed the same way in
``build/slice_fix2_place``.

======================== ============ ============ ==============
run                      WNS (ps)     TNS (ps)     utilization
======================== ============ ============ ==============
``slice_place_5``        +0.4         0            55.85%
``slice_place_6`` (gp)   -171.8       -12,808      55.41%
``slice_place_6``        -5.5         -8.3         55.66%
======================== ============ ============ ==============

The three failing endpoints are the unchanged write-queue head to ``wdata_q`` paths (-5.5, -2.7
and -0.1 ps); the new order table and divert logic have 109 ps or more. The die grew to
173.772 um by 197.376 um for the extra flops, and each of the eight chains holds 994 flops,
within the 1,000 target. No further placement was run.
