=================
Integration notes
=================

``dcmp_top`` is the split-stream LZ4 and Snappy decompression engine of the database scan
offload chip. It takes compressed column segments from the page fetch engine on a 128-bit
AXI4-Stream and sends decoded bytes to the scan filter on a 256-bit AXI4-Stream. A 16-bit
register ring on its own clock configures it. It is delivered as one hard block with its
lanes already inside. The ports, registers and protocols are specified in *dcmp_top port
interface*, and the design in *chickadee-dcmp design specification*.

Until sign-off passes at both levels, figures marked as estimates in the specification are
not yet measured, and the views below should be taken as early views.

Placement and pins
==================

The block is a single row of 995.3 x 166.3 um with six lanes of 159.0 x 121.0 um (the
top's floorplan of run top-08, this RTL; runs top-01 to top-06 gave 998.4 x 166.3 um with
lanes of 158.5 x 119.9 um), meant to sit between the hash-join unit to the north and the DMA ring
to the south. Its own logic runs in a 40 um band along the north
edge, and the top's pins sit within that band on the west and east edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``fs_*``, ``rg_*``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_in``, ``scan_en``,
       ``test_mode``
   * - east
     - ``sf_*``, ``scan_out``
   * - north, at the middle
     - ``clk``

The block uses M1 to M7 for signals and M8 and M9 for its power mesh. The chip must not
route signals over the block.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - core clock, enters at the middle of the north edge
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring clock, asynchronous to ``clk``

The block's own tree has an insertion delay of about 600 ps at SS and 280 ps at FF from the
``clk`` pin to its registers in the specification's budget. The first clock tree of the
top (run top-06, not yet routed) came out at about 780 ps at SS, so the figure stays an
estimate until the block is routed. The chip's tree
should treat the ``clk`` pin as a sink with that insertion. The fetch stream and scan filter
ports are timed with 380 ps of external delay on every input and 425 ps on every output,
``fs_tready`` and ``sf_tready`` included, counted from the mean clock arrival at the
block's port registers. Ring ports are timed with 5 ns on ``ring_clk``. Every signal between
the two clock domains crosses inside the block through a synchronizer, so the chip needs no
relation between ``clk`` and ``ring_clk``.

Resets
======

Both resets are active low, may be asserted at any time with respect to their clock, and
are synchronized inside the block. Their clocks must run while they are asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 40 ns
     - ends every stream, clears the lanes, banks, counters and the core registers
       (configuration included), holds ``fs_tready`` and ``sf_tvalid`` low, and sets the
       sticky bit in ``RING_STATUS``. The ring keeps passing frames.
   * - ``ring_rst_n``
     - 40 ns
     - clears the ring node and its frame position and drops any frame in it. No core
       register changes, and decoding carries on.

The two may overlap in any way. After a core reset the first beat that the block takes is
taken as the start of a packet, so the fetch engine must restart at a packet boundary.
After a ring reset the first valid word on ``rg_in`` is taken as a header.

Ring node
=========

The block is node 1 on the register ring (header bits [13:8]). A frame for another node
passes through in two ``ring_clk`` cycles, unchanged. The master keeps at most one access to
this node outstanding and sends a frame again when it comes back with the response bit
clear, which happens while the core is in reset, within two ``ring_clk`` cycles of its reset
ending, or when a second access arrives during the first.

Configuration sequence
======================

After power-up, or after any core reset:

1. Release ``ring_rst_n`` and ``rst_n`` with both clocks running.
2. Read ``RING_STATUS`` (0xFF) until bit 1, core in reset, is clear. Write 1 to bit 0 to
   clear the sticky core-reset bit.
3. Write ``STREAM[n]`` (0x20 + n) for every stream number in use: bit 0 ``configured`` and
   bit 1 ``format`` (0 LZ4 block, 1 Snappy raw).
4. Write ``CONTROL`` (0x01) with bit 0 ``enable`` set. ``fs_tready`` stays low until then.
5. Start the fetch stream at a packet boundary.

A stream's format is read when its first packet arrives, so a new format takes effect at
that stream's next first packet. Software that finds the sticky bit set has seen a core
reset, must assume that every stream in flight was lost, and repeats steps 3 to 5.

The fetch engine should set the ``last`` bit on every stream's last packet. The block sends
a stream's newest segment only once it knows whether that segment ends the stream, so a
stream that ends without the bit keeps its last segment, one of the 12 open streams and
``STATUS.idle`` until its stream number is used again.

The counters (``ERRORS``, ``DROPS``, ``CONTINUATIONS``, ``STAGED``, ``SEGMENTS``,
``STALLS``, ``RESOLVED_BYTES``, ``LISTED``) can be read at any time. A 32-bit counter is
read low half first.

Scan
====

.. list-table::
   :header-rows: 1

   * - chain
     - ``scan_in`` / ``scan_out`` bit
     - clock
     - contents
   * - 0 to 3
     - 0 to 3
     - ``clk``
     - the top's core registers, then each lane's chain of the same number, west to east,
       with a lockup latch at each lane's output
   * - 4
     - 4
     - ``ring_clk``
     - the ring domain

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` 943 ps, ``ring_clk`` 10 ns
   * - scan shift
     - 1
     - 1
     - both 10 ns

``test_mode`` holds every clock gate open, so every register is on a chain. Shift is signed
off at 100 MHz. Capture is not a separate sign-off mode, and at-speed capture timing has not
been checked. The chain lengths are given by the scan insertion run and reported with the
hand-off.

Power
=====

The block has one supply pair, VDD and VSS. Its grid is a mesh on M8 and M9 over the whole
die, which must be fed from the chip's bump array over the block. The feed points used for
sign-off are listed in the block's sign-off configuration.

The static IR drop limit of 3% per rail is shared between the levels: 1.0% inside a lane,
from the lane's M6 power pins, and 2.0% in the top, from the bumps to the lanes and the
spine. The chip's own drop up to the bumps is outside this budget. The 12 SRAM macros are
assumed at 1.5 mW each, 18 mW in all. The block's total power comes from the sign-off power
run on the reference workload, once it exists.

Throughput
==========

The specification asks for 3 decoded bytes a cycle from each lane, 18 bytes a cycle from
the six lanes, or 19.1 GB/s at 1.06 GHz. The RTL does not reach it yet.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured on the RTL
     - run
   * - decoded bytes a cycle for each lane
     - 3.0
     - 0.62 to 0.80
     - ``+test=workload``
   * - decoded output at 1.06 GHz
     - 19.1 GB/s
     - 3.9 to 5.1 GB/s
     - derived from the line above

The lanes wait on full listed-copy tables until the segments before theirs are resolved,
about a third of their cycles on the reference workload. The chip should plan with the
measured figure until a run shows more. At most 12 streams can be open at once, and a packet
of a further stream is dropped and counted in ``DROPS``. Above about five interleaved
streams, some packets are decoded in their predecessor's bank and hold the input for that
lane's decode (an estimate from the specification's bank count).

Hand-off views
==============

The repository's Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the block's layout, lanes included
   * - LEF
     - the block's abstract: outline, pins and routing obstructions on M1 to M9
   * - Liberty
     - timing models at SS, TT and FF, one corner per file
   * - netlist
     - the final Verilog netlist with scan inserted
   * - SPEF
     - the block's parasitics, one file for each extraction corner
   * - SDC
     - the block's constraints for ``func`` and ``shift``
