==========================================
Mutants 04: survivors of the revised RTL
==========================================

This record runs the mutant check at both levels on the revised RTL (revision attempt 1,
made synthesizable, ``e518783``), answers each survivor with a test or a proof where we could,
and looks again at a full lane request queue seen from the top, which is what lane mutant 98
of the frozen RTL needed. The tool numbers mutants by their place in the design, so the
frozen RTL's numbers now name other mutants. Below, "old" numbers are those of *Mutants 01*
to *Mutants 03*.

The lane's configuration gained three runs of the lane's own bench, one of which catches
lane mutant 95, and the lane's bench an option that keeps the banks' resolver port busy,
which catches every form of lane mutant 27 that can change anything. The other answers are
three proofs in ``tb/formal`` and two checks in the path bench (``tb/paths/run.sh``), none of
which the sign-off command runs, so the tool still counts those mutants as survivors.

The revision went on without the lane half of its first attempt (*Lane run 22*), so the
lane that this record's lane results and three of its proofs rest on is not the lane on
main. The proofs of top 94 (``readahead_reset.sh``), lane 13 (the rewritten
``copy_window.sh``) and lane 27 (``space_code.sh``) were written for the lane half's copy
unit and read-ahead, and stay on the branch of this work; main keeps the frozen copy unit's
``copy_window.sh``. The lane bench's filler writes, its three new runs and the path probe's
checks came over. The top's mutants were run again on the RTL of ``f8cd425``: 90.0% all
and 95.0% control, with survivors 0 (``dcmp_lane_stage.sv:154``, a tail mask bit), 8
(``dcmp_lane_copy.sv:443``, the skip mask, the old top 8), 11 (the clock gate, the old top 11)
and 110 (``dcmp_resolve.sv:2025``, ``write_load``, the old top 108), in run so-mut-int. The
lane's mutants were not run again on that lane in this pass.

Runs
====

::

    signoff run signoff/dcmp_top.toml --only mutants -j 3 --out build/so-mut-top
    signoff run signoff/dcmp_lane.toml --only mutants -j 3 --out build/so-mut-lane

Both ended ``SIGNOFF PARTIAL``, as ``--only`` leaves the other checks out. The top's run took
2,321 s and the lane's 582 s, one after the other.

.. list-table:: Mutant figures on ``e518783``, before this record's work
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
     - replaced as proved by the tool
   * - top
     - 27 of 30 (90.0%)
     - 18 of 20 (90.0%)
     - 11, 24, 28 (all); 94, 111 (control)
     - 101, 104
   * - lane (the top's bench through lane 0, and the lane's own bench)
     - 27 of 30 (90.0%)
     - 18 of 20 (90.0%)
     - 11, 13, 27 (all); 93, 95 (control)
     - none

The bars are 85% over all modules and 70% in control logic, so both levels pass. The top's
survivors at ``bcdf1f7`` (*Performance run 05*) were 11, 24, 28, 94, 101 and 104. On
``e518783`` the tool's own proof replaced 101 and 104, and 111 took a place in the draw.

.. list-table:: Survivors on ``e518783``
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - place
     - change
   * - top 11
     - ``rtl/dcmp_clock_gate.sv:9``, in lane 0
     - the clock pin of table slot 16's gate inverted (``u_table.g_slot[16].u_gate.u_icg``)
   * - top 24
     - ``rtl/dcmp_lane_copy.sv:177``, in lane 4
     - bit 2 of ``mark_end`` inverted in one compare ``value > 5'(i)`` of the thermometer
       code behind ``mark_code``
   * - top 28
     - ``rtl/dcmp_lane_stage.sv:124``, in lane 5
     - one compare ``value == 16'(k)`` inverted in ``second_record``
   * - top 94
     - ``rtl/dcmp_lane_readahead.sv:92``, in lane 0
     - bit 7 of the reset value of ``loaded_before`` inverted (``11'h77F`` for ``11'h7FF``)
   * - top 111
     - ``rtl/dcmp_resolve.sv:1992``
     - ``write_load`` inverted as the select of ``write_next_whole``
   * - lane 11
     - ``rtl/dcmp_clock_gate.sv:9``
     - the clock pin of window line 6's gate inverted (``u_copy.g_slot[6].u_gate.u_icg``)
   * - lane 13
     - ``rtl/dcmp_lane_copy.sv:283``
     - ``state == S_RUN`` stuck at 1 in ``running``
   * - lane 27
     - ``rtl/dcmp_lane_copy.sv:177``
     - one compare ``value > 5'(i)`` stuck at 1 in the thermometer code behind
       ``space_code``
   * - lane 93
     - ``rtl/dcmp_lane.sv:514``
     - ``rst`` stuck at 0 in ``rst | start``, the placement queue's reset
   * - lane 95
     - ``rtl/dcmp_lane_parse.sv:355``
     - ``out_free`` stuck at 1 as a condition of ``pending_next``

