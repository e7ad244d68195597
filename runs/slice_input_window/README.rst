Slice request inputs: the ECO stage's hold repair against the setup window
==========================================================================

Run ``slice_full2`` (flow of f9cd958 with the layer reserves of 70fcd6a, RTL 5c35bf8) ended its
ECO stage with setup -132.6 ps at SS from ``req_data[27]`` into ``u_input.input_q[27]``, on
inputs whose minimum delay is -50 ps against the register at the tree's mean arrival (the bus
plan's slice port budget). The route stage's database had passed setup on the same paths by about
150 ps. The scripts of this folder read both databases of that run with their own extraction.

Tool lines
----------

``ports_before_eco.tcl`` on ``11_route.odb`` with ``11_route.spef`` (reference pin
``u_forward.g_entry[1].data_reg[27]``, 187.0 ps at FF):

::

  req_data[27] setup_SS 149.112503 hold_FF -35.522625 hold_SS 9.191842
  req_data[32] setup_SS 149.347534 hold_FF -36.215324 hold_SS 8.870016
  req_data[0] setup_SS 147.137085 hold_FF -34.741932 hold_SS 11.561835
  req_valid setup_SS 147.271301 hold_FF -33.496609 hold_SS 17.349733
  ack_data[22] setup_SS 69.241165 hold_FF -51.188374 hold_SS -28.021696

The ECO stage's hold repair then reported:

::

  [INFO RSZ-0046] Found 1186 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -51.188 | -4033.898 | ack_data_q[22]$_SDFF_PN0_/D
      final |       0 |    1490 |            0 |    +0.6% | -40.323 | -1231.194 | ack_data_q[22]$_SDFF_PN0_/D

``ports_after_eco.tcl`` on ``12_eco.odb`` with ``12_eco.spef`` (reference pin
``u_forward.g_entry[7].data_reg[10]``, 203.8 ps at FF, 406.7 ps at SS), in
``after_eco.txt``:

::

  req_data[0]    setup SS   -34.1  hold FF    43.4
  req_data[27]   setup SS  -159.0  hold FF   104.9
  req_data[32]   setup SS  -156.7  hold FF   101.6
  req_valid      setup SS   -64.5  hold FF    59.6
  ack_data[3]    setup SS     7.6  hold FF   -17.7

The request inputs now hold 40 to 105 ps of hold slack at FF and miss setup at SS by 32 to
159 ps on the same paths.

.. list-table::
   :header-rows: 1

   * - Port
     - Route stage, setup SS / hold FF
     - ECO stage, setup SS / hold FF
   * - ``req_data[27]``
     - +149.1 / -35.5 ps
     - -159.0 / +104.9 ps
   * - ``req_data[32]``
     - +149.3 / -36.2 ps
     - -156.7 / +101.6 ps
   * - ``req_data[0]``
     - +147.1 / -34.7 ps
     - -34.1 / +43.4 ps
   * - ``req_valid``
     - +147.3 / -33.5 ps
     - -64.5 / +59.6 ps

Cause
-----

The repair needed 45.5 ps at FF on ``req_data[27]`` (-35.5 ps and the 10 ps margin) and put five
BUFx2 on the path (``hold18103`` to ``hold18107``), beside the two of the tree stage. On the
extracted wires the pin-to-register part of the path went from 57.0 ps to 181.3 ps at FF, so the
repair overshot by about 80 ps at FF, and the same cells cost 308 ps at SS. The cells are not
displaced: every cell of the path lies within 6 um of the pin (``cell_positions.tcl``: x 184.9 to
189.4 um, y 3.2 to 9.2 um, pin at 190.62, 9.07 um). The repair times each new buffer on an
estimated wire of a few um, but two of them drive about 10 fF after routing and take 20 to 30 ps
at FF instead of about 12 ps. The ECO stage's comment that hold buffers are short and sit at
their loads does not hold at the east edge's pins.

The budget's reference pin also moves between sessions, since ``at_mean_arrival`` takes the
register nearest the mean in the session's own timing: 187.0 ps at FF on the route stage's
database and 203.8 ps on the ECO stage's, so the hold seen at a port shifts by about 17 ps
between the two.

Fix, for the next run
---------------------

A second round for the ECO stage, on its own database and extraction, was written: hold
buffers on a path that misses setup at SS come out one at a time while the hold through each,
less the buffer's own delay, keeps the 10 ps margin at SS and FF; only the nets that lose a buffer
are routed again, and the stage extracts and reports once more. The resizer's ``remove_buffers``
refused every one of them (``[WARNING RSZ-0097] Instance hold18103 cannot be removed because it
is not a buffer, functions as a feedthrough port buffer, or is constrained`` and ``Removed 0
buffers``, seen in a first listing that counted them as removed), so the round moves the loads
onto the buffer's input net itself.

Its decisions were judged before any routing with a copy of that round cut short at the router,
which then reported the ports' slack, on a copy of ``slice_full2``'s ECO database, at 2 threads
(``eco_trim_buffers.txt``, ``eco_trim_list.txt``): 184 of the 420 hold buffers on failing paths
come out, and the merged nets carry no parasitics yet, which reads hold low and setup high. Both
scripts were kept in this folder at commit 9180d11. The flow's ``flow/dir_slice/eco_trim.tcl``
replaces them, and its listing mode replaces the shortened copy.

.. list-table::
   :header-rows: 1

   * - Port
     - ECO stage, setup SS / hold FF
     - after the trim, before routing, setup SS / hold FF
   * - ``req_data[27]``
     - -159.0 / +104.9 ps
     - +62.9 / +5.8 ps
   * - ``req_data[32]``
     - -156.7 / +101.6 ps
     - +41.3 / +16.7 ps
   * - ``req_data[0]``
     - -34.1 / +43.4 ps
     - +28.5 / +17.9 ps
   * - ``req_valid``
     - -64.5 / +59.6 ps
     - +29.5 / +21.4 ps

