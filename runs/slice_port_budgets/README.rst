Slice port budgets on both sides
================================

Every slice input and output had a minimum delay of 0 against the slice's
reference register. The slice's own sign-off on ``slice_eco_7`` missed hold at
FF by 14.2 ps on the 33 ``ack_data`` and ``ack_valid`` inputs, and flat timing
on ``slice_eco_7`` and ``top_eco_7`` (commit 9fff7d0) missed by 21.3 ps on the
same registers (``u_slice_7/ack_data_q[14]``) and by 8.4 ps at
``u_slice_0/rsp_credit_q``. The response outputs missed setup at SS by 15.2 ps
(``rsp_data[0]``, 6 endpoints) against a maximum of 800 ps.

Cause
-----

The minimum of 0 assumed that the spine's data reaches a slice pin no
earlier than the slice's reference register is clocked, since each path holds
a clock-to-output delay and a wire. On the final top that is false at FF. The
top's tree is balanced at SS, and at FF the slices' registers sit 45 to 54 ps
after the spine's mean (``eco.clock.txt`` of ``top_eco_7``)::

    FF u_slice_7/clk 423.4 ps, registers 580.3 ps, +45.0 ps from the spine's mean

The acknowledgment port register ``u_spine.u_ack.slice_data[14]`` is clocked
at 497.6 ps (early) and its data reach ``u_slice_7/ack_data[14]`` at 575.2 ps,
while the slice's clock pin sees the edge at 448.2 ps (late). Counted from the
slice's reference register, 146.4 ps behind its pin at FF, the data arrive
14.0 ps before it.

The maximum side had been measured on the top's global route against the
slice's placement abstract, which has no clock tree, so it counted from the
slice's clock pin. With the built slice tree the reference register lies
307 ps behind the pin at SS, and the top's tree was balanced against that, so
the old maxima were 100 to 250 ps too high on the inputs and 112 ps too high
at the response outputs, and 22 to 23 ps too low at the invalidation and
error outputs. ``rsp_data[0]`` needs 215 ps of the slice at SS, uncertainty
included, where 800 ps left it 200 ps.

Derivation
----------

``run.sh`` runs ``flow/dir_slice/port_frame.tcl`` on ``12_eco.odb`` (the
reference register's latency from the slice's clock pin) and
``flow/sifaka_dir/port_paths.tcl`` on ``10_final.odb`` with the slice's final
views, for func at FF and SS and shift at FF, with sign-off's extractions. Its
tables are ``port_frame.*.txt`` and ``port_paths.*.txt`` beside this record.
The minimum is the shortest part less 20 ps, rounded down to 10 ps and never
above 0, the maximum the longest part plus at least 25 ps, rounded up to
50 ps and never below 600 ps. The table of budgets is in the bus plan (section
Slice port budget).

Slice timing before and after
-----------------------------

