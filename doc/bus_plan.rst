Sifaka-DIR bus plan
===================

The spine of ``sifaka_dir`` connects eight slices to the ports with registers
at three places: the south end, a mid station in the channel between slice
rows 1 and 2, and the north end. Request and response traffic has its port at
the south end, invalidation and acknowledgment traffic at the north end. Each
bus runs straight from its end to the two rows nearest that end and through
the mid station to the two far rows, so every registered segment is one
cycle long and none is longer than about 420 um. The segment delays in
this document were measured on the top after its clock tree and global route
(section Segment timing).

Geometry
--------

The slice is 189.81 um wide and 188.50 um tall. Its macro row takes the north
84 um, and its pins lie on M4 along the spine-facing edge, all within the
lowest 89.2 um. The top's outline, read from its database, is 415.75 um by
778.03 um. The west column spans x = 0 to 189.81 um and the east column
x = 225.94 to 415.75 um, so the spine is 36.13 um wide. Rows are 8.02 um
apart, and row ``r`` starts at ``196.51 r`` um. Slice ``s`` sits in row
``s / 2`` and column ``s % 2``. The east column is mirrored about the vertical
axis (MY), so each pin has the same height in both slices of a row.

Heights are measured from the south edge of the core.

.. list-table:: Pin and station heights
   :header-rows: 1

   * - Item
     - Height (um)
   * - south end registers (request, response heads, configuration, resets,
       error counters, APB)
     - 0 to 80
   * - request and response pins, rows 0 to 3
     - 1.0 to 33.3, 197.5 to 229.8, 394.0 to 426.3, 590.6 to 622.8
   * - clock, reset, configuration, status and error pins, rows 0 to 3
     - 33.6 to 44.8, 230.1 to 241.3, 426.6 to 437.8, 623.1 to 634.3
   * - invalidation and acknowledgment pins, rows 0 to 3
     - 50.3 to 89.1, 246.8 to 285.7, 443.3 to 482.2, 639.8 to 678.7
   * - channel between rows 1 and 2
     - 385.0 to 393.0
   * - mid station registers
     - 349 to 429
   * - north end registers (invalidation, acknowledgment)
     - 698 to 778

The response queues' bodies are not held to a band and were placed from 27 to
276 um, because they are a full cycle from both their slice and their head
register. Segment lengths in this document are the Manhattan distance between
the two pins of the worst path, so up to 36 um across the spine is included.

Stations
--------

.. list-table::
   :header-rows: 1

   * - Station
     - Registers
   * - south end
     - core reset synchronizer and the south end's two core reset
       registers, slice reset of rows 0 and 1, request input (head and spare
       places of raw requests with the opcode and reserved-bit flag), slice
       hash of the head, request credit counters and credit states,
       ``req_ready`` register, response queues
       with their head registers, response round robin, output and skid
       registers, response credit pulses, configuration register, error
       counters and APB block, walk-done copy
   * - mid station
     - request bus with the head's valid bit and the credit states of
       slices 4 to 7, and the slice hash that turns them into the valids of
       slices 4 to 7, response buses of slices 4
       to 7, request credits from and response credits to slices 4 to 7,
       invalidation buses of slices 0 to 3, acknowledgment bus and valids
       of slices 0 to 3, invalidation credits to slices 0 to 3,
       configuration and slice reset of rows 2 and 3, error events,
       ``init_done`` and ``inject_armed`` of every slice, walk done, core
       reset register on the way north and the station's own
   * - north end
     - core reset register of the north end, invalidation queues with
       their head registers, invalidation round robin, ``inv_credit``
       register, link credit counter and output register, invalidation
       credit pulses, acknowledgment port register, ``ack_ready`` register,
       walk-done copy

Slice outputs enter spine registers or clock-gate enables directly, and slice
inputs leave spine registers through at most a valid gate (request valid and
credit, or acknowledgment valid with the slice hash), so every slice port is
one segment with a single register at each end.

