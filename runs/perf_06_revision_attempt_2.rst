===============================================
Performance run 06: revision attempt 2, the top
===============================================

The first revision attempt, made synthesizable at e518783, reads 1.237 decoded bytes a
cycle a lane on ``+test=workload`` and 1.285 on ``+test=eight_streams``. This attempt
measures where the top's RTL loses cycles, with the lane's RTL and ports frozen, and
changes the resolver where the largest cause on the top's side lies. The lane is not
changed.

Measurement
===========

We bound a second probe into the top (``tb/lane/top_probe.sv``, with
``tb/lane/top_probe_bind.sv``) beside the lane probe of *Performance run 04*. For every
lane cycle stalled on a full table it records why the table does not drain, as the
resolver sees that lane's item queue. For every cycle of a lane without a segment, and
every cycle of the input, it records what the dispatcher is doing. It also counts the
cycles in which a picked closing read or head job waits to start. Both probes were built
into a copy of the top bench in the build folder and run on both cases at 943 ps.
``tb/lane/rate.sh`` now binds the top probe too and prints its lines (``sh tb/lane/rate.sh
workload top``), which was not run after that edit.

.. list-table:: Stalled lane cycles on the workload at e518783, by what the lane's queue head waits for
   :header-rows: 1

   * - cause
     - lane cycles
   * - stalled on a full table, all causes
     - 82,520
   * - queue head belongs to the stalled segment, whose predecessor is not resolved
     - 60,030
   * - predecessor resolved, head job not yet done
     - 4,930
   * - queue head usable, resolver busy with another lane or a head job
     - 9,096
   * - queue head usable, resolver on this lane's entries
     - 7,927
   * - queue head belongs to the other bank (one push order, row 52)
     - 0
   * - queue empty or resolver idle
     - 537

.. list-table:: Idle lane cycles and input cycles on the workload at e518783
   :header-rows: 1

   * - what the dispatcher does
     - idle lane cycles
     - input cycles
   * - run, total
     - 135,643 of 331,182
     - 55,197
   * - beats of a streamed packet, at its lane's pace
     - 71,774
     - 24,297 with the staging credits used up
   * - beats of a staged packet
     - 23,967
     - 556 with the staging credits used up
   * - waiting for a lane with both banks free (at most 256 cycles)
     - 9,671
     - 8,142
   * - waiting for a lane with an idle decoder and a free bank
     - 4,019
     - 4,924
   * - no packet at the input
     - 25,722
     -

The probe also showed that the resolver kept closing reads and head jobs waiting behind
entries. A picked closing read waited 10,300 cycles over the run, 8,726 of them because
the resolver was running entries and 1,574 because other segments' operations were still
in flight. The attempt 1 resolver issued a closing read only from an idle job state with
no operation in flight anywhere, and entries that chain from one another never return the
job state to idle while any lane has a usable item. Picked head jobs waited 5,359 cycles,
5,261 of them behind entries. Every such wait lies on a stream's critical path, since the
successor cannot start before the closing read of its predecessor returns.

The performance model (``model/perf.py``) was set to the RTL as built: the lane's copy of
16 bytes and one command a cycle, a window of 96 bytes below the last listed end, eight
source lines, packets not in place staged whole after a wait of at most 256 cycles, pushed
offers with four credits, entries chained, 16 operations in flight, reads to any lane, a
request to a lane every cycle, and one line held for joins (``join_depth=2``). With that
last setting the model joins 4,594 chunk writes into 21,169 writes, close to the 4,852
into 19,456 of the RTL's probe in *Performance run 03*. Two settings were added so that
the model can take the attempt 1 resolver's order: ``head_first=false`` starts head jobs
only when no entry starts, and ``fence_idle=true`` issues a closing read only from an idle
resolver with nothing in flight. The model reads 1.369 and 1.509 at attempt 1's order,
10.7% and 17% above the RTL.

