=====================================================
Performance run 05: revision attempt 1, both halves
=====================================================

The first revision attempt was made in two halves, each tested against the other half
frozen. The top's half (*Performance run 03*) returns reads from any lane, stages packets
that are not in place whole into a lane's other bank, pushes listed items under credit,
gives each lane a request queue of four and joins chunk writes of one line. The lane's half
(*Performance run 04*) replaces the copy unit with one that moves 16 bytes a cycle through a
128-byte window, reads bank sources ahead, and writes partial lines early only when the
table is full or a bank source waits. This record merges both onto the reviewed
specification and measures the result.

Merge
=====

The top's half was merged first (f67c14e), then the lane's (bcdf1f7). Both had changed
the lane's top module. Their only conflict was the decoder port's grant, where the top's
half reads a held body through the other bank's port and the lane's half lets a wanted
source read pass a line write that can wait. The merged port keeps both: the grants of line
writes, the history load and source reads follow the lane's order, and the read-ahead takes
the other bank's port while the packet is held and the decoder port's last place otherwise.

In the documents the reviewed text of the specification and the port interface was kept
wherever a branch's text differed from it, since the branches describe their RTL and the
reviewed text describes the design that the RTL must reach. The facts that agree with the
reviewed text were added: the merger's wait for an engine's last beats of a stream, the
register in which the east half's drain returns land, the read-ahead of a body staged whole
through the other bank's port with that bank freed at the done report, the preference for
lanes with one free bank for in-place packets, and the lane's listing of an overlapping copy
whose source lies below its window. Where the RTL does not follow the reviewed text, the
difference is listed under Deviations below, and the specification was not changed to
match it.

The path bench's probe counted a request as taken by a lane when its valid and ready were
both high. In the merged RTL the resolver sends on a copy of the ready a cycle old, and the
lane takes every request sent into its queue of four, so the probe now counts a take on the
valid alone (480e0b2), and it pairs a joined write with all of its chunks (3010dd7, under
Figures). Its checks are unchanged.

Figures
=======

Every figure was taken from the acceptance testbench at 943 ps (``+period_ns=0.943``), in
the sign-off command's bench runs given under Checks.

.. list-table:: Lane bytes a cycle
   :header-rows: 1

   * - build
     - workload
     - eight_streams
   * - frozen RTL (*Performance run 02*)
     - 0.705
     - 0.785
   * - performance model, revision as sized (*Performance run 02*)
     - 2.018
     - 2.006
   * - top's half with the frozen lane, ceb48c6 (*Performance run 03*); the same at f67c14e
     - 1.121
     - 1.142
   * - lane's half with the frozen top, f9772d0 (*Performance run 04*; eight_streams from
       the branch's own sign-off bench run, which its record does not give)
     - 0.723
     - 0.825
   * - both halves merged, bcdf1f7
     - 1.237
     - 1.285

.. list-table:: Bench counters, workload
   :header-rows: 1

   * - build
     - cycles
     - lane stall cycles
     - resolved bytes a segment
   * - top's half, f67c14e
     - 58,063
     - 84,934
     - 1,089.7
   * - merged
     - 52,634
     - 82,520
     - 1,101.6

The path bench (``tb/paths/run.sh``) fails every run on the merged RTL. At 480e0b2, with
only the take changed, its longest figure was 512 cycles less contention on the workload,
with 14,581 of 14,582 chunks counted as contended. The probe paired every chunk with one
write taken by a lane, in issue order, but a joined write carries several chunks, so after
the first join every chunk was paired with a later chunk's write. From 3010dd7 the probe
takes the chunk count of each write from the resolver's write queue (``write_push`` and
``write_join``) and finishes every chunk of a write when its bank performs it. It also
counts a cycle in which the resolver held a write for joins (``write_hold``, in either of
the two cycles before) as a cause, since the specification places that hold between cycles
6 and 7 of the path and outside its 9 cycles (Resolver path). Its checks and the 9-cycle
bound are unchanged.