Each response and invalidation queue keeps its oldest entry in a head
register, and a push into an empty queue lands there at once. The round robin
and its multiplexer therefore see only registers at the port end of the
spine, and the long wire of a far slice ends at the queue's body, one full
cycle before the output register. ``rsp_ready`` only decides whether the
response output register is reloaded. A response that leaves its queue in a
cycle in which the output register holds goes to a skid register, and the
queues stop only while the skid register is full. ``req_ready`` and
``ack_ready`` come from registers loaded with their next value from
registered state, ``inv_credit`` is registered as it arrives, and each of the
four ready and valid outputs is the AND of its register and its own end's
core reset register at its pin.

Buses
-----

Widths count the valid where the bus has one. The request and acknowledgment
buses carry one data copy with a valid per slice, and every other bus has a
copy per slice. Layers are those of the global route's guides on the worst
path of each segment, and repeaters are the buffers and inverters on that
path (section Segment timing).

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 30 30

   * - Bus
     - Width
     - Direction
     - Stations
     - Layers and repeaters
   * - request
     - 59 + 4 valids to rows 0 and 1, 59 + 1 valid + 4 credit states to
       mid, 59 + 4 valids from mid
     - south to slices
     - head register to rows 0 and 1 through the hash, head register to
       mid, mid to rows 2 and 3 through the mid station's hash
     - M3 and M5 in the spine, 6 repeaters to each row pair and 12 to mid
   * - response
     - 8 x 51
     - slices to south
     - rows 0 and 1 to the response queues, rows 2 and 3 to mid, mid to
       the queues
     - M3 and M5, 3 and 4 repeaters from the slices, 11 from mid
   * - invalidation
     - 8 x 102
     - slices to north
     - rows 2 and 3 to the invalidation queues, rows 0 and 1 to mid, mid
       to the queues
     - mostly M3, 6 repeaters from the slices, 9 from mid
   * - acknowledgment
     - 32 + 8 valids
     - north to slices
     - port register to rows 2 and 3, port register to mid, mid to rows
       0 and 1
     - M3 and M5, 4 repeaters to rows 2 and 3, 12 to mid, 2 from mid
   * - request credits
     - 8
     - slices to south
     - as the response bus
     - M3 and M5, 3 to 8 repeaters
   * - response credits
     - 8
     - south to slices
     - credit register to rows 0 and 1, to mid, mid to rows 2 and 3
     - M3 and M5 with some M7, 5 to 6 repeaters
   * - invalidation credits
     - 8
     - north to slices
     - credit register to rows 2 and 3, to mid, mid to rows 0 and 1
     - M3 and M5 with some M7, 4 to 9 repeaters
   * - configuration
     - 17 + 1 valid
     - south to slices
     - configuration register to rows 0 and 1, to mid, mid to rows 2
       and 3
     - M5 with some M7, 8 repeaters from the south end, 2 from mid
   * - error events and status
     - 8 x 15 and 8 x 2
     - slices to south
     - every row to mid, mid to the error counters, walk done from mid to
       both ends
     - M3 and M5, 6 or 7 repeaters
   * - core reset
     - 1
     - south to north
     - synchronizer at the south end to a register at mid, mid to a register
       at the north end; each end's own copy to its registers and port gates
     - as the slice resets; local to each station from its copy
   * - slice resets
     - 2
     - south and mid to slices
     - register at the south end to rows 0 and 1, register at mid to rows
       2 and 3, both loaded from their station's copy of the core reset
     - M3 to M7, 6 repeaters to rows 0 and 1, 2 from mid
   * - raw reset
     - 1
     - ``rst_n`` pin to the synchronizer
     - pin to the first stage of the south synchronizer, a register input
       bounded to one period
     - local to the south end

