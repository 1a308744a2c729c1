==========================
dcmp_top port interface
==========================

The block takes compressed column segments on a 128-bit AXI4-Stream from the page fetch
engine, decodes them in six lanes (the parameter LANES), and sends the decoded bytes of each
segment to the scan filter on a 256-bit AXI4-Stream. A 16-bit register ring on its own clock
configures the streams and reads the counters. This document gives everything that can be
seen at the ports, fully enough to verify the block from it.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fs_tvalid`` / ``fs_tready``
     - in / out
     - 1 / 1
     - clk
     - fetch stream handshake
   * - ``fs_tdata``
     - in
     - 128
     - clk
     - compressed bytes, byte *i* in bits [8i+7:8i], byte 0 first
   * - ``fs_tkeep``
     - in
     - 16
     - clk
     - byte enables, contiguous from byte 0
   * - ``fs_tlast``
     - in
     - 1
     - clk
     - last beat of a packet
   * - ``fs_tid``
     - in
     - 4
     - clk
     - stream number
   * - ``fs_tuser``
     - in
     - 64
     - clk
     - segment descriptor, read on the first beat of a packet
   * - ``sf_tvalid`` / ``sf_tready``
     - out / in
     - 1 / 1
     - clk
     - scan filter handshake
   * - ``sf_tdata``
     - out
     - 256
     - clk
     - decoded bytes, byte *i* in bits [8i+7:8i]
   * - ``sf_tkeep``
     - out
     - 32
     - clk
     - byte enables, contiguous from byte 0
   * - ``sf_tlast``
     - out
     - 1
     - clk
     - last beat of a segment
   * - ``sf_tid``
     - out
     - 4
     - clk
     - stream number
   * - ``sf_tuser``
     - out
     - 2
     - clk
     - bit 1 last segment of the stream, bit 0 error
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``rg_in`` / ``rg_in_vld``
     - in
     - 16 / 1
     - ring_clk
     - ring words from the previous node
   * - ``rg_out`` / ``rg_out_vld``
     - out
     - 16 / 1
     - ring_clk
     - ring words to the next node
   * - ``scan_en`` / ``test_mode``
     - in
     - 1 / 1
     -
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 5 / 5
     - clk, ring_clk
     - chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``

Streams, segments and packets
=============================

A stream is one compressed column, in LZ4 block format or Snappy raw format, chosen per
stream number in the stream's configuration register. The decoded stream is cut into
segments of 4096 bytes. Segment *k* covers decoded positions [4096k, 4096k + L), where the
decoded length L is 4096 for every segment but the stream's last. Each segment is sent as
one packet on the fetch stream. Within a stream, packets arrive in segment order. Packets
of different streams may follow each other in any order, but a packet is never interleaved
with another. A stream is open from its first packet until its packet with ``last`` set,
or until a first packet with the same ``fs_tid`` ends it. At most 2 x LANES = 12 streams can
be open.

A token starts in segment *k* when its first decoded byte lies in it (for an LZ4 token
without literals, the first byte of its match). Packet *k* holds the compressed bytes from
the first byte not sent in an earlier packet up to the last byte of the last token that
starts in segment *k*. The one exception is a literal run that runs past the segment's end.
That run is cut after its last byte that decodes into the segment, and the rest of the
token (remaining literals and, in LZ4, the match offset and match length bytes) opens the
next packet. Every byte of a packet therefore decodes into its own segment.

The head of a segment is the part of it that the token crossing its start produces, and
its length is H. The prefix is the part of the packet that belongs to that token, and its
length is F. For the first segment of a stream, H is 0, and F is 0 for LZ4 and the length
of the length preamble (1 to 5 bytes) for Snappy. A segment that no token starts in has
H = L, and its packet holds only prefix bytes, or nothing.

Segment descriptor
------------------

