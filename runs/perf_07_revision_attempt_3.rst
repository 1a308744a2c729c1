=============================================================
Performance run 07: revision attempt 3, the lane's input path
=============================================================

At f8cd425 the lane is the revision's top half's lane, with its 8-byte copy unit, and the
top carries attempt 2's resolver. The bench reads 1.128 decoded bytes a cycle a lane on
``+test=workload`` and 1.166 on ``+test=eight_streams``. *Performance run 06* found the
input to be the largest cause: while a streamed packet is on the bus, the bus moves at its
lane's pace. This attempt measures why a streamed packet moves so slowly and changes the
lane's input path where the cause lies.

The attempt's RTL is not the layout RTL of this pass, since the lane was already being
routed from f8cd425 and the attempt's lane places 5.8 ps worse. It is kept as
``runs/perf_07_revision_attempt_3.patch``, the change of ``rtl/`` from f8cd425 to the
attempt's 16-line commit (6f10cc5 below), which applies with ``git apply``. The commits
named here were made on the attempt's own branch. Its placement runs are lane-23p (32
lines) and lane-24p (16 lines) in the run table.

Measurement
===========

``tb/lane/rate.sh`` no longer built at f8cd425: its bind still named signals of the copy
unit of *Performance run 04* (``u_copy.literal_loaded``), which the lane no longer has.
The bind now follows the 8-byte copy unit (ffac7b8). The lane probe also counts, in every
lane cycle of a streamed packet from its command to its last beat, what the packet's next
beat waits for: no beat offered by the staging leg, a prefix write waiting for the bank
port, or a read-ahead ring that is full. A full ring is split by what the lane is doing:
stalled on a full table, copying, waiting for a bank source line, or with the parser
holding. ``rate.sh`` takes more top tests, a build folder (``OUT``) and a thread count
(``JOBS``)::

    OUT=build/lane_rate sh tb/lane/rate.sh workload top eight_streams

.. list-table:: Streamed packets at f8cd425, top bench with both probes
   :header-rows: 1

   * - count
     - workload
     - eight_streams
   * - input cycles, of them stopped inside a streamed packet with the credits used up
     - 60,244, 24,643 (41%)
     - 28,940, 8,224 (28%)
   * - lane cycles inside a streamed packet, beats taken, cycles a beat
     - 27,030, 1,588, 17.0
     - 9,279, 739, 12.6
   * - next beat not offered (leg empty, credits)
     - 0
     - 0
   * - next beat behind a prefix write (bank port)
     - 0
     - 0
   * - read-ahead full, lane stalled on its table
     - 13,037
     - 2,598
   * - read-ahead full, lane copying
     - 6,126
     - 2,791
   * - read-ahead full, copy waiting for a bank source line
     - 4,424
     - 2,136
   * - read-ahead full, parser holding or other
     - 1,854
     - 1,015

So the staging leg never starves a streamed lane, and the prefix writes never wait for the
bank port. In every cycle in which a streamed packet's beat is not taken, the four-line
read-ahead ring is full, and the ring drains only as fast as the lane decodes. In half of
those cycles the lane is stalled on its table behind an unresolved predecessor, and in
another sixth the copy waits for a bank source line, which is the decoding bank's port.
The dispatcher's hold of the input is the consequence: a streamed packet's beats fill the
staging queue, whose head then waits on that lane's leg, and every other packet waits
behind it. The lane testbench
shows the same pattern on one lane (workload, streamed: 10.8 cycles a beat, 26% of them
stalled, 30% copying and 22% waiting for source lines).

Model
=====

The performance model was set to f8cd425 as built: the 8-byte copy unit of one command a
cycle, a read-ahead of four lines, packets not in place staged whole after a wait of at
most 256 cycles, staging at a beat a cycle under four credits, pushed offers with four
credits, entries chained, 16 operations in flight, reads to any lane, one line held for
joins, and attempt 2's order of closing reads and head jobs. It reads 1.292 and 1.332,
15% and 14% above the RTL. A new setting, ``body_queue``, gives the lines of a queue that
takes streamed beats past the read-ahead's ring, while the parser still sees only the
ring.

.. list-table:: Model at f8cd425, one change at a time (workload, eight_streams)
   :header-rows: 1

   * - change
     - workload
     - eight_streams
     - cause it answers
   * - as built
     - 1.292
     - 1.332
     -
   * - read-ahead ring of 8 lines
     - 1.332 (+3.1%)
     - 1.351 (+1.4%)
     - read-ahead depth
   * - eight staging credits
     - 1.327 (+2.7%)
     - 1.383 (+3.8%)
     - staging credits
   * - wait for a pair of free banks of 64 cycles
     - 1.353 (+4.7%)
     - 1.476 (+11%)
     - the dispatcher's hold
   * - wait of 1,024 cycles
     - 1.416 (+9.6%)
     - 1.297 (-2.6%)
     - the dispatcher's hold
   * - decoding bank's port free of other traffic
     - 1.483 (+15%)
     - 1.357 (+1.9%)
     - bank port contention
   * - body queue of 16 lines
     - 1.377 (+6.6%)
     - 1.391 (+4.4%)
     - read-ahead depth
   * - body queue of 32 lines
     - 1.411 (+9.2%)
     - 1.468 (+10%)
     - read-ahead depth
   * - body queue of 256 lines (a whole packet)
     - 1.732 (+34%)
     - 1.660 (+25%)
     - read-ahead depth

