===================================================
Mutants 03: survivors, resets and the resolver path
===================================================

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
* Every cycle in which the chunk waits for another request is taken off its path, and what
  is left must be at most 9 cycles. A read waits when it is not taken by its lane in the
  cycle after its issue, or not served by the bank in the next cycle. The destination
  bank's wait is the same, one cycle for a whole-line write and two for a masked one. A
  write should reach its lane two cycles after the last read data leaves the source lane
  (two after the issue, if it reads nothing), and each later cycle counts as contention
  only when a cause shows at the ports: its lane took a request or was full in the cycle
  before, the write ahead of it in issue order was not yet taken, a read for its lane was
  still waiting, or an op issued before it still had read data to come, which keeps the
  resolver from aligning it. Any other cycle stays on the chunk's path, so a delay that the
  resolver adds on its own is caught rather than taken for contention.
* A chunk meets no contention at all when nothing is taken off. The specification's bound
  is stated for those, and the probe also reports them on their own.

The probe asserts 9 cycles and prints ``FIGURE resolver_path_cycles`` (the longest path
less contention) and ``FIGURE resolver_path_contended_cycles`` (the longest whole path).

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
to reach the resolver's line cache (13 to 15 cycles from the prefetch's issue), and where
they sit on two lanes it issues a cycle later (10 cycles). These are the chunks of entries
and head fills whose source is not aligned to a line and whose first line the resolver
does not hold yet.

Taking contention off every chunk, rather than looking only at chunks that met none, gives
the same picture over all fourteen runs of the path bench that move data:

.. list-table:: Longest path less contention on the frozen RTL, path bench
   :header-rows: 1

   * - run
     - no read
     - one read
     - two reads
     - two-read chunks over 9
   * - ``workload``
     - 5
     - 9
     - 15
     - 2,663 of 22,854 chunks
   * - ``resolver``
     - 5
     - 9
     - 15
     - 45
   * - ``review``
     - 5
     - 9
     - 15
     - 684
   * - ``eight_streams``
     - 5
     - 9
     - 15
     - 1,127
   * - ``formats``
     - 5
     - 9
     - 14
     - 376
   * - ``reset_transfer``
     - 5
     - 9
     - 10
     - 25

The other eight runs agree (one read at most 9, two reads 13 to 15). Only one chunk in all
runs waited a cycle whose cause does not show at the ports (a two-read chunk in
``workload``), so the rule for causes holds on this RTL. The output is correct, and the
forward buffer still covers every byte in flight, because the resolver limits the chunks
in flight by count. The assertion stays in, so every run of the path bench fails, and the
miss is listed in the design review (row 34). Either the specification counts a two-line
chunk from its second read and says so, or the resolver issues both reads together.

With contention the longest chunk took 29 cycles (``workload``, ``eight_streams``). The specification's
sentence that contention stretches the path to 11 cycles at most speaks only of the waits
at each lane, and the bench does not assert it.

A full lane request queue from the top
======================================

