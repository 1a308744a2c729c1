===============================================
Performance run 03: revision attempt 1, the top
===============================================

This record follows the top's half of the first revision attempt, step by step, on
``+test=workload`` and ``+test=eight_streams``. The lane's own decode rate is being raised on
a separate branch, so every figure here is the top's changes with the frozen lane decoder.
Each step was built as in the design's bench key and run as::

    sim +test=workload +period_ns=0.943
    sim +test=eight_streams +period_ns=0.943

All twelve bench runs passed at every step before it was committed, and so did the 36 runs
of the lane testbench (``tb/lane/run.sh``) at every step that changed a lane file (all but
20439b8 and aa74533, which changed only the resolver). The sizing comes from the performance model's record
(*Performance run 02*) and its preset ``revision``.

What changed
============

.. list-table:: Lane rate after each step
   :header-rows: 1

   * - commit
     - change
     - workload
     - eight_streams
   * - f937766
     - frozen RTL
     - 0.705
     - 0.785
   * - 6f71aa8
     - reads returned from any lane into return slots taken in issue order (fix 1)
     - 0.818
     - 0.950
   * - 3dc0676
     - packets not in place held whole in the lane's other bank (fix 2)
     - 0.891
     - 0.962
   * - def59fe
     - offers pushed under credit (fix 3), request valid sent from its own register into a
       four-entry lane queue, joined writes, staging legs with a spare register
     - 0.975
     - 0.994
   * - 17c0767
     - an entry's first chunk planned as it starts, reads queued behind the request
       register, 16 ops in flight, writes held up to 16 cycles for joins with up to four
       retires, the 256-cycle wait for a free pair, the merger's order fix
     - 1.014
     - 1.134
   * - 6c102bb
     - reports, stall flags and east drain returns land in registers, four offer credits
     - 1.054
     - 1.156
   * - 20439b8
     - a read may pass a waiting write of its own lane
     - 1.062
     - 1.140
   * - aa74533
     - a write that covers its whole line is never held for joins
     - 1.121
     - 1.142

Fix 1 replaced the two return chains, each of which allowed one lane at a time in its half
of the row, with 16 return slots. A slot is taken at issue, and a lane's return fills that
lane's oldest waiting slot, since a lane performs its reads in order. The slots are the
registers at the end of the return legs, with the lane select as their multiplexer.

Fix 2 needs a lane with both banks free. The prefix still goes to the decoding bank, and the
body goes to the other bank at the positions of an in-place body, where the read-ahead reads
it through that bank's own port. The dispatcher frees the second bank at the lane's done
report. In-place packets take lanes with one free bank first. A packet to be held that finds
no pair waits for one at most 256 cycles, as the model sized it, and is then streamed. The
wait must be bounded: in eight_streams the free banks can sit one to a lane beside frontiers
whose successors are still behind the waiting packet. At def59fe a streamed packet waited
for its predecessor's resolution instead, and the timed wait replaced that at 17c0767.

Fix 3 replaces the take and its sequence bit with a push and a credit. The lane pushes its
oldest ready item whenever it holds a credit, one a cycle, into a queue of four for it beside
the resolver, and every started item gives a credit back. The resolver watches one lane's
queue head as it will stand after this cycle's start, so a started item is never seen again.

Three of the first changes lowered the rate, and were kept only once fixed. With a valid
register and the lane's two-entry queue, a lane could take a request only every third cycle,
and the workload fell to 0.684. The lane's resolver queue now has four entries with a ready
that stays high while at most one is full, so the resolver sends every cycle on a ready copy
a cycle old. The deeper queue first dropped requests, because it still took a transfer only
with its ready high, and every run timed out. The backpressure run then showed two segments
of stream 9 out of order at the output, because an engine that had returned its last line
still held beats while the other engine started the stream's next segment. The merger now
starts a stream's segment only once no engine holds beats of that stream.

Lane ports that changed
=======================

``seg_cmd_held`` is new. ``rsv_entry_seq``, ``rsv_entry_take`` and ``rsv_entry_take_seq`` are
gone, and ``rsv_entry_credit`` comes in. ``rsv_req_retires`` is new, since a joined write can
retire up to four entries. ``rsv_req_ready`` is no longer a handshake: the lane takes every
request sent. The lane testbench was changed to match, and it now fails a lane that pushes
more items than it has credits for. The held mode is tied off there, because that testbench
keeps each segment's predecessor in the lane's other bank, so it is tested only by the top's
bench. The port table and rules in the specification (Lane port contract, Lane rules,
Resolver path) describe the new protocol.

