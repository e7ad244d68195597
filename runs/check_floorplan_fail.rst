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
