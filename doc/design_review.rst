=============
Design review
=============

Before design work the plan was reviewed against the requirements by engineers who had no
part in it. They worked concrete cases through it step by step and recomputed its budgets,
and reported only faults that they could show with a failing case. The plan was then fixed.
A second review of the fixed plan worked five more cases (rows 21 to 25). Row 26 was found
while deriving the in-place staging margin for the specification. Rows 27 to 31 are the
faults that the message-level protocol model found in the protocol as first written. The
cycle-level model found none, and the rules it relies on are stated under Resolution.
Rows 32 to 34 are faults that the bench's reset and resolver path runs found in the frozen
RTL, and rows 35 to 41 are the surviving mutants and what answers them (run record
*Mutants 03*).

Section names refer to *chickadee-dcmp design specification* unless another document is
named. Bench runs are the acceptance testbench's ``+test=`` runs, on the RTL at six lanes,
and all twelve pass, as do the three reset runs of its extra bench (``reset_edges``,
``reset_transfer`` and ``reset_min`` from a random start). The path bench
(``tb/paths/run.sh``) wraps the same bench with a probe on the resolver's chunks. ``make model`` runs both protocol models with every seeded fault.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Two listed copies patch the same 16-byte line. The second merge reads the line before
       the first write lands and writes stale bytes back. A decoder masked write and a
       resolver chunk on one line race the same way.
     - serious
     - Every masked write is a read-modify-write in two adjacent port cycles that the
       wrapper's arbiter never splits. The resolver sends data with a byte mask and no
       longer reads the destination early (Banks).
     - ``+test=review``: two short listed copies in one line with a decoder write beside
       them
   * - 2
     - A copy with an offset below 16 near a segment's start takes stale bytes from the
       history flops: after a continuation head, after staged Snappy literals, or within
       16 bytes of a filled head or a retired entry.
     - serious
     - Each history byte has a valid bit, set only for bytes that this decoder produced in
       this segment. An invalid byte is read from the bank or the copy is listed. A
       continuation loads the history from [H-16, H).
     - ``+test=review``: short copies after each of these starts
   * - 3
     - An LZ4 literal carry into a segment covered whole (H = 4096). The offset and length
       bytes sit in the successor's prefix, the head fill overwrites them, and the next
       segment has no valid carried state. With R close to 4096 the prefix is longer than
       the bank (F > 4096).
     - serious
     - The resolver parses [R, F) into the bank's record before the head fill. Prefix bytes
       past 4095 go to the lane's prefix record. A covered segment's carry comes from the
       record, and F is checked only against P (Heads, prefixes and carried state).
     - ``+test=formats``: a long literal run then a long match across two boundaries, and
       the R = 4095 edge
   * - 4
     - In a continuation with an offset near 4096, the prefix written at [0, F) overwrites
       predecessor bytes that the head fill still reads.
     - serious
     - In a continuation R is known, so only [0, R) goes to the bank and [R, F) goes to the
       prefix record (Dispatch).
     - ``+test=review``: a continuation with offset 4096
   * - 5
     - A continuation hands the predecessor's bank to the successor, and the predecessor's
       pending release then frees it before the successor is drained.
     - serious
     - The release rule belongs to the bank and the segment it holds now. A continuation
       cancels the predecessor's release (Banks).
     - ``+test=continuation``: 16 interleaved streams that force continuations, every
       output byte checked
   * - 6
     - A stream's last segment in which no token starts is drained as 4096 bytes, most of
       them another stream's data.
     - serious
     - The descriptor carries the decoded length L. The head fill stops at L and the merger
       sends L bytes.
     - ``+test=formats``: last segments of both formats covered by a carried literal and by
       a carried copy
   * - 7
     - At 6 lanes (12 banks) a 13th open stream's first packet finds no bank, and the
       frontiers' successors queue behind it, so the input stops.
     - serious
     - At most 2 x ``LANES`` streams are open. A packet beyond the limit is dropped and
       counted, never waited on (Dispatch).
     - ``+test=continuation``: in the ``limit`` case four streams arrive over the limit of 12
       and their eight packets are dropped and counted. Also the message-level model
       (``make model``)
   * - 8
     - After a core reset alone the fetch engine carries on mid-stream. A non-first segment
       of a stream that is not open never resolves and its banks leak until the input
       stops. A missing last bit leaks a bank the same way.
     - serious
     - The dispatcher checks first and last bits against the context. An orphan is decoded
       as a first segment with zeros before it and flagged. A first packet for an open
       stream closes the old stream with an error. The fetch engine restarts at a packet
       boundary.
     - ``+test=core_reset`` (reset in mid-traffic), ``reset_edges`` (a 40 ns core reset in
       mid-traffic), ``+test=errors`` (missing last bit, orphan)
   * - 9
     - After a core reset alone the core's copy of the configuration is cleared while the
       ring still reads the old values, so the next packet decodes with defaults.
     - serious
     - One copy of the configuration, in the core domain, read and written through the
       handshake. A core reset clears it, and a sticky ring bit reports the reset.
     - ``+test=core_reset``: reads the ring after the reset
   * - 10
     - The resolver serves one segment at a time and is held by a segment that is still
       decoding, so other streams' lanes stall for hundreds of cycles.
     - serious
     - One open segment per stream, with chunks issued from any open segment (Resolution).
     - ``+test=workload``: lane rate and stall counts. The lanes reach 0.62 to 0.80 bytes a
       cycle against the target of 3.0, because they stall on full listed-copy tables until
       their predecessors resolve (Throughput). Not met.
   * - 11
     - A segment covered whole by a carried match with an offset of 8 to 143 resolves at 2
       to 8 bytes a cycle, because each chunk waits for the previous chunk's write and does a
       read and a write. That is up to ten segment periods, blocking other streams.
     - serious
     - Whole-line chunks skip the read, and the resolver forwards from the last 144 bytes
       it wrote. The specification states the resolver bytes per segment (Resolver bytes
       per segment).
     - ``+test=resolver``: long runs of 8, 16, 20 and 32-byte records, with its figure
   * - 12
     - A 24 um spine holds 656 usable M4 and M6 tracks, and the buses need about 875 wires.
     - serious
     - Spine about 40 um. At six lanes the buses need about 872 wires, and the die is about
       960 x 160 um (Spine wires, Floorplan). The first global routes of the top at 41 um
       overflowed where the resolver's own wiring joins the buses (run top-11), so the
       spine is 52 um; with the entry offers registered at the middle the buses need about
       954 wires there.
     - global route of the top with no overflow
   * - 13
     - A spine register every 300 um adds up to three cycles to the resolver's path for the
       lanes at the ends, breaking the 9-cycle limit.
     - serious
     - One cycle per leg of up to 450 um, with the resolver's bus registers within 30 um of
       the die's centre line (Spine legs).
     - placed timing of the top's resolver legs, and the cycle-level resolver model
       (``make model``)
   * - 14
     - The lanes' clock insertion (about 290 ps at SS, 134 ps at FF) makes every top-to-lane
       leg fail hold by about 97 ps, and a trunk fed from the west end leaves the two ends'
       port registers about 62 ps apart.
     - serious
     - The lane's insertion is a budget, and the top's tree reaches a lane's pin that much
       earlier than the registers facing it. ``clk`` enters at the middle of the north edge
       with two equal arms (Clock insertion).
     - flat timing across the hierarchy at SS and FF, and the port-register skew of the
       top's sign-off timing
   * - 15
     - Banks in use are about n + 7 for n interleaved streams at six lanes (n + 9 at the
       planned eight), so from six streams on, continuation packets hold the input bus at
       one lane's pace.
     - serious above five streams
     - No hardware change. Full rate is stated for up to five streams, and the bench
       counts continuations (Banks against open streams).
     - ``+test=eight_streams``: rate and continuation count
   * - 16
     - A Snappy first segment has F of 1 to 5 and H = 0, so a check of F <= H flags every
       Snappy stream.
     - minor
     - F is checked only against P.
     - ``+test=formats``: the first segment of every Snappy stream
   * - 17
     - The lane's area took the macros' Liberty area and no growth.
     - minor
     - Sized from the LEF footprints (2,809 um2) with 15% growth for taps, tree and repair
       (Lane area and outline).
     - placed utilization of the lane
   * - 18
     - The top's cell estimate leaves out about 7,000 spine repeaters and the hold buffers.
     - minor
     - They are added in layout and count in the placed total, not in the synthesized top.
     - placed cell count of the top
   * - 19
     - At 6 lanes the same lane gives a 4.5:1 outline.
     - minor
     - The lane's floorplan script sizes the lane from its netlist and shapes it so that
       six lanes under the spine give 6:1, about 150 x 110 um (Lane area and outline).
     - the floorplan script and the floorplan check in CI
   * - 20
     - The delays of the handshake return signals could be read two ways.
     - minor
     - Every core-clock input on ``fs_`` and ``sf_`` has 380 ps and every output 425 ps,
       ``sf_tready`` and ``fs_tready`` included.
     - the SDC against the locked limits in sign-off timing
   * - 21
     - In-place overwrite of unread input. An LZ4 column of 3,000 bytes of A then 500,000
       of B puts a 1,981-byte packet at [2115, 4096), and the A match writes up to 2,999
       over the second token's length bytes before they are read.
     - serious
     - Staging is decided by the descriptor's ``inplace`` bit, which the writer computes
       exactly, and such a packet is streamed (In-place staging).
     - ``+test=review2``
   * - 22
     - The resolver reads source bytes that are still in the lane's assembly register. A
       listed copy is followed by literals whose line stays incomplete, and a later entry's
       source reaches into that line.
     - serious
     - A lane offers a listed entry only when every decoded byte before its destination is
       in the bank. It flushes a partial line with a masked write rather than hold it while
       an entry waits (Listed copies).
     - ``+test=review2``, with the input paused at that point
   * - 23
     - One carried state per stream is overwritten. Segment 1 finishes before segment 0 and
       carries a match (offset 8, 20 bytes left) while segment 0 carries a literal (R = 5).
     - serious
     - The carried state is kept per bank until the successor takes it, and the context
       points to the stream's oldest unresolved segment (Heads, prefixes and carried
       state).
     - ``+test=review2``, and the message-level model (``make model``)
   * - 24
     - A reused stream number. A stream's last packet is followed at once by a first packet
       with the same ``fs_tid``, whose context and output mix with the old stream's
       unfinished segments.
     - serious
     - A first packet for a stream number whose older segments are not all resolved and
       drained is held at the input until they are (Dispatch).
     - ``+test=review2``, and the message-level model (``make model``)
   * - 25
     - At six lanes with the open-stream limit full, the second packet of a dropped stream is
       taken as an orphan, needs a new stream, and blocks the input.
     - serious
     - At the limit every packet of a stream that is not open is dropped and counted, not
       only first packets (Dispatch).
     - ``+test=review2``: the ``dropped`` stream's two packets arrive with twelve streams
       open, are dropped and counted, and the input goes on. Also the message-level model
       (``make model``)
   * - 26
     - A staged packet whose body starts below H. A 10,000-byte incompressible run after a
       100-byte carried match gives P = 4,037 and a body at [59, 4096), every literal in
       place. The head fill [0, 100) can land on the token and its length bytes before the
       decoder reads them, or before staging writes them.
     - serious
     - Head bytes need no body byte, so the in-place rule requires H <= 4096 - (P - F), and
       the writer clears ``inplace`` otherwise (In-place staging).
     - The port interface states the head condition, and the reference model's writer
       applies it to every test packet. No bench case sends such a packet yet.
   * - 27
     - A segment's end marker reaches the resolver before its done report reaches the top,
       since the two travel apart. The successor's head fill then runs before the carried
       state has arrived, or the report arrives for a bank already released.
     - serious
     - The resolver takes an end marker only after the segment's done report (Resolution).
     - the message-level model (``make model``). No bench case of its own.
   * - 28
     - A resolver write still waits in the lane's request queue when the segment is
       declared resolved, and the drain reads the line before the write lands.
     - serious
     - After a segment's last write the resolver reads the bank once more, and the segment
       is resolved when that read returns (Resolution).
     - the message-level model (``make model``). No bench case of its own.
   * - 29
     - A decoder stalls on a full table while its assembly register holds the bytes before
       the oldest entry, so that entry is never offered and the lane hangs.
     - serious
     - The decoder writes its assembly register to the bank before it stalls (Listed
       copies).
     - both protocol models (``make model``). The hang needs 32 listed copies within the
       register's bytes, which no bench case can build at full size. ``+test=workload``
       stalls on full tables and always moves again.
   * - 30
     - For a segment covered whole (H = L) the resolver writes the carried state at the head
       fill, and the lane's later done report overwrites it, so the next head fill uses the
       wrong state.
     - serious
     - The top ignores the carried state in the done report of a covered segment (Heads,
       prefixes and carried state).
     - the message-level model (``make model``), and ``+test=formats``: segments covered by
       a carried match and a long match across two boundaries
   * - 31
     - A stream whose last packet lacks its last bit has its newest segment sent before a
       first packet on its number arrives, so the stream end bit that the port interface
       promises cannot be set.
     - serious
     - The merger sends a stream's newest segment only once it is marked last or the
       descriptor of the stream number's next packet has been read (Drain). Such a stream
       holds its segment, and ``STATUS.idle`` stays clear, until its number is used again.
     - the message-level model (``make model``), and ``+test=errors``: segments 0 and 1,
       then a first packet on the same stream number, with segment 1 sent with the last bit
   * - 32
     - A core reset of minimum length ends while the ring node still has its request high
       at the core's synchronizer, and the core takes it as a new access after the reset,
       so a register written just before the reset keeps the written value.
     - serious
     - The ring node drops its request as soon as it sees the core reset, and the core
       reset lasts 40 ns, long enough for the dropped request to pass the synchronizer
       (Reset lengths).
     - ``reset_transfer`` (extra bench): a core reset in each of the 138 core cycles of a
       register write, after which the register must read its reset value
   * - 33
     - An access whose header arrives on the third ring edge after a core reset ends is
       refused, where the port interface refuses only within two ring cycles. The node
       synchronizes the reset in two flops and then waits two more edges.
     - minor
     - None yet in the RTL: the master sends the frame again and nothing is lost. The
       interface or the node's tail must change so that they agree.
     - ``core_reset_window`` in the path bench fails on the frozen RTL (listed miss)
   * - 34
     - A chunk whose source spans two lines that the resolver does not hold issues a
       prefetch, and its patched write lands 10 cycles after that issue when the lines sit
       on two lanes and 13 to 15 cycles when they sit on one, against the specification's
       9 cycles without contention (2,663 of 22,854 chunks of ``workload``). Output is
       correct, since the chunks in flight are limited by count.
     - minor
     - None yet: the specification counts such a chunk from its second read and says so,
       or the resolver issues both reads together.
     - the path bench's probe (``tb/paths/run.sh``): every chunk with one read meets 9
       cycles less contention, and the assertion fails in every run on chunks with two
       (listed miss)
   * - 35
     - Lane mutant 9: the source unit's cursor loads 2 instead of 0 when the copy pops the
       command under it.
     - minor
     - Unreachable by reasoning: the cursor passes every command before its pop. A bounded
       proof over the copy and source units stops on inputs that the lane never gives, so
       it stays a survivor.
     - ``tb/formal/source_cursor.sh`` (fails on environment counterexamples, listed)
   * - 36
     - Lane mutant 14: the copy unit's running flag is set in every state and opens the
       history ring's clock gates in more cycles.
     - minor
     - Equivalent: no ring byte is written while the unmutated gate is shut, so an extra
       opening only reloads a held byte.
     - ``tb/formal/copy_window.sh``: proved by 4-step induction
   * - 37
     - Lane mutant 94: the placement queue is not cleared by the lane's reset.
     - minor
     - Not shown by any lane reset of one to three cycles in mid-segment, because the next
       segment's start clears the queue before it is read. Not proved, so it stays a
       survivor.
     - ``+case=tests/cases/resolver +short_reset=2`` in the lane's extra bench, which
       catches a lane whose ``active`` flag misses its reset
   * - 38
     - Lane mutant 98: a lane's request queue takes a request while it holds two.
     - serious for the lane
     - The top offers a lane one request every two cycles and only on a ready seen high
       with no request since (Resolver path), so no top run has reached it.
     - the lane's own bench (extra bench of the lane); the path probe counts requests taken
       behind two unfinished ones at every lane, 0 in every run
   * - 39
     - Top mutant 8: a listed copy ending on byte 13 or 14 of a line leaves byte 12
       unmarked, so that line goes out as a masked write.
     - minor
     - Changes only when entries are offered, which the specification does not fix.
     - no test can show it; listed survivor
   * - 40
     - Top mutant 11: the clock gate of table slot 16 fires on the falling edge.
     - minor
     - Equivalent in a simulation without delays by reasoning only (the slot is never read
       in the cycle it loads); no proof.
     - listed survivor
   * - 41
     - Top mutant 108: a resolver write waits while a read to any lane is refused.
     - minor
     - Changes only the resolver's timing, so no acceptance run can show it.
     - the path bench: chunks with one source read take 10 to 11 cycles less contention
       (916 in ``workload``, none on the frozen RTL); a survivor of the sign-off tool