Old survivors and their counterparts
====================================

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - old
     - now
     - relation
   * - lane 9
     - none
     - The source unit's cursor mutant is not in this draw. Lane mutant 9 is now another
       mutant of the source unit (``bank_next``), caught by ``ring_reset``.
   * - lane 14
     - lane 13
     - the copy unit's ``running`` flag, in the revised copy unit
   * - lane 94
     - lane 93
     - the placement queue's reset
   * - lane 98
     - lane 96
     - the lane request queue's ready stuck at 1, now caught by the top's bench (below)
   * - top 8
     - top 24
     - the mark of a listed copy's bytes, in the revised copy unit
   * - top 11
     - top 11
     - table slot 16's gate clocked on the falling edge, the same mutant
   * - top 108
     - top 111
     - the resolver's decision to hold a write, now on whether it covers its line

Answers
=======

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - mutant
     - answer
     - result
   * - lane 13
     - proof ``tb/formal/copy_window.sh``, rewritten for the revised copy unit
     - proved equivalent under one assumption on the classifier
   * - lane 27
     - lane bench runs with fillers; proof ``tb/formal/space_code.sh``
     - the tool's mutant is column 0, proved equivalent; columns 1 to 15 are caught
   * - lane 95
     - lane bench run ``+case=tests/cases/workload``
     - caught by the tool
   * - lane 93
     - the lane bench's short resets, with and without fillers
     - not shown, survivor
   * - lane 11
     - the lane bench with fillers
     - not shown, survivor, equivalent by reasoning only
   * - lane 96
     - the top's own bench
     - caught by ``+test=resolver``
   * - top 24
     - none (a hand copy passes the lane bench)
     - survivor, not traced
   * - top 11
     - none
     - survivor, equivalent by reasoning only
   * - top 111
     - path probe: a write that covers its whole line is never held
     - shown by the path bench only, survivor of the sign-off tool
   * - top 94
     - proof ``tb/formal/readahead_reset.sh``
     - proved equivalent
   * - top 28
     - none (a hand copy passes the lane bench, which does not check the prefix record)
     - survivor, not traced

**Lane 13.** With the mutant, ``running`` is ``loaded`` alone, and nothing else changes. The
flag is read only through ``running``, so the mutant is equivalent if ``loaded`` is never
set outside ``S_RUN``. ``loaded`` is cleared in every cycle outside ``S_RUN``, so it can be
set there only in the cycle after the segment's last command pops, if a new command is
loaded into the head in that same cycle. That needs a command behind the last one. The
script adds the assertion ``state != S_RUN -> !loaded`` to a copy of the unit with the
lane's eight window lines and proves it with ABC's PDR for every input sequence from reset,
given that no command comes after a segment's last until the unit is idle and the next
segment starts. Without that assumption the proof fails at step 10, on a command pushed
behind the last one. The assumption is the lane's order of work (the parser starts a
segment's commands only after its start, and a start is taken only while the decoder is
idle), which the proof does not cover. The old proof of lane mutant 14 read two signals that
the revised copy unit no longer has and stopped on an elaboration error, so it is replaced.