The issue-to-write path
=======================

The path was traced cycle by cycle in the resolver case, on a copy of the bench with a probe
that prints the resolver's issue, the request valids, the lanes' read returns, the landing
slots, alignment and the lanes' resolver writes. For a chunk issued with nothing else in
flight:

.. code-block:: text

    cycle 1680  issue, in flight 0, read for lane 1
    cycle 1681  request valid at lane 1 (its queue takes it at the edge)
    cycle 1684  lane 1's read data valid at its port, return slot loads at the edge
    cycle 1685  alignment, chunk write of mask 00ff pushed, held for a join
    cycle 1686  next chunk joins the same line, mask ffff
    cycle 1687  request valid at lane 3
    cycle 1688  lane 3 writes the whole line

The probe does not look inside the lane, where the macro read falls in cycle 1682 and its
data reaches the lane's port register at the end of 1683, so cycles 1 to 6 of the path in the specification (Resolver path) are each one cycle. The
chunk's write was held one cycle for the next chunk of its line, and because the joined line
was whole it skipped the read half, so issue to patched write came to 9 cycles (1680 to 1688
inclusive). A chunk that nobody joins is not held when nothing else is in flight, and goes
from alignment in cycle 6 to the request at the destination in cycle 7, the read half in 8
and the write half in 9, so the uncontended path stays at 9 cycles. A held write is later by
the cycles it waits, at most 16, and that wait is taken only while other ops are in flight.

Legs
====

Every leg between the resolver and a lane now runs from a register to a register: the request
valid is the send decision's own register, the read data lands in the return slots, the
pushed items land in registers beside the resolver before the queues, the credits leave from
a register, and the segment reports and stall flags land before any of the resolver's or the
counters' logic. The staging legs end in a register pair beside each lane, and the east
half's drain returns land in a register in front of the merger.

Two legs still carry logic, and are listed as open. The middle of the staging queue reads
each leg's spare valid across the row into its head logic, as the frozen design read the
leg's valid. The drain requests are decoded into each lane's valid after the merger's stage
registers. Neither was timed here.

What limits the rate now
========================

A probe on the workload at aa74533 (60,626 cycles from reset, a copy of the bench):

.. code-block:: text

    PROBE lane 0 active 0.62 stall 0.27 free 0.37
    PROBE lane 5 active 0.52 stall 0.21 free 0.47
    PROBE resolver issue 0.372/cycle, reads 0.264/cycle
    PROBE bus beats 12114 blocked 43475 (in beats 26377, alloc 16410)
    PROBE writes 19456 joins 4852
    PROBE placements held 16 staged 68 streamed 14 continuation 0
    PROBE resolver idle-empty 23994 copy-issue 22367 copy-noroom 7803 copy-blocked 3156

The input bus is the first limit. It is stopped for 72% of the run: 26,377 cycles inside the
14 packets that found no free pair within 256 cycles and were streamed at their lane's pace,
and 16,410 cycles waiting for a lane or a pair. Only 16 of the 30 packets that are not in
place were held. The lanes decode 52% to 62% of the time, a quarter of it stalled on a full
table, and stand idle the rest. The resolver issues 0.37 ops a cycle and is idle with every
queue empty 40% of the time, so a second issue slot would not move the figure yet. It waits on
the limit of 16 ops in flight 13% of the time, and held writes count in that limit. The
segments of a stream still resolve one after another, as *Performance run 01* found.

The model of the top as built predicts 1.345, 20% above the RTL's 1.121 on the workload and
21% above on eight_streams. The model's lane stalls on its table for 55,195 lane cycles where
the RTL's does for 84,934, which points at how fast a listed entry retires in the RTL (the
write joins and holds, the lane's request queue) more than at the placement, which the model
says waits only 7,698 cycles for a free bank. We did not find the difference in the time
left.