Every copy of the core reset holds ``rst_n`` as sampled four edges before,
and both slice resets are one register after their station's copy, so every
station and every slice enters and leaves reset at the same edge. The ready
outputs wait for every slice's walk. The spine ignores every slice output pulse
(responses, invalidations, credits and error events) until the walk that
follows a core reset has ended, because a slice leaves reset a few cycles
after the spine and can still send from before the reset.

Layers
------

Repeaters and stations are placed only in the spine, because nothing of the
top can be placed over a slice. Slices block M1 to M5 under their abstract,
so a wire over a slice uses M6 and M7. The spine routes on M2 to M7.

.. list-table:: Vertical tracks across the 36.13 um spine
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Raw tracks
   * - M3
     - 0.036
     - 1,003
   * - M5
     - 0.048
     - 752
   * - M7
     - 0.064
     - 564

About 940 signals cross the spine's height below the mid station. With a
quarter of every layer held back for the detailed router, the global route
placed the long vertical runs on M3 and M5 in the spine and ended without
overflow. Over the whole top it used 56.3% of M3, 45.0% of M5, 0.8% of M6 and
1.6% of M7, so M6 and M7 over the slices are almost free for the detailed
router.

Latency
-------

Each entry is the edge, counted from the edge that accepts the transfer at
the port, at which the named register loads. The slice part is fixed by the
slice pipeline (Sifaka-DIR plan, section Slice). The totals are those of the
interface specification (section Latency and throughput), and every segment
counted here is one cycle, which the slack in section Segment timing
confirms for the buses.

.. list-table:: Request accepted to response valid (bound 12)
   :header-rows: 1

   * - Register
     - Slices 0 to 3
     - Slices 4 to 7
   * - request port register (south end)
     - 0
     - 0
   * - mid station
     -
     - 1
   * - slice input register (S0)
     - 1
     - 2
   * - slice response register (S7)
     - 8
     - 9
   * - mid station
     -
     - 10
   * - response queue (south end)
     - 9
     - 11
   * - response output register, ``rsp_valid``
     - 10
     - 12

The spine contributes three edges for a near slice and five for a far one,
the slice seven. The request port register is the head of the request
input, and a request that can leave at once leaves from it at the next
edge, so the input adds no edge. The farthest slice meets the bound of 12 with no edge to
spare, so no station or stage can be added on the request and response
buses.

.. list-table:: Acknowledgment accepted to recall retired
   :header-rows: 1

   * - Register
     - Slices 0 to 3
     - Slices 4 to 7
   * - acknowledgment port register (north end)
     - 0
     - 0
   * - mid station
     - 1
     -
   * - slice acknowledgment register
     - 2
     - 1
   * - recall entry retired
     - 4
     - 3

The acknowledgment latency of the interface specification (4 and 3 against
the bound of 6) is this path. The spine contributes two edges for a far
slice and one for a near one, so the bound leaves two edges, enough for one
more station.

.. list-table:: Slice invalidation register to ``inv_valid``
   :header-rows: 1

   * - Register
     - Slices 0 to 3
     - Slices 4 to 7
   * - slice invalidation register
     - 0
     - 0
   * - mid station
     - 1
     -
   * - invalidation queue (north end)
     - 2
     - 1
   * - invalidation output register, ``inv_valid``
     - 3
     - 2

Credit loops
------------

The table gives the edges that a credit spends in the spine and on its
wires, with no wait in a queue and ``rsp_ready`` high. For a request credit
it is the loop from the edge at which the spine spends the credit to the
first edge at which it can spend it again, less the slice's own edges from
its input register to its ``req_credit`` register. For a response or
invalidation credit it is the time from the slice register that sends
(response or invalidation register) to the slice's register of the returned
credit.