**Top 94.** The read-ahead's ``loaded_before`` is read only by the copy unit, in
``literal_loaded``, and that reaches nothing but ``literal_take`` and ``literals_done``, which
both need ``running``. ``tb/formal/readahead_reset.sh`` adds the mutant's value as a shadow
register beside the original one, with the same updates and the mutated reset value (nothing
in the read-ahead reads the register, so the shadow is the mutant's output), and asserts in
the copy unit that the two agree in every cycle outside ``S_IDLE``. The read-ahead and the
copy unit share ``clk``, ``rst`` and ``start`` as in the lane, and every other input of both
is free. It passes by k-induction in 4 steps in under two seconds::

    SBY  4:39:20 [build/formal/readahead_reset/readahead_reset] summary: successful proof by k-induction.
    SBY  4:39:20 [build/formal/readahead_reset/readahead_reset] DONE (PASS, rc=0)

A start loads both registers with the same value, and the copy unit leaves ``S_IDLE`` only
on a start, so the reset value is never read. The copy unit's clock gates are taken as their
enables, as in the other proofs.

**Lane 96 and the full request queue.** See the next section. The tool caught the mutant in
the top's bench, ``+test=resolver``, with ``case resolver: no transfer for 20000 cycles`` and
the watchdog. The hand copy in the next section shows requests sent to a full queue in the
same run.

**Top 111.** The select of ``write_next_whole`` is inverted, so the resolver judges whether a
write covers its line from the wrong one of its two candidate writes. It may then hold a
whole-line write for joins, or send a partial one without waiting. Both change only when a
write is sent: every write still goes in order and once. On a copy of the RTL with the
mutation written by hand the path bench's ``workload`` took 54,640 cycles against 52,634,
with ``ERRORS 0`` and the same output, and its path figures moved both ways (2,232 chunks
over 9 against 2,118, 948 chunks waiting with no cause against 1,056), so those counts do not
show it. We added a check to the path probe: the resolver holds a write only to be joined,
and a chunk that covers its whole line is the last of its segment on that line, since a
segment's lines never go backward (Resolution), so such a write must never be held. The
probe computes the held write's mask from the resolver's write queue in every cycle of
``write_hold`` and fails on a full one. On the RTL the check passes in ``workload`` (``0 cycles
held a write that covers its whole line``); on the hand copy it fails in 411 cycles of the
same run::

    BENCH ERROR @3076538: path probe: the resolver held a write of line 11 that covers the whole line

The check also passes on the RTL in ``resolver``, ``review``, ``review2``, ``formats``,
``eight_streams`` and ``continuation``, and the mutant was run in ``workload`` only. It reads
``write_load``, ``write_candidate``,
``write_main`` and ``write_new`` inside the resolver, besides the write queue's names that the
probe already read.

**Top 11 and lane 11.** An inverted clock pin makes a gate fire on the falling edge, so its
registers load the same values half a period early, in the same cycles. Top 11 is the old
survivor, and the argument of *Mutants 01* still holds on the revised table: slot 16 loads
only while it is the free slot at the write pointer of a table that is not full, where no
check, offer or retire reads it except the offer registers in a cycle that clears
``offer_valid``. The lane's offer fields do change while invalid, so the lane alone is not
equivalent. At the top they reach only the resolver's offer queues, whose words load only on
the lane's registered ``rsv_entry_valid`` (``g_queue[*].g_item``), so the top is equivalent
if the reasoning on the table holds. No proof was run.

Lane 11 does the same to window line 6 of the copy unit. A window line takes bytes only
after the cursor has passed its previous line and only at positions the cycle writes, while
matches read bytes of earlier cycles, so no reader should sample the half-period-early
bytes. Both rest on reasoning only.

**Top 24.** One compare of the mark thermometer in lane 4 sees bit 2 of ``mark_end``
inverted, so a listed copy's bytes in one column of a cycle are marked when they should not
be, or not marked when they should. A missing mark only sends a line out as a masked write,
as with old mutant 8. A mark beyond the listed copy lies on a byte that the decoder writes
in a later cycle, and we did not trace whether that can move an entry's offer ahead of its
bytes. A hand copy of the lane with the compare of column 0, 3, 5, 8, 11, 13 or 15 mutated
passed the lane bench's ``resolver``, ``review`` and ``workload`` cases, with and without
fillers at 60%, which fits a change of timing only. It stays a survivor.

**Lane 27.** One compare of the thermometer code behind ``space_code`` is stuck at 1, so the
copy unit may write one column past the end of its window's room, into the window line that
still waits for its bank write. That needs the window full, with the decoder seven lines
ahead of its bank writes, which no case reached while the bank port was free. The lane bench
now has ``+fillers=N``: in N% of the cycles in which the bench's own resolver is not sending,
it sends a write that enables no byte to a random line of either bank, a read-modify-write of
two port cycles that changes nothing. The port contract allows such a write, and the resolver
port is served before the decoder, so the decoder's line writes wait and its window fills.
Every one of the twelve cases still passes on the RTL with fillers at 60%, and ``resolver``,
``review`` and ``workload`` at 30% too, and the decoding rate of ``workload`` falls
from 2.828 to 2.038 bytes a cycle. On a hand copy of the RTL with one column of the
thermometer stuck at 1, ``resolver`` with fillers fails for columns 1, 2, 4, 8, 12 and 15
(column 0 is always 1, so sticking it changes nothing)::

    BENCH FAIL segment 0 byte 1744: got 00 expected 33
    BENCH FAIL segment 0 byte 1824: got 33 expected 30

and passes without them. The run takes 0.2 s, and it went into the lane's configuration as
``+case=tests/cases/resolver +fillers=60``.

The tool's run with that configuration (``so-mut-lane-after``, below) still left 27 a
survivor. The tool's line does not name the column, so we ran the tool's own mutated bench
by hand (``bench1/obj/bench`` with ``+signoff_mutant=27`` and the tool's seed): it passes
``resolver``, ``review``, ``workload``, ``formats``, ``review2`` and ``records`` with fillers
at 30%, 60% and 90%. With the same seed the hand copies fail ``review`` with fillers at 60%
for columns 1 to 11 and ``resolver`` with fillers at 60% for columns 2 to 15. So the tool's
mutant is column 0, and column 0 cannot change: the room left in the position's line,
16 less its low four bits, is 1 to 16, so ``value > 0`` always holds.
``tb/formal/space_code.sh`` proves it on the copy unit (``successful proof by k-induction``),
and the same assertion of column 1 fails in the base case. We added the ``review`` run with
fillers too, so that the configuration catches every column but 0.

**Lane 95.** With the mutant the parser clears its pending literal at the end of a Snappy
segment even when its output register is still full, so the command that it emits a cycle
later has no literal. The lane bench's ``workload`` case, not in the lane's configuration so
far, shows it on a hand copy::

    BENCH FAIL tid 3 segment 6: error flag 1, expected 0
    BENCH FAIL segment 6 byte 4094: got 38 expected 35
    BENCH FAIL tid 3 segment 7: head 5 but no carry

The run takes 1.2 s and passes on the RTL. With it in the lane's configuration the tool
catches the mutant (``lane_tb.case=workload``).

**Top 28.** The stager loads the prefix record's second raw byte (``seg_pfx_byte1``) from
another column of lane 5's record beats. The resolver reads that byte only for an LZ4 token
whose offset or length bytes cross position 4096, so the mutant needs such a segment at
lane 5 with bytes in the mutated column, and the bench cannot steer a segment to a lane.
The lane bench does not check the prefix record's outputs at all: a hand copy with columns
0, 1, 2, 5, 9 or 15 mutated passed ``records``, ``resolver``, ``review``, ``workload`` and
``formats``. It stays a survivor.

**Lane 11.** A hand copy with window line 6's gate on the inverted clock passed ``resolver``,
``review``, ``workload`` and ``formats``, with and without fillers at 60%, as the reasoning
above expects.

**Lane 93.** As old lane 94: the placement queue clears at each segment's start, so only a
lane reset shorter than five cycles, in mid-segment, could leave it stale. A hand copy ran 96
lane bench runs (``resolver``, ``review``, ``formats`` and ``workload``, resets of 1 to 3
cycles at 40 to 700 cycles into the segment, fillers at 0% and 60%) and passed every one. It
stays a survivor, not proved.

A full lane request queue from the top
======================================

The revision gives each lane a request queue of four (``u_rsv_fifo``, ``DEPTH`` 4) with a
registered ready that is high while at most one entry is full, and the resolver sends on
its copy of the ready a cycle old. The path probe (``tb/dcmp_tb_paths.sv``) now counts, at
every lane and in every cycle, how many entries the queue holds, and fails when a request is
sent to a lane whose queue holds four, since the queue drops it (``lane N was sent a request
while its request queue held 4``). ``tb/paths/run.sh`` prints the cycles at four entries and
the requests sent then. ``FIGURE lane_requests_behind_two`` keeps the old count of requests
taken behind two unfinished ones, which the old queue of two needed.

.. list-table:: Lane request queues in the path bench, lane cycles at each depth, all six lanes
   :header-rows: 1

   * - run
     - one entry
     - two
     - three
     - four
     - sent to four
   * - ``workload``
     - 31,180
     - 12,115
     - 1,722
     - 0
     - 0
   * - ``resolver``
     - 5,193
     - 537
     - 94
     - 0
     - 0
   * - ``review``
     - 8,319
     - 3,053
     - 369
     - 0
     - 0
   * - ``review2``
     - 35,976
     - 1,668
     - 137
     - 0
     - 0
   * - ``formats``
     - 6,728
     - 2,046
     - 270
     - 0
     - 0
   * - ``eight_streams``
     - 13,194
     - 4,969
     - 645
     - 0
     - 0
   * - ``continuation``
     - 5,438
     - 1,714
     - 179
     - 0
     - 0
   * - ``resolver``, lane ready stuck at 1 in all lanes
     - 2,175
     - 41
     - 50
     - 12
     - 9

The ready is low often (13,843 lane cycles of ``workload``, all but the six right after the
reset with two entries or more), and queues hold three entries in every run, but no run of
the unmutated RTL fills all four.
That follows from the ready's timing: a request sent in cycle t needs the queue at one entry
or less in cycle t - 2, so four entries need three requests in a row to one lane while its
head waits three cycles at the bank, a masked write of its own behind the write half of a
staging or decoder write. So the queue of four is full only with the mutant, and the top's
bench catches the mutant: the tool's run of lane mutant 96 hangs in ``+test=resolver``, and
the hand copy in the table, with the mutation in all six lanes, fails the probe's new check
nine times in the same run::

    BENCH ERROR @3467883: path probe: lane 0 was sent a request while its request queue held 4

The lane's own bench, whose resolver model sends requests back to back, stays in the lane's
configuration. The tool stops a mutant at its first failing run, so whether the lane's bench
alone still catches the revised mutant was not seen.

The path bench and the proofs were run as follows, the hand copies of the RTL being copies
of ``rtl/`` in the build folder with one change each, never committed::

    OUT=build/paths JOBS=2 tb/paths/run.sh workload
    OUT=build/paths BUILD=0 tb/paths/run.sh resolver review review2 formats eight_streams continuation
    OUT=build/paths_m96 RTL=build/rtl_m96 tb/paths/run.sh resolver
    OUT=build/paths_m111 RTL=build/rtl_m111 tb/paths/run.sh workload
    tb/formal/readahead_reset.sh; MUTANT=0 ...; MUTANT=2 ...
    tb/formal/copy_window.sh; BAD=1 ...
    tb/formal/space_code.sh; BAD=1 ...

::

    workload           path 15  full queue 0     sent to full 0   BENCH FAIL
    resolver           path 12  full queue 0     sent to full 0   BENCH FAIL
    resolver           path 30  full queue 12    sent to full 9   BENCH FAIL   (ready stuck at 1)

The lane bench's hand copies were built like ``tb/lane/run.sh`` builds the lane bench, with
the copy's files in place of ``rtl/``.

Checks seen to fail on a bad input
==================================

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what failed
   * - ``tb/formal/readahead_reset.sh``
     - ``MUTANT=2``: a shadow whose start value is one line lower
     - ``failed assertion ... dcmp_lane_copy.sv:649`` at step 2, ``DONE (FAIL, rc=2)``;
       ``MUTANT=0`` (the original reset value) passes
   * - ``tb/formal/copy_window.sh``
     - ``BAD=1``: the assumption on the classifier left out
     - ``failed assertion ... dcmp_lane_copy.sv:657 step 10``, ``DONE (FAIL, rc=2)``
   * - path probe, request sent to a full queue
     - copy with the request queue's ready stuck at 1 in all lanes (mutant 96)
     - nine failures in ``resolver``, as above
   * - path probe, whole-line write held
     - copy with top mutant 111
     - 411 cycles of ``workload`` fail, as above; 0 on the RTL
   * - lane bench, ``+case=tests/cases/resolver +fillers=60``
     - copies with one column of ``space_code``'s thermometer stuck at 1 (lane mutant 27)
     - wrong bytes for columns 1, 2, 4, 8, 12 and 15, as above
   * - lane bench, ``+case=tests/cases/workload``
     - copy with lane mutant 95
     - three failures in tid 3, as above; the tool catches the mutant with it
   * - ``tb/formal/space_code.sh``
     - ``BAD=1``: the same assertion of column 1
     - ``failed assertion ... dcmp_lane_copy.sv:649`` in the base case, ``DONE (FAIL, rc=2)``

Sign-off runs after the work
============================

The after-runs were made from the committed work, one at a time::

    signoff run signoff/dcmp_top.toml --only mutants -j 3 --out build/so-mut-top-after
    signoff run signoff/dcmp_lane.toml --only mutants -j 3 --out build/so-mut-lane-after
    signoff run signoff/dcmp_top.toml --only coverage -j 3 --out build/so-cov-top
    signoff run signoff/dcmp_lane.toml --only coverage -j 3 --out build/so-cov-lane
    signoff run signoff/dcmp_lane.toml --only mutants -j 3 --out build/so-mut-lane-final

``so-mut-lane-after`` ran with the lane's extra bench at five runs (the workload run and the
resolver run with fillers added), and ``so-mut-lane-final`` and ``so-cov-lane`` with the
review run with fillers as well. All ended ``SIGNOFF PARTIAL``. The top's draw is the same as
before, mutant for mutant, since nothing that the top's check runs changed.

.. list-table:: Mutant figures, before and after
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - survivors
     - time
   * - top, before (``so-mut-top``)
     - 27 of 30 (90.0%)
     - 18 of 20 (90.0%)
     - 11, 24, 28, 94, 111
     - 2,321 s
   * - top, after (``so-mut-top-after``)
     - 27 of 30 (90.0%)
     - 18 of 20 (90.0%)
     - 11, 24, 28, 94, 111
     - 2,294 s
   * - lane, before (``so-mut-lane``)
     - 27 of 30 (90.0%)
     - 18 of 20 (90.0%)
     - 11, 13, 27, 93, 95
     - 582 s
   * - lane, five extra runs (``so-mut-lane-after``)
     - 27 of 30 (90.0%)
     - 19 of 20 (95.0%)
     - 11, 13, 27, 93
     - 552 s
   * - lane, six extra runs (``so-mut-lane-final``)
     - 27 of 30 (90.0%)
     - 19 of 20 (95.0%)
     - 11, 13, 27, 93
     - 553 s

Both levels stay above the bars of 85% and 70%. The tool's notes give the same figures for
the design's own bench alone except in the lane's control logic, where 95 is caught only by
the lane's bench (90.0% by the top's bench alone, as before).

