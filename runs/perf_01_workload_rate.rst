==================================================
Performance run 01: where the workload's rate goes
==================================================

``+test=workload`` decodes four interleaved columns (98 segments, 390,500 bytes) and
measures the lane rate against the specification's 3.0 bytes a cycle. We ran it on copies
of the committed RTL with a probe module added to the testbench, which logs every
placement, lane command, done report, resolver job, listed-entry offer and take, and
drain, and counts the busy and blocked cycles of each unit. The probe and the prototype
changes below stayed in those copies. The bench was built as in the design's bench key
and run as::

    sim +test=workload +period_ns=0.943 +seed=1

The first look was at 8ff8c49, the breakdown below at ab0bdcd, and the change committed
with this record was measured at 133f408. The bench's own lines before the change::

    case workload counters: ERRORS 0 DROPS 0 CONTINUATIONS 0 STAGED 68 SEGMENTS 98
      STALLS 140670 RESOLVED_BYTES 123748 LISTED 15206
    FIGURE cycles 85550
    FIGURE lane_bytes_per_cycle 0.761

Where the cycles go
===================

.. list-table:: Workload at ab0bdcd, 88,222 simulated cycles
   :header-rows: 1

   * - unit
     - measured
   * - input bus
     - 12,114 beats (14% of cycles). ``fs_tvalid`` high with ``fs_tready`` low for 70,201
       cycles, 57,008 of them inside a streamed packet and 9,147 waiting for a free lane
   * - lanes, share of lane cycles
     - decoding with the predecessor resolved 32%, decoding but waiting for the predecessor
       15%, idle with both banks held 8%, free 46%
   * - resolver
     - 26,238 operations issued (22,389 chunks, 19,774 reads), 0.30 a cycle, for 15,304
       listed entries, 0.18 a cycle. Idle for lack of a usable offer 33,022 cycles
   * - open segments at the resolver
     - none 3%, one 26%, two 24%, three 26%, four 21% of cycles
   * - lanes with a usable offer
     - none 47%, one 31%, two 16%, three or more 6% of cycles
   * - offers and takes at a lane's port
     - offer to take 4 cycles (median), take to the next offer 3 cycles, so one lane gives
       an entry about every 7 cycles
   * - merger
     - 12,205 beats (14%). Engine A busy 26,503 cycles, engine B 8,571. ``sf_tready`` was
       never low

.. list-table:: Per segment, medians over the 98 segments
   :header-rows: 1

   * - figure
     - cycles or count
   * - fetch of the first beat to placement
     - 5 (mean 99)
   * - decoded bytes at the first full-table stall
     - 314
   * - stall cycles on a full table
     - 1,228
   * - placement to the done report
     - 2,296, of which 1,102 not stalled (3.7 bytes a cycle)
   * - predecessor resolved to head done
     - 16
   * - listed entries
     - 163
   * - resolver cycles per entry of one segment
     - 9.6
   * - predecessor resolved to resolved
     - 1,955
   * - resolved to drain start
     - 5

Diagnosis
=========

At the start of a segment these columns copy from the predecessor about every 10 bytes,
so a lane lists its 33rd copy after about 310 bytes and then waits until the predecessor
is resolved. The predecessor is resolved only after its own decode ends, so the segments
of one stream decode one after another, and the run's length is the sum, over the longest
stream, of each segment's decode after its predecessor resolved (48% to 58% of a stream's
span), its resolution after the decode (8% to 17%), and the time its packet waited to be
placed after the predecessor resolved (33% to 42%).

Two faults make that chain far longer than the decode alone. First, 30 of the 98 packets
are not in place, so they are streamed, and the input bus runs at the lane's pace for the
whole packet. When that lane stalls on its table, the input stops for every stream, which
is 57,008 cycles of the run, and the successor that would let a stalled segment move sits
behind it. Second, the resolver serves one segment's entries slowly. A lane offers one
entry per round trip of about seven cycles (take through the spine, pointer move, a cycle
with the offer dropped, offer back through the spine), and a segment's reads may only go
out when no read of another lane in the same half of the row is outstanding. With one or
two segments open at a time, the resolver issues 0.30 operations a cycle and waits on
offers for 37% of the run.