.. code-block:: text

    workload           path 15  full queue 4159 BENCH FAIL
    resolver           path 12  full queue 257 BENCH FAIL
    review             path 14  full queue 950 BENCH FAIL
    review2            path 14  full queue 594 BENCH FAIL
    formats            path 16  full queue 719 BENCH FAIL
    core_reset_window  path 0   full queue 0   BENCH FAIL

    path probe: 246 chunks without contention, 19246 with; longest 15 cycles less contention,
    50 with it; 2118 over 9; 1056 chunks waited with no cause
    path probe: chunks with 0 source reads: longest 6 cycles less contention, 0 over 9
    path probe: chunks with 1 source reads: longest 10 cycles less contention, 555 over 9
    path probe: chunks with 2 source reads: longest 15 cycles less contention, 1563 over 9

.. list-table:: Longest path less contention, path bench at 3010dd7 against the frozen RTL (*Mutants 03*)
   :header-rows: 1

   * - run
     - no read
     - one read
     - two reads
     - frozen RTL, one and two reads
   * - ``workload``
     - 6
     - 10
     - 15
     - 9, 15
   * - ``resolver``
     - 6
     - 10
     - 12
     - 9, 15
   * - ``review``
     - 6
     - 10
     - 14
     - 9, 15
   * - ``formats``
     - 6
     - 10
     - 16
     - 9, 14
   * - ``review2``
     - 6
     - 10
     - 14
     - 9, 13 to 15

Two-read chunks miss the bound as on the frozen RTL, the listed miss. New on the merged
RTL, one-read chunks reach 10 cycles less contention (4 of the workload's 129 uncontended
one-read chunks, and 555 once contention is taken off), where the frozen RTL met 9 exactly,
and 1,056 workload chunks waited cycles that show no cause at the ports, against one on the
frozen RTL. Either the merged resolver adds a cycle on some one-read chunks, or the probe
still lacks a cause of the revised protocol. Every one-read chunk printed at 10 cycles has
exactly one such cycle. One candidate is the lane's ready, a register in the lane that the
resolver copies once more before it decides, while the probe looks for a low ready only in
the cycle before the wait; others are the resolver's read queue of four and a read passing
a waiting write. None of these was traced in the time available, so the 9-cycle bound
stands as not met for one-read chunks. The longest figure, ``FIGURE resolver_path_cycles``,
is 15 on the workload and 16 on ``formats``. ``core_reset_window`` fails as on the frozen
RTL (a read whose header arrives on ring edge 3 after a core reset is not answered).

What limits the rate now
========================

The lane probe of the lane's half (``tb/lane/lane_probe.sv``, bound into every lane as in
``tb/lane/rate.sh``, summed by ``tb/lane/rate.py``) was run on the merged RTL in a copy of
the top bench built in the build folder:

.. code-block:: text

    workload: FIGURE lane_bytes_per_cycle 1.237
      lanes 6, segments 98, bytes 390500, decoding cycles 194631, stalled 82520
      unstalled rate 3.483 bytes a cycle, rate with stalls 2.006, copy busy 194337, queue empty 108460
      port cycles a segment: total 1465 (decoding bank while decoding 1054)
       merge 161, rsv_read 165, rsv_write 149, staging 106, drain 249, dec_write 258, dec_load 0, dec_copy 289, dec_ahead 87
    eight_streams: FIGURE eight_streams_lane_bytes_per_cycle 1.285
      lanes 6, segments 48, bytes 180614, decoding cycles 73577, stalled 20129
      unstalled rate 3.379 bytes a cycle, rate with stalls 2.455

On the workload the six lanes are busy with a segment in 194,631 of their 315,804 cycles
(62%), and 82,520 of those are stalls on a full listed-copy table, waiting for the
predecessor to resolve. The lanes hold no decoding segment the other 38%, which the top's
record traced to the input bus: it stops while a packet waits for a free pair of
banks, and runs at one lane's pace through every packet that is streamed. So the merged
design is still limited where the top's half was, by the order in which a stream's segments
resolve and by the input, and the faster copy unit moves the figure only 10% (1.121 to
1.237). The model predicts 2.02 for the revision as sized, which needs the parts of the
reviewed design that the RTL does not have yet (listed under Deviations), among them the
separate push orders of the two banks and the staging legs of four entries.

The decoding rate between stalls fell from 4.31 bytes a cycle with the frozen top (*Performance
run 04*) to 3.48 here, and the copy unit found its command queue empty in 108,460 of the
decoding cycles (stalled cycles may be among them). Staging now takes 106 port cycles a
segment where it took 84, because bodies staged whole are written into the other bank and
read back through the read-ahead. Why the unstalled rate fell was not traced in the time
available.

Deviations from the reviewed specification
==========================================

