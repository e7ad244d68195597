Own checks
==========

The sign-off command judges each level on its own. Six short checks of the
project cover what it leaves out: a scan shift through every chain, a
four-state simulation after reset, the SLVT share, flat timing across both
levels, the IR drop of both levels added, and the bench figures that no
locked goal holds. They run after ``signoff run`` at both levels, mostly on
what it leaves in ``build/signoff/NAME/``, and write their own files under
``build/checks/``.

``make checks`` runs them all, and each has a target of its own. Every check
prints a result line that starts with its name and says PASS or FAIL, and
exits non-zero on a failure. A missing tool, input file or report section, a
line that it cannot read, a crash and a time-out are failures.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Limit
   * - ``xcheck``
     - ``scripts/xcheck.sh``
     - the RTL, then the final netlists of both levels when they exist
     - no unknown control output from reset on
   * - ``scan-shift``
     - ``scripts/scan_shift.sh``
     - the final netlists, the slice's chain report
     - every chain shifts with its traced length and inversion
   * - ``vt-share``
     - ``scripts/vt_share.tcl``
     - each level's final netlist
     - SLVT at most 35% of the level's own cells
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - both final netlists, both levels' SPEF, the top's SDC of each mode
     - no negative setup or hold slack, every loaded net annotated
   * - ``ir-total``
     - ``scripts/ir_total.py``
     - ``report.json`` of both levels
     - slice drop plus top drop at most 3%
   * - ``bench-figures``
     - ``scripts/bench_figures.py``
     - the top's bench logs, ``RECALL_ENTRIES``
     - ``evict_per_kcycle`` at least 1,000 x ``RECALL_ENTRIES`` / 16, at most
       1,000

The inputs are set in ``scripts/checks.mk`` (``CHECK_SLICE_NETLIST``,
``CHECK_TOP_NETLIST``, ``CHECK_SPEF_CORNER_SS`` and the like) and default to
the sign-off command's ``layout/final.v`` and ``parasitics/CORNER.spef`` of
each level.

Four-state simulation
---------------------

``tests/cases/xcheck_tb.sv`` drives ``sifaka_dir`` in Icarus with every input
known, holds ``rst_n`` and ``presetn`` low for five ``pclk`` cycles, releases
both, waits for ``req_ready`` and ``ack_ready`` to rise after the SRAM walk,
then reads ``ID`` and ``STATUS`` over APB and sends one read-shared request.
From the third ``pclk`` edge of reset to the end it samples ``req_ready``,
``rsp_valid``, ``inv_valid`` and ``ack_ready`` at every falling ``clk`` edge
and ``pready`` and ``pslverr`` at every falling ``pclk`` edge. Data outputs
are checked only while they are qualified (``rsp_data`` with ``rsp_valid``,
``inv_data`` with ``inv_valid``, ``prdata`` in a completed read). The walk
must end within 400 cycles and the request must be answered within 60.

The RTL is compiled with ``-g2012 -gno-assertions``, because Icarus cannot
elaborate the concurrent assertions, with ``rtl/dir_pkg.sv`` first,
``tb/models/fakeram_256x128.v`` and the kit's ``ICGx1`` model read from
``$FLOW_HOME/platforms/asap7/verilog/stdcell/``. Given netlists
(``scripts/xcheck.sh TOP.v SLICE.v``), the script drops every RTL file that
defines a module of theirs and adds the kit's cell models. The kit models
only the RVT flavour, so each LVT and SLVT cell gets a generated wrapper
around its RVT twin. The kit's cells have no delay, so a register on a long
clock branch can take data launched by the same edge in a netlist, which
silicon with a balanced tree never does. The script therefore reads a copy of
the sequential models in which every flop and latch output has 10 ps of
delay, while clock gates and buffers keep none. ``XCHECK_RTL`` points the
check at another RTL folder.

Scan shift
----------

The script traces every chain of the top netlist from ``scan_in[i]`` through
buffers and inverters to an ``SI`` pin, from that flop's ``QN`` to the next
``SI``, and on to ``scan_out[i]``. A chain that enters a block given as a
further netlist is traced inside it from its ``scan_in`` pin to its
``scan_out`` pin. Every flop inverts, since ``SDFHx1`` has only ``QN``, and
so does every inverter on the path. The trace fails on a branch or a break,
on a flop reached twice, on a scan flop on no chain, on a ``scan_out`` with
more than one driver, and on a length that differs from the flow's chain
report when one is given.

