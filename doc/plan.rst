Sifaka-DIR plan
===============

Sifaka-DIR is the sparse directory of one home agent in the NUMA node
controller. It tracks which of 64 caching agents hold each line, answers
every request with the line's prior sharers, and evicts entries from full
sets by back-invalidating their sharers. It is built in ASAP7 at 1.0 GHz as
eight copies of one hardened slice (``dir_slice``) in two mirrored columns
around a spine of top-level logic (``dir_spine``, flattened into the top
``sifaka_dir``). The chip carries two copies of the block, one per home
agent. Port behaviour is specified in the interface document
(``doc/interface.rst``), the slice's internals in ``doc/slice.rst``, the
spine's buses in ``doc/bus_plan.rst`` and the testbench in
``doc/verification.rst``.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - top level and its RTL module
     - ``sifaka_dir``
   * - hardened partition, placed eight times
     - ``dir_slice``, instances ``u_slice_0`` to ``u_slice_7``
   * - spine logic, flattened into the top
     - ``dir_spine``
   * - SRAM wrapper around ``fakeram_256x128``
     - ``dir_sram``
   * - clock gate and synchronizer wrappers
     - ``dir_clock_gate``, ``dir_sync``
   * - core clock and reset
     - ``clk`` (1.0 ns), ``rst_n``
   * - APB clock and reset
     - ``pclk`` (10 ns, asynchronous to ``clk``), ``presetn``
   * - modes
     - ``func``, ``shift`` (scan shift at 10 ns on both clocks)
   * - sizing parameter
     - ``RECALL_ENTRIES`` in ``rtl/dir_pkg.sv``, 8 to 24, set to 8
   * - sign-off configurations
     - ``signoff/dir_slice.toml``, ``signoff/sifaka_dir.toml``

Data flow
---------

A request is registered as it enters at the south end of the spine, is
checked for an undefined opcode or reserved bits, and is hashed to one of
the eight slices by a 3-bit XOR fold of its line address in the next cycle,
behind the register. The request bus runs up the spine with one valid per
slice. Each slice looks the line up in its 4,096 entries (8 ways
by 512 sets), updates the entry, and returns a compact response (the sharer
field, not the mask) to a queue of its own at the south end, where a
round-robin merge expands the sharer field into the 64-bit prior mask and
drives the response port.

A miss in a full set evicts a victim and allocates one of the slice's
``RECALL_ENTRIES`` recall entries. The slice expands the victim's sharers
into the invalidation mask and sends it to a two-entry queue of its own at
the north end. The invalidation arbiter sends one invalidation per cycle
while it holds a link credit. Acknowledgments enter at the north end, are
hashed to their slice, and count down the recall entry. A request to a line
under recall waits in the slice's replay queue and re-issues when the
recall retires.

Slices get request, response and invalidation credits from the spine, so no
slice stage ever stalls on a full spine queue.

Slice
-----

A slice holds eight ``fakeram_256x128`` macros in two banks by set bit 0.
Column pair ``k`` of bank ``b`` holds ways ``2k`` and ``2k+1`` of the sets of
bank ``b``. A lookup reads all eight ways of a set (512 bits) from one bank
while the other bank can take a write in the same cycle. An entry is 57 data
bits under a (64,57) extended Hamming code. The pipeline has eight stages,
S0 to S7, and answers seven cycles after its input register. The plan's six
stages did not fit 1.0 ns at placement (``runs/slice_place_first.rst``), so
one stage was added for registers at every SRAM input, at the mouths of the
macro channels, and the plan's S4 was split in two, with recall match and
allocation kept in one cycle. The farthest slice then answers 12 cycles after
the request port, the bound. ``doc/slice.rst`` gives the pipeline, the
forwarding table, the write queues, the recall buffer and the replay queue
with the derivation of their sizes.

Spine sizes
~~~~~~~~~~~