``fs_tuser`` is read on the first beat of each packet and ignored on the others.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - range
     - meaning
   * - [12:0]
     - ``head``
     - 0 to 4096
     - head length H
   * - [25:13]
     - ``length``
     - 1 to 4096
     - decoded length L
   * - [39:26]
     - ``prefix``
     - 0 to P
     - prefix length F
   * - [53:40]
     - ``packet``
     - 0 to 16383
     - packet length P in bytes
   * - [54]
     - ``first``
     -
     - first segment of its stream
   * - [55]
     - ``last``
     -
     - last segment of its stream
   * - [56]
     - ``inplace``
     -
     - the packet may be decoded in place (below)
   * - [63:57]
     -
     -
     - zero

The packet's beats carry exactly P bytes. Every beat but the last has all 16 bytes
enabled, and the last has the low P mod 16 bytes (16 when P is a multiple of 16). A packet
with P = 0 is one beat with ``fs_tkeep`` all zero. P is at most 16,383, so the writer splits
a match that would need more length bytes than that into several tokens (in LZ4, a token
without literals continues the match).

The storage engine's writer sets ``inplace`` when decoding the packet from a copy whose
last byte is bank position 4095 never overwrites a byte that has not been read. The rule,
for a packet with P at most 4096: body byte *j* (F <= j < P) is stored at position
4096 - P + j, and every decoded byte must lie below the position of the body byte that
follows the last body byte needed to produce it. A literal byte needs itself, and a match
byte needs the last byte of its token. A head byte needs no body byte, so the head must
also end at or below the body's first position (H <= 4096 - P + F). The block stages a
packet in place only when ``inplace`` is set, P <= 4096 and the head condition holds, and
otherwise stages it whole into the lane's other bank or streams it through the lane at the
lane's pace. Each way gives the same output. A packet with ``inplace`` set against the body
rule, which the block cannot check, gives unspecified bytes in its segment, and the segment
may go unflagged.

Output
------

Each segment is sent as one output packet of L bytes: ceil(L/32) beats, all full but the
last, with ``sf_tlast`` on the last. ``sf_tid`` and ``sf_tuser`` hold for every beat of the
segment. Within a stream, segments leave in order. A stream's segments leave after every
segment of an earlier stream with the same ``fs_tid``, since a first packet for that number
is held (``fs_tready`` low) until the last beat of every older segment of that number has
been taken (``sf_tvalid``, ``sf_tready`` and ``sf_tlast`` high). ``fs_tready`` may rise in
any cycle after that. Beats of two streams may interleave, so the scan filter separates
them by ``sf_tid``. The block holds ``sf_tvalid`` and the beat until ``sf_tready`` is high,
for any number of cycles.

A stream's newest segment leaves only once its packet had ``last`` set or the first beat of
the next packet with the same ``fs_tid`` has been presented (``fs_tvalid`` high), whether or
not it has been taken, because only then is it known whether the segment ends the stream.
While ``enable`` is clear the block does not look at the fetch stream, so a beat presented
then releases no held segment. A stream whose last packet lacks the ``last`` bit therefore
holds its newest segment, stays open, and keeps ``STATUS.idle`` clear until its stream
number is used again. If that next packet is a first packet, the held segment leaves with
``sf_tuser[1]`` set (see `Errors`_).

Errors
------