Changes below about 5% are within what a small shift of timing moves the model, as the
wait's two settings show by moving the two cases apart. A whole packet held in the lane
gains 25% to 34%, which agrees with *Performance run 06*, but it is 4 KB, a bank's worth
of flops. The other bank cannot hold it, since a packet is streamed exactly when no lane
has both banks free, and the segment's own bank cannot either, because a packet not in
place is one whose unread body and decoded bytes together would exceed the bank. The
staging credits and the prefix writes are not causes. A free decoding port is the lane's
decode rate, not its input. So we built the body queue, sized by the lane's area and
timing.

What changed
============

The lane has a body queue (``u_body_fifo``, a ``dcmp_lane_fifo`` of 128 bits and
``BODY_LINES`` entries) between the staging unit's body output and the read-ahead's beat
input. A streamed body's beats enter it at the bus's pace and the read-ahead takes them
from its head as its ring frees lines. The queue is emptied at every segment start, as
the command queue behind placement is. Its entries load under their own clock gates from
the write pointer, its output is a select by the read pointer into the ring's slot
registers, and its ready is a register, so every path through it runs register to
register. A deep ``dcmp_lane_fifo`` takes any valid while it has room, so the staging
unit's push is gated by the ready it sees. The first version left that gate out, so a
beat offered in the cycle after a start, while the ready is still low, went into the
queue twice, and the lane testbench showed it at once (49 of its 51 runs failed). Staged
and held bodies do not use the queue, and no lane port changed, so the top is unchanged.

The first commit (1f02107) had 32 lines. The lane then placed at -27.4 ps, so the
queue was cut to 16 lines (6f10cc5).

Figures
=======

.. list-table:: Lane bytes a cycle, top bench at 943 ps
   :header-rows: 1

   * - build
     - workload
     - eight_streams
   * - f8cd425
     - 1.128
     - 1.166
   * - model, f8cd425 as built
     - 1.292
     - 1.332
   * - 1f02107, 32 lines (probe build)
     - 1.203
     - 1.294
   * - model, 16 lines
     - 1.377
     - 1.391
   * - 6f10cc5, 16 lines (sign-off bench)
     - 1.189
     - 1.286

.. list-table:: Probe counts on the workload
   :header-rows: 1

   * - count
     - f8cd425
     - 32 lines
     - 16 lines
   * - ``FIGURE cycles``
     - 57,679
     - 54,107
     - 54,716
   * - input cycles, of them stopped inside a streamed packet
     - 60,244, 24,643
     - 56,671, 21,760
     - 57,286, 21,109
   * - lane cycles inside a streamed packet, beats, cycles a beat
     - 27,030, 1,588, 17.0
     - 25,452, 2,148, 11.8
     - 24,034, 1,823, 13.2
   * - idle lane cycles during a streamed packet's beats
     - 81,474
     - 66,860
     - 66,502
   * - stalled lane cycles, of them behind an unresolved predecessor
     - 91,540, 63,926
     - 86,434, 56,778
     - 87,002, 57,331
   * - input cycles waiting for a pair of free banks, for any lane
     - 7,282, 10,392
     - 7,336, 9,628
     - 7,130, 10,840

.. list-table:: Probe counts on eight_streams
   :header-rows: 1

   * - count
     - f8cd425
     - 32 lines
     - 16 lines
   * - input cycles, of them stopped inside a streamed packet
     - 28,940, 8,224
     - 26,384, 5,156
     - 26,522, 5,849
   * - lane cycles inside a streamed packet, beats, cycles a beat
     - 9,279, 739, 12.6
     - 6,491, 899, 7.2
     - 7,123, 899, 7.9
   * - idle lane cycles during a streamed packet's beats
     - 35,006
     - 20,899
     - 23,470
   * - stalled lane cycles, of them behind an unresolved predecessor
     - 14,916, 6,714
     - 15,461, 5,813
     - 14,730, 5,274
   * - input cycles waiting for a pair of free banks, for any lane
     - 2,341, 7,498
     - 3,154, 7,091
     - 2,973, 6,787