.. list-table:: Model against RTL
   :header-rows: 1

   * - build
     - workload
     - eight_streams
   * - model, preset ``revision`` (lane and top), from the sizing
     - 1.96
     - 1.91
   * - model, frozen lane with the top as built here
     - 1.345
     - 1.383
   * - RTL at the last commit
     - 1.121
     - 1.142

The model of the top as built was run from the performance model's branch with the frozen
lane and these settings: ``staging=whole stage_gap=1 offers=push offer_queue=8
chain_entries=true ops_in_flight=16 reads=any return_depth=16 request_gap=1
join_writes=true join_depth=1 join_wait=16 whole_wait=256 forward_chunks=17``. The queue
depth (8 against 4 here) changes nothing in the model.

One setting was tried against the sizing and not kept. Holding a write for joins at most 4
cycles instead of 16 gave 1.130 on the workload and 1.163 on eight_streams against 1.121
and 1.142, at 5719335 with that one constant changed. The gain is small and the sizing asks
for 16, so the committed RTL keeps 16, and the figure goes back to the model.

What was not done
=================

- The second issue slot of the sizing (two ops a cycle, one per segment) is not built. The
  model gives -11% for one slot, although the RTL's resolver is idle 40% of the time now.
- Joined writes use the one waiting write, not the sized buffer of four lines.
- The Murphi models still describe the take and its sequence bit. They were not changed for
  pushed items, credits, reads that pass a waiting write or held writes, and were not run.
- Spine wire counts at the cuts were not redone (see the note under Spine wires in the
  specification).
- Nothing here was placed or timed. The quick synthesis figures below come from a generic
  Yosys run, not the flow.
- The probe and the model runs stayed in copies outside the repository. The pending row of
  the lane rate and the README still give the frozen RTL's 0.705.

Checks
======

The sign-off command ran coverage and mutants at the RTL of aa74533 (under the shared lock,
once for each level), and the design and bench checks at 5719335, whose RTL differs only in
where five signals are declared::

    signoff run signoff/dcmp_top.toml --only design,bench --out <build>/so-bench-top2
    signoff run signoff/dcmp_lane.toml --only design,bench --out <build>/so-bench-lane2
    signoff run signoff/dcmp_top.toml --only coverage,mutants --out <build>/so-cm-top
    signoff run signoff/dcmp_lane.toml --only coverage,mutants --out <build>/so-cm-lane

.. list-table::
   :header-rows: 1

   * - check
     - dcmp_top
     - dcmp_lane
   * - design and bench, at 5719335
     - PASS, 16 of 16 bench items
     - PASS, 15 of 15 bench items
   * - coverage, lines and branches
     - 98.8% and 98.2%, PASS
     - 98.8% and 98.5%, PASS
   * - mutants, all and control
     - 26 of 30 and 18 of 20, PASS
     - 28 of 30 and 19 of 20, PASS

The top's survivors are 0 (a lane's staging tail mask), 4 (a bit of the lane's source
window), 8 (a constant in the lane's copy skip mask), 11 (a clock gate's clock inverted), 99
(``state == S_CHECK`` stuck at 1 for the dispatcher's ``seal_last``) and 102 (the lane
parser's ``out_free``). The lane's survivors are 9, 14 and 94, the three that the record
*Mutants 02: lane survivor 98, the request ready* left.
None of them lies in logic this record changed; the top's 99 wants a bench case in which a
stale ``seal_last`` would show, which belongs to the bench's owner.

A quick synthesis with Yosys (``synth -flatten``, ASAP7 RVT cells at SS, not the flow) gives
the lane 38,773 cells against 38,006 at the frozen RTL, 2% more and far from the lane's
ceiling. The same run of the whole top, with the six lanes flattened in, gives 296,876 cells
against 267,916 at the frozen RTL. Less the lanes, the top's own logic grows from about
39,900 to about 64,200 cells, 61% more. The return slots, the forward buffer and the op
queue at 16, the lanes' item queues, the landing registers and the staging legs' spares
make up most of it. Scaled by the flow's 56,359 synthesized cells at the frozen RTL, that is
about 91,000 against the top's ceiling of 112,000, an estimate until the flow's synthesis.

The first quick synthesis of the top failed, because ``write_main_ops`` was used before its
declaration, which Verilator accepts and slang does not. The declaration was moved, and the
twelve bench runs were repeated at that commit with the same figures.