A segment with an error is still sent as L bytes with ``sf_tuser[0]`` set, and the error
counter counts it. Bytes of such a segment after the first faulty token are unspecified,
and so is its carried state. After a flagged segment, a segment with H = 0 may be flagged,
since the carried state it is checked against is unspecified, and a segment so flagged has
unspecified bytes. Every error below leaves the block running, and the stream goes on with
its next segment.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - match offset 0, or above 4096
     - segment flagged
   * - reference before the stream's first byte
     - segment flagged, every byte of that copy reads as zero
   * - a token running past the packet's end, or output past L
     - segment flagged, writes stop at L
   * - output ending short of L at the packet's end, with no token crossing into the next
       segment
     - segment flagged, bytes from the output's end to L unspecified
   * - H > L, F > P, H not matching the carried token, P not matching the beats
     - segment flagged
   * - F not matching the carried token while H matches
     - bytes unspecified, flagged or not
   * - a segment with ``last`` and H = L whose carried token has bytes left past L (only a
       spliced stream makes one)
     - not flagged, and the head is taken as H gives it
   * - L of 0 or above 4096
     - taken as 4096, segment flagged
   * - L below 4096 on a segment without ``last``
     - segment flagged
   * - a head (H > 0), or a copy reaching before position 0, in a segment whose
       predecessor is flagged
     - segment flagged
   * - packet for a stream whose ``configured`` bit is clear (read at every packet)
     - flagged, and decoded as LZ4 if it opens a stream, or in the stream's format if the
       stream is open
   * - non-first packet for a stream that is not open
     - decoded as a first segment with head and earlier references read as zero, flagged
   * - first packet for a stream that is still open
     - the old stream ends at its newest segment, which is sent with ``sf_tuser[1]``
       set; the packet starts the new stream once the old one has drained; counted as an error
   * - packet for a stream that is not open while 2 x LANES streams (12) are open
     - consumed and dropped, the drop counter counts it


Configuration and status ring
=============================

The ring is a daisy chain of nodes. Words move on ``ring_clk`` with ``rg_in_vld`` or
``rg_out_vld`` high. A frame is two words on consecutive valid cycles, a header and a data
word, and frames may follow each other with no gap. The first valid word after a ring
reset is a header.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - [15]
     - 1 write, 0 read
   * - [14]
     - response, set by the node that performed the access
   * - [13:8]
     - node number; this block is node 1
   * - [7:0]
     - register address

A frame for another node, or one with the response bit already set, leaves on ``rg_out``
two ``ring_clk`` cycles after it arrived, unchanged. A frame for this node is taken off the
ring and performed. It leaves later, with the response bit set and, for a read, the
register's value in its data word, in the first two consecutive cycles in which no passing
word leaves. The node sees those cycles coming on ``rg_in``, two cycles ahead. Frames
passing through go first, so a response can leave after frames that arrived after its
request, and it waits for as long as passing frames leave no two-cycle gap.

The access takes a fixed time. With the output free, a response to a core register leaves
9 ``ring_clk`` cycles after the request's data word arrived, counted as for a passing frame,
and one to ``RING_STATUS`` 3 cycles after. Any wait for two free cycles comes on top, and a
core reset that cuts the access does not lengthen it. The node raises its request one edge
after the data word. Each phase of the handshake crosses into the core through a two-flop
synchronizer and back within 5.7 ns (four core cycles, one of them for a metastable first
stage, and two 943 ps crossings), well inside a ring period. So the node drops its request
on the fourth edge and ends the handshake on the seventh, it loads the response header on
the eighth, and the next node takes it on the ninth.

The master keeps at most one access to this node outstanding. A second access that
arrives while one is being performed, an access to a core register while the core is in
reset or within two ``ring_clk`` cycles of its reset ending, and an access that was being
performed when a core reset asserted, leave unchanged, with the response bit clear. The
master sends such a frame again.

Registers
---------