.. list-table:: Model, one change at a time from attempt 1 as built (workload, eight_streams)
   :header-rows: 1

   * - change
     - workload
     - eight_streams
     - side
   * - attempt 1 as built
     - 1.369
     - 1.509
     -
   * - closing reads in the specification's order, heads as in attempt 1
     - 1.498 (+9.4%)
     - 1.614 (+7.0%)
     - top
   * - closing reads and head jobs in the specification's order
     - 1.485 (+8.5%)
     - 1.614 (+7.0%)
     - top
   * - the same, and two issue slots
     - 1.527 (+12%)
     - 1.652 (+9.5%)
     - top
   * - the same, and a write buffer of four lines
     - 1.506 (+10%)
     - 1.618 (+7.2%)
     - top
   * - the same, and no packet streamed: packets not in place wait whole in a queue in the lane
     - 1.907 (+39%)
     - 1.796 (+19%)
     - lane (not buildable in the lane's frozen RTL)
   * - the same, and the patch side buffer
     - 1.705 (+25%)
     - 1.692 (+12%)
     - lane
   * - the same, and a window with a valid bit a byte
     - 1.553 (+13%)
     - 1.608 (+6.6%)
     - lane

The largest cause is the input. While a streamed packet is on the bus, the bus moves at
its lane's pace, about 14 cycles a beat, because that lane also stalls on its table, and
44% of the run's input cycles are spent so. In the model, holding every packet that is not
in place whole in the lane removes most of it and gains 28% over the specification's
order. That needs a store for the packet in the lane or a faster read-ahead, both lane
changes, or a third bank a lane, which the floorplan does not have. On the top's side the
only lever is the wait for a pair of free banks: 1,024 cycles instead of 256 gives +6% on
the workload and -2% on eight_streams in the model (``whole_wait=1024``), within its noise,
against the specification's 256. The next cause, the stalls behind an unresolved predecessor, is the
structure of the fixed rules. It shortens when a predecessor resolves sooner, which on
the top's side is the closing read's wait, and when the lane decodes faster, which is the
lane's. So the largest cause on the top's side is the order of the resolver's closing work,
and this attempt changes it.

What changed
============

The resolver now keeps a count of the operations in flight for each destination bank,
raised at issue and lowered when an operation without a write aligns or when a write is
sent to its lane (12 counters of five bits, the global count split by bank). A segment's
closing read may issue as soon as the count of its own bank is zero and a read slot is
free, instead of waiting for the whole pipeline to empty. The read then reaches the lane
behind every write of its segment, since the lane performs its requests in order, which is
the rule of *Resolution* in the specification. A closing read that may issue goes ahead
of the next entry: an entry that would chain from the previous one waits a cycle while the
closing read issues from the idle state. A write of a segment whose end marker has been
taken is never held for joins, because nothing more of that segment can join it and its
closing read waits for it.

We also put head jobs ahead of entries, as the specification asks (*Resolution*: a head
job starts ahead of any entry). Together with the closing read's own count, that corrupts
``+test=formats`` (commit 49be977): 12 bytes of one line, stream 2 segment 4, decoded
positions 1940 to 1951, come out wrong, and the two reset runs that replay the formats case
fail the same way. Each change alone passes the formats case. Heads ahead of entries with
the old closing read also reads lower (1.193 on the workload, 1.229 on eight_streams). The
failure was not traced in the time available, so the head job keeps attempt 1's order
(3f8084e), and the corruption stands as a weakness found: some ordering of a head fill
against another segment's operations in flight gives wrong data, and the rule that
prevents it in the committed RTL is not known.

Figures
=======

.. list-table:: Lane bytes a cycle
   :header-rows: 1

   * - build
     - workload
     - eight_streams
   * - attempt 1 at e518783 (*Performance run 05*)
     - 1.237
     - 1.285
   * - model, attempt 1 as built
     - 1.369
     - 1.509
   * - model, closing reads in the specification's order, heads as in attempt 1
     - 1.498
     - 1.614
   * - 49be977, closing reads on their bank's count and heads ahead of entries (fails
       ``+test=formats``)
     - 1.243
     - 1.351
   * - 3f8084e, closing reads on their bank's count, heads as in attempt 1
     - 1.339
     - 1.306

The bench's counters on the workload: ``FIGURE cycles`` 48,612 against 52,634, lane
stall cycles 78,020 against 82,520, resolved bytes a segment 1,095.5 against 1,101.6.

What limits the rate now
========================

The probes at 3f8084e, on the workload, beside the same counts at e518783:

