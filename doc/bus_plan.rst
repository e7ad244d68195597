Sifaka-DIR bus plan
===================

The spine of ``sifaka_dir`` connects eight slices to the ports with registers
at three places: the south end, a mid station between slice rows 1 and 2,
and the north end. Request and response traffic has its port at the south
end, invalidation and acknowledgment traffic at the north end. Each bus runs
straight from its end to the two rows nearest that end and through the mid
station to the two far rows, so that no unregistered run is longer than
about 350 um. The segment delays at the end of this document were measured
on the placed top level, before its clock tree and routing.

Geometry
--------

The lengths below use the planned outline (Sifaka-DIR plan, section
Floorplan) at the cell-area estimate. A slice is 173.8 um wide and 156.5 um
tall. Its macro row takes the north 84 um, and the logic region below it is
72.5 um tall. The slice pins lie on the spine-facing edge of the logic
region, request and response pins in its south half and invalidation and
acknowledgment pins in its north half. Rows are 8 um apart, so the row
pitch is 164.5 um and the core is 650 um tall. Slice ``s`` sits in row
``s / 2`` and column ``s % 2``, and both columns present their pins at the
same heights, so one length holds for both slices of a row.

Heights are measured from the south edge of the core.

.. list-table:: Pin and station heights
   :header-rows: 1

   * - Item
     - Height (um)
   * - south end registers (request, response, error counters, APB)
     - 0 to about 100
   * - row 0 request and response pins (slices 0, 1)
     - 0 to 36
   * - row 0 invalidation and acknowledgment pins
     - 36 to 72.5
   * - row 1 request and response pins (slices 2, 3)
     - 164.5 to 201
   * - row 1 invalidation and acknowledgment pins
     - 201 to 237
   * - mid station, in the channel between rows 1 and 2
     - 321 to 329
   * - row 2 request and response pins (slices 4, 5)
     - 329 to 365.5
   * - row 2 invalidation and acknowledgment pins
     - 365.5 to 401.5
   * - row 3 request and response pins (slices 6, 7)
     - 493.5 to 530
   * - row 3 invalidation and acknowledgment pins
     - 530 to 566.5
   * - north end registers (invalidation, acknowledgment)
     - about 610 to 650

The south end is the largest group of spine logic, because it holds the
twelve-entry response queue of every slice (4,800 flip-flops), and is
expected to fill about the lowest 100 um of the spine. A segment length is
the largest vertical distance between its two groups of registers or pins,
so it is an upper bound. Up to 36 um across the spine come on top.

Stations
--------

.. list-table::
   :header-rows: 1

   * - Station
     - Registers
   * - south end
     - core reset synchronizer, slice reset of rows 0 and 1, request port
       register with the opcode and reserved-bit check and the slice hash,
       request credit counters, ``req_ready`` register, response queues
       with their head registers, response round robin, output and skid
       registers, response credit pulses, configuration register, error
       counters and APB block, walk-done copy
   * - mid station
     - request bus and valids of slices 4 to 7, response buses of slices 4
       to 7, request credits from and response credits to slices 4 to 7,
       invalidation buses of slices 0 to 3, acknowledgment bus and valids
       of slices 0 to 3, invalidation credits to slices 0 to 3,
       configuration and slice reset of rows 2 and 3, error events,
       ``init_done`` and ``inject_armed`` of every slice, walk done
   * - north end
     - core reset synchronizer of the north end, invalidation queues with
       their head registers, invalidation round robin, ``inv_credit``
       register, link credit counter and output register, invalidation
       credit pulses, acknowledgment port register, ``ack_ready`` register,
       walk-done copy

Slice outputs enter spine registers directly, and slice inputs leave spine
registers through at most a valid gate (request valid and credit, or
acknowledgment valid), so every slice port is one segment with a single
register at each end.

Each response and invalidation queue keeps its oldest entry in a head
register, and a push into an empty queue lands there at once. The round
robin and its multiplexer therefore see only registers, which stand at the
port end of the spine, and the long wire of a far slice ends at the queue's
body, one full cycle before the output register. ``rsp_ready`` only decides
whether the response output register is reloaded: a response that leaves its
queue in a cycle in which the output register holds goes to a skid register,
and the queues stop only while the skid register is full. ``req_ready`` and
``ack_ready`` come from registers loaded with their next value, ``inv_credit``
is registered as it arrives, and the raw reset gates each of the four ready
and valid outputs with one AND gate at its pin. The registers of each end
stand in a band of the spine next to its pins (the lowest and the highest
80 um), and those of the mid station within 40 um of the channel between
rows 1 and 2.

