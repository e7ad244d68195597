Eighth sign-off pass
====================

``make -k signoff`` from a fresh clone of a883354 into an empty build folder, at the flow's own
thread counts (slice 8, top 6). It is the first full run of the flow changes made after the
seventh pass (the slice's gates on the register tree, the tree stage's 8 ps hold margin, the
resistance-aware global route and layer reserves, the port budgets' minima, the top's gate
drivers, group balance and early port registers) and of the RTL with the repair write loaded from
S6. The out-of-memory killer stopped the slice's ECO stage once, while a scratch run shared the
machine; ``make -k signoff`` was started again in the same folder, every earlier stage reported
"inputs unchanged, kept", and the ECO stage ran again from the route stage's database. The RTL at
the head of the project has since changed (4de1bb2, the repair as an input of the table's entry
select), so these figures are those of a883354 and no later commit.

Stages
------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - SS setup, TNS
     - worst hold
     - other
   * - ``slice_place_13``
     - detailed placement
     - -1.5 ps, -2.9 ps
     -
     - 59,443 cells, 56.93%
   * - ``slice_cts_9``
     - clock tree
     - -36.4 ps, -8.17 ns
     - -30.7 ps (FF)
     - 63,025 cells, 58.44% (slice_full2 on 5c35bf8: 59,782)
   * - ``slice_grt_11``
     - global route
     - -91.7 ps, -63.8 ns
     - -19.1 ps (FF)
     - overflow 12; worst ``u_forward.g_bank[1].read_q[0]`` to ``g_bank[1].g_pair[0].wdata_q[10]``
   * - ``slice_drt_9``
     - detailed route
     - -124.5 ps, -135.5 ns
     - -10.5 ps (FF)
     - 1 router violation
   * - ``slice_eco_8``
     - ECO stage
     - -96.8 ps, -27.8 ns
     - -10.3 ps (FF)
     - 64,050 cells, 58.75%; the router's report lists 1,954 (675 shorts, 1,033 LEF, 233 spacing,
       13 cut shorts) after a restart on a pin without access point
       (``u_forward.repair_data_q[63]``)
   * - ``top_grt_10``
     - global route
     - -41.0 ps, -0.08 ns
     - -6.5 ps (FF)
     - overflow 0
   * - ``top_drt_10``
     - detailed route
     - -59.3 ps, -0.77 ns
     - -19.7 ps (FF)
     - 0 router violations
   * - ``top_eco_8``
     - ECO stage
     - -68.4 ps, -0.18 ns
     - -17.9 ps (FF)
     - 0 router violations (460 in the seventh pass); port registers -22.6 to +9.4 ps of the mean
       at SS and -11.7 to +21.0 ps at FF; the slices' registers 34 to 50 ps before the spine's
       mean at SS and 13 to 25 ps at FF

The clock tree of the slice and the write data path at global route follow from a883354's
2:1 select between the table and the macro registers, which 4de1bb2 removed
(``runs/slice_repair_area.rst``).

Slice sign-off
--------------

``SIGNOFF FAIL dir_slice (not signed off): 24 passed; failed: lvs; open: routing, slack``. lvs
fails only because its pending row has nothing left to hold: every lvs item passes on
``slice_eco_8``, and the row is removed. The tool's lines:

::

  FAIL  lvs          7 of 8 items passed, 210 s
          fail pending/*: nothing fails under the pending row dir_slice:lvs: remove the row
  OPEN  slack        31 of 36 items passed, 222 s
          fail setup/func/SS: -0.096771 ns (at least 0), u_lookup.stage6_valid_q$_SDFF_PN0_/QN to u_lookup.stage5_corrected_q[0]$_SDFFE_PN0P_/D; 1478 of 16197 endpoints miss, by 27.54 ns in all
          fail hold/func/FF: -0.024242 ns (at least 0), ack_data[20] to ack_data_q[20]$_SDFF_PN0_/D; 35 of 16197 endpoints miss, by 0.7229 ns in all
  OPEN  routing      5 of 6 items passed, 2829 s
          fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: inst:g_bank[1].g_pair[2].u_sram.u_ram and net14341 at 125.599 124.659 um
  PASS  drc          3 of 3 items passed, 2802 s

Sign-off reads one routing marker where the flow's router report lists 1,954, and its lvs traces
no short; the difference between the two was not traced. The worst setup path runs from S6's
valid through the S5 stall into a register behind the way gate, whose clock leaves the register
tree at ``gate_tap_9``. The hold misses are the ``ack_data`` inputs, whose window the port budget
leaves closed (``runs/slice_input_window``).

Top sign-off
------------

The top's sign-off run was FAIL with 21 passed: electrical fails (2 slew pins); clocks and drc fail only on their stale pending rows (both removed: port registers within 50 ps, no marker in the 630 sampled windows); levels fails with the slice; slack open; gatesim and mutants ended in an error, "make had not finished after 60 minutes" on their bench compiles, while a memory guard of the machine held compiles back beside the flow, so neither is a result; lvs, bench, coverage, power, routing and ir pass.

Flat timing
-----------

The project's flat timing, each slice's SPEF read with its instance path, on ``slice_eco_8`` and
``top_eco_8``:

::

  flat_timing func SS FAIL: setup -96.8 ps, hold 4.5 ps, 8 slice copies, flavours R L; negative setup slack
  flat_timing func FF FAIL: setup 101.3 ps, hold -21.9 ps, 8 slice copies, flavours R L; negative hold slack
  flat_timing shift SS PASS: setup 4913.1 ps, hold 4.5 ps, 8 slice copies, flavours R L
  flat_timing shift FF FAIL: setup 5358.9 ps, hold -14.6 ps, 8 slice copies, flavours R L; negative hold slack

The worst setup path is the slice's own (``u_slice_3/u_lookup.stage6_valid_q`` to
``stage5_corrected_q[0]``), as in the slice's sign-off. The worst hold paths cross the boundary:
``ack_data[28]`` into ``u_spine.u_ack.slice_data[28]`` at func FF, and ``u_slice_5/err_log[0]`` into
``u_spine.u_mid.error_log_out[60]`` at shift FF. The other own checks of the run were still going
when this record was written.

Not run or not checked
----------------------

The repair write at 4de1bb2, the ECO trim round of ``runs/slice_input_window`` and the spine's
proposed series were not part of this run. Flat timing and the own checks are given above as
the run reported them.