.. list-table::
   :header-rows: 1

   * - Credit
     - Held by
     - Spine edges, slices 0 to 3
     - Spine edges, slices 4 to 7
     - Credits
   * - request (slice input place)
     - spine
     - 2 (rows 0, 1 near)
     - 4 (rows 2, 3 far)
     - 6
   * - response (response queue place)
     - slice
     - 4
     - 6
     - 12
   * - invalidation (invalidation queue place)
     - slice
     - 5 (rows 0, 1 far)
     - 3 (rows 2, 3 near)
     - 2

A slice adds its own edges. With one edge for a request credit, a far
slice's request loop is 5 edges against 6 credits. A response credit is
reserved in S5, two edges before the response register, so a far slice's
response loop is about 10 edges against 12 credits, which carries one
request per cycle. Two invalidation credits give a slice two invalidations
every five to seven cycles, which is more than the one recall every sixteen
cycles that a slice retires.

The link holds eight credits. The counter is decremented at the edge that
loads the output register. An ``inv_credit`` cycle is registered at the edge
that ends it and can be spent in the next cycle, because the arbiter counts
the registered credit with the counter as if the counter had taken it at
that edge. One invalidation per cycle is kept up when the receiver returns
the credit for an invalidation transferred at edge ``T`` at the latest in
the cycle that ends at edge ``T + 6``.

Segment timing
--------------

A segment between two spine registers gets the period less the setup
uncertainty (970 ps) for its flip-flops, logic, wire, setup and clock skew.
A segment that ends or starts at a slice pin shares the period with the
slice (section Slice port budget). The table gives the longest segment of
each bus and kind, measured at SS with ``flow/sifaka_dir/bus_segments.tcl``
in run ``top_segments_1`` on the top's ``8_global_route.odb``, with
propagated clocks, global-route parasitics and the SS view of the slice's
placement abstract. The delay counts from the launching register's clock pin
to a register input or slice pin, or from a slice output pin to a register
input, so it holds the spine's wire and logic without the clock tree. The
slack is that of the whole path, slice view, clock skew and 5% OCV
included.

