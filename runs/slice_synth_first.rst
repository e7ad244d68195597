First synthesis of dir_slice and the spine
==========================================

The slice was synthesized alone and the top with ``dir_slice`` as a black box, both with
OpenROAD-flow-scripts at the WC corner, LVT and RVT (LVT first, so flops and clock buffers are
LVT), ``SYNTH_ARGS = -noabc``, no adder map and ``DFFHQx4`` kept out of the mapping
(``make slice-synth``, ``make top-synth``). The RTL was the working copy of the first landings,
with ``RECALL_ENTRIES = 16``.

Cell counts
-----------

Counts are Yosys's ``stat`` of ``1_synth.v``, macros and black boxes included. They hold the
synthesis buffers (about 5,400 in the slice), which the placed count will partly lose to
``repair_design`` and partly gain back.

=========================== ========== ========= ======== ============ ==================
level                       estimate   cells     flops    std area um2 size limit (1.5 x)
=========================== ========== ========= ======== ============ ==================
``dir_slice``               27,000     47,132    6,313    6,027        81,000
``dir_slice`` (second run)  27,000     46,231    6,313    5,943        81,000
spine in ``sifaka_dir``     16,000     19,169    8,328    3,600        48,000
=========================== ========== ========= ======== ============ ==================

The second slice run followed RTL edits made while the first ran. The slice lands at 1.7 times
the estimate and the spine at 1.2 times. Both stay within the size check (1.5 times the limits'
``cells``, which is twice the estimate). The slice's flop count alone (6,313, of which the recall
buffer, forwarding table and queues hold most) is close to a quarter of the estimate's cells.

RECALL_ENTRIES
--------------

The package parameter was changed in a scratch copy of the RTL, and each copy was synthesized with
the same settings.

================== ======== ======== ============================
RECALL_ENTRIES     cells    flops    area um2 (macros included)
================== ======== ======== ============================
8                  41,703   5,522    16,334
16                 46,231   6,313    16,950
24                 51,204   7,040    17,603
================== ======== ======== ============================

Each recall entry costs about 600 cells and 95 flops. No value in the allowed range comes near
27,000 cells, and 8 is nearest (41,703). The rest of the slice (about 37,000 cells at zero
entries, by extrapolation) sets the size, so the choice of ``RECALL_ENTRIES`` is one of throughput
(the eviction rate scales with it) rather than of size.

The RTL then set ``RECALL_ENTRIES = 8``. With that and the other RTL changes that followed (among
them 14 forwarding entries), the slice synthesized to 51,201 cells and 7,197 flops, 1.9 times the
estimate and within the size check.

Scan chains
-----------

With ``SLICE_CHAINS = 8`` a slice chain held 790 flops at first and 900 with 7,197 flops, within
the 1,000 target, which leaves room for about 800 more flops before a ninth chain is needed. With
``SPINE_CHAINS = 8`` the spine's 8,328 flops need 1,041 a chain, and its ``pclk`` flops need a
chain of their own, so the spine needs at least ten chains (``SPINE_CHAINS`` of 10 or more).