The credit loops set the queue sizes of the spine. A response credit is
taken in S5 and comes back when the response is accepted at the port. For a
far slice this is five edges to the output register, one to the transfer
and three for the credit's way back through the mid station into S5, nine
edges in all, so 12 credits let a slice answer one request per cycle with
room for the hazard waits of the slice. The response
queues therefore hold 12 compact responses (50 bits) per slice, and the
mask is expanded only at the output register. A request credit loop is five
edges for a far slice, so six input places per slice keep one request per
cycle. An invalidation credit loop is five edges for slices 4 to 7 and seven for
slices 0 to 3, so a queue of two entries per slice gives one invalidation
every two and a half to three and a half cycles per slice, more than the one
every sixteen cycles that the recall rate needs.

Request input
~~~~~~~~~~~~~

A register fed by a port has only its pin's wire and a place select in front
of it. The request input at the south end therefore holds two requests as
they arrive at the pins, in a head and a spare place, and the slice hash and
the credit test work on the head register in the cycle after acceptance. A
request accepted while the head cannot leave goes to the spare place, and
requests leave in the order of acceptance. Without the spare place
``req_ready`` would have to be decided from the hash of the request being
accepted, which was the failing path of the frozen RTL (setup -51.3 ps at SS
from ``req_data[42]`` through the hash into ``ready_q``, 99 endpoints). The
opcode and reserved-bit check stays in front of its own flag register, three
gate levels off the ready path, because storing the 38 reserved bits instead
would add 76 port-fed registers for one bit of result.

``req_ready`` is a register loaded from the places in use, its own value and
the head's departure, all registered state::

    ready_next = walk_done && (held + ready - leaving <= 1)

where ``held`` counts the full places, ``ready`` is the current value of the
register and ``leaving`` is 1 when the head has a credit for its slice in
this cycle. Counting ``ready`` in place of the accepted request keeps
``req_valid`` out of the register's input too. A head that leaves at the edge
after its acceptance leaves ``held + ready - leaving`` at 1, so one request
per cycle is kept, and at most one place is in use whenever ``req_ready`` is
high, so the spare place never overflows.

The head register drives the near slices through the hash, its decode and
the credit gate. A credit state is a register of its own per slice (the
counter is above zero), loaded with the counter's next value. The mid station
loads the head's data, its valid bit and the credit states of slices 4 to 7,
all straight from south-end registers, and repeats the hash, decode and
credit gate on its own registers. The valid bit and the four credit states
load at every edge, and only the 59 data bits stand behind the station's
request clock gate, which opens on the head's valid bit. A far valid at edge
``e + 1`` is thus exactly the valid that the south end counted against the
slice's credits at edge ``e``. Had the valid stood behind the gate too, a
request that left the head with nothing behind it would have stayed valid
toward its far slice and been taken again at every edge. The hash never stands
in front of the 409 um run to the mid station.

The edges are those of the frozen RTL, so the latency stays at 10 and 12
cycles, with no edge spare for the far slices. The table gives the logic in
front of each register of the request path. The slack of the frozen RTL is
that of its final database (top ECO stage of the seventh pass, extracted
parasitics, SS). The figures for the changed logic are estimates from gate
levels, taken at 35 to 55 ps per level at SS. The failing input path gives
that range: about 220 ps for its six levels of hash, decode and credit test,
and about 550 ps for its ten levels from the pin with the input buffer and
the wires.

.. list-table:: Request path, edges after acceptance and the logic in front of each register
   :header-rows: 1
   :widths: 12 12 38 38

   * - Register
     - Edge (near, far)
     - Frozen RTL
     - Changed plan (estimate)
   * - south input
     - 0, 0
     - pin, opcode and reserved-bit check, slice hash, into the port
       register; pin, hash and the credit test of the incoming request into
       ``ready_q`` (-51.3 ps)
     - pin and place select into the head, pin into the spare; check into
       its flag; ``req_valid`` through two to three levels into the two
       places' clock-gate enables; ``ready_q`` from registered state only
       (about ten levels inside the south end)
   * - near slice input (S0)
     - 1, -
     - credit gate (+302 ps at ``req_valid``)
     - hash, decode and credit gate, about six levels where the frozen RTL
       had two (about +80 to +160 ps)
   * - mid station
     - -, 1
     - credit gate (+155 ps at the valids, +14 ps at the clock gate
       enable, +251 ps at the data)
     - no logic on valid, data and credit states; clock-gate enable from
       the head's valid bit and the station's core reset
   * - far slice input (S0)
     - -, 2
     - none (+441 ps at ``req_valid``, +332 ps at the data)
     - hash, decode and credit gate at the mid station, six levels (about
       +110 to +230 ps at ``req_valid``)
   * - slice response register (S7)
     - 8, 9
     - slice pipeline, seven edges
     - unchanged
   * - mid station
     - -, 10
     - response bus
     - unchanged
   * - response queue
     - 9, 11
     - response bus
     - unchanged
   * - response output, ``rsp_valid``
     - 10, 12
     - round robin and mask expansion
     - unchanged

