Slice clock tree with the gates among the registers (``slice_cts_exp1``)
========================================================================

The slice's tree stage builds the 55 clock gates a tree of their own, which meets the register
tree only at the ``clk`` port, so paths between free and gated registers get no pessimism
removal (``runs/signoff_seventh.rst``, section "Slice, S5 way gate"). This run builds one tree
for both with ``clock_tree_synthesis -no_insertion_delay`` (one clock net of 3,209 sinks instead
of 55 and 3,154) and then moves the gates' groups up the tree with the top's ``balance_groups``
(SS, two rounds, 10 ps), pasted in unchanged (``cts.diff`` against ``flow/dir_slice/cts.tcl`` of
9fff7d0). ``run.sh`` ran it on ``9_detail_place.odb`` of ``slice_place_11``.

.. list-table::
   :header-rows: 1

   * - After the tree, before repair
     - ``slice_cts_7``
     - this run
   * - registers at SS
     - 301.3 to 346.0 ps
     - 251.8 to 371.8 ps
   * - port registers at SS
     - spread 18.9 ps
     - spread 87.6 ps
   * - setup at SS
     - -64.2 ps (TNS -49.0 ns)
     - -104.1 ps (TNS -37.1 ns)
   * - hold at FF
     - -39.8 ps
     - -62.5 ps
   * - SRAM clock offset reached at SS and FF
     - -68.5 and -10.5 ps
     - -33.6 and +8.2 ps

The group balance left the gated groups from -46.8 to +27.2 ps of the mean after its second
round. The run was stopped in its repair, and no later stage ran on it.