Lane mutant 98 (the request queue's ready stuck at 1) shows only when a request arrives at
a queue that holds two. The path probe counts, at the lane ports, every cycle a lane's
``rsv_req_ready`` is low, every request offered while it is low, and every request taken
while two earlier requests of that lane are still unfinished at its banks.

The queues do fill: on the frozen RTL the six lanes' ready is low for 758 lane cycles of
``workload`` and for 29 to 380 in each of the other runs of the path bench (936 in
``reset_transfer``, almost all of them the first cycle after each of its core resets). No run offers a request while it
is low, and none takes a request behind two unfinished ones, as the specification's rule
promises (the resolver offers a lane a request only on a ready seen high with no request
since).

To see whether a legal input can reach the mutant's case at all, we ran the path bench on a
copy of the RTL with the ready stuck at 1 in all six lanes, which is mutant 98 everywhere
at once. Nine runs (``workload``, ``resolver``, ``review``, ``review2``, ``formats``,
``continuation``, ``errors``, ``backpressure`` and ``eight_streams``) took no request
behind two unfinished ones, and their output and counters were correct; they failed only
on the path bound above, as on the frozen RTL.

So no run reaches it, and we found no input that does. The reason is the one worked
through in *Mutants 02*: the top sends a lane at most one request every two cycles, and a
request holds the bank port for at most three, so the queue can hold two at a push only
after two three-cycle requests in one unbroken run. A three-cycle request is a masked
write that meets a write half of the decoder or of staging in the same bank, and the
resolver's writes change bank only between jobs. This is reasoning, not a proof, and the
top is far too large for one, so the case stays open. Mutant 98 remains caught by the
lane's own bench, which drives the port back to back as the lane's port contract allows.

Survivors
=========

The tool's own equivalence attempt did not finish for any of the six (*Mutants 01*). We
answered each with a test where the specification gives something to test, and with a
proof run where the mutant should change nothing.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
     - result
   * - lane 9
     - source cursor loads 2, not 0, when the command under it is popped
     - proof attempt ``tb/formal/source_cursor.sh``
     - not proved, survivor
   * - lane 14
     - copy unit's ``running`` set in every state
     - proof ``tb/formal/copy_window.sh``
     - proved equivalent
   * - lane 94
     - placement queue not cleared by the lane's reset
     - lane bench run with a two-cycle reset in mid-segment
     - not shown, survivor
   * - top 8
     - byte 12 of a listed copy's line left unmarked
     - none possible
     - survivor, timing only
   * - top 11
     - table slot 16 clocked on the falling edge
     - none
     - survivor, by reasoning only
   * - top 108
     - resolver write held behind a refused read on any lane
     - path probe
     - shown by the path bench only

**Lane 14.** The flag only opens the clock gates of the history ring's 32 bytes. A byte
loads only when it is written (``new_write``) or loaded for a continuation
(``from_load``), and the load already opens the unmutated gate. So the mutant is
equivalent if no byte is written in a cycle where the unmutated gate is shut, that is if
``new_write[r]`` implies ``running_window[r]``. ``tb/formal/copy_window.sh`` adds that
assertion to a copy of the unit and proves it with SymbiYosys for every input sequence
(``successful proof by k-induction``, 4 steps, under a second). The clock gate is taken as
its enable, which is how ``ICGx1`` behaves: its latch holds the enable through the high
phase. We did not run a miter of the two whole units, so the equivalence rests on that
assertion and the gate's behaviour.

**Lane 9.** The branch is taken only if the copy pops the command under the cursor before
the cursor has passed it. ``tb/formal/source_cursor.sh`` wires the copy and source units
as in the lane and asserts that this never happens, with the bank answering each granted
read in the next cycle. Each run stopped on an input that the lane never gives, which we
then assumed away: a segment start while the decoder is busy, and a bank match of length
zero. The third counterexample (PDR, 9 steps from reset) starts a segment while a source
read is still in flight, after the classifier has sent a command past the segment's last.
Ruling that out needs the classifier and placement in the proof, which is most of the lane,
so we stopped there. The script stays, failing, and the mutant stays a survivor.

**Lane 94.** The specification's reset-length table gives the lane one cycle of reset at
each stage, so a lane reset of one to four cycles is legal at the lane's port, and the
record *Mutants 01* expected it to show the mutant. The lane bench now has a
``+short_reset=N`` option, which resets the lane for N cycles 300 cycles into a segment's
decode (``+short_reset_at`` moves it) and then runs the case from the start. On a copy
with the mutation the queue does hold two stale entries after a one-cycle reset, and the
classifier takes one while idle, but the next segment's start clears the queue before
anything reads it. Over 72 runs (``resolver``, ``review`` and ``formats``, resets of 1 to
3 cycles at 50 to 700 cycles) the mutant passed every one. The run
``+case=tests/cases/resolver +short_reset=2`` stays in the lane's extra bench, because it
tests the reset the specification allows and catches a lost reset of the lane's ``active``
flag (below). The mutant stays a survivor, not proved.

**Top 8.** It changes only when entries are offered. The output, its order within each
stream and every counter that the specification fixes are unchanged (*Mutants 01*), and
the specification states no cycle figure that it moves, so no test can show it. It stays a
survivor.

**Top 108.** It holds a resolver write while a read to any lane is refused. The path probe
shows it, because such a wait has no cause at the ports and so stays on the chunk's path:
on a copy with the mutation written by hand, 916 chunks with one source read take 10 or 11
cycles less contention in ``workload`` (144 in ``review``), where the frozen RTL has none
over 9. The path bench is not part of the sign-off configuration, which cannot hold a
bench that reads inside the design, so the tool still counts 108 as a survivor.

**Top 11.** The slot loads the same values half a period early. By the argument in
*Mutants 01* nothing reads slot 16 in the cycle it loads, except the offer registers in a
cycle that also clears the offer's valid bit. That is reasoning only: the offer fields at
the lane's port do change while invalid, so the lane alone is not equivalent, and the top
is too large for a proof. It stays a survivor.

Checks seen to fail on a bad input
==================================

Each new check was run once on a changed copy of the RTL in the build folder. The copies
were never committed.

Copy A changes four things at once, each aimed at a different check: the ring node keeps
its request high through a core reset, it accepts a core access right after the reset, the
read returns reach the resolver one cycle later (an extra register), and the merger's
``sf_tvalid`` misses its reset. Copy C is top mutant 108 written by hand, and copy D leaves
the stream configuration out of the core reset.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what failed
   * - path bound, one-read chunks
     - copy A (return one cycle late)
     - ``resolver``: 271 chunks over 9, e.g. ``chunk 5 to lane 3 bank 0 line 0 took 10
       cycles, 10 of them without contention (1 reads, 1 cycles waiting with no cause)``
   * - path bound, the resolver's own waits
     - copy C (mutant 108)
     - ``workload``: 916 one-read chunks over 9 and 1,306 chunks waiting with no cause,
       against 0 and 1 on the frozen RTL
   * - path bound, two-read chunks
     - the frozen RTL
     - the listed miss above
   * - ``reset_edges``
     - copy A
     - ``access 0101 0000 answered, but it must leave unanswered (ring edge 1 after the
       core reset ended)``, ``read of CONTROL on the first ring edge after a core reset was
       answered at once``, and ``beat of stream 3 with no case running`` after the 40 ns
       core reset
   * - ``reset_transfer``, register after a core reset
     - copy D
     - ``core reset 0.660 ns after the header of a write of 0002: read 0001, expected the
       reset value 0``, and the run stopped at 100 errors, all of this kind
   * - ``reset_transfer`` and ``reset_min``, ring handshake
     - copy A
     - the node hangs after the first core reset that meets a request in flight: ``access
       0129 0000 not returned within 200 ring cycles``, then ``unanswered after 400
       attempts``
   * - ``reset_min`` from a random start
     - copy A
     - fails, but on the ring handshake and at the same point as from a zero start (seeds
       11, 12 and 13), so the random start itself was not seen to catch anything here
   * - ``core_reset_window``
     - the frozen RTL
     - the listed miss above
   * - lane bench, two-cycle reset
     - lane copy without the reset of ``active``
     - ``BENCH FAIL segment never finished``; the lane's other two runs pass on that copy
   * - ``tb/formal/copy_window.sh``
     - copy of the copy unit whose ``running`` needs two queued commands
     - ``failed assertion ... step`` in the base case, with a trace
   * - lane request queue counts
     - copy B (ready stuck at 1 in all lanes)
     - counted no request into a full queue, as above, so the count itself was never seen
       above zero

Sign-off runs
=============

::

    signoff run signoff/dcmp_top.toml --only bench,mutants -j 4 --out build/signoff/top_mut03
    signoff run signoff/dcmp_lane.toml --only mutants -j 4 --out build/signoff/lane_mut03

Both ran under the mutant lock and ended ``SIGNOFF PARTIAL``, as ``--only`` leaves the
other checks out. The top's run rebuilt the extra bench on the flattened design, and its
three reset runs passed there with no mutant on, from an all-ones start and as given.

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - all modules
     - control logic
     - survivors
     - time
   * - ``top_mut03``
     - 16 of 16, 36.1 s of simulation
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
     - 8, 11, 108
     - 398 s and 1,795 s
   * - ``lane_mut03``
     - not run
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%, 90.0% by the top's bench alone)
     - 9, 14, 94
     - 643 s

The figures are those of *Mutants 01* and *Mutants 02*: the new runs catch no mutant of
these draws that the old ones missed. At the top the tool's equivalence attempt again did
not finish (``yosys had not finished after 15 minutes``). The acceptance bench's figures
are unchanged (``bench_cycles`` 92,255, 0.705 bytes a cycle a lane), since its twelve runs
are the same. The path bench is not part of either configuration.

Not done
========

* Two checks fail on the frozen RTL and stay in: the resolver path of chunks with two
  source reads (review row 34) and the ring node's refusal window (row 33). Both are in the
  path bench, ``tb/paths/run.sh``, which the sign-off configurations do not run. CI runs
  neither it nor the proof scripts in ``tb/formal``, so they guard nothing until CI does.
* The path probe reads five names inside the resolver (its issue and reset). The
  resolver's revision will rename them, and the probe must follow.
* Lane mutants 9 and 94 and top mutant 11 are unproved, and top mutant 8 has no test; all
  four stay survivors. Top mutant 108 is shown only by the path bench. Lane mutant 14 is
  proved outside the sign-off command, which still lists it as a survivor.
* No legal input was found that sends a request into a full lane request queue, and there
  is no proof that none exists.
* The random start was not seen to catch a fault that a zero start misses.
* ``reset_transfer`` sweeps the core reset over the core cycles of a write only. Reads
  across the clocks, and both resets together, are swept per ring cycle.
