==================================================
Mutants 03: survivors, resets and the resolver path
==================================================

This record covers three pieces of bench work on the frozen RTL (``0bba8c1``): the reset
cases that the specification asks for, a timed check of the resolver's 9-cycle path, and
better tests for the six survivors of both levels (lane 9, 14 and 94, top 8, 11 and 108).
It also answers whether the top can ever send a request into a full lane request queue,
which is what lane mutant 98 needs. Two of the new checks fail on the frozen RTL and stay
in as listed misses: the resolver path of a chunk with two source reads, and the ring
node's refusal window after a core reset.

Reset runs
==========

The acceptance bench already had three reset runs. The sign-off command allows twelve runs
in the design's own bench, and all twelve are taken, so the new runs are an
``[[extra_bench]]`` of the top (the same ``dcmp_tb``, other plusargs). They count for the
mutant and coverage checks but are not run by ``signoff run --only bench``.

.. list-table:: Reset cases of the specification and the runs that cover them
   :header-rows: 1

   * - case
     - run
     - what it checks
   * - core reset alone, mid-traffic
     - ``+test=core_reset`` (long reset), ``reset_edges`` (40 ns)
     - output of the interrupted case dropped, configuration, counters and ``STATUS`` at
       reset values, sticky bit set, the next case decoded in full
   * - ring reset alone, mid-traffic
     - ``+test=ring_reset`` (long reset), ``reset_edges`` (40 ns)
     - a write in the node as the reset asserts, no core register changed, traffic on
   * - access in the first cycle after the core reset
     - ``core_reset``, ``reset_edges``
     - a ring access whose header arrives on the first ring edge after the release is
       refused and then answered with the reset value; the next packet is held at
       ``fs_tvalid`` from the first core cycle after the release and not taken before
       ``CONTROL.enable``
   * - access in the first cycle after the ring reset
     - ``ring_reset``, ``reset_edges``
     - a frame whose header arrives on the first ring edge after the release is lost whole
       or answered, never half taken
   * - both resets at 40 ns, alone and together
     - ``+test=reset_min``, ``reset_edges`` (together, mid-traffic)
     - as above, each reset at exactly the minimum length
   * - from a random start state
     - ``+test=reset_min +verilator+rand+reset+2 +verilator+seed+11``
     - every register and memory of the design starts random, inputs are noise for 200 ns,
       then the 40 ns resets and three cases
   * - in each cycle of a transfer between the clocks
     - ``reset_transfer`` (new), ``reset_min`` (ring cycles only)
     - a core reset in each of the 138 core cycles of a register write, from the ring edge
       of its header to its answer, and a ring reset and both resets in each of its 13
       ring cycles; after a core reset the register must read 0, after a ring reset alone
       the old or the new value
   * - the ring node's refusal window
     - ``core_reset_window`` (path bench, listed miss)
     - an access on the third to sixth ring edge after a core reset ends must be answered

``reset_transfer`` is stricter than the old ``reset_min`` sweep. The old one accepted the
written value after a core reset. The specification's reset-length derivation exists to
stop exactly that, a request still high at the core's synchronizer being taken as a new
access after the reset, so the new run accepts only the reset value. The random start uses
Verilator's own random initialisation, which the sign-off build enables with
``--x-initial unique``.

The three extra runs take 5.2, 6.9 and 5.4 s of simulation (build ``build/sim``, seed 1).

The ring node refuses one edge too many
---------------------------------------

The port interface says an access is refused while the core is in reset or within two
``ring_clk`` cycles of its reset ending. The ring node synchronizes the core reset pin in
two flops and then waits two more edges (``core_reset_tail``), so a header that arrives on
the third edge after the release is refused too::

    BENCH ERROR ring @508217: access 0123 0000 left unanswered with no cause (arrived 4 ring edges after the core reset ended)
    BENCH ERROR @513217: read whose header arrived on ring edge 3 after a core reset ended was not answered

The fourth edge and later are answered. The master sends the frame again, so nothing is
lost, but the RTL and the interface disagree. Either the interface states three edges or
the node drops one stage of its tail. The run ``core_reset_window`` stays in the path
bench, where a failing run does not stop the mutant check, and fails until one of the two
changes. The new sign-off runs read back only from the sixth edge on, so that they test
what they are for.

Resolver path
=============