.. list-table:: Workload, probe counts
   :header-rows: 1

   * - count
     - e518783
     - 3f8084e
   * - cycles a picked closing read waited
     - 10,300
     - 372
   * - cycles a picked head job waited, behind entries
     - 5,359, 5,261
     - 7,776, 7,678
   * - stalled lane cycles
     - 82,520
     - 78,020
   * - of them, own predecessor not resolved
     - 60,030
     - 51,421
   * - of them, predecessor resolved, head job not done
     - 4,930
     - 6,623
   * - of them, usable item waiting while the resolver serves another lane or a head
     - 9,096
     - 11,270
   * - of them, usable item while the resolver serves this lane
     - 7,927
     - 7,818
   * - of them, the other bank's item at the queue head (row 52)
     - 0
     - 327
   * - lane cycles without a segment, of all lane cycles
     - 135,643 of 331,182
     - 116,637 of 307,068
   * - of them, inside a streamed packet's beats
     - 71,774
     - 54,292
   * - input cycles stopped inside a streamed packet, of all input cycles
     - 24,297 of 55,197
     - 18,631 of 51,178
   * - input cycles waiting for a pair of free banks, for any lane
     - 8,142, 4,924
     - 6,682, 8,167
   * - lane decode rate while not stalled (lane probe)
     - 3.483
     - 3.498

.. code-block:: text

    workload: FIGURE lane_bytes_per_cycle 1.339
      lanes 6, segments 98, bytes 390500, decoding cycles 189656, stalled 78020
      unstalled rate 3.498 bytes a cycle, rate with stalls 2.059, copy busy 189362, queue empty 103864
      port cycles a segment: total 1463 (decoding bank while decoding 1049)
       merge 160, rsv_read 164, rsv_write 149, staging 106, drain 249, dec_write 258, dec_load 0, dec_copy 290, dec_ahead 87
    eight_streams: FIGURE eight_streams_lane_bytes_per_cycle 1.306
      lanes 6, segments 48, bytes 180614, decoding cycles 71718, stalled 18409
      unstalled rate 3.388 bytes a cycle, rate with stalls 2.518

The input is still the first limit: 36% of its cycles are spent inside streamed packets,
and lanes hold no segment 38% of the time, almost half of it while a streamed packet is on
the bus. Two thirds of the stalls are behind an unresolved predecessor, the structure of
the fixed rules. The closing read's wait is gone. Head jobs now wait longer behind entries
(7,776 cycles), because successors are ready sooner, and the stalls charged to an unfinished
head job rise to 6,623, which the specification's order would remove if the fault it exposed
were found. The lanes' unstalled decode rate is unchanged at 3.5, which is the lane's. The
model at this order reads 1.498 and 1.614, 12% and 24% above the RTL, so the RTL still loses
cycles that the model does not have, mostly on eight_streams.

Synthesis
=========

The flow's synthesis (``make top-synth THREADS=3``, Yosys with the slang front end, the
lane as a black box) passes at 3f8084e. It was run again at e518783 in a separate build
folder for the before column. Cells from ``build/flow/dcmp_top/1_synth_stat.txt``, counted
with submodules:

.. list-table:: Flow synthesis, cells by unit
   :header-rows: 1

   * - unit
     - e518783
     - 3f8084e
   * - ``dcmp_resolve``
     - 71,276
     - 71,707
   * - ``dcmp_merge``
     - 8,798
     - 8,892
   * - ``dcmp_dispatch``
     - 4,376
     - 4,297
   * - ``dcmp_ring``
     - 2,324
     - 2,324
   * - the top's own logic (staging queue, spine stages, reports, counters)
     - 15,324
     - 15,324
   * - ``dcmp_top``
     - 102,098
     - 102,544

The merger and the dispatcher did not change, so their differences of about 100 cells are
the mapping's own variation. The earlier state of this attempt, 49be977, synthesized to
102,567 with the resolver at 71,878.

The 12 counters of ops in flight for each bank and their compares are the resolver's
growth of 431 cells. The top stays under its ceiling of 112,000 cells by 9,456 cells, which pays
for it. Nothing was removed to offset it. The counters sit inside the resolver and feed only
its issue logic, so every spine leg stays as it was, register to register, with at most a
multiplexer at the capturing side. Nothing was placed or timed.

