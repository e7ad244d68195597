Slice: macro pin edges on the M3 track grid
===========================================

The route stage of the frozen slice left its violations at the channel-facing corners of the
macros, where the read-data pins (``rd_out[0]`` sits 48 nm above the macro's lower edge) leave
the channel. The pins are 24 nm squares on M4 inside the macro's obstruction on M1 to M4, and the
router reaches them from the M3 tracks beside the pin edge (pitch 36 nm, offset 9 nm). The macros
stood on the plan's grid of 47.44 um pairs, so each pin edge fell at a different place between two
tracks. Counting the violations within 4 um of each corner in the report after five passes of the
route stage (``slice_drt_4``) against the distance from the pin edge to the first M3 track outside
the macro gave:

.. list-table::
   :header-rows: 1

   * - Macro (pin edge)
     - Gap to the first outside track
     - Violations at its corner
   * - pair 0 west (16.720 um)
     - 29 nm
     - 6
   * - pair 1 west (64.160 um)
     - 1 nm
     - 432
   * - pair 2 west (111.600 um)
     - 9 nm
     - 121
   * - pair 3 west (159.040 um)
     - 17 nm
     - 71
   * - pair 0 east (30.720 um)
     - 3 nm
     - 33
   * - pair 1 east (78.160 um)
     - 31 nm
     - 16
   * - pair 2 east (125.600 um)
     - 23 nm
     - 5
   * - pair 3 east (173.040 um)
     - 15 nm
     - 0

The macros stage now moves each macro by less than one track pitch, or by one pitch more where it
would otherwise overlap its neighbour, so that the first outside track lies 29 nm beyond its pin
edge (``flow/dir_slice/macros.tcl``). The channels are 13.990 um wide instead of 14, and the
outline, the pins and the supply straps are unchanged, so the slice abstract is the same.

Runs
----

All runs are on the frozen RTL with the flow of their commit, 8 threads, through ``make
slice-final``.

.. list-table::
   :header-rows: 1

   * - Pass
     - Plan's grid (``slice_drt_4`` and the stopped 30-pass start ``slice_drt_3``)
     - First try, 8ad16e9: west macros at 29 nm, east at 15 nm (stopped in pass 8)
     - Second try, all at 29 nm (``slice_drt_5``)
   * - 0
     - 32,704
     - 25,629
     - 29,365
   * - 3
     - 977
     - 608
     - 818
   * - 5
     - 745
     - 444
     - 606
   * - 13
     - 372 (stopped)
     -
     - 240
   * - 19
     -
     -
     - 112
   * - 30
     -
     -
     - 43

The first try put the east macros at 15 nm, the gap of the one clean east corner, but that corner
belongs to an outer pair. The inner pairs' east corners then held 182 and 98 of the 444
violations after five passes, while the west corners fell to 65, 1 and 8. The second try puts every
macro at 29 nm. Its violations after five passes were again mostly at the inner pairs (pair 1 west
244, pair 0 east 100, pair 2 west 91, pair 1 east 63), so the gap is not the only cause: the same
corner at the same gap read 65 in the first try and 244 in the second, whose placement differed.
The route stage of the second try, left to its 30 passes, ended at 43 violations: 22 at pair 1's
west corner (64 um, 93 to 97 um) and 16 along pair 3's east pin edge (173 um, 123 to 160 um).
The stage took 81 minutes. Its setup at SS on the route's extraction was -155.9 ps (-172.5 ps on
the plan's grid), on the same S7 way register to forwarding table path.

The ECO stage (``slice_eco_4``) rerouted the 33 nets of those violations and the 1,368 nets of
the cells that its repair touched, and ended its 12 passes at 35 violations. Setup at SS reads
-160.1 ps (TNS -45.2 ns), hold -17.8 ps at SS and -24.4 ps at FF, all at the ``ack_data`` inputs.
The hold repair could not act there: those inputs count from the register at the tree's mean
arrival (318 ps at SS, early), their capture registers' clock arrives 70 ps later, and the setup
slack of the same paths is only 28 ps at SS, less than the delay that the repair would add. The
stage's lower minimum input delay (20 ps) therefore changed nothing, and the cure lies in the
clock tree, by clocking the ``ack_data`` registers nearer the mean.

What was not done: no trial of the gap alone on one placement (the macros move the placement
too), and no trial with soft placement blockages at the inner pairs' channel mouths.