.. list-table::
   :header-rows: 1
   :widths: 14 34 10 10 10 22

   * - Bus
     - Segment
     - Length (um)
     - Delay (ps)
     - Slack (ps)
     - Run, database
   * - request
     - south end to rows 0 and 1
     - 200
     - 529
     - 263
     - ``top_segments_1``, global route
   * - request
     - south end to mid
     - 409
     - 765
     - 113
     - ``top_segments_1``, global route
   * - request
     - mid to rows 2 and 3
     - 209
     - 409
     - 387
     - ``top_segments_1``, global route
   * - request credit
     - rows 0 and 1 to south end
     - 217
     - 500
     - 175
     - ``top_segments_1``, global route
   * - request credit
     - rows 2 and 3 to mid
     - 226
     - 234
     - 437
     - ``top_segments_1``, global route
   * - request credit
     - mid to south end
     - 405
     - 736
     - 168
     - ``top_segments_1``, global route
   * - response
     - rows 0 and 1 to the queues
     - 111
     - 495
     - 56
     - ``top_segments_1``, global route
   * - response
     - rows 2 and 3 to mid
     - 231
     - 253
     - 286
     - ``top_segments_1``, global route
   * - response
     - mid to the queues
     - 256
     - 692
     - 54
     - ``top_segments_1``, global route
   * - response credit
     - south end to rows 0 and 1
     - 172
     - 291
     - 552
     - ``top_segments_1``, global route
   * - response credit
     - south end to mid
     - 352
     - 533
     - 316
     - ``top_segments_1``, global route
   * - response credit
     - mid to rows 2 and 3
     - 229
     - 376
     - 419
     - ``top_segments_1``, global route
   * - invalidation
     - rows 2 and 3 to the queues
     - 320
     - 401
     - 131
     - ``top_segments_1``, global route
   * - invalidation
     - rows 0 and 1 to mid
     - 347
     - 412
     - 149
     - ``top_segments_1``, global route
   * - invalidation
     - mid to the queues
     - 330
     - 568
     - 155
     - ``top_segments_1``, global route
   * - invalidation credit
     - north end to rows 2 and 3
     - 322
     - 436
     - 354
     - ``top_segments_1``, global route
   * - invalidation credit
     - north end to mid
     - 355
     - 550
     - 319
     - ``top_segments_1``, global route
   * - invalidation credit
     - mid to rows 0 and 1
     - 354
     - 422
     - 371
     - ``top_segments_1``, global route
   * - acknowledgment
     - north end to rows 2 and 3
     - 260
     - 714
     - 72
     - ``top_segments_1``, global route
   * - acknowledgment
     - north end to mid
     - 349
     - 762
     - 127
     - ``top_segments_1``, global route
   * - acknowledgment
     - mid to rows 0 and 1
     - 297
     - 428
     - 346
     - ``top_segments_1``, global route
   * - configuration
     - south end to rows 0 and 1
     - 64
     - 561
     - 209
     - ``top_segments_1``, global route
   * - configuration
     - south end to mid
     - 372
     - 550
     - 307
     - ``top_segments_1``, global route
   * - configuration
     - mid to rows 2 and 3
     - 281
     - 412
     - 343
     - ``top_segments_1``, global route
   * - error events
     - slices to mid
     - 326
     - 370
     - 266
     - ``top_segments_1``, global route
   * - status
     - slices to mid
     - 398
     - 438
     - 74
     - ``top_segments_1``, global route
   * - error events
     - mid to the counters
     - 395
     - 812
     - 5
     - ``top_segments_1``, global route
   * - slice reset
     - south end to rows 0 and 1
     - 260
     - 393
     - 441
     - ``top_segments_1``, global route
   * - slice reset
     - south end to mid
     - 423
     - 567
     - 290
     - ``top_segments_1``, global route
   * - slice reset
     - mid to rows 2 and 3
     - 231
     - 284
     - 554
     - ``top_segments_1``, global route
   * - core reset
     - south synchronizer to mid
     - 320
     - 773
     - -32
     - ``top_segments_1``, global route
   * - raw reset
     - ``rst_n`` to ``req_ready`` and ``rsp_valid``
     - 3
     - 266
     - 284
     - ``top_segments_1``, global route
   * - raw reset
     - ``rst_n`` to ``ack_ready`` and ``inv_valid``
     - 788
     - 436
     - 15
     - ``top_segments_1``, global route

Every bus segment meets its cycle, so the cycle counts of section Latency
hold on this database. The one failing segment in this run was the core
reset from the south synchronizer to the mid station's acknowledgment clock
gate (-32 ps). Its enable is an OR of the valids and the core reset, and a
clock gate's enable is captured at the gate's clock pin, here 186 ps ahead
of the registers, with 76 ps of setup. In the routed run ``top_eco_1`` the
same path missed by 264 ps, and synthesis had merged the north synchronizer
into the south one, since both sample ``rst_n``. The mid station has had a
synchronizer of its own since then, and the synchronizers' registers are
kept apart in synthesis, so the core reset no longer runs between stations.
The next tightest are the error events from mid to the
counters (+5 ps), the responses into the response queues' clock gates
(+54 and +56 ps) and the acknowledgment to rows 2 and 3 (+72 ps), whose slice
hash (four levels of XOR) follows the port register.

The table was measured on the frozen RTL. Its two raw reset rows and its
core reset row belong to the pin gates and the three synchronizers that the
present RTL has replaced (section Reset distribution), and its request rows
to the port register that the head and spare places replace. Estimates for
the changed segments follow in section Logic depth of the changed paths.

Most segments end on M3 and M5 in the spine with several repeaters, where
the plan put long runs on M7 with one repeater. The global router chose the
lower layers because the spine had room on them, and the repeaters come from
the repair of the placement and route stages.

Reset distribution
------------------