On ``req_data[27]`` five of its seven hold buffers come out, and ``hold18106`` and ``hold18107``
stay (5.8 ps of hold left without their delays' worth of margin). This listing was not run
through the router and extraction.

Unchecked
---------

Why the routed nets of ``hold14131`` and ``hold18106`` carry about 10 fF within 6 um was not
traced (detour at the pins, or pin access). The ``ack_data`` inputs keep their own window
problem (hold -17.7 ps at FF beside +7.6 ps of setup at SS on ``ack_data[3]``), which the trim
cannot help.

Trim round in the flow
----------------------

The round is now ``flow/dir_slice/eco_trim.tcl``, which the ``slice-eco`` target runs in a second
openroad session after ``eco.tcl``. It reads the first round's ``12_eco.odb`` and ``12_eco.spef``,
and after a cut it writes ``12_eco.odb``, ``.def``, ``.v`` and ``.spef`` again, so that the GDS,
the views and sign-off read the trimmed slice. Only the merged nets lose their wires ahead of the
incremental global route and the detailed route. A round that takes nothing out writes its reports
(``eco_trim.txt``, ``eco_trim_buffers.txt``) and leaves the first round's files as they are.
``SLICE_ECO_TRIM=0`` leaves the round out of the stage. ``ECO_TRIM_LIST=1`` stops ahead of the
router and writes ``eco_trim_list.txt`` and ``eco_trim_list_buffers.txt`` only, and with
``ECO_TRIM_ODB`` it reads another stage's database on wires estimated from placement.

The slice build of the ninth pass (commit 662bf7e) was still in its route stage at 02:18 UTC
(pass 10 of 30, 6,190 violations), so the round ran on copies of its clock tree and global route
databases only, in listing mode, at 4 threads:

::

  eco trim: 0 hold buffers on paths that miss setup at SS, 0 taken out, 0 nets merged
  eco trim: setup at SS -41.0 to -41.0 ps, hold at FF -63.2 to -63.2 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
     - Peak memory
   * - listing on ``10_cts.odb``
     - 298 endpoints miss setup at SS, none through a hold buffer, nothing cut
     - 61 s
     - 1.5 GB
   * - listing on ``11_global_route.odb``
     - nothing cut, setup -41.0 ps at SS, TNS -1,433 ps
     - 64 s
     - 1.5 GB
   * - round on an empty build folder
     - ``[ERROR ORD-0007] .../12_eco.odb does not exist.``, exit 1
     - 10 s
     - 0.5 GB
   * - round on a database without ``12_eco.spef``
     - first version: exit 0, timed without wires; now ``eco trim: no .../12_eco.spef``, exit 1
     - 28 s
     - 1.0 GB

The empty listings are right for these databases. A separate session on the same copies timed the
worst setup path through any of the 3,829 hold buffers: +18.1 ps at SS (``rsp_data[13]``) on wires
estimated from placement, and +0.8 ps (``u_input.input_q[20]``) on the global route's estimate,
with ``input_q[27]`` at +9.4 ps. That estimate reads the slice's worst setup at -81.7 ps, against
-41.0 ps from placement. Before routing, the request inputs thus keep their setup through the tree
stage's hold buffers, and the round has work only once the ECO stage's hold repair has met the
routed wires.

The missing SPEF went through because ``read_parasitics`` (``flow/common.tcl``) stops on messages
with an STA code only, and ``read_spef`` reports a missing file without one. The round now checks
for the file itself. The proc is left as it is, so that the other stages keep their digests.

The cut, the incremental global route, the detailed route, the fill, the extraction and the second
reading of the SPEF were run on a netlist of ten cells placed and routed in a scratch folder, with
five hold buffers, two of them at ports. Two came out, one stayed for its hold and two for their
ports, which keep a buffer of their own. The router left no violation (11 s, 1.1 GB), and a second
round on the result took nothing out and left all four files unchanged. The stage's own command
was then run by make on the same netlist (``make -o slice-route slice-eco`` with ``SLICE_BUILD`` in
the scratch folder): ``eco.tcl`` and then the round, which took out the same two buffers (setup at
the register -67.9 to -33.8 ps at SS, hold +142.1 to +122.9 ps at FF). A second make kept the
stage, and ``SLICE_ECO_TRIM=0`` ran it again without the round.

.. list-table::
   :header-rows: 1

   * - ``reg_a/D`` of the small netlist
     - setup SS, before / after
     - hold FF, before / after
   * - listing, merged nets without wires
     - -96.9 / -49.8 ps
     - +149.8 / +125.8 ps
   * - round, routed and extracted
     - -96.9 / -50.5 ps
     - +149.8 / +126.1 ps

Not checked: a round on a routed slice, and so its time, its memory beside the first round's
router (11 to 14 GB each, one after the other), the router's violations after it, the slack of the
trimmed request inputs once their merged nets are routed, and the views and sign-off on a trimmed
``12_eco``. The ``drc`` line that ``eco.tcl`` writes to ``eco.txt`` is overwritten by its own
``report_corners eco``, which writes the same file, so the stage's router count stands only in
``eco_drc.rpt``. The round's ``eco_trim.txt`` gives the count before and after it.

The round is in the flow off by default (``SLICE_ECO_TRIM ?= 0`` in ``flow/backend.mk``) until it
has run on a routed slice. The ninth pass's ECO stage ran without it.
