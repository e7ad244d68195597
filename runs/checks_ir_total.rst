IR drop of both levels: first runs
==================================

No sign-off run has reached the ``ir`` check at either level yet.
``scripts/ir_total.py`` was therefore run on the cases in
``tests/cases/ir_total/``, which follow the layout of ``report.json`` as the
sign-off command writes it (a run's ``figures`` by name, and each check's
``status``, ``items`` and ``figures``), and on the report of a
``--only lock`` run.

.. list-table::
   :header-rows: 1

   * - Input
     - What the check printed
     - Exit
   * - ``within``: 0.82% and 1.74%
     - ``ir_total PASS: dir_slice=0.820 (pass) + sifaka_dir=1.740 (pass) =
       2.560% of the supply, limit 3.0%``
     - 0
   * - ``over``: 1.25% and 1.90% (bad input)
     - ``ir_total FAIL: dir_slice=1.250 (fail) + sifaka_dir=1.900 (pass) =
       3.150% of the supply, limit 3.0%``
     - 1
   * - ``missing``: no ``ir_drop_pct`` at the top (bad input)
     - ``ir_total FAIL: sifaka_dir: no ir_drop_pct in
       tests/cases/ir_total/missing.sifaka_dir.json``
     - 1
   * - the two reports given in the wrong order
     - ``ir_total FAIL: ... is the report of 'sifaka_dir', not dir_slice``
     - 1
   * - a ``--only lock`` report as the slice's
     - ``ir_total FAIL: dir_slice: the ir check did not run in ...``
     - 1
   * - no sign-off output yet
     - ``ir_total FAIL: dir_slice: cannot read
       build/signoff/dir_slice/report.json (No such file or directory)``
     - 1

The figure's key (``ir_drop_pct``) is the one that ``signoff help layout``
names. Its place in a real report with an ``ir`` check is untested.