Core registers are held in the ``clk`` domain, and the ring reaches them through a
request and acknowledge handshake. A core reset returns them to their reset values. A
write to a read-only register is ignored. Addresses not listed read 0, and writes to them
are ignored. Counters saturate at their top value and are cleared by any write. A write
that meets an increment in the same cycle wins, and the increment is lost. A 32-bit
counter is read low half first: reading the low half holds the high half, which the next
read of the high address returns.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - RO
     - 0xDC06
     - block identifier, low four bits LANES
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``enable``: ``fs_tready`` stays low while clear
   * - 0x02
     - ``STATUS``
     - RO
     - 1
     - bit 0 ``idle`` (no segment held anywhere, so clear while a stream that lacked its
       ``last`` bit holds its newest segment), bits [8:4] open streams, counted from when
       a stream's first packet is placed on a lane to when its packet with ``last`` is, so
       during traffic the count can lag the input by about a packet

   * - 0x03
     - ``ERRORS``
     - counter
     - 0
     - segments flagged, first packets for open streams
   * - 0x04
     - ``DROPS``
     - counter
     - 0
     - packets dropped at the open-stream limit
   * - 0x05
     - ``CONTINUATIONS``
     - counter
     - 0
     - packets decoded in their predecessor's bank
   * - 0x06
     - ``STAGED``
     - counter
     - 0
     - packets staged in place (the rest are staged whole into a lane's other bank, or
       streamed)
   * - 0x10, 0x11
     - ``SEGMENTS``
     - 32-bit counter
     - 0
     - segments sent
   * - 0x12, 0x13
     - ``STALLS``
     - 32-bit counter
     - 0
     - lane cycles stalled on a full listed-copy table, summed over lanes
   * - 0x14, 0x15
     - ``RESOLVED_BYTES``
     - 32-bit counter
     - 0
     - bytes written by the copy resolver (head fills and replayed copies)
   * - 0x16, 0x17
     - ``LISTED``
     - 32-bit counter
     - 0
     - copies listed by the lanes
   * - 0x20 to 0x2F
     - ``STREAM[n]``
     - RW
     - 0
     - bit 0 ``configured``, bit 1 ``format`` (0 LZ4 block, 1 Snappy raw)
   * - 0xFF
     - ``RING_STATUS``
     - ring
     - 1
     - bit 0 core reset seen (sticky, write 1 to clear; a ring reset sets it, since the node
       cannot tell whether the core was reset meanwhile), bit 1 core in reset

``RING_STATUS`` lives in the ring node and is answered without the core. A stream's
``format`` is taken when its first packet arrives, so a change reaches the stream's next
first packet. ``configured`` is read at every packet (`Errors`_).

Resets
======

Both resets assert asynchronously and are released synchronously inside the block.
``rst_n`` must stay low for at least 40 ns and ``ring_rst_n`` for at least 40 ns. The two
may overlap in any way. After scan shift both are applied, at least that long and with both
clocks running, before functional use, because shift leaves every register holding chain
data.

A core reset alone ends every stream, clears every lane, bank and counter and the core
registers, and sets the sticky bit in ``RING_STATUS``. ``fs_tready`` and ``sf_tvalid`` fall
with ``rst_n``, without waiting for a clock edge, and stay low until the block leaves reset,
so a beat is never taken or sent while ``rst_n`` is low. The ring keeps moving frames
during the reset. An access that was being performed when the core reset asserted leaves
unchanged with the response bit clear, and a write in it may or may not have taken effect.
After a core reset, the first beat taken is the first beat of a packet, so the fetch engine
restarts at a packet boundary.

``ring_rst_n`` is a reset of the whole ring, applied to every node and to the master
together. A node cannot keep its neighbours in step through a reset of its own, because a
frame that is passing through it when the reset asserts is cut. A ring reset alone clears
the ring node and its frame position, drops any frame in it, sets the sticky bit in
``RING_STATUS``, and changes no core register. A write being performed may or may not take
effect. ``rg_out_vld`` falls with ``ring_rst_n``. The node is released on the second
``ring_clk`` edge after ``ring_rst_n`` rises. The master's first word, which is then a
header, may be sampled on the third edge or any later one.

Order where requests meet
=========================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ring write and a counter increment in one cycle
     - the write wins
   * - two streams ready at the merger
     - order between streams is free; each stream's segments stay in order
   * - a lane's decoder, staging and the copy resolver on one bank line
     - every write lands in any order, because no writer changes a byte that it did not
       produce and a masked write is one read-modify-write that no other access splits
   * - the drain and the copy resolver on one bank
     - order free; the drain reads only a resolved segment, which the resolver only reads
   * - a reset against a transfer in flight
     - the transfer is lost; no port accepts a transfer while its logic is in reset