Buses
-----

Widths count the valid where the bus has one. The request and acknowledgment
buses carry one data copy with a valid per slice, and every other bus has a
copy per slice.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 30 30

   * - Bus
     - Width
     - Direction
     - Registers and segments
     - Layers and repeaters
   * - request
     - 59 + 8 valids
     - south to slices
     - port register to rows 0 and 1 (100 and 201 um); port register to
       mid (329 um), mid to rows 2 and 3 (44.5 and 209 um)
     - M7 with one repeater to mid and to rows 1 and 3, M5 to rows 0
       and 2
   * - response
     - 8 x 51
     - slices to south
     - rows 0 and 1 to the response queues (100 and 201 um); rows 2 and 3
       to mid (44.5 and 209 um), mid to the queues (329 um)
     - as the request bus
   * - invalidation
     - 8 x 102
     - slices to north
     - rows 2 and 3 to the invalidation queues (284.5 and 120 um); rows 0
       and 1 to mid (293 and 128 um), mid to the queues (329 um)
     - M7 with one repeater to mid and from rows 0 and 2, M5 from rows 1
       and 3
   * - acknowledgment
     - 32 + 8 valids
     - north to slices
     - port register to rows 2 and 3 (284.5 and 120 um); port register to
       mid (329 um), mid to rows 0 and 1 (293 and 128 um)
     - as the invalidation bus
   * - request credits
     - 8
     - slices to south
     - as the response bus
     - as the response bus
   * - response credits
     - 8
     - south to slices
     - credit register to rows 0 and 1; to mid, then rows 2 and 3
     - as the request bus
   * - invalidation credits
     - 8
     - north to slices
     - credit register to rows 2 and 3; to mid, then rows 0 and 1
     - as the acknowledgment bus
   * - configuration
     - 17 + 1 valid
     - south to slices
     - configuration register to rows 0 and 1; to mid, then rows 2 and 3
     - as the request bus
   * - error events
     - 8 x 15
     - slices to south
     - every row to mid (at most 329 um from row 0), mid to the error
       counters (329 um); the surplus link credit from the north end
       through mid
     - M7 with one repeater from rows 0 and 3 and from mid to the south
       end, M5 from rows 1 and 2
   * - status
     - 8 x 2
     - slices to mid
     - ``init_done`` and ``inject_armed`` to mid; walk done from mid to both
       ends (329 um each); ``inject_armed`` on to the south end
     - as the error events
   * - core reset
     - 2
     - each end to its own registers
     - south synchronizer to the south end and the mid station (329 um);
       north synchronizer to the north end, both cleared by ``rst_n``
     - M7 to mid with one repeater in the spine, local at the ends
   * - slice resets
     - 2
     - south to slices
     - register at the south end to rows 0 and 1; a second register at mid
       to rows 2 and 3
     - as the request bus
   * - raw reset
     - 1
     - ``rst_n`` pin to the ready and valid gates
     - pin to the south synchronizer and to ``req_ready`` and
       ``rsp_valid`` at the south end, and to the north synchronizer and to
       ``ack_ready`` and ``inv_valid`` at the north end, about 800 um with
       no register
     - M7 on the spine's centre line, a repeater every 100 um

The slice reset of rows 2 and 3 is one cycle later than that of rows 0 and
1, so the far slices finish their SRAM walk one cycle later. The ready
outputs wait for every slice. The spine ignores every slice output pulse
(responses, invalidations, credits and error events) until the walk that
follows a core reset has ended, because a slice leaves reset a few cycles
after the spine and can still send from before the reset.

Layers and repeaters
--------------------

Long vertical runs use M5 and M7 in the spine and M7 over the slices, with
M6 for the turns, and repeaters are placed only in the spine. The busiest
height is the channel of the mid station. Below it about 940 signals cross
(responses and request credits of the far rows, the invalidation buses of
rows 0 and 1 on their way up, error events, the request bus, configuration
and resets). Above it about 810 cross.

.. list-table:: Tracks at the mid station
   :header-rows: 1

   * - Resource
     - Pitch (um)
     - Raw tracks
   * - M5 in the 36 um spine
     - 0.048
     - 750
   * - M7 in the 36 um spine
     - 0.064
     - 562
   * - M7 over the inner 40 um of each slice column
     - 0.064
     - 2 x 625

