Integration notes
=================

Sifaka-DIR is delivered as one hard block, ``sifaka_dir``, which holds its
eight ``dir_slice`` partitions. The chip carries two copies, one per home
agent. This document lists what the chip must provide around the block. Port
behaviour is specified in the interface document (``doc/interface.rst``).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Notes
   * - GDS of ``sifaka_dir``
     - ``make top-gds``
     - contains the eight slices, with the routed slice's own GDS merged in, and the macros as
       instances
   * - LEF abstract of ``sifaka_dir``
     - ``make top-views``
     - pins on M5 to M7, supply on M8 and M9
   * - Liberty of ``sifaka_dir`` (SS, TT, FF)
     - ``make top-views``
     - one session per corner, written from an SDC without a driving cell
   * - netlist and SPEF of ``sifaka_dir``
     - ``make top-views``
     - the slices as instances of ``dir_slice``, one SPEF for each corner from the one set of
       extraction rules that ASAP7 has
   * - LEF abstract and Liberty of ``dir_slice``, with port budgets
     - ``make slice-views`` from the routed slice, in ``views/`` of the slice's build folder;
       ``make slice-abstract`` writes the placement abstract in ``abstract/`` for an early top
     - used by the top (``TOP_SLICE`` names the set) and by flat timing
   * - SDC per mode
     - ``constraints/``
     - ``func`` and ``shift``
   * - bus plan
     - ``doc/bus_plan.rst``
     - stations, layers and repeaters of the spine buses

Clocks and resets
-----------------

``clk`` is the memory-controller clock divided by four outside the block and
must arrive as a plain 1 GHz clock at the south edge pin. ``pclk`` is a
100 MHz clock with no phase relation to ``clk``. Both resets are active low
and may be asserted at any time. They are synchronized inside the block, and
each may be asserted alone, with the outcome that the interface document
states.

Duties of the system
--------------------

The block relies on the system for the following. Each follows from a
failing case found in the design review or in the Murphi models.

* Every agent named in an invalidation's mask sends exactly one
  acknowledgment for it, whether or not it holds the line.
* A response is delivered to its agent before any invalidation that leaves
  the invalidation port later. The block holds an invalidation until the
  earlier responses to its line have left the response port, but the path
  from those ports to the agents must keep that order.
* The home agent acts on the prior sharers of a response (invalidates them
  for a read-own, downgrades an exclusive owner for a read-shared) before it
  grants the line.
* ``rst_n`` also resets the invalidation receiver, every acknowledgment
  source and the network between them, and clears the agents' copies of the
  home agent's lines. No invalidation or acknowledgment from before the reset
  may reach the block after it.
* The invalidation receiver starts with eight free places after ``rst_n``
  and returns one credit for each place that it frees, never more.

Power
-----

The block's supply pins are its M8 and M9 straps. The top-level IR budget is
2.0% of the supply at the chip's bumps, with the slices' own 1.0% on top, and
assumes a bump grid of 50 um pitch over the block. Each SRAM macro is taken
at 1.5 mW.

Test
----

``scan_en`` and ``test_mode`` are low in functional use. The block has
``TOP_CHAINS`` scan chains, each with its own ``scan_in`` and ``scan_out``
pin on the west edge, in the two lower channels between slice rows. Chains invert at every flop (``SDFHx1`` has only an
inverted output), so the expected scan-out pattern is the shifted pattern,
inverted once per flop of the chain.
