Floorplan check on a bad placement
==================================

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the latest slice placement
(detailed, else global, which it then legalizes in its own session). It holds the flow's settings
to the plan (utilization 0.56, 10 um channels, M4 pins, top routing layer M5 or lower, at most
1,000 flops a chain) and the database to the same targets: utilization within one point of 56%,
eight macros on the north edge with even banks in MY and odd banks in R0, 10 um channels and pairs
back to back, no cell in the macro band or its halo, every signal pin on the east edge on M4, no
wire above M5, and every chain reaching its scan output in one clock domain without ending on a
synchronizer's first stage.

It failed on the first placed slice, on utilization alone (``FAIL utilization 57.02% (56 +/- 1)``),
which led to the larger repair allowance, and passed on the later ones. A copy of the fourth placed
slice was then spoiled in a scratch folder, with macro ``g_bank[0].g_pair[0]`` turned to R0 and
``req_valid`` moved to the west edge, and the check was run on it with ``CHECK_ODB``::

    FAIL g_bank\[0\].g_pair\[0\].u_sram.u_ram bank 0 in R0 (MY)
    FAIL pair 0 channel -6.720 um (10)
    FAIL signal pins on the east edge on M4 (1 not: req_valid)
    check_floorplan: 3 failed

The target exited with status 2. Turning the macro in place also moved its box, so the channel
check failed along with the orientation check.

The check after the macros' track-phase moves
---------------------------------------------

Since the slice's macro placement moves each macro by less than two M3 pitches, so that the first
M3 track outside its pin edge lies 29 nm beyond that edge, the check's old rules (each channel
14.000 um within 1 nm, pairs exactly back to back) no longer held: CI's ``make check-floorplan`` on
the global placement of its own build failed with ``check_floorplan: 7 failed`` (the four channels
at 13.990 um and the three joints between pairs 18 nm apart), and the landing test failed with it.

The check now asks, for each macro, that it stand at most 72 nm (two M3 pitches) from its slot of
the plan's row and that its first outside M3 track lie 29 nm beyond its pin edge; for each pair,
that its channel be within 144 nm of 14 um; and between pairs, that the gap be 0 to 144 nm. On
this session's global placement of the slice (``build/dir_slice/7_global_place.odb``) it passes::

    PASS g_bank\[0\].g_pair\[3\].u_sram.u_ram 24 nm from its slot (at most 72)
    PASS pair 0 channel 13.990 um (14 +/- 0.144)
    PASS pairs 0 and 1 back to back (0.018 um apart, at most 0.144)
    check_floorplan: all passed

A copy of that database with macro ``g_bank[1].g_pair[2]`` moved 100 nm east, checked with
``CHECK_ODB``, fails and exits with status 1::

    FAIL g_bank\[1\].g_pair\[2\].u_sram.u_ram 106 nm from its slot (at most 72)
    FAIL g_bank\[1\].g_pair\[2\].u_sram.u_ram first M3 track 21 nm outside its pin edge (29)
    FAIL pairs 2 and 3 back to back (-0.082 um apart, at most 0.144)
    check_floorplan: 3 failed