``tests/cases/scan_shift_tb.sv`` then holds ``scan_en``, ``test_mode`` and
the resets high, runs every clock at the 10 ns shift period, shifts zeros for
longer than the longest chain and then 0011 repeated, and compares each
``scan_out`` in every cycle with its ``scan_in`` delayed by the traced length
and inverted by the traced parity. The zeros ahead of the pattern make a
length error of any size visible. Every scan flop is instantiated through a
wrapper that delays its ``QN`` by 50 ps. Without it, a flop whose clock
passes more zero-delay buffers than its predecessor's takes the
predecessor's new value at the same edge: on the top, clock gates and the
tree's delay buffers differ by up to 13 cells between neighbours, and three
spine chains lost 27 to 106 stages in the simulation while sign-off's
shift-mode hold on every ``SI`` pin is positive. Hold on the scan paths is
left to sign-off. The top's netlists take about 35 minutes in Icarus, so
``make scan-shift`` gives the top an hour. ``tests/cases/scan_two_level.v`` is a small
stitched two-level netlist for trying the check, and
``scan_two_level_broken.v`` the same with one chain broken.

SLVT share
----------

The script counts the standard cells of one level by flavour (``_R``, ``_L``
and ``_SL``), leaving out fill, tap and decap cells. It reads a netlist in
``tclsh``, or a database in ``openroad`` (``VT_LEVEL`` and ``VT_INPUT``).
In a netlist it follows the level's own submodules, and a ``dir_slice``
instance in the top counts as a macro. It prints
``vt_share LEVEL slvt=N total=M pct=P``.

Flat timing
-----------

One ``sta`` session for each mode (``func``, ``shift``) and corner (SS, FF)
reads the ASAP7 Liberty of that corner for the flavours that the netlists
use and ``fakeram_256x128.lib``, both final netlists, links ``sifaka_dir``,
reads the top's SPEF and the slice's SPEF once for each ``dir_slice``
instance with ``-path``, and then the mode's SDC with the trees built and
clocks propagated. The SDC brings the 5% OCV derates, and the script adds
the SRAM's 10% as the slice's constraints do. A warning while linking or
reading parasitics or constraints fails the run, as does a driver of a
loaded net without parasitics. Reports of the worst paths go to
``build/checks/flat_timing/MODE.CORNER/``.

IR drop of both levels
----------------------

The 3% static drop is shared out as 1.0% inside a slice and 2.0% at the top,
and the two add. The script reads ``ir_drop_pct`` from each level's
``report.json`` (the run's figures, else the ``ir`` check's) and fails above
3% in total, on a report of another design, and on a run in which ``ir`` did
not run.

Bench figures
-------------

The sign-off command keeps the top's bench output in
``build/signoff/sifaka_dir/bench/run.RUN.log``. The script reads the
``FIGURE`` lines of ``test=latency`` (``req_latency_cycles``,
``ack_latency_cycles``) and ``test=workload`` (``req_per_kcycle``,
``evict_per_kcycle``), prints all four, and judges only the eviction rate,
because the locked goals hold the other three. Both runs must have passed,
each figure must appear exactly once, and no other run may print these
figures.

Power sources of the top
------------------------

The top's ``ir`` check is fed at the bumps that the specification states, a
50 um grid on M9. ``scripts/bump_sources.tcl`` (``make top-sources``) reads the
top's power grid after ``pdngen`` and writes ``signoff/sifaka_dir.sources.toml``,
which the top's configuration includes. Each rail's bumps lie 50 um apart in
both directions, the VSS grid offset by 25 um in x, and each bump is taken as
a 16 um pad on the nearest M9 strap of its net, fed at points 2 um apart along
the strap over the pad's height. The pad size is an assumption of the project,
because the specification gives only the pitch. The script stops with an error
when a supply net or its M9 straps are missing.

How each check was seen to fail
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - four-state simulation
     - the reset of ``pslverr_q`` removed from a copy of the RTL
     - ``xcheck rtl FAIL: unknown=35``
   * - scan shift
     - a placed slice with two drivers on each ``scan_out``; a chain with a
       functional net on one ``SI``; a chain flop with ``SE`` tied low
     - FAIL at the trace, at the trace, and in simulation
   * - SLVT share
     - a placed slice netlist with its RVT cells renamed to SLVT
     - ``pct=65.67``, FAIL
   * - flat timing
     - the ``clk`` period cut to 500 ps; one net's parasitics deleted
     - setup -486.1 ps, FAIL; 2 unannotated loaded drivers, FAIL
   * - IR drop
     - 1.25% and 1.90%
     - 3.150%, FAIL
   * - bench figures
     - ``evict_per_kcycle`` 941, and a log without it
     - FAIL, FAIL
   * - power sources of the top
     - the top's floorplan database, before the power grid
     - ``no net VDD``, exit status 1

The run records in ``runs/`` whose titles start with the check's name give
the inputs and the lines printed. The final netlists, SPEF files and sign-off
reports of both levels did not exist when the checks were written. The
four-state simulation passes on the RTL as it stands (commit 673a7a0,
``runs/checks_xcheck.rst``).