The merged RTL was read against each row of the third design review (rows 42 to 80 of
*Design review*). "Implemented" means that the RTL follows the fixed rule, "deviates" that
it answers the row's fault in another way or keeps a rule that the review replaced, and
"not implemented" that the fault is still open in the RTL. No row was checked by a run
made for it: the ``review3`` cases are not written yet, so every status below rests on
reading the RTL and on the twelve bench runs passing.

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - row
     - status
     - merged RTL
   * - 42
     - implemented in part
     - The decoder writes each line with a mask of the bytes that it produced, so it never
       writes a byte it did not make. There is no patch side buffer, so the side-buffer
       half of the row has nothing to act on.
   * - 43
     - deviates
     - ``RSV_WRITE_RETIRE`` with a two-bit ``rsv_req_retires`` retires one to four entries,
       and the resolver joins at most four retiring chunks into one write, so the count is
       never lost. The port is not the five-bit ``rsv_req_retire`` on ``RSV_WRITE``, and a
       line in which more than four entries end takes more than one write.
   * - 44
     - implemented
     - ``RSV_HEAD_DONE`` and retiring writes go through the resolver's write queue in op
       order. A held write is let go as soon as another write or head done queues behind
       it, and only reads pass it.
   * - 45
     - deviates
     - A retire takes the lane's oldest pushed entries whatever their bank, since both banks
       share one push order, and the resolver starts and retires a lane's entries in that
       order. The fault cannot arise while that order holds, but the rule is not the
       reviewed one (own bank, oldest first), and the row's case was not run.
   * - 46
     - implemented
     - Ops are aligned from the op queue in issue order, and every read takes one of 16
       return slots at issue, filled per lane in order.
   * - 47
     - deviates
     - The forward buffer keeps the last 17 chunks written, with at most 16 ops between
       issue and acceptance at the lane (held and unsent writes count), and drops a bank's
       chunks when a new segment is placed in it. A byte is taken from the newest matching
       chunk of any segment. The reviewed per-segment rule and release are not built. The
       in-flight limit answers the window fault by the argument in the top's record, and
       no run covers a bank reused between a write and a read of its line.
   * - 48
     - deviates
     - The resolver has one cached line, which serves only the op right after its read and
       is corrected from the forward buffer. There are no 16 cached source lines to drop.
   * - 49
     - deviates
     - The window serves a copy only from bytes that the lane decoded since its last listed
       copy (a floor, not a valid bit per byte), or from a continuation's loaded lines, and
       every other source is read from the bank. This answers both cases of the row, but
       no run made for them exists.
   * - 50
     - implemented in part
     - An end marker is pushed only when every decoded byte is in the bank. There is no side
       buffer.
   * - 51
     - not checked
     - The resolver runs one job at a time and moves its watch to any lane with a usable
       head. Whether a segment can hold the resolver while its items cannot come was not
       traced, and the placement order D0, G0, A0, C0, A1, C1, D1, G1 was not run.
   * - 52
     - not implemented
     - Items of both banks of a lane leave in one push order, so a segment whose head is
       done can still wait behind the other bank's items.
   * - 53
     - implemented
     - Items are pushed under ``rsv_entry_credit`` with four credits, with no take or
       sequence bit. The spine's wires were not recounted.
   * - 54
     - deviates
     - The command carries ``seg_cmd_staged`` and ``seg_cmd_held``, one bit each, for the
       same three cases as the two-bit ``seg_cmd_body``.
   * - 55
     - wording
     - Specification only.
   * - 56
     - not checked
     - The merger's hold of a stream's newest segment was not traced. ``+test=errors``
       passes.
   * - 57
     - implemented in part
     - The dispatcher flags L of 0 or above 4096 and takes it as 4096. Output that ends short
       of L and L below 4096 without ``last`` were not traced.
   * - 58
     - not implemented
     - The lane has no ``seg_done_before``, and a clean segment that copies from a flagged
       predecessor is not flagged.
   * - 59
     - implemented
     - The ring node sends the frame on with the response bit clear when a core reset cuts
       the access (the frozen node, unchanged).
   * - 60
     - implemented
     - ``fs_tready``, ``sf_tvalid`` and ``rg_out_vld`` are gated by their pins, as in the
       frozen RTL.
   * - 61
     - not RTL
     - A rule on the ring master. The node is unchanged.
   * - 62
     - implemented
     - The node sends a response only into two idle cycles that it sees ahead.
   * - 63
     - not implemented
     - The ``RING_STATUS`` bit 0 register is reset to 0 by the ring reset, not to 1.
   * - 64
     - not RTL
     - A rule on the reset sequence after shift.
   * - 65
     - not RTL
     - A rule on the writer. The length fault row is the dispatcher's existing one.
   * - 66
     - not implemented
     - The dispatcher stages a packet in place on ``inplace`` and P at most 4096 without
       checking the head condition H <= 4096 - (P - F).
   * - 67
     - not met
     - Workload 1.237 against the predicted 2.0.
   * - 68
     - deviates
     - Each staging leg is two registers (the offered entry and a spare), and the middle
       stops sending to a lane while its spare is full. The reviewed leg of four entries
       under credit is not built. The top's record shows a lane taking a beat every cycle
       on this leg, which was not checked again here.
   * - 69 to 73
     - not RTL
     - Budgets, timing, clock and floorplan rows, not checked by this record.
   * - 74
     - see synthesis
     - The quick synthesis below gives the resolver's share of the top.
   * - 75
     - deviates
     - There is no ``rsv_rd_take`` or ``rsv_req_credit``. Every lane's read data comes back
       to the resolver's return slots, and requests are sent on a registered copy of the
       lane's ``rsv_req_ready``, high while at most one of the four queue entries is full.
   * - 76, 77, 80
     - not RTL
     - Specification only.
   * - 78
     - measured
     - ``RESOLVED_BYTES`` over ``SEGMENTS`` is 1,101.6 on the workload, against the model's
       1,163.
   * - 79
     - not RTL
     - Cell totals of the flow were not rerun.