M5 in the spine also carries the spine's power straps and the local wiring
of the stations, so only half its tracks are counted for through traffic,
and 80% of the M7 tracks. The spine alone then carries about 825 signals,
fewer than the 940 that cross below the mid station, so M7 over the inner
edge of the slices next to the spine is needed. Runs fall into two classes.

.. list-table::
   :header-rows: 1

   * - Runs
     - Length (um)
     - Layer
     - Repeaters
   * - south end to row 0, mid station to rows 1 and 2, north end to row 3
     - up to 128
     - M5 in the spine, M4 into the slice pins
     - none
   * - south end to row 1, north end to row 2, mid station to rows 0 and 3,
       either end to the mid station
     - 201 to 329
     - M7, in the spine or over the inner edge of the slices, with M6
       turns
     - one in the spine at about half length

A run of the second class that lies over a slice reaches its repeater
through an M6 jog into the spine.

Latency budget
--------------

Each entry is the edge, counted from the edge that accepts the transfer at
the port, at which the named register loads. The slice part is fixed by the
slice pipeline (Sifaka-DIR plan, section Slice). The totals are those of the
interface specification (section Latency and throughput).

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
the slice seven. The farthest slice meets the bound of 12 with no edge to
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
slice and one for a near one.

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
the registered credit with the counter, exactly as if the counter had taken
it at that edge. One invalidation per cycle
is kept up when the receiver returns the credit for an invalidation
transferred at edge ``T`` at the latest in the cycle that ends at edge
``T + 6``.

Segment timing
--------------

A segment between two spine registers gets the whole period less the setup
uncertainty (970 ps) for its flip-flops, logic and wire. A segment that ends
or starts at a slice pin gets the spine's share of the slice port budget
(600 ps). The table gives the longest segment of each bus and kind, measured
at SS on the placed top level with ideal clocks, the slice's SS timing view
and the placement's wire estimate. A segment to a slice pin is measured from
the clock edge to the pin, and one from a slice pin from the pin to the
register's input. The slack is that of the whole path, slice view included.

.. list-table::
   :header-rows: 1
   :widths: 40 16 12 14 14

   * - Segment
     - Kind
     - Budget (ps)
     - Delay (ps)
     - Slack (ps)
   * - Request, south end to mid
     - spine to spine
     - 970
     - 736
     - 179
   * - Request credit, mid to south end
     - spine to spine
     - 970
     - 812
     - 135
   * - Response, mid to the queues
     - spine to spine
     - 970
     - 892
     - 17
   * - Invalidation, mid to the queues
     - spine to spine
     - 970
     - 628
     - 314
   * - Acknowledgment, north end to mid
     - spine to spine
     - 970
     - 872
     - 70
   * - Error events, mid to the counters
     - spine to spine
     - 970
     - 927
     - 4
   * - Core reset, south synchronizer to mid
     - spine to spine
     - 970
     - 909
     - 33
   * - Request, south end to rows 0 and 1
     - to a slice pin
     - 600
     - 487
     - 359
   * - Request, mid to rows 2 and 3
     - to a slice pin
     - 600
     - 372
     - 506
   * - Response credit, south end to rows 0 and 1
     - to a slice pin
     - 600
     - 296
     - 593
   * - Response credit, mid to rows 2 and 3
     - to a slice pin
     - 600
     - 294
     - 593
   * - Invalidation credit, north end to rows 2 and 3
     - to a slice pin
     - 600
     - 476
     - 368
   * - Invalidation credit, mid to rows 0 and 1
     - to a slice pin
     - 600
     - 416
     - 428
   * - Acknowledgment, north end to rows 2 and 3
     - to a slice pin
     - 600
     - 844
     - 10
   * - Acknowledgment, mid to rows 0 and 1
     - to a slice pin
     - 600
     - 421
     - 433
   * - Request credit, rows 0 and 1 to south end
     - from a slice pin
     - 600
     - 546
     - 258
   * - Request credit, rows 2 and 3 to mid
     - from a slice pin
     - 600
     - 325
     - 469
   * - Response, rows 0 and 1 to the queues
     - from a slice pin
     - 600
     - 604
     - 184
   * - Response, rows 2 and 3 to mid
     - from a slice pin
     - 600
     - 246
     - 450
   * - Invalidation, rows 2 and 3 to the queues
     - from a slice pin
     - 600
     - 541
     - 268
   * - Invalidation, rows 0 and 1 to mid
     - from a slice pin
     - 600
     - 415
     - 371
   * - Error events, slices to mid
     - from a slice pin
     - 600
     - 530
     - 285
   * - ``rst_n`` to ``ack_ready`` and ``inv_valid``
     - port to port
     - 450
     - 704
     - -254

