SLVT share: first runs
======================

``scripts/vt_share.tcl`` was run on the slice's synthesized netlist, on a
placed slice netlist written from a scratch placement of an earlier RTL, on
that placement's database, and on copies of the placed netlist with cells
renamed to SLVT. The limit is the specification's 35%.

.. list-table::
   :header-rows: 1

   * - Input
     - What the check printed
     - Exit
   * - ``build/dir_slice/1_synth.v``
     - ``vt_share dir_slice slvt=0 total=46223 pct=0.00``
     - 0
   * - placed slice netlist (871 tap cells left out)
     - ``vt_share dir_slice slvt=0 total=10962 pct=0.00``
     - 0
   * - the same placement's database, in ``openroad``
     - ``vt_share dir_slice slvt=0 total=10962 pct=0.00``
     - 0
   * - placed netlist, LVT cells renamed to SLVT
     - ``vt_share dir_slice slvt=3763 total=10962 pct=34.33``
     - 0
   * - placed netlist, RVT cells renamed to SLVT (bad input)
     - ``vt_share dir_slice slvt=7199 total=10962 pct=65.67`` and
       ``vt_share dir_slice FAIL: 65.67% SLVT is above 35%``
     - 1
   * - a netlist with an ``always`` block (bad input)
     - ``vt_share dir_slice FAIL: unparsed statement in dir_slice: always
       @(posedge a) x <= 1``
     - 1
   * - the placed slice netlist read as ``sifaka_dir``
     - ``vt_share sifaka_dir FAIL: ... defines no module sifaka_dir``
     - 1

The top's own count was tried on a small two-level test design (827 LVT
cells of its own and two ``dir_slice`` instances, which are not counted).
No netlist of the real top with its cells exists yet.