A request credit is still spent at the edge that loads the near slice input
or the mid station, so the credit loops and the six credits per slice stay
as derived above. The near slices' request valids have the smallest margin
of the change. Their spine part at the slice pins was 481.5 ps at most for
the valid and data together against the slice budget of 600 ps (bus plan,
section Slice port budget), and four more levels (140 to 220 ps) can take
the valid to 620 to 700 ps. The figure must come from a trial placement before the slice
budgets are changed, and the budget is then either split anew between the
spine and the slice or the decode moves behind the slice's input register.

Requests leave in the order of acceptance, so a request accepted into the
spare place waits for the held head even when its own slice has room. The
interface specification states this, and the latency check leaves such a
request out of the requests that never wait. A spare that could pass the
head would need a second hash and credit test at the south end and a
multiplexer of the two places in front of the run to the mid station.

Clocks
------

``clk`` is the memory-controller clock divided by four outside the block and
arrives as a plain 1 GHz clock on the south edge at the spine. It runs up the
spine as a trunk with one tap per slice row, which feeds both slices' clock
pins of that row and the spine registers near it. The top's tree is balanced
to the insertion delay that the slice's timing views give. Inside a slice the
SRAM clock pins are taken off the macro tree that the tree builder would
build and hung on the register tree, at an offset chosen from the read
path's setup and the SRAM inputs' hold.

``pclk`` serves only the APB block at the south-west corner of the spine.
Configuration crosses into ``clk`` and status out of it through four-phase
request and acknowledge handshakes with two-stage synchronizers
(``dir_sync``). Every crossing is bounded by a maximum delay of one ``clk``
period in the constraints.

.. list-table:: Timing targets (SS, 0.63 V, 100 C, 5% OCV; hold also at FF)
   :header-rows: 1

   * - Item
     - Value
   * - ``clk`` period
     - 1.0 ns
   * - ``pclk`` period and scan shift period
     - 10 ns
   * - setup and hold uncertainty
     - 30 ps and 10 ps
   * - request input and response output delay (south edge)
     - 450 ps
   * - invalidation output and acknowledgment input delay (north edge)
     - 550 ps
   * - APB input and output delay (west edge)
     - 4 ns
   * - SRAM derate (typical view only)
     - 10% (240 ps access, 55 ps setup and hold)
   * - slice port budget
     - 60% of the period to the spine, 40% to the slice
   * - SLVT share
     - at most 35% of the cells at each level

Resets
------

Every register resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. Each domain has one reset synchronizer (``dir_sync``),
and ``dir_clock_gate`` opens during reset, so that gated registers see it.
The interface document states what a reset of each domain alone does and at
which edges.

``rst_n`` reaches only the first stage of the core reset synchronizer at the
south end, as a register input bounded to one period, so the synchronizer is
a plain two-stage one and its second stage is a clean register. Its output
is carried up the spine through one register at the mid station and one at
the north end. The south end delays its own copy by two registers and the
mid station by one, so the three copies of the core reset are equal at every
edge: each holds ``rst_n`` as sampled four edges before. The slice reset of
all four rows is one register after the copy of its station (rows 0 and 1
from the south end, rows 2 and 3 from the mid station), so every slice
enters and leaves reset at the same edge too. Each copy is kept apart in
synthesis, since the copies are logically equal and would otherwise be
merged into one register.