``rst_n`` enters on the south edge and reaches only the first stage of the
core reset synchronizer at the south end, a register input under the
one-period maximum delay of the constraints. The synchronizer's second stage
drives the core reset bus, which runs up the spine as a plain register
segment to one register at the mid station (about 390 um) and from it to one
register at the north end (about 390 um), on the layers and repeaters of the
slice resets. The south end passes the synchronizer's output through two
registers of its own, and the mid station takes a second register after its
relay, so that the copies at the three stations are equal at every edge.
Each copy drives its station's reset tree and, at the two ends, the two pin
gates of that end's ready and valid outputs. The north copy must stand by
the north pins within the north band, and its pin-gate branch must leave it
ahead of the reset tree.

The frozen RTL gated ``req_ready``, ``rsp_valid``, ``ack_ready`` and
``inv_valid`` with ``rst_n`` at their pins, so that they fell in the cycle in
which ``rst_n`` fell. The north pair then formed a path from the ``rst_n``
pin to the north pins, bounded by one period less the 550 ps output delay,
which missed by 37.2 ps at SS on the routed top and by 213.9 ps at the
placement estimate, and the ``BUFx16f`` chain on M7 along the spine's centre
line was built for it. It also had a synchronizer of ``rst_n`` at each
station, which could take one change of ``rst_n`` at two different edges.
Neither path remains, and the chain of repeaters has no load beyond the
south end.

Logic depth of the changed paths
--------------------------------

The table gives, for each register path that the registered request input
and the reset distribution change, the logic between its launching register
(or pin) and the next register or pin. The slack is an estimate: the frozen
RTL's figure on its final database (top ECO stage of the seventh pass, SS)
where the path existed, changed by the gate levels added or removed at 35 to
55 ps per level (Sifaka-DIR plan, section Request input). The figures of
the trial placement follow the table.

.. list-table:: Changed paths, estimate at SS
   :header-rows: 1
   :widths: 28 36 14 22

   * - Path
     - Logic in front of the capturing register or pin
     - Length (um)
     - Slack estimate (ps)
   * - ``req_data`` pin to the head or spare place
     - input buffer, head place select (one level); the spare place none;
       the no-op flag behind a 38-bit OR (three levels)
     - about 80
     - positive, no hash on the path (frozen -51.3 into ``ready_q``)
   * - ``req_valid`` pin to the places' clock-gate enables
     - two to three levels, against the gate's early clock
     - about 80
     - not estimated, the frozen slack of this enable is not recorded
   * - head to ``ready_q``
     - hash, decode, credit state, departure and the place count, about
       ten levels
     - local
     - +300 to +500
   * - head to near slice ``req_valid``
     - hash, decode and credit gate, about six levels (frozen two)
     - 200
     - +80 to +160 (frozen +302), spine part at the slice pin at risk
       against its 600 ps budget
   * - head, its valid and credit states to mid
     - none, clock-gate enable from the head's valid bit
     - 409
     - about +250 at the data (frozen +251), +100 or more at the enable
       (frozen +14 behind a credit gate)
   * - mid station to far slice ``req_valid``
     - hash, decode and credit gate, about six levels (frozen none)
     - 209
     - +110 to +230 (frozen +441)
   * - ``rst_n`` pin to the synchronizer's first stage
     - input buffer
     - under 80
     - about +900 against the one-period bound
   * - synchronizer to mid relay, relay to north register
     - none
     - about 390 each
     - about +300, as the slice reset from the south end to mid (+290)
   * - core reset copy to ``req_ready`` and ``rsp_valid``
     - AND gate and port buffer
     - under 80
     - that of ``rsp_data`` from its output register less one level
       (frozen path from the ``rst_n`` pin +284 at global route)
   * - core reset copy to ``ack_ready`` and ``inv_valid``
     - AND gate and port buffer
     - under 80
     - that of ``inv_data`` from its output register less one level
       (frozen path from the ``rst_n`` pin -37.2 routed)
   * - each copy to its station's reset tree
     - the tree's buffers
     - local
     - as the frozen synchronizers' outputs, which drove the same trees

