===============================================
Mutants 02: lane survivor 98, the request ready
===============================================

The lane's sign-off run at the frozen RTL (run lane-20, RTL of ``0bba8c1``) left a fourth
survivor beside 9, 14 and 94::

    note: survivor 98 (control): rtl/dcmp_lane_fifo.sv:35: u_rsv_fifo.in_ready stuck at 1

``u_rsv_fifo`` is the lane's two-entry queue of resolver requests, and ``in_ready`` is its
registered ready, which drives ``rsv_req_ready``. With the ready stuck high the queue takes
a request while it holds two. The tail's clock gate opens only at a count of one, so that
request is lost. With a pop in the same cycle the head reloads from the tail, and the
tail's request is performed twice. Without one the count goes to three, and the head, which
reloads only at a count of two, is performed twice. A lost write leaves stale bytes in the
bank, and a write-and-retire performed twice retires an entry too many.

Why the top's bench does not show it
====================================

Through the top, a request must still be in the queue four cycles after its push before a
later one can find the queue full:

* The top offers a lane at most one request every two cycles (``rsv_taken``), and the
  mutant does not change that.
* A request holds the bank port for at most three cycles. The resolver is served first,
  so it waits only for the write half of another port's read-modify-write, one cycle, and
  a masked write of its own takes two.
* A third cycle is possible only for a masked write to the bank that the lane is staging
  or decoding into, since staging and the decoder write only that bank (the drain only
  reads). The request ahead of it must have gone to the other bank, or the queue was empty.

So two such three-cycle writes are needed in one unbroken run of requests every two
cycles, with only two-cycle requests between them, and the second must come right after a
masked write to the other bank. The resolver writes one segment per job, so its writes
change bank only between jobs. While a lane decodes one segment, its table hands out the
other bank's entries before this segment's, and this segment's head job ends with
``RSV_HEAD_DONE``, which leaves in one cycle. Within one segment's decode the run therefore
gains at most one three-cycle write, and it takes a segment start in the middle of an
unbroken run to reach two. That run would have to feed the lane masked writes every two
cycles from one segment's entries, across the start of the lane's next segment and into
that segment's head fill, with about eight cycles of the resolver's head set-up in
between. We did not rule this out by reasoning, and we could not build it. The mutant is
therefore not shown equivalent at the top, and no test at the top was found that shows it.

We measured this with a probe on a scratch copy of the bench (not committed) over its
twelve runs, with the mutation applied by hand to lane 0 of a scratch copy of the RTL.

.. list-table:: Resolver request queues over the twelve runs of the top's bench
   :header-rows: 1

   * - RTL
     - longest push to pop
     - requests into a full queue
     - cycles at two entries, lane 0, workload
     - workload cycles
   * - as frozen
     - 3 cycles, every lane
     - 0
     - 135
     - 92,255
   * - lane 0 ready stuck at 1
     - 3 cycles, every lane
     - 0
     - 167
     - 92,228

The queue fills often, and in the unmutated RTL its ready holds the resolver back 65 times
in lane 0 of the workload, but no request ever arrives while it holds two. Without the ready the resolver issues a little earlier (27 fewer workload cycles),
and the output is the same.

The lane's own bench
====================

The lane's bench (``tb/lane/lane_tb.sv``) drives the resolver port with its own model,
which sends requests back to back. Its head fills and replays are runs of masked writes,
each two bank cycles, so the queue fills within a few requests and a third request meets it
full. The lane's port contract allows this, since every valid/ready pair of the lane
follows the AXI rules. The unmutated lane drops its ready and the model waits, in 117 cycles
of the ``resolver`` case and 690 of ``review``. With the mutation 96 and 41 requests go into
a full queue, and the bench fails.

We added this bench to the lane's sign-off configuration as an ``[[extra_bench]]`` with
the ``resolver`` and ``review`` cases, and let it follow ``+period_ns`` so that it runs at
the lane's 943 ps. Both runs take under half a second. The top's bench and its twelve runs
are unchanged, so the workload figures stay as they were.

.. list-table:: Hand mutation, lane bench, scratch copy of the RTL of ``0bba8c1``
   :header-rows: 1

   * - case
     - as frozen
     - ready stuck at 1
   * - ``resolver``
     - BENCH PASS
     - BENCH FAIL (33 entries offered before their bytes were in the bank, then the watchdog)
   * - ``review``
     - BENCH PASS
     - BENCH FAIL (23 entries offered early, then the watchdog)
   * - ``formats``
     - BENCH PASS
     - BENCH FAIL (12 entries offered early, then the watchdog)

Sign-off run
============

::

    signoff run signoff/dcmp_lane.toml --only bench,mutants -j 2 --out build/signoff/lane_mut98

The run took 19 minutes (bench 376 s, mutants 761 s) and ended ``SIGNOFF PARTIAL``, as
``--only`` leaves the other checks out. Mutant 98 is now caught, by the lane bench's
``resolver`` run (``mutants/runs/98.log``: 33 entries offered before their bytes were in
the bank, then the watchdog). The tool's lines::

    PASS  mutants      2 of 2 items passed, 761 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 9 (all): rtl/dcmp_lane_source.sv:83: ...
            note: survivor 14 (all): rtl/dcmp_lane_copy.sv:350: ...
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 94 (control): rtl/dcmp_lane.sv:498: ...

.. list-table:: Lane mutants at the frozen RTL
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - survivors
   * - lane-20, the top's bench alone
     - 28 of 30 (93.3%)
     - 18 of 20 (90.0%)
     - 9, 14, 94, 98
   * - ``lane_mut98``, with the lane bench
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
     - 9, 14, 94

The bench's figures are those of run lane-20: ``bench_cycles`` 92,255,
``bench_lane_bytes_per_cycle`` 0.705, 154,080 stall cycles, 1,291.4 resolver bytes a
segment, staged fraction 0.694 and 0.785 bytes a cycle a lane at eight streams. Survivors
9, 14 and 94 are worked through in "Mutants 01: the six survivors of both levels".

Not done
========

There is no formal proof that the mutant is unreachable through the top, and the reasoning
above leaves the case of an unbroken run across two bank changes open. The lane's bench
counts for the mutant and coverage checks but not at a release, where survivor 98 stays a
survivor of the design's own bench.