Each end clears its port registers with its own copy and gates its ready
and valid outputs with it at the pins (``req_ready`` and ``rsp_valid`` at
the south end, ``ack_ready`` and ``inv_valid`` at the north end). Every such
output is then the AND of two registers of its own end, and no port accepts
or offers a transfer at an edge at which the logic behind it is in reset.
The copy register of each end stands by its pins and feeds the two pin gates
ahead of that end's reset tree. The pin gate can glitch just after the edge
at which the copy falls if its other register rises at that edge, which a
receiver that samples at the edges never sees.

The frozen RTL gated the four outputs with the raw ``rst_n`` instead, which
put the pin-to-pin path from ``rst_n`` on the south edge to ``inv_valid``
and ``ack_ready`` on the north edge against the 550 ps output delay (setup
-37.2 ps at SS on the routed top, -213.9 ps at the placement estimate). It
also had a synchronizer at each end and one at the mid station, each
sampling ``rst_n`` on its own. A change of ``rst_n`` late in a cycle could
then be taken one edge later at the north end than at the south end, so a
port could still accept a transfer at an edge at which the other end and the
slices behind it were already in reset, and the three synchronizers formed a
reconverging crossing. One synchronizer removes both, and costs three edges
of assertion latency and two of release latency against the frozen RTL.

Slices, the mid station and the south end can still send pulses from before
a reset for a few cycles after it takes effect, because the slices' own
reset follows three edges later. The spine takes no slice pulse (response,
invalidation, request credit or error event) until the SRAM walk after the
core reset has ended, so a credit counter never counts a credit from before
the reset. A request that the head sent at the edge at which the reset takes
effect is cleared in its slice by the slice reset.

The resolution time of the core reset synchronizer is one period less the
second stage's setup and clock-to-output delay, as for the APB crossings. No
failure rate is computed, because the kit has no data on the metastability
of its flops.

In scan shift the copies are scan flops like every other register, so the
four pin gates follow the shifted data and the port outputs carry no meaning
while ``scan_en`` is high. Their paths from the copy registers to the pins
are timed in the shift mode with every other output.

Test
----

Scan is full at both levels. Flops are swapped to ``SDFHx1`` and stitched by
placement in the project's own flow scripts, one domain per chain and about
1,000 flops or fewer per chain. ``SLICE_CHAINS`` chains per slice and
``SPINE_CHAINS`` in the spine come out at top-level ports. No chain ends on
the first stage of a synchronizer. Clock gates are ``ICGx1`` behind
``dir_clock_gate``, with the test enable on ``scan_en``.

Floorplan
---------

Slice
~~~~~

Slice utilization is the area of standard cells and macros over the core
area, as the flow counts it, and is 56%. The macro is 16.72 um by 84.00 um
(1,404.5 um2), so the slice core area is::

    A_core = (8 x 1,404.5 um2 + A_std) / 0.56

where ``A_std`` is the placed standard-cell area. The eight macros stand in
one row along the north edge in four facing pairs: an even-bank macro in MY
(pins east), a 14 um channel, and an odd-bank macro in R0 (pins west), with
the pairs back to back. The row is 4 x (2 x 16.72 + 14) = 189.8 um wide, which
fixes the slice width, and 84 um tall. The logic region spans the full width
below the row. All pins lie on M4 along the east edge of the logic region,
request and response to the south and invalidation and acknowledgment to
the north. The slice routes on M1 to M5.

The macro's read data pins lie within 37 um of its south end, so the lowest
37 um of a channel carries both macros' read data (256 wires) as well as the
pair's shared write data, address, enables and clock (about 140), about 400
vertical wires on M3 and M5. That is 58% of the raw tracks of a 14 um
channel. A 10 um channel needs 82%, and the first global route of the slice
overflowed there with a quarter of each layer held back for the detailed
router, because the macros block M1 to M4 and the slice has no horizontal
layer above M4.

At the estimate ``A_std`` = 4,000 um2 the slice is 189.8 um by 143.3 um. The
measured value of ``A_std`` and the resulting outline are recorded in
``runs/`` and in the README.

