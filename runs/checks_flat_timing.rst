Flat timing: first runs on a two-level test design
==================================================

No routed database of either level exists yet, so ``scripts/flat_timing.tcl``
was tried on a small two-level design built for the purpose in the check's
build folder and not kept in the repository. Its top is named ``sifaka_dir``
and has every port of the real top, so the committed SDCs
(``constraints/sifaka_dir.func.sdc`` and ``.shift.sdc``) are read unchanged.
It holds two copies ``u_slice_0`` and ``u_slice_1`` of a small ``dir_slice``
(66 RVT cells and one ``fakeram_256x128``) and about 830 LVT cells of its own.
Both levels were synthesized with Yosys, placed in OpenROAD, given a clock
tree, repaired for setup and for hold (40 ps margin) at SS against the
committed SDCs, and written out with ``estimate_parasitics -placement
-spef_file``. The slice's SPEF was read once for each copy with ``-path``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Result
   * - func
     - SS
     - 13.9
     - 45.0
     - PASS
   * - func
     - FF
     - 297.1
     - 9.6
     - PASS
   * - shift
     - SS
     - 5675.3
     - 45.0
     - PASS
   * - shift
     - FF
     - 5820.4
     - 9.6
     - PASS

Each run takes about 8 s. Before the test design was settled, the check
found misses that only a flat run shows: with the top repaired against a
slice abstract that had no timing, four paths from the top's request
register into the slices' input registers missed hold by up to 24 ps at FF::

    (-24.02, min) _355_ -> u_slice_0/_80_
    flat_timing func FF FAIL: setup 66.3 ps, hold -7.3 ps, 2 slice copies, flavours R L; negative hold slack

They were mended in the test design by giving the top the slice's timing
model for its hold repair.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Input
     - What the check printed
   * - ``clk`` period cut to 500 ps in a copy of the func SDC
     - ``flat_timing func SS FAIL: setup -486.1 ps, hold 45.0 ps, 2 slice
       copies, flavours R L; negative setup slack``
   * - one loaded net's section deleted from the slice's SPEF
     - ``FAIL: setup 13.9 ps, hold 45.0 ps, ...; 2 unannotated and 0 partly
       annotated loaded drivers`` (one driver in each copy)
   * - the top's SPEF given as the slice's
     - ``FAIL: parasitics gave 10844 warnings, first: Warning 1650:
       build/checks/flat/sifaka_dir.spef line 585, net _000_ not found.``
   * - a SPEF path that does not exist
     - ``FAIL: missing build/checks/flat/bad/none.spef``

Unannotated drivers whose nets have no load (unread input ports and unused
SRAM outputs in the test design) are not counted, because there is nothing
on such a net to annotate.

Not run
-------

The final netlists and SPEF files of ``dir_slice`` and ``sifaka_dir`` do not
exist yet. The run on them, with eight slice copies, SLVT cells and the real
trees, is untested, as are the SPEF corner names that ``scripts/checks.mk``
assumes for the sign-off command's output (``slow`` and ``fast``).