A bigger listed-copy table does not help. We tried 256 entries at 8ff8c49 with reads
returned from any lane (fix 1 below). The lanes then list every copy that touches an
unresolved byte, LISTED grew from 14,845 to 27,589 and RESOLVED_BYTES from 119,981 to
210,758, and the rate fell from 0.849 to 0.609. With fixes 1 and 2 as well it fell from
1.179 to 0.681.

Fixes
=====

Each fix was tried in a copy and measured on the same run. All of these copies pass
``+test=workload``.

.. list-table:: Lane rate with each fix
   :header-rows: 1

   * - build
     - change
     - lane bytes a cycle
   * - ab0bdcd
     - as committed
     - 0.761
   * - committed here
     - the table offers its next item in the cycle after a take
     - 0.800
   * - copy
     - the above, with reads returned from any lane (fix 1)
     - 0.913
   * - copy
     - the committed change, with a packet that is not in place held whole in the lane
       (fix 2)
     - 0.896
   * - copy
     - the committed change with fixes 1 and 2
     - 1.197
   * - copy at 8ff8c49
     - fixes 1 and 2 with pushed offers, 16 reads and 16 operations in flight, and a write
       joined to a waiting write of the same line (fix 3), against 1.179 without fix 3
     - 1.408

The committed change is in ``dcmp_lane_table``. The following item's pointer has a
register of its own and its readiness is found beside the current item's, so a take only
selects. The twelve bench runs and the 27 lane testbench runs pass, and
``+test=eight_streams`` goes from 0.870 to 0.906. The table alone, synthesized for ASAP7
RVT at SS and repaired by OpenROAD with ideal wires, grows from 1,025 to 1,086 um2 and
meets 943 ps in both versions.

Fixes 1 and 2 should go in together. Each alone gains 12% to 14%, because the other half
of the chain then sets the rate, and together they gain 50%.

1. Reads returned from any lane. The resolver tags each read with its lane, keeps eight
   return lines in issue order, and writes each lane's return into that lane's oldest
   pending line, so reads to several lanes are outstanding at once. This replaces the two
   return channels in ``dcmp_resolve`` and their rule of one lane at a time. The top passes
   every lane's ``rsv_rd_valid`` and ``rsv_rd_data`` to the resolver instead of one lane
   for each half.
2. A packet that is not in place held whole in the lane. The copy stood a 260-beat queue
   in for the lane's staging queue. In the design the packet would be staged at bus speed
   into the lane's other bank, which must be free, and the decoder would read its body
   from there. The dispatcher then needs a lane with both banks free for such a packet,
   and frees the second bank at the done report. Packets longer than 4,096 bytes and
   continuations stay streamed.
3. Offers pushed under credit, more reads and operations in flight, and a write joined to
   a waiting write of the same line (+19% together). A lane sends its entries one a cycle
   into a queue of six for that lane in the resolver, and each started entry returns a
   credit. Almost half of the chunk writes land in the same line as the write before them.
   Joining a write to the one still waiting saved 19% of the read-modify-writes in the
   destination bank, which otherwise starve the reads of copies whose source is in the
   segment's own bank. A joined write carries up to four retires, which the lane's port
   does not have yet.

Even with all of them the streams stay serialized. The longest stream holds 99,800 bytes,
and at the 3.7 bytes a cycle that a lane decodes in the system when not stalled it needs
about 27,000 cycles, which caps the run at about 2.4 bytes a cycle a lane. 3.0 needs the
lanes to decode at about 4.6 bytes a cycle inside the system, which they reach only in the
lane testbench's continuation runs, where nothing is listed and no other unit shares the
bank port. The alternative, segments of one stream decoding side by side, needs a table
that holds a whole segment's listed copies and a resolver about twice as fast.

Not checked
===========

The prototypes were measured only on ``+test=workload`` and are not timed. The time from
a chunk's issue to its retire was not measured. The committed change was not synthesized
with the lane, and its path from a take to the offer registers should be watched at the
lane's next placement. The ceiling rests on the per-stream decode times, not on a run.