The trial placement ``top_spine_place`` timed these paths at SS with
placement parasitics, ideal clocks and the slice's clock tree views. Each
delay counts from the launching register's clock pin, or at an input pin
from the clock edge with the pin's input delay (450 ps at the request pins,
none at ``rst_n``), and runs to the capturing register or pin.

.. list-table:: Changed paths at the trial placement, SS
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path
     - Length (um)
     - Delay (ps)
     - Slack (ps)
   * - ``req_data`` pin to the head place
     - 28
     - 777.3
     - +168.5
   * - ``req_valid`` pin to the spare place's clock-gate enable
     - 37
     - 587.5
     - +318.7
   * - head to ``ready_q``
     - local
     - 626.5
     - +319.6
   * - head to ``req_valid`` of slice 3
     - 196
     - 605.7
     - +193.8
   * - head to the mid station
     - 400
     - 639.9
     - +307.0
   * - mid station to ``req_valid`` of slice 7
     - 193
     - 655.2
     - +121.8
   * - ``rst_n`` pin to the synchronizer's first stage
     - 2
     - 27.1
     - +944.7
   * - synchronizer to the mid relay
     - 406
     - 524.7
     - +421.3
   * - mid relay to the north register
     - 343
     - 447.9
     - +483.7
   * - south copy to ``rsp_valid``
     - 2
     - 251.3
     - +268.7
   * - north copy to ``ack_ready``
     - 2
     - 242.7
     - +177.3

Every changed path meets its cycle at this stage. The request valid reaches
the pins of slices 2 and 3 605.7 ps after the head's clock and those of
slices 6 and 7 655.2 ps after the mid station's. Once the tree clocks the
slices' registers with the spine's, as the top's flow balances them, these
are the spine's parts in the slice's frame, and both lie above the 600 ps
maximum of the slices' request inputs. The flat slacks above come from ideal
clocks and do not show that. At the trial's global route, with the tree
built, the two read 614.5 ps (flat slack +34.9 ps) and 593.6 ps (+23.0 ps). The near slices' figure lies 15 ps below the
estimate of 620 to 700 ps, which was made for the final database, where
routing adds to it.

Slice port budget
-----------------

Every slice port is registered within about 20 um of its pin on the slice
side and connects to one spine register or clock-gate enable. The slice's
constraints model the spine's part of each port as an input or output delay
relative to ``clk``, counted from the clock at the slice's reference register,
the register nearest the mean arrival of the slice's tree. Each group has a
maximum, met at SS, and a minimum, met at FF. The same paths are timed flat
at the top.

The spine's part is measured on the final top with the slice's views by
``flow/sifaka_dir/port_paths.tcl``, for every pin of every slice and both
transitions, with the common clock path's credit and without the clock
uncertainty, which both levels carry. At an input it is the arrival at the
pin from the spine's launching register, clock included, against the clock at
the slice's clock pin. At an output it is the time after the slice's clock
pin at which the spine's capture register or clock gate can take the data.
``flow/dir_slice/port_frame.tcl`` reads on the slice's own database how far
its reference register lies behind its clock pin, and that latency converts
the part to the slice's frame. At FF the reference register is clocked 146 ps
(early) after the pin (late), at SS 307 ps (late) after the pin (early).

The maximum gives the spine its longest part at SS with at least 25 ps to
spare, rounded up to 50 ps, and never less than 600 ps, so the slice keeps at
most 400 ps of the cycle at SS. The minimum is the shortest part at FF in the
functional and the shift mode, less 20 ps, rounded down to 10 ps, and never
above 0. The shift mode keeps the functional minima, because both modes share
the clock tree and the functional paths are timed in shift too, and its
maximum stays at 6 ns.