Top
~~~

Slices 0, 2, 4 and 6 stand in the west column in R0, and slices 1, 3, 5 and
7 in the east column in MY, so that every pin keeps its height and both
columns present each bus in the same order along the spine. No feedthrough
is needed. Rows are separated by plain channels of 8 um, and the spine
between the columns is about 36 um wide. At the estimate the outline is
about 416 um by 597 um. The top routes on M2 to M7, with M6 and M7 over the
slices carrying only top-level signals and power vias, and M8 and M9 carry
power. Request and response pins lie on the south edge at the spine,
invalidation and acknowledgment pins on the north edge at the spine, and
APB, ``pclk``, ``presetn`` and the test ports on the west edge near the
south corner. The west column covers the west edge but for the channels, so
these pins stand in the west halves of the two lower channels, the APB pins
in the lowest, on M4 and M6. Those channel halves hold rows: each pin's port
buffer stands at the pin, and two repeaters on its track, at the middle of
the channel and at its mouth by the spine, take its wire to the spine. The
placement stage moves every other cell out of them before legalization. Across the west column on M6 with no repeater,
these pins' wires read up to 1.3 ns of slew against 0.32 ns. The outline is
fixed at RTL freeze from the measured cell areas and never grows.

Power
-----

Slices use M1 and M2 rails and M5 straps, which also land on the macros' M4
supply stripes, and their supply pins are the M5 straps. The top carries
power on M8 and M9 and reaches the slices' M5 straps through via stacks. The
3% static drop is shared as 1.0% inside a slice, fed where the top's via
stacks land, and 2.0% at the top, fed at a bump grid of 50 um pitch on M9,
with 1.5 mW for each macro.

The top's M8 straps run in VSS and VDD pairs, 2 um wide with 1 um between
them, twelve pairs to a row pitch of slices, so that one pair crosses every
slice at the midline of its M5 supply pins, where sign-off feeds the slice's
current. A second pair midway between each two joins M9 only, with no stack
down to the slices, so that it takes no M6 or M7 track over a slice. The
ECO stage adds these pairs on the routed database, since M8 carries no
signal. M9 runs at the same width and spacing on a 6 um pitch. Both are at
the deck's widest strap (2 um) and its spacing for wide metal (1 um). Each
bump is taken as a 16 um square pad over M9, which joins every M9 strap of
its net that it covers (two or three), fed at points 2 um apart along each.

Size estimate
-------------

The first estimate was about 27,000 cells per slice, with a placed
standard-cell area ``A_std`` of about 4,000 um2, and 16,000 cells in the
spine. The full RTL synthesizes and places to about twice that in the slice
and 1.8 times in the spine. The corrected estimate below counts standard cells
without taps and fill.

.. list-table:: Size estimate
   :header-rows: 1

   * - Level
     - First estimate
     - Synthesized
     - Placed
     - ``cells`` in the limits
   * - ``dir_slice``
     - 27,000 cells, 4,000 um2
     - 55,000 cells, 6,900 um2
     - 56,000 cells, 7,800 um2
     - 54,000
   * - ``dir_spine`` in ``sifaka_dir``
     - 16,000 cells
     - 20,500 cells, 3,600 um2
     - 29,000 cells, 5,400 um2
     - 32,000

The slice's figures come from synthesis and global placement of the slice on
the RTL of commit a883354 (run repair_syn). The spine's come from synthesis
and detail placement of the top on the RTL of commit 5c35bf8 (run top_place_9
at commit fc3efc4, whose cells are those of top_place_10), and the spine's RTL
has not changed since. At this ``A_std`` the slice fills its frozen outline to
56.42%. Sign-off holds the synthesized netlist to 1.5 times ``cells`` (81,000
and 48,000), which both levels meet. Later stages add cells that the estimate
leaves out. The repair before detail placement added 1,131 cells to the slice
on the RTL of 673a7a0 (slice_gp_8 to slice_place_8). On the frozen RTL the
clock tree, repair and ECO stages added 8,086 cells to the slice (56,405 to
64,491 with taps, slice_place_12 to slice_eco_7) and 649 to the top
(top_place_10 to top_eco_7).