Quick synthesis
===============

Both levels were synthesized with Yosys as in the top's record (``read_slang``,
``synth -flatten``, ``dfflibmap`` and ``abc`` on the ASAP7 RVT libraries at SS, not the
flow), from the merged RTL at bcdf1f7. The top's run flattens its six lanes in, so its own
logic is the whole less six lanes.

.. list-table:: Mapped cells
   :header-rows: 1

   * - design
     - frozen RTL
     - top's half (*Performance run 03*)
     - merged
     - ceiling
   * - lane
     - 38,006
     - 38,773
     - 46,814
     - 92,000
   * - whole top with six lanes
     - 267,916
     - 296,876
     - 347,268
     -
   * - top less its lanes
     - about 39,900
     - about 64,200
     - about 66,400
     -
   * - top less its lanes, scaled to the flow (56,359 synthesized at the frozen RTL)
     - 56,359
     - about 91,000
     - about 93,800
     - 112,000

The lane grows by 8,041 cells with the new copy unit and its 16-line window and stays at
half its ceiling. The top's own logic is where the top's half left it, about 84% of its
ceiling once scaled, which is an estimate until the flow synthesizes it. The resolver's
share (row 74) was not separated. Both runs warn of logic loops in the lane's parser
(``dcmp_lane_parse.sv``, lines 198 to 377), a file that neither half changed, and the same
warnings appear in the top's half's runs of the frozen lane. They were not traced here.

Checks
======

All runs were made on the RTL as merged at bcdf1f7, with the build folder's own output
folders::

    signoff run signoff/dcmp_top.toml --only lock,design,bench --out <build>/so-top
    signoff run signoff/dcmp_lane.toml --only lock,design,bench --out <build>/so-lane
    tb/lane/run.sh
    OUT=<build>/paths JOBS=1 tb/paths/run.sh          (at 480e0b2, and again at 3010dd7)
    signoff run signoff/dcmp_top.toml --only coverage,mutants -j 3 --out <build>/so-cm-top
    signoff run signoff/dcmp_lane.toml --only mutants -j 4 --out <build>/so-m-lane
    signoff run signoff/dcmp_lane.toml --only coverage -j 3 --out <build>/so-c-lane