The specification (Resolution, and the table under Resolver path) gives 9 cycles from a
chunk's issue to its patched write when nothing contends, and counts the issue as the
cycle in which the chunk is checked and sent.

The bench measures it in a wrapper of its own, ``tb/dcmp_tb_paths.sv``, run by
``tb/paths/run.sh``. The acceptance bench may not reach inside the design, and an extra
bench of the sign-off configuration is rebuilt on the flattened, mutated design, where
the lanes' internal names do not exist. The probe reads the lanes' ``rsv_`` ports, the
``rsv_`` ports of each bank's ``dcmp_sram_256x128``, and from the resolver only its issue
(``u_resolve.issue_valid``, ``issue_op.kind``, ``issue_op.read``, ``issue_op.mask``,
``issue_read``) and reset. After the resolver's revision only those names need to follow.

We take the definitions as follows.

* A chunk is an op that carries a write with at least one byte. Its issue is the issue of
  its first read: a chunk whose source spans two lines that the resolver does not hold
  issues a prefetch of the first line before the op that reads the second and writes.
  This follows the specification, which issues an entry's first chunk one cycle after the
  take.
* Its patched write is the cycle in which the destination wrapper is done with the write
  (``rsv_valid`` and ``rsv_ready``), the write half of a masked write.
* A chunk meets no contention when none of its steps waits for another request: each read
  is taken by its lane in the cycle after its issue and served by the bank in the next
  cycle, the write reaches its lane two cycles after the last read data leaves the source
  lane (two cycles after the issue, when it reads nothing), and the destination bank is
  done with it in the next cycle, or the one after for a masked write. Every wait counts,
  for another chunk's request at the lane's port, a write half in the bank, or an earlier
  op ahead in the resolver's order.

The probe asserts 9 cycles on every chunk without contention and prints
``FIGURE resolver_path_cycles`` (the longest such chunk) and
``FIGURE resolver_path_contended_cycles``.

.. list-table:: Chunks without contention on the frozen RTL, path bench, by source reads
   :header-rows: 1

   * - run
     - none
     - one
     - two
     - longest
   * - ``workload``
     - 125 at 5
     - 1 at 8, 5,466 at 9
     - 5 at 10, 1 at 14, 8 at 15
     - 15
   * - ``resolver``
     - 1 at 4, 2 at 5
     - 5 at 8, 191 at 9
     - 1 at 15
     - 15
   * - ``review``
     - 1 at 5
     - 10 at 8, 986 at 9
     - 1 at 10, 1 at 13, 1 at 15
     - 15
   * - ``eight_streams``
     - 42 at 5
     - 2,729 at 9
     - 5 at 10, 1 at 12, 1 at 15
     - 15
   * - ``formats``
     -
     - 1 at 8, 341 at 9
     -
     - 9

Every chunk with one source read meets the bound exactly, as the specification's table
lays it out (8 cycles for a whole line, which skips the read half). Chunks with two source
reads miss it. Where both lines sit on one lane the second read waits for the first line
to reach the resolver's line cache (14 to 15 cycles from the prefetch's issue), and where
they sit on two lanes it issues a cycle later (10 cycles). These are the first chunks of
entries and head fills whose source is not aligned to a line, a few in every thousand. The
output is correct, and the forward buffer still covers every byte in flight, because the
resolver limits the chunks in flight by count. The assertion stays in, so eleven of the
fifteen runs of the path bench fail, and the miss is listed in the design review. Either
the specification counts a two-line chunk from its second read and states it, or the
resolver issues both reads at once.

With contention the longest chunk took 29 cycles (``workload``). The specification's
sentence that contention stretches the path to 11 cycles at most speaks only of the waits
at each lane, and the bench does not assert it.

A full lane request queue from the top
======================================

Lane mutant 98 (the request queue's ready stuck at 1) shows only when a request arrives at
a queue that holds two. The path probe counts, at the lane ports, every cycle a lane's
``rsv_req_ready`` is low, every request offered while it is low, and every request taken
while two earlier requests of that lane are still unfinished at its banks.

RESULTS_QUEUE

Survivors
=========

SURVIVORS

Checks seen to fail on a bad input
==================================

Each new check was run once on a changed copy of the RTL in the build folder. The copies
were never committed.

BADINPUTS

Sign-off runs
=============

SIGNOFF

Not done
========

NOTDONE