.. list-table:: Coverage after the work, all runs together
   :header-rows: 1

   * - run
     - lines
     - branches
     - by the design's own bench alone
     - time
   * - top (``so-cov-top``)
     - 98.8% (2,753 of 2,786)
     - 98.3% (1,221 of 1,242)
     - 98.8% and 98.1%
     - 599 s
   * - lane (``so-cov-lane``)
     - 99.0% (1,148 of 1,160)
     - 98.4% (497 of 505)
     - 99.0% and 98.2%
     - 308 s

Coverage was not measured before this work, and *Performance run 05* gives the same lines
and branches at ``bcdf1f7`` (98.8% and 98.1% at the top, 99.0% and 98.2% in the lane), there
without the lane's new runs.

What is open
============

- The top's survivors are unchanged: 11, 24, 28, 94 and 111. The lane's are 11, 13, 27 and
  93, where lane 95 was caught; the review run with fillers catches no mutant of this draw.
- Top 94, lane 13 and lane 27 are proved equivalent outside the sign-off command, which
  still lists them. Lane 13's proof assumes the classifier's order of work, and lane 27's
  rests on identifying its column (below). Top 11 and lane 11 are
  equivalent by reasoning only. Top 111 changes timing only and is shown by the path bench
  alone. Top 24, top 28 and lane 93 were not traced to a test.
- The proofs and the path bench run outside the sign-off command and CI. The path bench
  fails every run on the listed misses of *Performance run 05* (two-read chunks,
  ``core_reset_window``), so its new checks show only as their own messages and counts.
- No run of the unmutated RTL fills a lane request queue of four, so the full queue is seen
  only with the mutant.
- The path probe now also reads ``u_rsv_fifo.count`` in each lane and four more names of
  the resolver's write queue, which must follow any change of the RTL. The queue depths and
  the whole-line check were run in the seven runs of the table above, with the final probe,
  and the hand copies in one run each.
- The filler writes enable no byte. The port contract does not forbid them, but the top's
  resolver never sends one, so the lane runs with fillers test the lane under a load that
  only its own port allows.
- Lane mutant 27 is taken to be column 0 because the tool's mutated bench passes runs that
  every other column's hand copy fails; the tool's line does not name the column.
- Each check was run with one seed.
