Ninth pass
==========

The ninth pass started from an empty build folder in the working checkout at 662bf7e, at the
flow's thread counts (slice 8, top 6), and went on as each change below was committed. It is not
a clean ``make signoff`` from a fresh clone: stages ran through their make targets, the slice was
built twice, and the top's ECO stage and sign-off did not run.

- The first slice build (placement density 0.60) reached global route with 793 overflows and its
  route stage stalled at 6,190 violations after ten of thirty passes; it was stopped
  (``runs/slice_congestion_density.rst``).
- The second slice build, at density 0.57 (9d2c630), ran in a build folder of its own
  (``/var/cache/sifaka-exp/gp57``, given to make as ``SLICE_BUILD``) from the floorplan on, since
  its placement was first judged there. Its synthesized netlist equals the first build's except
  for source-path attributes, and its sign-off read the first build's ``1_synth.v`` with the second
  build's database and GDS (``-D stage``, ``-D gds`` on links in ``build/dir_slice``).
- The top was built on the spine with the registered request input and carried core reset
  (75f55c6), through detailed route on the first slice build's clock-tree views, and its ECO
  stage and views on the second slice build's final views (``TOP_SLICE_ECO``), with make told not
  to rebuild the first slice build's views (``-o slice-cts-views``).

Slice
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - SS setup, TNS
     - worst hold
     - other
   * - ``slice_place_14`` to ``slice_grt_12``
     - density 0.60, 662bf7e
     - -81.7 ps, -53.4 ns at global route
     - -65.6 ps (SS)
     - overflow 793; route stage stopped at 6,190 violations after ten passes (``slice_drt_10``)
   * - ``slice_place_15``
     - detailed placement, density 0.57
     - -2.8 ps, -6.2 ps
     -
     - 56,362 cells, 56.17%
   * - ``slice_cts_11``
     - clock tree
     - -48.5 ps, -12.5 ns
     - -30.6 ps (FF)
     - 59,827 cells, 57.67%
   * - ``slice_grt_13``
     - global route
     - -95.3 ps, -132.3 ns
     - -28.9 ps (FF)
     - overflow 51
   * - ``slice_drt_11``
     - detailed route, 30 passes
     - -134.1 ps, -190.1 ns
     - -26.9 ps (FF)
     - 76 router violations (30 end-of-line keep-out, 19 shorts, 12 spacing, 15 others), 78 minutes
   * - ``slice_eco_9``
     - ECO stage
     - not finished
     -
     - stopped: sizing and Vt swaps reached -31.0 ps on the stage's own estimate (150 endpoints); its router,
       rerouting 4,640 nets in at most 12 passes, stood at 41,151 violations after its third pass
       when it was stopped, since it could not end in time for this record

The detailed route stage did not repair setup, and read the congested slice's worst paths on
extracted wires: ``u_forward.last_data[23]`` into ``u_lookup.stage4_raw_q[163]`` (-134.1 ps), the
address compare ``u_lookup.compare_line[7]`` into ``u_lookup.stage5_way_q[325]`` (-133.1 ps) and the
table's write data ``u_forward.g_bank[1].read_q[0]`` into ``g_bank[1].g_pair[3].wdata_q[84]``
(-127.2 ps). The ECO stage's sizing and Vt swaps took 3,192 failing endpoints to 150 on its own
estimate (-134.2 to -31.0 ps, 2,626 cells resized, 1,871 of them Vt swaps) before its hold repair
and reroute of 4,640 nets. The eighth pass's ECO stage rerouted 768 nets.

Sign-off on the route stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dir_slice.toml -j 8 --only slack,clocks,electrical,sdc -D stage=gp57_11_route``
on ``slice_drt_11`` (no ECO stage), with the first build's ``1_synth.v``:

::

  FAIL  electrical   9 of 13 items passed, 170 s
          fail slew/func/SS: 24 pins over; worst _53512_/A2 0.3571 ns (at most 0.32), _53898_/A2 0.3541 ns (at most 0.32)
  OPEN  slack        29 of 36 items passed, 170 s
          fail setup/func/SS: -0.13415 ns (at least 0), u_forward.last_data[23]$_SDFFE_PN0P_/QN to u_lookup.stage4_raw_q[163]$_SDFFE_PN0N_/D; 3141 of 16197 endpoints miss, by 188.2 ns in all
          fail hold/func/FF: -0.026861 ns (at least 0), u_lookup.stage6_way_q[394]$_SDFFE_PN0N_/QN to u_forward.last_data[69]$_SDFFE_PN0P_/SI; 304 of 16197 endpoints miss, by 2.194 ns in all
  FAIL  clocks       8 of 10 items passed, 417 s
          fail slew/func/TT: 139.76 ps (at most 60), u_lookup.stage4_raw_q[312]$_SDFFE_PN0N_/CLK; 3 of 7519 pins over
  PASS  sdc          20 of 20 items passed, 418 s

Sign-off reads the route stage's setup as the flow did (-134.15 ps). The hold misses are scan
links into the table's registers, the data slew misses are those that the ECO stage's slew repair
takes (24 at SS), and the clock slew misses are leaves that its clock leaf sizing takes (three
sized up in the unfinished run). None of these is an ECO-stage figure, so the pending rows keep
the eighth pass's sign-off figures, with the ninth pass's route-stage reading added.

Top
---

The top ran on the spine with the registered request input at the south end and the one core
reset synchronizer carried up the spine (d2e1fab and the flow of ``runs/top_spine_place``),
on the clock tree views of ``slice_cts_10``:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - SS setup, TNS
     - worst hold
     - other
   * - ``top_grt_11``
     - global route
     - -2.2 ps, -7.2 ps
     - -16.7 ps (FF)
     - overflow 0, 36,615 cells
   * - ``top_drt_11``
     - detailed route
     - -79.7 ps, -10.06 ns
     - -24.6 ps (FF), ``ack_valid`` into ``u_spine.u_ack.port_valid_q``
     - 0 router violations; port registers -37.1 to +43.2 ps of the mean at SS

The RTL change removes the request input's path through the slice hash into ``ready_q``
(-41.2 ps in the eighth pass) and the raw reset's path to the north outputs (-25.2 ps), and
neither kind is among the route stage's worst paths. The worst setup paths now lie inside the
response merge (``runs/top_spine_place/README.rst``, section Detailed route in the ninth pass).
The top's ECO stage, views, GDS and sign-off did not run in this pass: the second slice build's
final views were not ready in time for them.

Function at the top
-------------------

On the merged spine (d6b0deb and the commits before it), the bench passes all twelve runs with
request latency 12, acknowledgment latency 4, 1,000 requests and 507 evictions per 1,000 cycles;
coverage 1,147 of 1,147 lines and 493 of 495 branches (at f7d6759); mutants 28 of 30 and 19 of 20
(at cff994e). Gate-level simulation of the new spine did not run, since it needs the top's final
database (``doc/verification.rst``).

Not run or not checked
----------------------

- The top's ECO stage, GDS, views and sign-off, and the hand-off views, on any database of this
  pass.
- Flat timing and the own checks.
- The slice's full sign-off (routing, drc, lvs and the function groups) where the table above
  gives no figure.
- The ECO trim round of ``runs/slice_input_window`` is not part of the flow and did not run.
