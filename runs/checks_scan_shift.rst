Scan shift simulation: first runs
=================================

``scripts/scan_shift.sh`` was run on a placed and stitched slice netlist, on
copies of it with faults put in, on two copies of that slice under a small top,
and on the two-level cases in ``tests/cases/``. The slice netlist was written
with ``write_verilog`` from a scratch placement of the slice
(``9_detail_place.odb``, an earlier RTL with four chains of 584 flops, 2,336
``SDFHx1`` in all) into the check's build folder.

Placed slice as written
-----------------------

The first run failed in simulation: every 1 that reached a ``scan_out`` came
out unknown, while every 0 came out right. The netlist drives each
``scan_out`` bit twice::

    BUFx2_ASAP7_75t_L _16700_ (.A(net3), .Y(scan_out[0]));
    TIELOx1_ASAP7_75t_L _16700__4 (.L(net3));
    ...
    assign scan_out[0] = \scan_out[0]3439 ;

In the database the port is on the chain's net (``scan_out[0]3439``, behind
the port buffer), and the net that held the RTL's constant 0 is left without
a port but keeps its name ``scan_out[0]`` and its driver, a ``BUFx2`` fed by
a ``TIELOx1``. The stitching removes a tie cell only when it sits on the
port's net itself, so the buffer and its tie stayed. ``write_verilog`` then
writes that net under the port's own name, and the netlist has two drivers
on the port, which a four-state simulation shows as an unknown. The check now also counts the drivers of
each chain's end, so it stops at the trace::

    problem: chain 0: scan_out[0] of dir_slice has 2 drivers
    ...
    scan_shift checks/slice/9_detail_place.v FAIL: tracing stopped with 4 problems

The fix belongs in the stitching script: remove the old constant's whole
driver (buffers and tie) or the dangling net, not only a tie cell on the
port's net.

Results
-------

.. list-table::
   :header-rows: 1

   * - Input
     - Fault
     - Result
   * - slice netlist as written
     - two drivers on each ``scan_out``
     - FAIL at the trace (unknown 1s in simulation before the driver count)
   * - slice netlist, the four tie buffers deleted
     - none
     - PASS: 4 chains, longest 584 flops, lengths equal to the flow's chain
       report
   * - the same, flop 300 of chain 2 given a functional net on ``SI``
     - broken chain
     - FAIL: chain 2 ends after 299 flops, chain 1 branches after 238, 631
       flops on no chain, lengths differ from the report
   * - the same, flop 101 of chain 3 with ``SE`` tied low
     - flop leaves shift mode
     - FAIL in simulation: ``chain 3 cycle 584 scan_out x expected 0``,
       ``chains=4 failed=1``
   * - two copies of the repaired slice under a small top, bus pins joined by
       concatenations and part-selects
     - none
     - PASS: 8 chains, longest 584 flops (52 s)
   * - ``tests/cases/scan_two_level.v``
     - none
     - PASS: 3 chains (lengths 7, 1 and 2, through both blocks and the top's
       own flops, with an inverter on the path)
   * - ``tests/cases/scan_two_level_broken.v``
     - one block's ``scan_in[0]`` on the wrong net
     - FAIL: ``chain 0 in scan_two_level: 2 successors after 1 flops``,
       ``3 of 4 scan flops of scan_block are on no chain``

Not run
-------

No stitched netlist of the current RTL exists yet, and the top has not been
stitched. The run on the final netlists of both levels is untested.
