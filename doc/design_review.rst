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

Rows 42 to 80 come from a third review, of the specification as revised for throughput.
Three reviewers who had no part in the revision were given only the requirements and the
revised specification with its port interface, and each hunted one kind of failure:
ordinary operation; limits, errors and mode changes; budgets. Many of their cases met at
the same fault, and each row here is one fault with its cases. Row 80 lists contradictions
found while the others were fixed. Row 77 is not a fault, and row 69 only partly. Row 81
came later, from the cycle-level protocol model.

The last column names the run that covers each row and its result on the first revision of
the RTL (record *Verification 01*), updated where the RTL changed since. ``+test=review3``
holds the rows that the first revision followed, and ``+test=review3_limits`` the rows on
limits and errors that it did not (52, 56, 57, 58, 63 and 66). Both are runs of the extra
bench, and ``tb/review3/run.sh`` runs them again with the lane-port probe (rows 44, 45 and
53). Both use the case folders ``review3``,
``review3_slots``, ``review3_continue``, ``review3_errors`` and ``review3_flags``. The lane
bench cases (``tb/lane/run.sh``) for rows 42, 48 and 49 are not written yet.

Section names refer to *chickadee-dcmp design specification* unless another document is
named. Bench runs are the acceptance testbench's ``+test=`` runs, on the RTL at six lanes,
and all twelve pass on the frozen RTL, as do the three reset runs of its extra bench
(``reset_edges``, ``reset_transfer`` and ``reset_min`` from a random start). The path bench
(``tb/paths/run.sh``) wraps the same bench with a probe on the resolver's chunks. ``make model``
runs both protocol models with every seeded fault.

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
     - ``tb/formal/copy_window.sh``: proved by 4-step induction on the frozen RTL; on the
       revised copy unit the script proves lane mutant 13, the same flag, by PDR under one
       assumption on the classifier (*Mutants 04*)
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
   * - 42
     - A decoder whole-line write lands on resolver bytes: the line that holds H after an
       early head fill (every continuation with H mod 16 other than 0), a line flushed
       before a stall whose listed bytes are patched before the decoder completes it, and a
       side-buffer line that leaves unpatched after 64 cycles while its patch is performed
       first.
     - serious
     - No writer changes a byte that it did not produce. The head line, a line completed
       after a partial write and staging's partial lines are masked writes (Banks). The lane
       has no side buffer, so the third case does not arise.
     - ``+test=review3``: cases ``review3`` (``joins_lz4``, a table stall after a flushed
       partial line) and ``review3_continue`` (twelve streams, 15 of their 24 later segments
       decoded as continuations, H mod 16 from 0 to 15), pass. The lane bench cases are not
       written.
   * - 43
     - Two short listed copies end in one line, their chunks join in the write buffer, and
       the single ``RSV_WRITE_RETIRE`` retires one entry. Every later retire lands one entry
       late, and after 32 such joins the table reads full for good.
     - serious
     - A write carries the number of entries it ends (``rsv_req_retire``). The reviewer
       proposed three bits, but a Snappy copy can be one byte long, so up to 16 entries end
       in one line and the count has five bits (Resolution).
     - ``+test=review3``, case ``review3``: ``joins_lz4`` (80 listed copies in pairs ending
       in one line) and ``joins_snappy`` (48 one-byte copies in a row), pass, and the lane-
       port probe of ``tb/review3/run.sh`` found no retire of an entry that does not end in
       the write's line.
   * - 44
     - A retire or ``RSV_HEAD_DONE`` sent directly overtakes a line held in the write
       buffer, so the lane treats bytes as written that are not, and a decoder copy reads
       them stale from the bank.
     - serious
     - Each segment's requests reach its lane in issue order. A held line leaves before any
       later request of its segment, and only reads pass it, which the forward buffer covers
       (Resolution).
     - ``+test=review3``, case ``review3``, ``held_head``: H = 37 from a match and from a
       literal carry, read at once, then a partial and a whole-line listed copy read back
       later, pass. The probe of ``tb/review3/run.sh`` found no write to a head byte after
       ``RSV_HEAD_DONE``.
   * - 45
     - Two slots replay entries of both banks of one lane at once, and a one-chunk entry of
       one bank retires the other bank's long entry, whose side-buffer line is then released
       unpatched.
     - serious
     - A write retires entries of its own bank only, the oldest first (Lane rules).
     - ``+test=review3``, case ``review3``, ``long_last_lz4`` and ``long_last_snappy``,
       pass, and the probe found every retire on the oldest entries of the write's own bank.
       Whether two banks of one lane were in slots at once is not seen at the ports, and the
       RTL keeps one push order (deviation).
   * - 46
     - Returns from the two halves' channels arrive in any order, so a chunk can be aligned
       before an older chunk of its segment whose bytes it reads, and takes bank bytes that
       are not yet written.
     - serious
     - The chunks of one segment are aligned in issue order, and a return that arrives early
       waits in its return line (Resolution, Resolver path).
     - No directed case: the ports cannot set which half a predecessor is in while another
       segment loads that half's channel. Only the data checks of every run cover it. Open.
   * - 47
     - The forward buffer kept the last 16 chunks issued. A segment whose partial writes
       queue at a busy lane can have older chunks unsent beyond that window, and a chunk
       written to a bank that has since been released and reused can still match a later
       read.
     - serious
     - A read takes a byte from the buffer only from an older chunk of its own segment whose
       write was sent after the read. A chunk is held from issue until its write is sent and
       its segment's younger chunks are aligned, and issue waits while the 16 entries are
       full (Resolution, Resolver path). Dropping a bank's entries at release, as proposed,
       would have left the window fault.
     - No directed case for a bank reused between a write and a read of its line. Only the
       data checks of every run cover it. Open.
   * - 48
     - The 16 cached source lines are never dropped: a line cached before its head fill or
       patch, or a predecessor's line cached in a continuation before the decoder overwrites
       it, is read stale.
     - serious
     - The lane keeps no cache. Its source unit reads the lines of each copy from the bank
       once they are written, in a continuation after the head fill, and lets each go when
       the copy has passed it (Banks).
     - ``+test=review3``, case ``review3_continue``: a copy from before position 0 reads a
       predecessor line that the decoder then rewrites, and a later copy of offset 162 reads
       it, pass. The lane bench case is not written.
   * - 49
     - The history flops serve offsets up to 128 but never see a patch, so a copy over a
       retired listed destination takes the unwritten bytes. At a segment's start they still
       hold the previous segment, which can be another stream's.
     - serious
     - The lane's history is its 32-byte assembly ring. In a normal segment it serves only
       the decoder's own bytes above a floor that starts at H and moves to the end of each
       listed copy, and a copy of offset up to 32 whose source is below the floor is listed
       (Banks, Lane rules). Longer copies read the bank.
     - ``+test=review3``: ``window`` in case ``review3`` (a copy of offset 91 over a listed
       destination, short copies at a first segment's start) and the heads of
       ``review3_continue``, pass. The lane bench case is not written.
   * - 50
     - Side-buffer lines are written at the decoder's priority, after the closing read, the
       drain and the successor's head fill, so the drain sends stale lines and a late write
       lands in a bank already reused.
     - serious
     - The lane has no side buffer, and an end marker joins the table only once every
       decoded byte of its segment is in the bank (Lane rules).
     - ``+test=review3``, case ``review3``: ``long_last_lz4`` and ``long_last_snappy`` end
       on the entry [3840, 4096) at offset 4000, pass.
   * - 51
     - Both issue slots wait on decoding segments whose items cannot come, because their
       lanes are stalled behind segments that need a slot themselves, and the block
       deadlocks.
     - serious
     - A slot holds a segment only while it has a head job, a queued item or its closing
       read to issue, and otherwise lets it go (Resolution).
     - ``+test=review3``, case ``review3_slots`` (D0, G0, A0, C0, A1, C1, then E0 and F0,
       then D1, G1): completes in order, pass. The ports do not show whether D1 and G1
       shared lanes with A1 and C1.
   * - 52
     - One push order for both banks of a lane makes a segment whose head is done wait
       behind the other bank's items, which wait for a third stream's predecessor, for a
       whole decode.
     - moderate
     - Each bank's items keep their own order, and the resolver takes the oldest queued item
       of either bank (Listed copies, Resolution).
     - ``+test=review3_limits``, ``STALLS`` at most 400 on
       ``review3_slots``: read 0, pass, but the case does not reach the fault (the RTL keeps
       one push order, row not implemented). Open.
   * - 53
     - The lane port contract still described offer and take with a sequence bit, which
       gives one item in three cycles, or an item queued three times when the top pushes.
     - moderate
     - The entry port pushes under credit (``rsv_entry_credit``), with no take or sequence
       bit. The spine's entry bus goes from 133 to 129 wires a cut (Lane port contract,
       Spine wires).
     - The probe of ``tb/review3/run.sh``: no lane ever had more than four items pushed and
       not started, pass. The workload rate is under ``+test=workload``.
   * - 54
     - The segment command could not say that a packet is staged whole into the other bank,
       so the body went in place, where the A and B example of row 21 overwrites unread
       bytes.
     - moderate
     - ``seg_cmd_body`` has two bits: streamed, in place, or into the other bank. The prefix
       always goes to the segment's own bank. The command is 74 bits (Lane port contract,
       Dispatch).
     - Lane port only, not seen at the top's ports. The RTL's ``seg_cmd_staged`` and
       ``seg_cmd_held`` stand for ``seg_cmd_body`` (deviation). The three placements run in
       ``+test=workload`` and ``+test=review2``.
   * - 55
     - The specification said the frontiers can never hold every bank, which 12 open streams
       do.
     - minor
     - Wording: they hold every bank only with 12 streams open, and a successor then takes
       its predecessor's bank as a continuation (Dispatch).
     - Wording only.
   * - 56
     - The port interface held a stream's newest segment until the next descriptor was
       taken, while a first packet on that number is held until the segment drains, so a
       testbench written from it predicts a deadlock.
     - moderate
     - The interface says presented (``fs_tvalid`` high), taken or not, as the Drain section
       does (*dcmp_top port interface*, Output).
     - ``+test=review3_limits``, case ``review3_errors`` (``short_not_last``, then a first
       packet on stream 3), and ``+test=first_packet_hold`` (a first packet offered while
       the old segment's 63 beats wait behind ``sf_tready`` low): the first packet is taken
       only after the old segment's last beat, pass (record *Verification 03*).
   * - 57
     - Malformed lengths with no error row: output that ends short of L, L of 0 or above
       4096, and L below 4096 without ``last`` send stale bank bytes unflagged.
     - moderate
     - New rows in the interface's errors table flag each case, and L of 0 or above 4096 is
       taken as 4096 (*dcmp_top port interface*, Errors). Bytes past the output's end stay
       unspecified rather than zero, which would cost port cycles for flagged segments only.
     - ``+test=review3_limits``, case ``review3_errors``: output short of L, L = 0 and L =
       5000 are flagged and sent as their lengths. ``+test=short_segment_flag``: L = 3000
       and L = 4095 without ``last`` are flagged and counted in ``ERRORS``. Both pass.
   * - 58
     - A clean segment copies a flagged predecessor's unspecified bytes, or its meaningless
       carry, and is sent unflagged.
     - moderate
     - A segment with a head, or with a copy reaching before position 0, is flagged when its
       predecessor is. The lane reports the second in continuation (``seg_done_before``)
       (Errors).
     - ``+test=review3_limits``, case ``review3_flags`` (``ERRORS`` 8), and
       ``+test=error_chain``: chains after each kind of flagged predecessor, taking a head
       or a copy before position 0, as normal segments and as continuations, are flagged
       to their end, pass.
   * - 59
     - A ring access cut by a core reset is never answered, and the master, which keeps one
       access outstanding, waits forever.
     - moderate
     - The node sends the frame on unchanged with the response bit clear, as it does when
       busy, and the master resends it (Clocks, resets, modes and scan).
     - ``+test=review3``: 40 writes each cut by a core reset at another point all came back
       unanswered and none was lost, pass.
   * - 60
     - The resets act through synchronizers, yet the interface said the handshakes are held
       low during them. A ring reset of this node alone cuts a passing frame and puts the
       next node out of step.
     - moderate
     - ``fs_tready``, ``sf_tvalid`` and ``rg_out_vld`` are gated by their pins, as the
       frozen RTL already does, and the specification now says so. The ring reset is a reset
       of the whole ring (Clocks, resets, modes and scan).
     - ``+test=review3``: 2 ps after ``rst_n`` falls in a cycle with a beat offered,
       ``fs_tready`` and ``sf_tvalid`` are low, and ``rg_out_vld`` falls with ``ring_rst_n``
       while the node sends, pass.
   * - 61
     - A frame whose header arrives in the ring reset's release window is split: the node
       takes its data word as a header and misreads every later frame.
     - moderate
     - The master sends nothing until the third ``ring_clk`` edge after ``ring_rst_n`` rises
       (*dcmp_top port interface*, Resets).
     - ``+test=review3``: four reads of ``ID`` whose header arrives on the third ring edge
       after a ring reset are answered, pass.
   * - 62
     - A response sent in the first two idle output cycles that are not adjacent splits
       around a passing frame.
     - minor
     - The response leaves in two consecutive idle cycles, which the node sees two cycles
       ahead, and waits while passing frames leave no such gap (*dcmp_top port interface*,
       Configuration and status ring).
     - ``+test=review3``: a read of ``ID`` followed by 30 passing frames one idle cycle
       apart is answered whole after them, pass.
   * - 63
     - ``RING_STATUS`` bit 0 after overlapping resets depends on their alignment, though the
       core was reset in both.
     - minor
     - Its reset value is 1, since a ring reset cannot tell whether the core was reset
       meanwhile (*dcmp_top port interface*, Registers).
     - ``+test=review3_limits``: ``RING_STATUS`` reads 1 after a ring reset alone, pass.
   * - 64
     - Leaving scan shift without a reset leaves chain data in valid bits and the context
       table, so ``sf_tvalid`` can rise with garbage.
     - minor
     - Both resets are applied at their minimum length after shift, before functional use
       (*dcmp_top port interface*, Resets).
     - Not testable on the RTL, whose scan chains are made in layout, so a shift leaves no
       chain data there. ``+test=reset_min`` from a random start stands nearest.
   * - 65
     - A run longer than about 4.2 MB in a first LZ4 segment needs more length bytes than
       the 14-bit packet length allows.
     - minor
     - The writer splits such a match into several tokens, and a packet longer than its
       field is flagged by the existing length row (*dcmp_top port interface*, Segment
       descriptor).
     - A rule on the writer. The length row it relies on is ``+test=errors``
       (``packet_short``).
   * - 66
     - A wrongly set ``inplace`` bit corrupts its segment without a flag, though the head
       condition can be checked from the descriptor.
     - minor
     - The dispatcher streams a packet that breaks the head condition. The interface states
       that a bit set against the body rule gives unspecified, possibly unflagged bytes
       (Dispatch, In-place staging).
     - ``+test=inplace_head``: packets with ``inplace`` set against the head condition
       (among them P = 4037, F = 0, H = 100) are not staged in place, ``STAGED`` counts
       only the seven that meet it, and the bytes are right, pass.
   * - 67
     - The budgets cap four streams at 2.8 bytes a cycle a lane with no gaps and about 2.0
       with the model's, while the capacity table read as if the lanes had 43% to spare.
     - serious
     - The Throughput section derives the cap and adds a row for it, and states that 3.0
       needs the port 93% busy through every step with no gaps. No design under the fixed
       rules reaches 3.0, and the specification says so (Throughput).
     - ``+test=workload``: 1.237 bytes a cycle a lane (*Performance run 05*) against the
       predicted 2.0. Not met.
   * - 68
     - A staging leg of two entries, with a four-cycle loop to the middle, passes one entry
       in two cycles, 8 compressed bytes a cycle against the 9 needed.
     - serious
     - A leg holds three entries under credit, which carry three in four cycles, 12
       compressed bytes a cycle against the 9 needed, and the queue holds eight for the
       dispatcher's seven-cycle loop (Spine legs).
     - No check written for a leg's rate of three entries in four cycles. Open.
   * - 69
     - The bank port cannot carry 5.3 bytes a cycle within 845 port cycles at 70% use: the
       decoder's own users take 72% to 83% of the decode proper.
     - moderate
     - Partly not a fault. The 5.3 and the 845 both come from the model, which simulates the
       port's contention. The text is corrected: 70% is over a decode with its stalls, and
       the port is close to full while the decoder runs (Banks, Throughput).
     - Budget only. ``+test=workload`` with the decode-rate probe (*Performance run 05*).
   * - 70
     - Legs into a lane had a 30 ps multiplexer in the budget, but a lane input may spend
       150 ps before its first flop, and the mismatch and the data OCV of the whole path
       were left out. The 555 um resolver request leg then fails on M4.
     - moderate
     - The leg budget has three columns (636, 608 and 488 ps for the wire). Legs with a lane
       end are 585 um with the spine's full height, and the long legs into a lane run on M6
       (Spine legs).
     - Placed timing, not a bench run. Awaits the revised top's placement.
   * - 71
     - The measured mismatch between lanes and their facing registers exceeds the 30 ps
       allowance, the SS to FF ratio of the lane's tree differs from the estimate's, and the
       hold margin rested on a wire delay not given.
     - moderate
     - The padding is matched to the lane's measured insertion at both corners. The mismatch
       of run top-08 (26.6 to 127.9 ps at SS) is listed as not met, and the hold figures use
       160.7 ps (Clock insertion, Estimates and measurements).
     - The top's clock tree run and flat timing at SS and FF. Open.
   * - 72
     - Staging and the reports double back through the west half, so a cut there carries
       about 1,120 to 1,170 wires, not 954, and three sections gave three spines and dies.
     - moderate
     - Counted at the busiest cut, 1,167 wires, 83% of the 64 um spine. One spine and die,
       with the 5.12 um of snapping and margins accounted. The lane script's 40 um spine and
       its 5.5:1 result stay open (Spine wires, Floorplan, Lane area and outline).
     - Global route of the revised top. Open.
   * - 73
     - Banks are 100% used at five streams and 92% at four, before the second bank that a
       packet staged whole holds.
     - moderate
     - Banks in use are n + 7 + 6f, so full rate needs n of at most 4 with f below 1/6
       (Banks against open streams).
     - ``+test=eight_streams`` counts continuations. The bench cannot see f.
   * - 74
     - The resolver's size and region were not re-derived for a revision that enlarges its
       largest parts.
     - moderate
     - About 12,500 flops and a region about 280 um wide, with only its leg registers held
       to the centre line (Floorplan, Estimates and measurements). Estimate.
     - Synthesis and placement of the revised top. Estimate.
   * - 75
     - The lane port had no flow control for a read return that waits for the shared
       channel, and resolver requests still had a ready, not a credit.
     - moderate
     - The middle names the lane for each channel cycle one leg ahead (``rsv_rd_take``),
       predicting the uncontended return, and renames a lane whose line was late. The
       proposed grant after the lane's line is ready would add two cycles to every read,
       past the 9-cycle limit. Requests carry credits (``rsv_req_credit``) (Resolution, Lane
       port contract).
     - Not testable on this RTL, which has no ``rsv_rd_take`` or ``rsv_req_credit``
       (deviation). The path bench (``tb/paths/run.sh``) times its ready-based requests.
   * - 76
     - Queued read-modify-writes stretch the contended path beyond the 11 cycles stated.
     - minor
     - The bound is restated, up to 7 cycles at each lane. Nothing is sized from it
       (Resolver path).
     - Specification change only.
   * - 77
     - The side buffer fills in about 48 cycles and the write buffer's lines cannot all be
       held 16 cycles at a high issue rate.
     - minor
     - Not a fault. The holds are upper limits, and the port budget comes from the model,
       which simulates both buffers and their overflow. The lane has no side buffer.
     - *Performance run 02*, whose model includes the overflow.
   * - 78
     - The resolver-bytes limit counted one slot for a whole segment period and a 20-byte
       copy that the workload does not have.
     - minor
     - Restated per slot and per stream period, with the model's 207 chunks and 1,163 bytes
       a segment (Resolver bytes per segment).
     - ``+test=workload`` and ``+test=resolver`` report ``RESOLVED_BYTES`` over
       ``SEGMENTS``.
   * - 79
     - Cell totals disagreed between Units and the estimates, hiding a placed total of about
       341,000 cells, 1.8 times the specification's estimate.
     - minor
     - Units gives the total from runs lane-17 and top-16 (Units).
     - Flow synthesis and placement of the revised lane and top.
   * - 80
     - Found while fixing the others. Listed copies flushed a partial line whenever an entry
       waited, against the sized rule in Banks. Lane rules still listed short copies under
       the old 32-byte history. ``STAGED`` called every other packet streamed. The resolver
       load read 0.63 for the model's 0.65, and the lane pins 806 for the table's 807.
     - minor
     - Each corrected (Listed copies, Lane rules, Resolution, Lane area and outline, and the
       interface's register table). Banks and Lane rules give the lane as built, which
       writes a partial line when an entry waits and the decoder is idle, and lists short
       copies below its 32-byte history's floor.
     - Specification change only.
   * - 81
     - Found by the cycle-level protocol model on the revised protocol, with no fault
       seeded. A line enters the patch side buffer between the read half and the write half
       of a resolver patch to the same line. The write half lands in the bank and retires
       the entry, but the buffer's copy keeps the unpatched byte, which a later copy then
       reads and the line's own write puts back over the patch.
     - serious
     - In the cycle-level model a line whose read-modify-write is between its halves does
       not enter the side buffer and is written masked with the decoder's bytes. The lane
       has no side buffer, so the fault does not arise in it.
     - ``make model``. No bench case applies to the lane.
   * - 82
     - The lane's timing views gave its pins no ``max_transition`` or ``max_capacitance``, so
       the top's repair never buffered a long net into a lane. Top-16's worst net, from a
       staging leg to lane 5, ran unbuffered across the spine (-1,094.6 ps routed).
     - serious
     - The views carry the lane's pin limits (``flow/scripts/views.tcl`` with
       ``flow/scripts/view_limits.py``), each corner written in a session of its own, from
       an SDC without port drivers.
     - Run top-19: placed WNS -919.7 to -329.2 ps, and no lane net among the worst paths
       (*Top run 19*).
   * - 83
     - The stock tree builder clocked the top's registers over 246.9 ps at SS and left the
       lanes' pins unbalanced against the spine registers that face them (run top-16).
     - serious
     - An own trunk from the middle of the north edge in two arms along the spine, with 16
       taps found by query and each lane's tap balanced against its insertion delay at SS
       and FF (``flow/dcmp_top/clock_tree.tcl``).
     - Run top-19: registers within 14.7 ps at SS and 11.2 ps at FF of the mean on the
       stage's estimate, 19.5 and 22.5 ps by ``make check-figures`` (FF missed); not
       routed (*Top run 18*, *Top run 19*).
   * - 84
     - ``scan_out`` had an output delay of 0 in both modes, and its limit entry a budget of
       0 ns, so nothing bounded the chain's last stage.
     - minor
     - The chains end on spine registers by the east edge. In ``shift`` the output has 5 ns
       of the 10 ns shift period, in ``func`` the stream outputs' 425 ps.
     - Not yet judged by a sign-off run on a routed top.
   * - 85
     - ``equiv`` failed on the 24 lane ``scan_in`` pins that the stitch had rewired, and the
       ``rtl`` check could not pair 2,524 of 12,844 registers that synthesis had merged,
       widened or recoded (run top-16).
     - serious
     - The stitch keeps the RTL's chain through the lanes, and the top's synthesis keeps
       registers as the RTL declares them (``SYNTH_KEEP_REGISTERS``). Nothing is waived.
     - ``equiv`` and ``rtl`` pass on the synthesized, stitched and placed top of the frozen
       RTL (*Top run 17*); not on a routed top.
   * - 86
     - The top's detailed route stopped after a cap of nine passes and handed its
       violations to sign-off (2,733 in run top-16), from a global route that overflowed.
     - serious
     - No pass cap, and the detailed route refuses to start from a global route that left
       overflow (``flow/scripts/detail_route.tcl`` reads the global route's final report).
     - Seen to stop on top-19's global route (998 overflow); no top has been detail-routed
       since.
   * - 87
     - Surviving mutants of the frozen RTL: lane 9, 14, 94, top 8, 11, 108, and a full lane
       request queue never reached from the top (lane 98).
     - minor
     - Each got a test, a proof or a listed reason (*Mutants 03*, *Mutants 04*). The design
       was not changed for any of them.
     - Top mutants at the revision's RTL 90.0% all and 95.0% control (survivors 0, 8, 11,
       110, run so-mut-int of f8cd425); top 110 fails the path probe's whole-line check.
   * - 88
     - The lane half of the first revision attempt (a copy unit of 16 bytes a cycle through
       a 128-byte window) placed at -110.1 ps with 3,051 failing endpoints, in logic 22
       cells deep, where the frozen lane placed at -5.2 ps.
     - serious
     - The revision keeps the top half's lane, which placed at -3.2 ps, and gives up 10% of
       the figure (1.237 to 1.121 before the second attempt).
     - Runs lane-22p and lane-22 (*Lane run 22*).
   * - 89
     - The drain's west-half return was placed with its select register east of the middle
       and its return register by the merger at the east end, so the west lanes' read data
       went out and back over 1,400 um in one cycle (-1,557.7 ps at placement).
     - serious
     - The select and return registers join the middle region of the top's floorplan.
     - Runs top-20p and top-20 (*Top run 20*): the top's worst path from -1,557.7 to
       -418.4 ps; the leg itself reads -307.0 ps and needs a register at its midpoint.
   * - 90
     - ``make check-flat`` read each SPEF with ``-corner``, and each read replaced the
       corner's previous one, so the lanes were timed without their wires.
     - serious
     - Each SPEF is read once for both corners, and the check stops when a lane's clock net
       has no wire capacitance in either corner.
     - ``make check-flat-selftest`` (a lane SPEF cut to one net must stop the session); not
       yet run on a routed revision.
   * - 91
     - Spine legs of one cycle, as the architecture planned them, run 350 to 500 um at the
       revision's spine and miss by 264 to 418 ps at placement (run top-20), so the
       requirements' 9-cycle bound from issue to patched write cannot hold with legs that go
       from flop to flop.
     - serious
     - Leg registers on each request and a landing register on each read return, and a
       register before the resolver's write buffer, make the uncontended path 13 cycles
       (*Specification*, Resolver path and Spine legs). The 9-cycle bound stays the
       requirements' and is not met.
     - ``tb/paths/run.sh`` fails on it as a listed miss (``signoff/pending``, path-bench);
       runs top-21, top-22, top-23 and top-24.
   * - 92
     - The ECO's detailed route stopped with DRT-1231 on untouched scan inputs whose routed
       wires end on the pin away from the ECO session's access points (run lane-22, two
       pins in turn).
     - moderate
     - Every scan input's net is routed again in each ECO stage, and a stage that still stops
       so tries again with the named pin's net unwired (``flow/scripts/eco_stage.sh``).
     - Run lane-22's electrical ECO routed without a stop (``runs/lane_10_revision_lane.rst``).
   * - 93
     - With ``rst_n`` on the west edge, as the plan puts it, the pin's own gate on
       ``sf_tvalid`` at the east edge is 1,037 um away: 1,031 ps against the 943 ps that
       the constraints give a reset pin to a stream output (run top-27's placement).
     - serious
     - ``rst_n`` stands beside ``clk`` at the middle of the north edge, half a row from the
       gates on ``fs_tready`` and ``sf_tvalid`` (*Specification*, Floorplan, top pins; the
       floorplan check follows it).
     - Run top-29's placement: no reset path among the failing groups
       (``runs/top_28_congestion_and_scan_order.rst``).
   * - 94
     - The top's scan chains ran along the row by location, so neighbouring scan registers
       hung under different trunk taps or clock gates, and the 5% derates on their unshared
       clock paths called for 10,116 hold buffers on scan inputs (run top-27).
     - serious
     - The top's chains visit one clock group after another (tap and gate), so that only
       the hops between groups cross branches (``flow/dcmp_top/scan_stitch.tcl``).
     - Run top-28: 1,528 hold buffers in all after the tree, against 11,123
       (``runs/top_28_congestion_and_scan_order.rst``); scan shift not yet run on it.