With 32 lines the RTL gains 6.6% on the workload and 11% on eight_streams, against the
model's 9.2% and 10%. With 16 lines it gains 5.4% and 10.3%, against the model's 6.6% and
4.4%. The sign-off bench's other counts on the workload at 6f10cc5: ``FIGURE cycles``
54,716 against 57,679, lane stall cycles 87,002 against 91,540, resolved bytes a segment
1,115.2 against 1,103.9. The probe build of 6f10cc5 prints the same two figures as the
sign-off bench. More packets are streamed on the workload with the queue (1,823 beats
with 16 lines and 2,148 with 32, against 1,588), because the placements shift once the
input runs sooner, and they move at 13.2 and 11.8 cycles a beat instead of 17.0.

Timing and cells
================

Each version of the lane was synthesized and placed in this worktree's build folder
(``make lane-place THREADS=3``, then ``make lane-paths THREADS=3``). The lane's outline
follows its synthesized area, so the queue also grows the lane. The before column is read
from the placement made for 5a7590a, whose lane RTL f8cd425 keeps.

.. list-table:: Lane placement at 943 ps (``3_place.log``, ``reports/3_place_paths.txt``)
   :header-rows: 1

   * - build
     - cells, synthesized
     - die, um
     - global placement, worst slack
     - placed, worst slack
     - tns max
     - failing endpoints
   * - f8cd425 (5a7590a's build)
     - 47,883
     - 161.136 x 123.120
     - -45.5 ps
     - -3.16 ps
     - -12.86 ps
     - 9 in 4 groups
   * - 1f02107, 32 lines
     - 60,852
     - 177.552 x 139.320
     - -108.8 ps
     - -27.40 ps
     - -126.99 ps
     - 30 in 11 groups
   * - 6f10cc5, 16 lines
     - 53,053
     - 168.480 x 130.680
     - -88.6 ps
     - -8.96 ps
     - -96.66 ps
     - 38 in 23 groups

.. code-block:: text

    6f10cc5: 38 failing endpoints in 23 groups
     slack ps depth  ends  startpoint -> endpoint
         -9.0    22     4  parse_slot[*]_reg -> parse_pointer[*]_reg
         -7.1    20     2  u_copy.literal_next[*]_reg -> u_copy.index[*][*]_reg
         -6.5    21     4  parse_slot[*]_reg -> parse_slot[*]_reg
         -5.5    20     1  prefix_length[*]_reg -> body_start[*]_reg
         -3.8    20     2  body_end[*]_reg -> u_parse.literal_start[*]_reg
         -3.6    20     3  u_source.cursor[*]_reg -> u_stage.body_below[*]_reg

No failing group starts or ends in the queue, in either version. The worst group in both
is the parser's own loop from ``parse_slot`` through the parse window to
``parse_pointer``, which 5a7590a's placement had at -0.3 ps with 16 cells and which now
runs through 22. The queue adds no logic to that loop, so the loss comes from the larger
outline and the netlist that synthesis maps around the queue: global placement starts
43 ps to 63 ps worse, and repair recovers most but not all of it. At 16 lines the lane
places within 9 ps of 943 ps, 6 ps worse than before, with tns -96.7 ps against -12.9 ps.

The lane stays under its ceiling of 92,000 cells at 53,053 (+5,170, 11%), with a
synthesized area of 9,485 um2 against 8,680 um2. The lane synthesizes flat, so its count
has no units. Flops rise by 2,062 (6,506 to 8,568), which are the queue's 2,048 data bits
and its pointers and count, clock gates by 16, and the read select and the rest take
about 3,100 cells. The top's synthesis holds the lane as a black box, and the top's RTL
did not change. Cells from ``build/flow/dcmp_top/1_synth_stat.txt``, counted with
submodules, beside *Performance run 06*'s figures at 3f8084e:

.. list-table:: Flow synthesis of the top, cells by unit
   :header-rows: 1

   * - unit
     - 3f8084e
     - 6f10cc5
   * - ``dcmp_resolve``
     - 71,707
     - 71,707
   * - ``dcmp_merge``
     - 8,892
     - 8,870
   * - ``dcmp_dispatch``
     - 4,297
     - 4,297
   * - ``dcmp_ring``
     - 2,324
     - 2,364
   * - the top's own logic
     - 15,324
     - 15,324
   * - ``dcmp_top``
     - 102,544
     - 102,562

The ring's 40 cells are the ring node's reset change of 2dfa2a6, and the merger's 22 the
mapping's own variation. The top stays under its ceiling of 112,000 cells by 9,438.

What limits the rate now
========================

The input still stops inside streamed packets for 37% of its cycles on the workload
(21,109 of 57,286) and 22% on eight_streams. With the queue of 16 lines a streamed beat
takes 22% fewer cycles on the workload and 37% fewer on eight_streams, but the queue holds
256 bytes, not the 4 KB a whole packet would need. Almost half of the cycles in which a
streamed beat waits are stalls of its lane behind an unresolved predecessor, so the two
largest causes of *Performance run 06* meet here: a streamed packet waits on its lane's
table, and the input, with every other stream's next packet, waits on that packet. Behind
those come the lanes' decode rate, about 3.2 bytes a cycle while not stalled (the copy of
8 bytes and one command a cycle, and source lines read through the decoding bank's port),
and the waits for a lane with a free bank (10,840 input cycles) or a pair (7,130).

Checks
======

All runs at 6f10cc5 unless named, each with its own output folder::

    signoff run signoff/dcmp_top.toml --only bench -j 3 --out build/so-bench
    signoff run signoff/dcmp_lane.toml --only bench -j 3 --out build/so-lane-bench
    signoff run signoff/dcmp_lane.toml --only coverage -j 3 --out build/so-lane-cov
    signoff run signoff/dcmp_lane.toml --only mutants -j 3 --out build/so-lane-mut
    make lane-synth top-synth THREADS=3

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - top bench, twelve runs and the checks of the dut, clocks and reset
     - PASS, 16 of 16 items, 407 s
   * - the top's extra bench runs (``reset_edges``, ``reset_transfer``, seeded
       ``reset_min``, ``review3``), run by hand from the sign-off bench's build, since the
       bench check does not run them
     - BENCH PASS, all four
   * - lane bench, the top bench's twelve runs through every lane and the lane
       testbench's three runs
     - PASS, 15 of 15 items, 422 s
   * - lane testbench, all 17 cases in three modes (``tb/lane/run.sh``'s loop)
     - 45 of 51 pass, as at f8cd425
   * - lane coverage, lines and branches
     - PASS, 98.8% and 98.3% by the lane's own bench, 454 s; nothing of the queue is
       among the nine points not reached
   * - lane mutants
     - PASS, 27 of 30 over all modules and 19 of 20 in control logic, 739 s
   * - flow synthesis of the lane and the top
     - pass, 53,053 and 102,562 cells
   * - lane placement and its paths
     - -8.96 ps, tns -96.66 ps, 38 endpoints

.. code-block:: text

    PASS  bench        16 of 16 items passed, 407 s
    figures: bench_cycles=54716 bench_lane_bytes_per_cycle=1.189
      bench_lane_stall_cycles=87002 bench_continuations=0
      bench_resolver_bytes_per_segment=1115.2 bench_staged_fraction=0.694
      bench_eight_streams_lane_bytes_per_cycle=1.286 bench_eight_streams_continuations=2
    PASS  bench        15 of 15 items passed, 422 s

What failed or went unchecked
=============================

- The lane places at -8.96 ps with 38 failing endpoints, against -3.16 ps and 9 before.
  The queue is not on any failing path, but the lane is 6 ps further from 943 ps, and the
  parser's loop is its worst group. With 32 lines it placed at -27.40 ps, which is why
  the queue has 16.
- The lane was taken only to placement. Clock tree, routing and sign-off timing were not
  run, and the lane's outline grows from 161.136 x 123.120 um to 168.480 x 130.680 um,
  which widens the top's row. The top was not floorplanned or placed against it. Both
  outlines are above the specification's die area goal of 19,230 um2, which the lane at
  f8cd425 already exceeded.
- The 32-line figures come from the probe build alone, since that version's bench checks
  were not run; its lane testbench runs were.
- The lane testbench (51 runs) passes 45 runs at 1f02107 and at 6f10cc5, as at f8cd425.
  The six runs of the ``review3_errors`` and ``review3_flags`` cases fail at f8cd425 too,
  with the same counts (1, 1, 1 and 9, 4, 4 failures).
- Coverage counts the instances of ``dcmp_lane_fifo`` as one module, so it does not show
  the body queue's own branches apart from the other queues'. The probe shows the queue
  full on the workload (1,536 cycles in which a beat waits on a full queue beside a ring
  with room).
- Four mutants of the lane survive. Survivor 11 is in the body queue: the test pin of
  entry 11's clock gate held at 0. It shows only with ``test_mode`` high, which no bench
  run drives, and no test was written for it. The other three are the source cursor's
  reset constant (8), ``state == S_RUN`` held at 1 in the copy's ``running`` (14) and the
  command queue's ``rst`` held at 0 in ``rst | start`` (95), the last two as in
  *Performance run 04*.
- The top's coverage and mutants, equivalence and the path bench were not run.
- The specification's *Dispatch* section still says that a streamed packet holds the
  input at its lane's pace for its whole length, and does not name the body queue. It was
  not changed here. The README and the pending row of the lane rate still give earlier
  figures.
- The figures stay far below the specification's 3.0. The whole-packet store that the
  model asks for is not buildable in the lane's flops, and the chain of stalls behind it
  was not touched.
