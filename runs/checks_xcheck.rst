Four-state check: first runs
============================

``scripts/xcheck.sh`` was run on the RTL as it stands, on a copy of the RTL
with two constructs rewritten for Icarus, on that copy with one reset removed,
and on the synthesized and on a placed slice netlist inside that copy. The copies lie in the check's
build folder and are not part of the design.

RTL as it stands
----------------

Icarus 13 (``-g2012 -gno-assertions``) stops while elaborating the RTL, so the
check fails::

    xcheck rtl FAIL: iverilog stopped, 145 errors, first: rtl/dir_forward_table.sv:177: error:
    A hierarchical reference (`head.entry') is not allowed in a constant expression.

``-gno-assertions`` does remove the concurrent assertions (without it Icarus
reports ``concurrent_assertion_item not supported`` in
``dir_invalidation_arbiter.sv``, ``dir_request_fanout.sv`` and
``dir_spine_queue.sv``). The errors come from two other constructs:

.. list-table::
   :header-rows: 1

   * - File
     - Construct
     - Rewrite that Icarus accepts
   * - ``rtl/dir_forward_table.sv`` (write queue, lines 169, 177, 178)
     - ``data_q[head.entry][way]`` and ``set_q[head.entry][8:1]``: a member of
       a struct declared in a generate block used as an index, and a select
       after a variable index into a packed array
     - index with ``head_entry[bank]`` and select from an intermediate signal
       (``head_data``, ``head_set``)
   * - ``rtl/dir_lookup.sv`` (S5 response, line 647)
     - ``response.sharers[6*slot +: 6] = ...``, a part-select assignment to a
       struct member
     - build the 24-bit field in a local variable and assign it whole

RTL with the two rewrites
-------------------------

With both rewrites in a copy of ``rtl/`` (``XCHECK_RTL`` pointing at it) the
check passes, also after the RTL changes made while it was written. The walk
ends 263 cycles after reset, an APB read of ``ID`` and of ``STATUS`` and one
read-shared request follow, and no control output is unknown from the third
``pclk`` edge of reset to the end::

    xcheck: walk ended 263 cycles after reset
    xcheck rtl PASS: samples=526

Bad input: a lost reset
-----------------------

In the same copy the reset of ``pslverr_q`` in ``dir_apb.sv`` was deleted.
The check fails from the reset on::

    xcheck: pslverr unknown at 30000 ps (reset)
    xcheck: pslverr unknown at 40000 ps (reset)
    xcheck: pslverr unknown at 50000 ps (walk)
    xcheck rtl FAIL: unknown=35 samples=526

Synthesized slice netlist
-------------------------

The slice's synthesized netlist (``build/dir_slice/1_synth.v``, copied into
the build folder first, about 46,000 cells) stood in for ``dir_slice`` in the
rewritten RTL copy, with the kit's cell models, so that all eight slices ran
at gate level under the RTL spine. The check passes in 2 min 14 s::

    xcheck: walk ended 263 cycles after reset
    xcheck netlist checks/slice/1_synth.snapshot.v PASS: samples=526

Placed slice netlist
--------------------

The netlist path was run with eight copies of a placed slice netlist
(12,000 cells with its SRAMs, written from a scratch placement of an earlier
RTL) inside the rewritten RTL copy, with the kit's cell models. That netlist
has no ``inject_armed`` port, which was left unconnected in the copy of the
top. It compiles and runs in about a minute. It reports ``prdata`` unknown
on the ``STATUS`` read, which the open ``inject_armed`` explains, and
``rsp_data`` unknown with ``rsp_valid``, which is not explained yet and may
come from the mismatch between that netlist and the current spine. The
synthesized netlist of the current RTL shows neither::

    xcheck netlist checks/slice/9_detail_place.ties_removed.v FAIL: unknown=2 samples=526

RTL of the frozen slice
-----------------------

Both rewrites are now in ``rtl/``. On the RTL of commit 673a7a0, unchanged
since, ``make xcheck`` (``CHECKS_BUILD=build/checks6``) passes without
``XCHECK_RTL``::

    xcheck: walk ended 265 cycles after reset
    xcheck rtl PASS: samples=528

Not run
-------

The netlist run on the final netlists of ``sifaka_dir`` with ``dir_slice``
runs in ``make checks`` once both levels' sign-off folders hold them; the
records of the sign-off runs give its result.

Final netlists of the fifth pass
--------------------------------

On the final netlists of ``top_eco_5`` and ``slice_eco_5`` the check failed
with ``prdata`` unknown while ``pready`` was high, in the first read that
crosses into the core clock (``STATUS``, after the walk), and took 517
samples where the RTL takes 528::

    xcheck: prdata while pready unknown at 460000 ps (after walk)
    xcheck netlist top_final.v FAIL: unknown=1 samples=517

The unknown was traced back through a dump of the simulation. ``prdata[3]``
comes from ``u_spine.u_apb.prdata[3]``, which loads ``u_crossing.reply[3]``,
which loads ``u_crossing.answer_q[3]``. That register has no reset, as its RTL
intends, and is written while ``arrive`` (``request_sync && !acknowledge_q &&
ready_q``) is high for one core cycle. In the netlist ``answer_q[3]``,
``ready_q`` and the request synchronizer hang on a leaf of 19 clock buffers,
while ``acknowledge_q`` and the other half of ``answer_q`` hang on the
register tree's branch of 30 buffers. The kit's cell models have no delay, so
the edge reaches the short branch first, ``arrive`` rises, and the same edge
then reaches ``acknowledge_q`` on the long branch, which takes ``arrive`` and
drops it again in zero time. Only the ``answer_q`` bits of the long branch
load, and exactly those ``prdata`` bits come out known (0, 1, 2, 5, 21 to 24
and 27). In the layout the tree balances both branches, and sign-off's hold
check times these paths, so this is a race of the zero-delay simulation and
not a fault of the design.

The check now simulates with a copy of the kit's sequential models in which
every flop and latch output has a delay of 10 ps (the clock gates and clock
buffers keep none). The same netlists then pass, and the bad inputs still
fail:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - final netlists of ``top_eco_5`` and ``slice_eco_5``, before
     - FAIL, ``prdata`` at 460000 ps, 517 samples
   * - the same, with the flop delay
     - PASS, 528 samples
   * - RTL, with the flop delay
     - PASS, 528 samples
   * - top netlist with ``pslverr`` on a flop without reset that is never
       written
     - FAIL, ``pslverr`` unknown from 60000 ps, 48 unknowns
   * - top netlist with ``reply[3]`` on a flop without reset that is never
       loaded
     - FAIL, ``prdata`` while ``pready`` unknown at 470000 ps
   * - RTL with the reset of ``pslverr_q`` removed, with the flop delay
     - FAIL, 35 unknowns

The path between the two branches was not timed on its own for this record.