Units
~~~~~

The tables below count each level three ways. The columns "alone" come from a
separate synthesis with the flow's own script and settings in which every
module keeps its hierarchy, so that each cell belongs to exactly one RTL
instance. They include the buffers that Yosys inserts where a signal only
passes through a module (most of the own logic of ``dir_spine``) and lack the
optimization across module boundaries of the flow's flat synthesis. The
columns "synthesized" and "placed" are the flow's own netlist and placed
database. Flattening keeps the instance path only in the names of registers,
clock gates and macros, so every other cell is counted with the nearest
registers that drive it, or with the nearest registers that it drives when no
register drives it. In the flow's netlist ``u_lookup`` counts 15% fewer cells
than alone and ``u_forward`` 5% more, so units are compared on the columns
alone. Cells that the flow added, whose names are not in the synthesized
netlist, have rows of their own. The row "other" holds the tie cells and
buffers that drive constant outputs (``scan_out`` before the chains are
stitched). ``g_bank`` is the generate block of the SRAM input registers.

.. include:: size_by_unit.inc

``scripts/size_by_unit.py`` writes these tables into ``doc/size_by_unit.inc``
from the build folders of both levels. After a full run they are refreshed
with one command, which reads ``SLICE_BUILD`` and ``TOP_BUILD`` (by default
``build/dir_slice`` and ``build/sifaka_dir``) and takes the RTL from the
checkout::

    make size SIZE_ARGS="--slice-run RUN --top-run RUN"

The current tables were made with the build folders of the runs named above,
and ``--slice-rtl`` named a folder with the RTL of a883354. The command fails
on a missing input, on a netlist that it cannot read and on a placed database
that lacks the netlist's registers, and it writes no table then.

The lookup pipeline and the forwarding table make up three quarters of the
slice alone (44,581 of 58,094 cells), more than the whole first estimate. The
pipeline holds the 512-bit read register and the eight decoded entries in the
S5 and S6 registers (440 flops each), 2,287 flops in all, and its eight ECC
decoders take 2,296 cells. The forwarding table holds ``FORWARD_ENTRIES`` = 10
table entries, each with the two directory entries of a pair (1,100 flops),
with their set compares, the newest-update and repair registers, both write
queues and four ECC encoders. Every macro keeps its own address and write data
registers at its channel, which adds 1,104 flops. These SRAM input registers,
the recall buffer at ``RECALL_ENTRIES`` = 8, the replay and input queues and
the rest of the slice's own logic come to 13,513 cells alone, about half the
first estimate. The slice's 7,519 scan flops take 2,741 um2 when placed, 35%
of ``A_std``.

From synthesis to global placement the slice gains about 950 um2. The scan
swap adds 548 um2 to the flops and the repair 7,684 repeaters and buffers
(872 um2), while about 6,400 synthesized buffers are removed.

The spine synthesizes to 1.3 times its first estimate. Most of it is in its
queues. The response merge's eight queues of 12 compact responses take 10,360
cells alone, and the invalidation arbiter's eight queues of two entries take
5,288. Placement adds 9,368 repeaters and repair buffers (1,224 um2) and 454
port buffers, a third of the placed spine, whose logic stays near 19,000
cells. The top's 7,009 taps are not counted.

``RECALL_ENTRIES`` is set to the value in the allowed range of 8 to 24 that
brings the slice nearest the planned 27,000 cells. The first synthesis gave
41,703 cells at 8 entries, 46,231 at 16 and 51,204 at 24, so the buffer holds
8 entries and each recall entry costs about 600 cells. No value in the range
reaches the estimate, because the rest of the slice (the forwarding table,
the queues, the 512-bit read path and eight ECC decoders) is larger than
planned. With 8 entries each slice retires one recall every 16 cycles, and
the eight slices sustain half a single-sharer eviction per cycle, which is
the rate that the specification's formula gives for this size. The replay
queue then has 7 places.
