===================================================================
Verification 03: output order, descriptor checks and error chains
===================================================================

Verification of the top at six lanes against *dcmp_top port interface* and the
specification found eight defects in the layout RTL of ``0ee71a6``. Three of them corrupted
or reordered data or stopped the block on legal input. Four were review rows already listed
as misses (56, 57, 58 and 66). Each now has a bench test that fails on ``0ee71a6`` and
passes on the mended RTL, and every test joined the extra bench of the top's sign-off
(``signoff/dcmp_top.toml``). The lane's extra bench gained two continuation runs with the
head fill held back 300 cycles, which fail on the old lane (4 and 48 failures) and pass on
the new one.

.. list-table:: Bench tests, ``+test=NAME +period_ns=0.943``
   :header-rows: 1

   * - test
     - input
     - ``0ee71a6``
     - mended
   * - ``first_packet_hold``
     - a first packet on stream 3 while the old segment's 63 beats wait behind
       ``sf_tready`` low
     - taken at once (``fs_tready`` low in 0 of 2,000 cycles)
     - pass
   * - ``short_segment_flag``
     - L = 3000 and L = 4095 without ``last``, released by a first packet
     - ``sf_tuser`` 10, ``ERRORS`` 2 against 4
     - pass
   * - ``inplace_head``
     - ``inplace`` set against the head condition (P = 4037, F = 0, H = 100, and H one
       over the limit)
     - ``STAGED`` 9 against 7
     - pass
   * - ``output_stall_order``
     - ``sf_tready`` low 50 to 8,000 cycles at beats 112 to 127 of stream 3's segments
     - beat 126 carries the next segment's bytes, ``sf_tlast`` a beat late
     - pass
   * - ``drain_rate``
     - one, then two streams' full segments resolved behind 8,000 cycles of ``sf_tready``
       low
     - 458 cycles for one, 467 for the pair
     - 252 and 256 (limit 256)
   * - ``error_chain``
     - chains after L = 0, offset 0, offset 5000, H > L, an orphan and a reference before
       the first byte, as normal segments and as continuations
     - ``ERRORS`` 13 and 14 against 36
     - pass
   * - ``continuation_head_copy``
     - twelve streams whose second segments copy from their carried heads as
       continuations
     - 190 wrong bytes, unflagged
     - pass
   * - ``op_queue_full``
     - six LZ4 streams at 80% ``sf_tready`` (seed 10120 of the case generator)
     - a stale head write after ``RSV_HEAD_DONE``, then no transfer for 20,000 cycles
     - pass

Mends
=====

The dispatcher registers ``fs_tready`` and raises it at a packet boundary only for a beat
that was presented in the cycle before and whose stream number has no segment left in the
block, counted per number from the merger's segment count. So a first packet waits one
cycle, and the workload's cycle count did not move (55,701 against 55,695 on the
dispatcher's branch). A select of the presented beat's number into ``fs_tready`` would have
taken about 230 ps against the 138 ps that the port budgets leave. The descriptor check
now flags L below 4096 without ``last``, and a packet is staged in place only when the head
condition holds.

The resolver's closing read waits for room among the ops in flight, as every other issue
path did, and assertions on the op, read and offer queues fire on a push into a full
queue (each seen to fail once with its guard undone). Each bank record keeps whether the
predecessor is flagged and whether the segment takes from it (H > 0, a listed entry before
position 0, or the lane's new ``seg_done_before``), and flags the segment when both hold.

In a continuation the lane's source unit reads no line at or above position 0 before the
head fill is done. The merger holds a stream's next segment while any engine is active on
that stream or holds a full beat slot of it, and has six beat slots an engine instead of
three, which covers the eight-cycle return of lanes 0 and 1 (Drain).

Figures
=======

On the mended RTL (``a089287``, all 25 bench runs pass) the workload reads 55,550 cycles and 1.172 decoded bytes a
cycle a lane (1.168 on ``0ee71a6``). The top synthesizes to 101,763 cells against the
ceiling of 112,000 (96,403 before), the merger's six slots adding 1,624 flops. The lane
synthesizes to 47,457 cells.

What was not done
=================

- The ``op_queue_full`` case reaches a full op queue with a closing read ready only at its
  seed, found by searching about 1,950 seeds with a monitor that was not kept. A change of
  timing can hide it, so the queue assertions carry the check.
- The bench's row-56 check counts a dropped packet as taken, so it would wrongly fail a
  first packet that follows a drop on the same number. No case does that.
- The specification's patch side buffer of 16 lines (Banks, Lane rules) is not in the
  layout RTL's lane, which took the top half's lane of the first revision attempt. Found
  while mending the source unit and not corrected here.
- No timing run judged the new logic before the layout runs (runs lane-28 and top-37).