.. list-table:: Port budgets in the slice's frame, slice_eco_7 and top_eco_exp2
   :header-rows: 1

   * - Slice ports
     - Direction
     - Shortest part at FF (ps)
     - Minimum (ps)
     - Longest part at SS (ps)
     - Maximum (ps)
   * - ``req_valid``, ``req_data``
     - in
     - -26.4
     - -50
     - 481.5
     - 600
   * - ``rsp_credit``
     - in
     - -18.5
     - -40
     - 353.5
     - 600
   * - ``inv_credit``
     - in
     - 23.7
     - 0
     - 483.4
     - 600
   * - ``ack_valid``, ``ack_data``
     - in
     - 0.2
     - -20
     - 706.0
     - 750
   * - ``cfg_valid``, ``cfg_data``
     - in
     - 2.1
     - -20
     - 518.2
     - 600
   * - ``rst_n``
     - in
     - -17.7
     - -40
     - 402.5
     - 600
   * - ``scan_in``
     - in
     - 27.7
     - 0
     - not timed
     - 600
   * - ``req_credit``
     - out
     - 20.0
     - 0
     - 618.4
     - 650
   * - ``rsp_valid``, ``rsp_data``
     - out
     - -16.8
     - -40
     - 697.4
     - 750
   * - ``inv_valid``, ``inv_data``
     - out
     - 9.9
     - -20
     - 750.9
     - 800
   * - ``err_*``
     - out
     - 5.2
     - -20
     - 589.3
     - 650
   * - ``init_done``, ``inject_armed``
     - out
     - 5.7
     - -20
     - 598.4
     - 650
   * - ``scan_out``
     - out
     - 187.3
     - 0
     - not timed
     - 600

The ``scan_in`` and ``scan_out`` parts come from the top's own scan ports,
whose functional setup check is cut. Ports outside the table (``scan_en``,
``test_mode``) keep 600 ps and 0.

Most minima are below zero because of the top's clock tree, not the spine's
wires. The top's ECO stage balances the slices' trunk to the mean of its
errors at SS and FF, and on ``top_eco_exp2`` the slices' registers still sit
-2 to +18 ps from the spine's mean at SS and 26 to 43 ps after it at FF,
because the delay buffers of that balance are timed on estimated wires
(``runs/top_clock_ports``). Data launched by the spine therefore reaches a
slice pin up to 27 ps before the slice's own reference register is clocked,
although each path holds a register's clock-to-output delay and a wire. A
trunk balanced on its extracted wires would raise every minimum by about the
slices' offset at FF. On ``top_eco_7``, with the trunk balanced at SS alone,
the shortest inputs were up to 24.6 ps lower (``ack_data`` -14.0 ps).

The maximum side was first derived on the top's global route with the
slice's placement abstract, which has no clock tree, so the spine's part
was counted from the slice's clock pin. With the slice's built tree the
reference register lies about 300 ps behind the pin at SS, and the top's tree
was balanced against that. In the slice's frame the spine then needs 100 to
250 ps less than the first budgets gave it on every input, 112 ps less at
the response outputs, and 22 to 23 ps more at the invalidation and error
outputs. The response outputs missed at 800 ps because the slice's path from
its clock to ``rsp_data[0]`` takes 215 ps at SS, uncertainty included, where
the budget left it 200 ps. The spine's
longest part there (``u_slice_3/rsp_valid`` into a response queue entry's
clock-gate enable) is 688 ps, so the budget of 750 ps leaves the slice 250 ps.

The slice's functional and shift constraints give each group these figures
as its input or output delays, and the slice's sign-off configuration requires
the same figures in its ``[[timing.port]]`` entries. To remake the table, run
``runs/slice_port_budgets/run.sh`` on the slice's build folder and both
sign-off folders. The table above came from ``flow/sifaka_dir/port_paths.tcl`` on
``top_eco_exp2`` with its own extraction, against the slice frame of
``slice_eco_7`` (``runs/slice_port_budgets/exp2``).
