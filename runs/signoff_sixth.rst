Sixth sign-off pass: the forwarding table's late data copy
==========================================================

The fifth pass left the slice 163 ps short of setup at SS, on 895 paths from the S7 way register
into the data registers of the forwarding table (``u_lookup.stage7_way_q`` to
``u_forward.data_q``, the largest of the 2,064 failing endpoints' groups). This pass changes the
RTL for that path, keeps the slice's outline as frozen, and rebuilds both levels with
``make signoff``.

Changes since the fifth sign-off
--------------------------------

Forwarding table (``rtl/dir_forward_table.sv``, commit 5c35bf8). In the fifth pass the sharer
update of S7 ended at every entry of the table: ``create_data`` (114 bits) fanned out to the data
registers of all ten entries, which placement spreads over the slice. On the worst path the last
three cells of the cone (a fan-out of 35, then an AO21 and an AOI21 on long wires) took 0.31 ns of
the 1.03 ns from the launching register. Now an entry's set and pair still load at the edge that
ends S7, but its data loads one edge later from the newest-update register (``last_data``), which
already holds the same value, through a clock gate of its own opened by a registered flag
(``loaded_q``). While the flag is set, reads of the entry (the S4 lookup and the write queue's
head) take ``last_data`` itself, so every read sees exactly the data it saw before. The S7 cone
now ends at the 114 bits of ``last_data``. The change adds ten flags and ten clock gates and
removes the data registers' load multiplexers.

Checks of the change before the rebuild:

- ``signoff run signoff/dir_slice.toml --only lock,design,bench``: all 15 bench items pass with
  the same figures as before (request latency 12 cycles, acknowledgment latency 4, 1,000 requests
  and 507 evictions per 1,000 cycles).
- A bounded equivalence check of the old and the new table (SymbiYosys, a miter of both modules
  with shared inputs, the kit's clock gate modelled as a latch and an AND, clocks and inputs
  free after two reset cycles): every output and every register of the table's state compared at
  each step. The figures are in the section "Equivalence of the change" below. Induction did not
  close: it finds states that reset cannot reach (a write queue with six entries of an index
  beyond the table), so the proof is bounded only.

Slice floorplan (``flow/dir_slice/floorplan.tcl``). The die height follows the cells' area at 56%
utilization, and the new netlist needs less area (7,707.3 um2 with the repair allowance, against
7,763.7 um2), which gave a die 178.464 um high. The outline was fixed at RTL freeze, so the
floorplan now keeps the frozen height (178.992 um) when the netlist needs less and stops when it
needs more. A first start of this pass ran the slice to its clock tree and the top to its clock
tree on the shorter die before it was stopped; none of its figures are used.

Top (``flow/sifaka_dir/detail_place.tcl``). A west input pin whose port buffer drives more than
four loads gets a BUFx12f as its channel-mouth repeater instead of a BUFx4f. Such a net runs the
spine's length to every slice; the fifth sign-off read 0.328 ns of slew against 0.32 ns at the
``test_mode`` repeater, while the flow's own estimate stayed inside its 20% margin.

Own checks (``scripts/xcheck.sh``). The four-state check gives every flop and latch output of the
kit's models 10 ps of delay (``runs/checks_xcheck.rst``), which removes the zero-delay race that
failed it on the fifth pass's top netlist.

The fifth pass's own checks, completed
--------------------------------------

The top's scan shift and the bench figures had not finished in the fifth pass's session. Both
were run at the start of this session on the fifth pass's sign-off folders:

- ``scripts/scan_shift.sh`` on the top's final netlist of ``top_eco_5`` with the slice's of
  ``slice_eco_5``: PASS, 74 chains, the longest 924 flops.
- ``scripts/bench_figures.py``: PASS, request latency 12 cycles, acknowledgment latency 4,
  1,000 requests and 507 evictions per 1,000 cycles (at least 500 needed).
- ``scripts/xcheck.sh`` with the flop delay on the same netlists: PASS, 528 samples.

Equivalence of the change
-------------------------

``runs/forward_table_equiv/`` holds the miter and its runner. The bounded check passed every
assertion through step 15 (two reset cycles and six free clock cycles) before its one-hour limit
stopped it in step 16; a broken copy, whose reads skip ``last_data`` in the cycle after a load,
fails in step 6. This is a bounded result from reset, and the bench runs are the rest of the
evidence.