Two segments exceed the spine's share, although their paths meet the period
with the slice view, which asks about 115 ps of setup at these pins against
the slice's share of 400 ps. The acknowledgment to rows 2 and 3 takes 844 ps
because the slice hash follows the acknowledgment port register, and the
responses of rows 0 and 1 take 604 ps because their valid opens the head
register's clock gate.

The raw reset is the tightest wire of the spine, because it has to reach the
north pins in the cycle in which it is asserted. Its pin and the two north
outputs stand on the spine's centre line, about 800 um apart, and the net
runs through a chain of ``BUFx16f`` repeaters every 160 um. With the
placement's mean wire (32 ohm and 0.17 fF per um) a stage takes about 100 ps,
and no spacing of repeaters brings 800 um under about 570 ps, so the path
cannot meet 450 ps on the lower layers. With the wire of M7 (12.5 ohm and
0.15 fF per um) a stage takes about 60 ps, and the same placement gives
443 ps to ``ack_ready`` and 431 ps to ``inv_valid``, 7 and 19 ps inside the
bound. The chain must therefore be routed on M7, and its margin is small.

The north end has a reset synchronizer of its own for the same reason, and
it clears the registers behind ``ack_ready`` and ``inv_valid`` with
``rst_n``, so that they stay low in the cycle after a short ``rst_n`` pulse.
With a single synchronizer at the south end, that signal would have to cross
800 um in the cycle after the clock edge. The two synchronizers can release
one cycle apart, which is harmless because nothing crosses between the ends
until the SRAM walk has ended.

Slice port budget
-----------------

Every slice port is registered within about 20 um of its pin on the slice
side and connects to one spine register. Of each 1,000 ps cycle the spine
takes 60% and the slice 40%. The slice's constraints model the spine's share
as an input delay of 600 ps on every input and an output delay of 600 ps on
every output, relative to ``clk``. At the top the same paths are timed flat.

.. list-table::
   :header-rows: 1

   * - Slice port
     - Direction
     - Spine end of the segment
     - Slice share (ps)
     - Spine share (ps)
   * - ``req_valid``, ``req_data``
     - in
     - request port register (rows 0, 1), mid (rows 2, 3)
     - 400
     - 600
   * - ``req_credit``
     - out
     - request credit counter (rows 0, 1), mid (rows 2, 3)
     - 400
     - 600
   * - ``rsp_valid``, ``rsp_data``
     - out
     - response queue (rows 0, 1), mid (rows 2, 3)
     - 400
     - 600
   * - ``rsp_credit``
     - in
     - response credit register (rows 0, 1), mid (rows 2, 3)
     - 400
     - 600
   * - ``inv_valid``, ``inv_data``
     - out
     - invalidation queue (rows 2, 3), mid (rows 0, 1)
     - 400
     - 600
   * - ``inv_credit``
     - in
     - invalidation credit register (rows 2, 3), mid (rows 0, 1)
     - 400
     - 600
   * - ``ack_valid``, ``ack_data``
     - in
     - acknowledgment port register (rows 2, 3), mid (rows 0, 1)
     - 400
     - 600
   * - ``cfg_valid``, ``cfg_data``
     - in
     - configuration register (rows 0, 1), mid (rows 2, 3)
     - 400
     - 600
   * - ``rst_n``
     - in
     - slice reset register (rows 0, 1), mid (rows 2, 3)
     - 400
     - 600
   * - ``init_done``, ``inject_armed``, ``err_*``
     - out
     - mid
     - 400
     - 600

The slice's share covers its flip-flop, its pin wire and, for inputs, its
setup and the setup uncertainty. The spine's share covers its own
flip-flop, the valid gate where there is one, and the wire with its
repeaters up to the slice pin, or from the pin to its register's setup for
slice outputs. ``clk`` reaches each row from a tap of the spine trunk that
also feeds the spine registers of that row, so the skew between a slice port
register and its spine register is that of one tap.