OpenROAD at one thread on ``slice_eco_7``'s ``12_eco.odb`` with sign-off's
``FF.spef`` and ``SS.spef``, functional mode, the constraints of 9fff7d0 and
of this change (worst slack of each group's endpoints):

.. list-table::
   :header-rows: 1

   * - Group and check
     - Before (ps)
     - After (ps)
   * - ``ack_data`` hold at FF
     - -14.2 (33 endpoints)
     - -54.2 (33)
   * - ``req_data`` hold at FF
     - +26.2
     - -23.8 (60)
   * - ``rsp_credit`` hold at FF
     - +28.5
     - -41.5 (1)
   * - ``inv_credit`` hold at FF
     - +26.4
     - -3.6 (1)
   * - ``rst_n`` hold at FF
     - +32.4
     - -27.6 (1)
   * - ``cfg_data`` hold at FF
     - +21.6
     - +1.6
   * - ``rsp_data`` output hold at FF
     - +38.8
     - -11.2 (22)
   * - ``rsp_data[0]`` output setup at SS
     - -15.2 (6)
     - +34.8
   * - ``inv_data`` output setup at SS
     - +78.9
     - +28.9
   * - ``init_done`` output setup at SS
     - +60.1
     - +10.1
   * - ``ack_data`` setup at SS
     - +9.8
     - +59.8
   * - worst setup at SS, whole slice
     - -102.4
     - -102.4

The same change under ``signoff run signoff/dir_slice.toml --only timing -j 1``
on a copy of ``12_eco.odb`` gives ``SIGNOFF PARTIAL`` with the sdc check passed
(20 of 20, so the ``[[timing.port]]`` entries and the SDC agree) and slack
open, 27 of 36 items passed::

    fail hold/func/FF: -0.054201 ns (at least 0), ack_data[27] to ack_data_q[27]$_SDFF_PN0_/D; 96 of 15953 endpoints miss
    fail output_hold/func/FF: -0.011204 ns (at least 0), u_lookup.rsp_data[45]$_SDFFE_PN0P_/QN to rsp_data[45]; 22 of 176 endpoints miss

The seventh pass's sign-off had hold at -14.2 ps at FF (33 endpoints) and
-8.8 ps at TT, and output setup at -15.2 ps. No output setup item fails now.
Hold at SS (-37.3 ps) and TT (-48.8 ps) fails too, and both modes give the
same figures. The slice's placement, routing and ECO stages repaired hold
against a minimum of 0, so the slice now shows the misses that flat timing
finds, and its next build must repair them against these minima.

Flat timing as the judge
------------------------

The top's constraints are unchanged, so flat timing gives what it gave in the
seventh pass (func at FF: setup +84.1 ps, hold -32.6 ps). Every hold path
through a slice input at FF in the functional mode was compared with the
slice's own hold slack at the same register under the new minima. Flat
timing is better than the budget promises on every one of 984 registers, and
at the outputs every group's flat worst is above the slice's own worst:

.. list-table::
   :header-rows: 1

   * - Group
     - Flat hold at FF (ps)
     - Slice under the budget (ps)
     - Least margin (ps)
   * - ``req_data``
     - +3.6
     - -23.8
     - +23.7
   * - ``rsp_credit``
     - -8.4
     - -41.5
     - +33.2
   * - ``inv_credit``
     - +42.7
     - -3.6
     - +46.3
   * - ``ack_data``
     - -21.3
     - -54.2
     - +28.7
   * - ``cfg_data``
     - +52.6
     - +1.6
     - +40.6
   * - ``rst_n``
     - -1.8
     - -27.6
     - +25.8
   * - ``scan_in``
     - +91.3
     - +7.1
     - +82.7
   * - ``req_credit`` (group)
     - +30.3
     - +22.9
     - +7.4
   * - ``rsp_data`` (group)
     - +18.8
     - -11.2
     - +30.0
   * - ``inv_data`` (group)
     - +49.5
     - +38.3
     - +11.2
   * - ``err_*`` (group)
     - +26.8
     - +11.2
     - +15.6
   * - ``init_done`` (group)
     - +58.9
     - +53.9
     - +5.0
   * - ``scan_out`` (group)
     - +175.9
     - +40.1
     - +135.8

In shift at FF (flat hold -8.4 ps) the same comparison holds on all 120
input registers that the mode times, with least margins from +25.0 ps
(``rst_n``) to +86.1 ps (``scan_in``), and at every output group (+5.8 to
+132.4 ps).

Under the old minima of 0 the promise was broken at four input groups, where
the slice's own worst hold (``ack_data`` -14.2, ``rsp_credit`` +28.5,
``req_data`` +26.2, ``rst_n`` +32.4 ps) was above the flat figure above. On
the tight groups the least margins are 3 to 4 ps above what the measured
parts and the rounding leave (``ack_data`` 28.7 against -14.0 + 40 = 26.0 ps),
so the generator's figures are slightly pessimistic against the flat netlist.

Not done
--------

- The comparison at the outputs is by group, not by pin, since the flat
  netlist keeps no slice pin on its paths.
- Neither level was rebuilt under the new budgets. The top's tree balanced at
  FF as well as at SS would raise every minimum, and the slice's hold repair
  against these minima costs setup at SS that only a rebuild shows.
- ``signoff/pending`` still gives the seventh pass's slice figures.
- The generator's tables were produced before ``PORT_RUN`` was added, and
  their first line was added by the same words; ``run.sh`` was not run in
  full.

Budgets on the top's new clock tree
-----------------------------------

The figures above were measured on ``top_eco_7``, whose slices' trunk was balanced at SS alone.
``runs/top_clock_ports`` balances it to the mean of SS and FF, and ``exp2/run.sh`` measured the
spine's parts again on that run's ECO database (``top_eco_exp2``, its own extraction
``9_eco.spef``), against the same slice frame of ``slice_eco_7``. The shortest parts at FF rose by
3.1 to 24.6 ps at every input but the configuration inputs, which fell by 2.5 ps (``ack_data``
-14.0 to +0.2 ps, ``rsp_credit`` -41.0 to -18.5 ps) and the
constraints now carry the budgets of that run, which doc/bus_plan.rst lists (section Slice port
budget). The ``ack_data`` minimum is -20 ps instead of -40 ps, the request credit, the
invalidation credit and the scan inputs have 0 ps, and the invalidation outputs -20 ps, since their
shortest part there is 9.9 ps. Neither level was rebuilt with these budgets, and the slice's own
timing was not run on them. The top's ECO database is not its final one (no names stage), and its
extraction is the flow's, not sign-off's.