Checks
======

All runs were made at 3f8084e unless named, with their own output folders in the build
folder::

    signoff run signoff/dcmp_top.toml --only bench -j 3 --out build/so-bench2
    OUT=build/paths JOBS=2 sh tb/paths/run.sh
    make top-synth THREADS=3
    signoff run signoff/dcmp_top.toml --only coverage -j 3 --out build/so-cov

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - top bench, twelve runs and the reset runs, 49be977
     - FAIL, 13 of 16 items: ``formats``, ``core_reset`` and ``reset_min`` corrupt 12
       bytes of stream 2 segment 4 of the formats case
   * - top bench, 3f8084e
     - PASS, 16 of 16 items, 328 s
   * - the formats case alone with each of the two changes of 49be977 (a copy of the bench
       built from a changed copy of the RTL)
     - PASS both
   * - path bench, six runs
     - FAIL, all six, as at e518783
   * - flow synthesis of the top
     - passes, 102,544 cells
   * - top coverage, lines and branches
     - PASS, 98.8% and 98.1%, 580 s

.. code-block:: text

    workload           path 15  full queue 3792 BENCH FAIL
    resolver           path 13  full queue 303 BENCH FAIL
    review             path 14  full queue 864 BENCH FAIL
    review2            path 14  full queue 717 BENCH FAIL
    formats            path 16  full queue 820 BENCH FAIL
    core_reset_window  path 0   full queue 0   BENCH FAIL

    path probe: 182 chunks without contention, 19153 with; longest 15 cycles less contention,
    49 with it; 2210 over 9; 1066 chunks waited with no cause
    path probe: chunks with 0 source reads: longest 6 cycles less contention, 0 over 9
    path probe: chunks with 1 source reads: longest 10 cycles less contention, 569 over 9
    path probe: chunks with 2 source reads: longest 15 cycles less contention, 1641 over 9

The path bench reads as it did at e518783 (*Performance run 05*): the longest figure,
``FIGURE resolver_path_cycles``, is 15 on the workload and 16 on ``formats``, one-read
chunks reach 10 cycles and two-read chunks 15 and 16 less contention, against the bound
of 9. The resolver case rose from 12 to 13. ``core_reset_window`` fails as on the frozen
RTL. These are the listed misses, and nothing here was aimed at them.

Deviations still open
=====================

The rows of *Performance run 05* stand, with these changes and findings:

- Row 52 (one push order for both banks) cost no cycle on either case: no stalled lane
  had the other bank's item at its queue head. The review's case, with a third stream's
  predecessor still decoding, was not run.
- Row 51 (slots that let a segment go): a closing read no longer waits for other segments'
  operations, but the resolver still has one issue slot, and head jobs still wait behind
  entries, against *Resolution*.
- Rows 43, 47, 48, 68 and 75 are unchanged: retires of at most four a write, the forward
  buffer of the last 17 chunks, one cached line, staging legs of two registers, and no
  ``rsv_rd_take`` or ``rsv_req_credit``. Rows 42, 50, 58, 63 and 66 are as listed there.
- The write buffer holds one line, not four, and there is one issue slot, not two.

The specification is not changed: its *Resolution* section already states the closing
read's rule that the RTL now follows, and the head job's order that it does not.

What failed or went unchecked
=============================

- Heads ahead of entries, the specification's order, corrupts data together with the
  closing read's own count (49be977, ``+test=formats``). The cause was not traced. The
  committed RTL keeps attempt 1's head order, and the corruption is a weakness to find,
  since it shows that some rule of the resolver holds only by the order in which its jobs
  happen to run.
- The workload reads 1.339 and eight_streams 1.306, against the specification's 3.0 and
  the model's 1.498 and 1.614 at this order.
- The path bench fails all six runs, the listed misses.
- Mutants were not run in the time available.
- Each bench run used one seed. The formats case passing with each change alone rests on
  one seed.
- The largest cause, streamed packets holding the input, needs a lane change or more banks
  and was not touched.
- Nothing was placed or timed. The pending row of the lane rate and the README still give
  earlier figures.
- The probes and the model runs stayed in the build folder. The probe files and the
  model's two new settings are committed.
