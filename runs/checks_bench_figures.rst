Bench figures: first runs
=========================

The sign-off command keeps each bench run's output in
``build/signoff/NAME/bench/run.RUN.log``, where ``RUN`` is the run's
plusargs (``test=latency``, ``test=workload``). This was seen in a
``--only design,bench`` run of a small probe design in the check's build
folder. ``scripts/bench_figures.py`` was run on that probe's output and on the
cases in ``tests/cases/bench_figures/``, which have the same layout. With
``RECALL_ENTRIES`` at 16, the eviction figure must be at least 1,000.

.. list-table::
   :header-rows: 1

   * - Input
     - What the check printed
     - Exit
   * - probe design's sign-off output
     - ``bench_figures PASS: req_latency_cycles=10 ack_latency_cycles=4
       req_per_kcycle=998 evict_per_kcycle=1000; evict_per_kcycle at least
       1000 (RECALL_ENTRIES=16)``
     - 0
   * - ``pass``
     - the same line
     - 0
   * - ``low``: ``evict_per_kcycle`` 941 (bad input)
     - ``bench_figures FAIL: ... evict_per_kcycle=941; evict_per_kcycle at
       least 1000 (RECALL_ENTRIES=16)``
     - 1
   * - ``missing``: no ``evict_per_kcycle`` line (bad input)
     - ``bench_figures FAIL: test=workload printed no evict_per_kcycle``
     - 1
   * - no sign-off output yet
     - ``bench_figures FAIL: no bench logs in .../build/signoff/sifaka_dir``
     - 1

The testbench's own runs have not been through the sign-off command yet
(``designs/`` does not exist), so the figures of the real design are
untested here.