The sign-off runs of coverage and mutants ran one at a time under the shared lock. The top
bench was also run on the top's half alone as merged onto the reviewed specification
(f67c14e), in a detached copy, to have a passing state to fall back to.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - top bench at f67c14e (twelve runs and the three reset runs)
     - PASS, 16 of 16 items
   * - top bench at bcdf1f7
     - PASS, 16 of 16 items
   * - lane bench at bcdf1f7 (the top bench, the lane judged through it)
     - PASS, 15 of 15 items
   * - lane testbench, 12 cases in three modes
     - PASS, 36 of 36
   * - path bench, six runs, at 3010dd7
     - FAIL, all six (see Figures)
   * - top coverage, lines and branches
     - PASS, 98.8% and 98.1%
   * - top mutants, all and control
     - PASS, 90.0% and 85.0%
   * - lane mutants, all and control
     - PASS, 90.0% and 90.0%
   * - lane coverage, lines and branches
     - PASS, 99.0% and 98.2%

The top's survivors are 11 (the clock of a table slot's gate inverted in lane 0), 24 (a bit
of ``mark_end`` in the lane's new copy unit), 28 (a compare in the staging unit's
``second_record``), 94 (a reset constant of the read-ahead's ``loaded_before``), 101
(``state == S_CHECK`` held at 1 for the dispatcher's ``seal_last``, a survivor of the top's
half too) and 104 (the parser's ``out_free`` held at 1, likewise). 24 and 94 lie in logic
that the lane's half changed. The lane's survivors are 11 (the clock of a window line's
gate inverted), 13 (``state == S_RUN`` held at 1 in the copy's ``running``), 27 (a bit of
the copy's space thermometer held at 1), 93 (the placement queue's ``rst`` held at 0 in
``rst | start``) and 95 (the parser's ``out_free`` held at 1 for ``pending_next``). 11, 13
and 93 are the lane's half's own survivors, which its record explains. No test was written
for any survivor here.

The lane testbench's decoding figures rose over the lane's half on its own (workload
normal 2.620 to 2.828, streamed 2.899 to 3.166, continuation 5.202 unchanged) with the top's
half's changes to the lane's request queue, table and staging. Which change gave it was not
separated.

What failed or went unchecked
=============================

- The path bench fails all six runs. Two-read chunks (up to 16 cycles) and
  ``core_reset_window`` are the listed misses of the frozen RTL. One-read chunks at 10
  cycles and 1,056 workload chunks with waits of no visible cause are new, and not traced.
- The RTL deviates from the reviewed specification in the lane port (``seg_cmd_held`` and
  ``seg_cmd_staged``, ``rsv_req_retires``, ``rsv_req_ready``, no ``rsv_rd_take``,
  ``rsv_req_credit`` or ``seg_done_before``), in the forward buffer's rule, in one push
  order for both banks, in the staging legs, and in rows 58, 63 and 66, which are not
  implemented. The specification was not changed to match the RTL.
- No ``review3`` case exists, so none of rows 42 to 80 is checked by a run.
- The six top survivors have no new test.
- The lane's unstalled decoding rate fell from 4.31 to 3.48 in the merge, not traced.
- Workload 1.237 against the model's 2.02 and the specification's 3.0. The pending row of
  the lane rate still gives the frozen RTL's 0.705.
- Nothing was placed or timed, and the synthesis is the quick one, not the flow's.
- Only one seed of each bench run was used.

Not landed
==========

The flow's synthesis of the top stops on the merged RTL, with or without
``SYNTH_KEEP_REGISTERS``::

    Warning: Cell dcmp_resolve$dcmp_top.u_resolve.slot_line is an unmapped internal cell of type $mem_v2.
    Warning: Cell dcmp_resolve$dcmp_top.u_resolve.read_slot is an unmapped internal cell of type $mem_v2.
    Warning: Cell dcmp_resolve$dcmp_top.u_resolve.g_queue[5].item is an unmapped internal cell of type $mem_v2.
    ERROR: Found 8 problems in 'check -assert'.

Eight of the resolver's new arrays (the read queue ``read_slot``, the return slots
``slot_line`` and the six offer queues ``g_queue[*].item``) are written a word each under
that word's own gated clock, and Yosys collects each array into one memory whose write
ports have different clocks, which ``memory_map`` refuses ("write clock 1 is incompatible
with other clocks"). The benches and the sign-off checks above build the RTL with their own
simulators and never met it. The fix is in the RTL: each word a register of its own in its
generate block, read through an explicit multiplexer. Until it is made and the benches run
again, the attempt stays out of the main line: its changes to ``rtl/``, ``tb/`` and ``doc/``
are kept beside this record as ``runs/perf_05_revision_attempt_1.patch`` (``git apply``
on the commit that carries this record), and the RTL and its figures above are those of
the patch.
