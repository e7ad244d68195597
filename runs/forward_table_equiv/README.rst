Equivalence of the forwarding table's late data copy
====================================================

``run.sh`` compares the forwarding table of commit 49aee33 with the current one in a miter
(``miter.sv``): shared inputs, every output and every state register of the table compared at
each formal step from the third clock cycle on. The kit's clock gate is modelled as a latch and an
AND (``icg.sv``); the clock toggles at every step and the other inputs change only with its rising
edge (``stepper.v``, read by Yosys's own parser for its global clock). Each table's own assertions
are removed, since the inputs are free.

The run of this pass, from the same files in a scratch folder before ``run.sh`` was written, with
a depth of 40 and a one-hour limit, checked every assertion through step 15, that is two
reset cycles and six free cycles, before its one-hour limit stopped it in step 16. It found no
difference. Induction (``mode prove``) did not close: with the table's state free it reaches write
queues that hold indices beyond the table, which reset cannot reach, so the result is bounded.

On a broken copy of the current table, whose reads take the entry's data register even in the
cycle before it copies the newest update (``data_q[entry] = data_reg``), the same run fails in
step 6, at ``code_a == code_b`` and at the compared ``data_q``.
