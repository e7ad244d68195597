First placement of dir_slice
============================

The first full slice from synthesis to detailed placement (``make slice-place``) ran on the
RTL of the first landings with ``RECALL_ENTRIES = 16`` and 46,231 synthesized cells. Timing is
at SS (0.63 V, 100 C) with the functional SDC: 1.0 ns clock, 30 ps setup uncertainty, 5% OCV on
cells and nets, 10% on the SRAMs, scan flops and clock gates in, clock ideal.

Floorplan
---------

The floorplan stage measured 6,403 um2 of standard cells with flops at their scan size, added 3%
for repair, and sized the core at 56% to 173.772 um by 183.504 um. The eight macros stand in one
row along the north edge, the logic band below them is 97 um tall, and the 307 pins lie on M4
along the east edge at a step of 0.288 um.

========================= ========== ========== =============
stage                     WNS (ps)   TNS (ns)   utilization
========================= ========== ========== =============
global placement          -493       -938       56.37%
after ``repair_design``   -444       -932
after ``repair_timing``   -232       -611
detailed placement        -203       -598       57.02%
========================= ========== ========== =============

Global placement took 905 s, most of it in the timing-driven placer's repeated buffering, so the
flow now reweights nets at two overflow points (64% and 29%) in place of the default list; on a
copy of the same database that took 698 s and gave -452 ps. Placed utilization came out 0.02
points over the 57% bound, since repair grew the cells by 4.7% against the 3% allowance. The
allowance is now 7.5%. Hold at the ideal clock has 13 ps of slack.

Worst paths
-----------

The misses fall into three groups, which repair cannot close and which need RTL changes.

======================================== ========= ========== ==========================================
path group                               endpoints worst (ps) cause
======================================== ========= ========== ==========================================
``u_forward.g_bank[].read_q`` to the     880       -203       16 logic levels from the bank's read
SRAM inputs                                                   register to the macro pins, then 80 um up
                                                              the channel, against 55 ps of setup
``rst_n`` to the synchronous resets      2,900     -162       the port arrives at 600 ps and fans out
                                                              unregistered to about 3,000 flops
``u_lookup.stage4_merge_q`` to recall    2,000     -182       15 logic levels (compare, match, victim,
entries and S4 and S5 registers                               allocation), then a 42-load enable
``u_lookup.stage5_way_q`` to             690       -80        19 logic levels in S5
``u_forward.data_q``
======================================== ========= ========== ==========================================

A path of the second group::

    600.0  600.0 ^ input external delay
     1   17.9  617.9 ^ rst_n (in)
    56   80.6  771.3 ^ place12592/Y (BUFx5_ASAP7_75t_R)
    58  133.0  904.3 ^ place12591/Y (BUFx5_ASAP7_75t_R)
    71  117.0 1021.3 ^ place12590/Y (BUFx6f_ASAP7_75t_R)
     5   76.4 1097.7 ^ _49757_/Y (AND2x2_ASAP7_75t_R)
          0.1 1097.9 ^ u_input.g_slot[1].stored_q[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
              -161.6   slack (VIOLATED)

The fixes asked of the RTL are: drive the macros' inputs straight from registers (the write
data, enables and address are formed in S1 from the forwarding table and write queues); register
``rst_n`` in the slice before it fans out, with copies by region if needed; and split S4 (tag
compare and recall match in one cycle, victim choice and allocation in the next), which the plan
allows within the 12-cycle bound.

Later runs
----------

The RTL changed three times while the flow ran, and ``make slice-place`` rebuilt from synthesis
each time, with the repair allowance at 7.5% and two reweighting points in global placement. The
second and third runs still had ``RECALL_ENTRIES = 16`` in the package they read. The fourth had
``RECALL_ENTRIES = 8``, 14 forwarding entries and the RTL's first timing changes, and 7,197 flops.

========================= ========== ========== ========== ============= ========
run                       synth      WNS (ps)   TNS (ns)   utilization   GP time
                          cells
========================= ========== ========== ========== ============= ========
``slice_place_1``         46,231     -203       -598       57.02%        905 s
``slice_place_2``         43,724     -163       -583       56.15%        629 s
``slice_place_3``         44,558     -202       -687       56.12%        724 s
``slice_place_4``         51,201     +0.9       0          55.40%        964 s
========================= ========== ========== ========== ============= ========

``make check-floorplan`` passed on the second, third and fourth runs, and failed on the first, on
its utilization (57.02%). The fourth run met the period at SS before the clock tree, with scan
flops, clock gates, OCV and uncertainty in: ``repair_timing`` took the 1,527 endpoints that missed
after global placement (worst -114 ps) to +0.4 ps, and detailed placement left +0.9 ps, with 15 ps
of hold slack at the ideal clock. Its die is 173.772 um by 193.968 um, its eight chains hold 900
flops or fewer, and global placement took 964 s on a loaded machine. In the second run the worst groups were the same three: ``rst_n`` (2,900
endpoints, -160 ps), the forwarding table's read register to the SRAM inputs (-161 ps) and S4
(-150 ps).

Not checked
-----------

The clock was ideal and no route was made, so these figures carry no clock skew, no routed
parasitics and no congestion. The SRAM has a typical view only, derated by 10%, so paths through
it are estimates.
