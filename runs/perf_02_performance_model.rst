====================================================
Performance run 02: a cycle-level model of the block
====================================================

The frozen RTL reads 0.705 bytes a cycle a lane on ``+test=workload`` against the
specification's 3.0, and *Performance run 01* showed why. Before the lane and the top are
revised we needed a model that predicts the lane rate of a proposed design, so that its
sizes are chosen on numbers. ``model/perf.py`` is that model. It steps the whole block once
a cycle on a case folder's own input and reports the bench's figure. This record gives its
calibration against the RTL, the revision it sizes, and what it leaves out.

The model
=========

The model reads ``ring.hex``, ``input.hex`` and ``segments.txt`` of a case (``model/perfcase.py``)
and walks every packet's body into the commands a lane's parser hands on: one literal run
and the match after it, with its decoded position and offset. So the copy, offset and
listing statistics are the workload's own, and listing is decided as the run goes, by the
lane's rule, against the table as it stands.

Every cycle it steps these units:

- The dispatcher takes packets in input order, places each on a lane with an idle decoder
  and a free bank (or the predecessor's bank as a continuation), and pushes the command and
  beats into the lane's staging leg under credit. A streamed packet holds the input until
  the lane's read-ahead has taken its last beat.
- Each lane has a parser and classifier (listing by source before 0, unfilled head, live
  destination, and short offsets under the history floor), a copy unit with its byte and
  command limits, a read-ahead, source-line reads, a two-line assembly and the 32-entry
  table with its stall. Each of the two banks has one port, served in the wrapper's order:
  second half of a read-modify-write, resolver, staging, drain, decoder (line write, source
  read, read-ahead read).
- The resolver keeps one open segment for each stream, runs head jobs (prefix parse, head
  fill, head done), entries and fences as 16-byte chunks with their source reads, and
  enforces its in-flight limit, the read return channels, one request to a lane every two
  cycles and the nine-cycle path (legs of one cycle each). Offers are polled with the
  frozen RTL's five cycles from a take to the next entry, or pushed under credit.
- The merger's two engines drain a stream's next resolved and sealed segment at one line a
  cycle through the bank's drain port. A bank is released after its drain once its
  successor is resolved.

The lane rate is decoded bytes over the cycles from the first input beat to the last output
beat, divided by the lane count, as the bench measures it.

Calibration
===========

We re-measured both cases on the frozen RTL (the RTL of 0bba8c1, unchanged on this branch),
built as in the design's bench key with Verilator 5.046 in ``build/bench``::

    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint --timescale 1ns/1ps \
        --top-module dcmp_tb -Mdir obj -o dcmp_tb <the design's files> \
        tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv <the bench's files>
    obj/dcmp_tb +test=workload +seed=1 +period_ns=0.943
    obj/dcmp_tb +test=eight_streams +seed=1 +period_ns=0.943

The bench's own lines::

    case workload counters: ERRORS 0 DROPS 0 CONTINUATIONS 0 STAGED 68 SEGMENTS 98 STALLS 154080 RESOLVED_BYTES 126558 LISTED 15501
    FIGURE cycles 92255
    FIGURE lane_bytes_per_cycle 0.705
    case eight_streams counters: ERRORS 0 DROPS 0 CONTINUATIONS 1 STAGED 39 SEGMENTS 48 STALLS 45656 RESOLVED_BYTES 51098 LISTED 6534
    FIGURE eight_streams_lane_bytes_per_cycle 0.785

The model at the frozen RTL's settings (``python3 -m model.perf --preset rtl``) and at the
settings of *Performance run 01*'s prototype builds:

.. list-table:: Lane bytes a cycle, model against RTL
   :header-rows: 1

   * - build
     - case
     - RTL
     - model
     - error
     - model, entry taken with the last op
   * - frozen RTL
     - workload
     - 0.705
     - 0.715
     - +1.4%
     - 0.829 (+18%)
   * - frozen RTL
     - eight_streams
     - 0.785
     - 0.833
     - +6.1%
     - 1.022 (+30%)
   * - run 01, table offers the next item after a take
     - workload
     - 0.800
     - 0.753
     - -5.9%
     - 0.910 (+14%)
   * - run 01, with fix 1
     - workload
     - 0.913
     - 0.781
     - -14%
     - 0.949 (+3.9%)
   * - run 01, with fix 2
     - workload
     - 0.896
     - 0.814
     - -9.2%
     - 1.069 (+19%)
   * - run 01, with fixes 1 and 2
     - workload
     - 1.197
     - 0.859
     - -28%
     - 1.141 (-4.7%)
   * - run 01, with fixes 1, 2 and 3
     - workload
     - 1.408
     - 1.213
     - -14%
     - 1.562 (+11%)

Both calibration cases are within the 10% we set. The prototypes ran on older RTL, whose
offers came four cycles apart, and fix 2 held the packet in a 260-beat queue in the lane
rather than in a bank, and the model takes both as such (``--preset proto_fix12`` and so
on). It is pessimistic on all of them, most where the resolver sets the rate (fixes 1 and
2). The last column takes a polled entry in the cycle in which the previous copy issues its
last operation, as the RTL's job sequencing reads (``--set poll_chain=true``), instead of a
cycle later. That makes the model fast by 14% to 30% on the frozen RTL and the first
prototype and brings fixes 1 and 1+2 within 5%. The RTL lies between the two, so we keep the
calibrated setting and take the revision's figure as uncertain by about 15% either way.

.. list-table:: Per-unit figures, run 01's tables (at ab0bdcd, 0.761) against the model at the frozen RTL
   :header-rows: 1

   * - figure
     - RTL
     - model
   * - decode rate while not stalled, bytes a cycle
     - 3.7
     - 3.96
   * - resolver operations a cycle
     - 0.30
     - 0.28
   * - resolver reads for chunks
     - 19,774 for 22,389 chunks
     - 16,340 for 24,303 chunks
   * - listed copies (``LISTED``)
     - 15,501
     - 16,673
   * - table stall cycles summed over lanes (``STALLS``)
     - 154,080
     - 157,563
   * - median listed entries a segment
     - 163
     - 184
   * - median stall cycles a segment
     - 1,228
     - 1,403
   * - median placement to done report
     - 2,296
     - 2,369
   * - median predecessor resolved to resolved
     - 1,955
     - 3,017

The last row is the one that disagrees. The model measures from the predecessor's
resolution to the segment's, over every segment, and a segment that was placed late counts
its whole decode there, which the record's median may not have done.

The resolver's side points at the cause of the pessimism. Against run 01's tables at
ab0bdcd (0.761), the model with run 01's offer spacing (``--preset proto_base``, 0.753)
has a usable offer waiting at more lanes (none 27%, one 32%, two 24%, three or more 17% of
cycles, against 47%, 31%, 16% and 6%), and its resolver idles for lack of an offer in 21%
of cycles against 37%. So the model's polled resolver takes entries more slowly than the
RTL's did, and the lanes then stall longer, which the model makes up for at the frozen RTL's
settings but not in the prototypes, where the resolver sets the rate. We did not find which
of its rules is too slow.

Sizing
======

We worked from the plan's directions and let the model choose among them. The result is
the preset ``revision`` (``python3 -m model.perf --preset revision``).

.. list-table:: The revision as sized
   :header-rows: 1

   * - unit
     - parameter
     - frozen RTL
     - revision
   * - lane
     - copy unit: bytes and commands a cycle, literal and match in one cycle
     - 8, 1, no
     - 16, 2, yes
   * - lane
     - parser commands a cycle, command queue
     - 1, 4
     - 2, 8
   * - lane
     - recent bytes in flops, served offsets
     - 32 (listed below the last listed end)
     - 128, with a valid bit a byte; a short copy over retired listed bytes reads the bank
   * - lane
     - source lines read ahead, source line cache
     - 4, none
     - 16, 16 lines
   * - lane
     - assembly, partial-line writes
     - 2 lines, on every idle cycle with an entry waiting
     - 2 lines, only before a table stall, at the end, or for a source still in it
   * - lane
     - patch side buffer
     - none
     - 16 lines, a line with listed bytes waits up to 64 cycles for its patches and is
       written whole; an entry is offered once its lines are in the bank or the buffer
   * - dispatch
     - staging legs
     - one beat in 2 cycles
     - one beat a cycle
   * - dispatch
     - packet not in place, P at most 4096
     - streamed
     - staged whole into the lane's other bank when a lane has both banks free; streamed
       after 256 cycles if free banks exist only singly
   * - resolver
     - offers
     - polled, 5 cycles from a take to the next entry
     - pushed under credit, queue and credits 4 a lane, seen 2 cycles later
   * - resolver
     - issue
     - 1 op a cycle, next entry after the last op issues
     - 2 ops a cycle, one a segment, next entry chained to the last op
   * - resolver
     - in flight
     - 8 ops; reads from one lane a half, 4 returns
     - 16 ops; reads to several lanes of a half outstanding, 16 returns, on the half's one
       return channel at one line a cycle
   * - resolver
     - requests to one lane
     - every 2 cycles
     - every cycle
   * - resolver
     - joined writes
     - none
     - 4-line buffer, a line held up to 16 cycles
   * - resolver
     - forward buffer
     - last 9 chunks (144 bytes)
     - last 16 chunks (256 bytes) and the write buffer's lines
   * - spine
     - legs, path issue to patched write
     - 1 cycle, 9
     - 1 cycle, 9

.. list-table:: Predicted figures
   :header-rows: 1

   * - figure
     - frozen RTL (model)
     - revision (model)
   * - workload lane bytes a cycle
     - 0.715
     - 2.018
   * - eight_streams lane bytes a cycle
     - 0.833
     - 2.006
   * - lane decode rate while not stalled, workload
     - 3.96
     - 5.31
   * - resolver operations a cycle, workload mean
     - 0.28
     - 0.65
   * - table stall cycles summed over lanes, workload
     - 157,563
     - 41,316
   * - median predecessor resolved to resolved
     - 3,017
     - 1,001

.. list-table:: Decoding bank's port, cycles a segment (workload mean over 98 segments)
   :header-rows: 1

   * - user
     - frozen RTL (model)
     - revision
   * - decoder line writes
     - 234
     - 238
   * - second halves of read-modify-writes
     - 286
     - 91
   * - resolver requests
     - 295
     - 100
   * - decoder source reads
     - 275
     - 227
   * - staging, read-ahead
     - 84, 84
     - 84, 84
   * - idle while decoding
     - 1,360
     - 351

The revision predicts 2.02 on the workload, not 3.3. No design we could express reaches
3.3 in the model, nor the specification's 3.0. What limits it is the order in which a
stream's segments resolve. A successor lists about one copy in ten bytes at its start, fills
its table after about 300 bytes and waits for its predecessor, so each stream moves one
segment at a time. In the revision a step, from the predecessor resolved to the segment
resolved, takes a median of 872 cycles: 35 to the head done, 848 to the done report with 124
of them stalled on the table, and 13 to resolve. Each of the four streams spends 19,100 to
21,000 cycles in steps and another 8,700 to 10,300 in gaps, where its predecessor is
resolved but its next segment is not placed. 37,133 of the 38,528 gap cycles summed over the
streams are time in which the successor's packet has not been read: it is behind other
streams' packets on the input bus, which moves one beat a cycle and stops while its head
packet waits for a lane (about 7,100 cycles). 3.0 allows 21,700 cycles for the run. The
steps are bound by the decoding bank's port, 70% busy at 5.3 bytes a cycle, half of it
source reads and the resolver's patches.

The what-if rows of the sensitivity table show that this is the structure and not one
unit: a decoder with a port of its own gains 1%, three banks a lane 10% and 17%, and eight
lanes lose 19% a lane. With a decoder port of its own, four banks a lane and a four-wide
resolver together the model reaches 2.21 on the workload and 2.29 on eight_streams, and
2.58 on the workload when a successor on its predecessor's lane also reads the predecessor
from the other bank.

Sensitivity
===========

One change at a time from the revision (``python3 -m model.perf --sensitivity
tests/cases/workload tests/cases/eight_streams``). Changes of up to about 5% are within
what a small change of timing moves the figure, as the non-monotonic rows show.

.. list-table:: Lane bytes a cycle, workload and eight_streams
   :header-rows: 1

   * - change
     - workload
     - eight_streams
   * - revision as sized
     - 2.018
     - 2.006
   * - offers polled, 5 cycles apart
     - 0.895 (-56%)
     - 1.027 (-49%)
   * - no joined writes
     - 1.642 (-19%)
     - 1.656 (-17%)
   * - no patch side buffer
     - 1.706 (-15%)
     - 1.800 (-10%)
   * - copy unit 8 bytes and 1 command a cycle
     - 1.726 (-14%)
     - 1.711 (-15%)
   * - packets not in place streamed
     - 1.734 (-14%)
     - 1.978 (-1%)
   * - entries not chained
     - 1.801 (-11%)
     - 1.794 (-11%)
   * - flush on every idle cycle
     - 1.812 (-10%)
     - 1.800 (-10%)
   * - every packet staged in the other bank
     - 1.915 (-5%)
     - 1.604 (-20%)
   * - lane requests 2 cycles apart
     - 1.863 (-8%)
     - 1.801 (-10%)
   * - reads from one lane a half, 4 returns
     - 1.828 (-9%)
     - 1.915 (-5%)
   * - spine legs of 2 cycles (path 12)
     - 1.896 (-6%)
     - 1.791 (-11%)
   * - window of 32 bytes
     - 1.866 (-8%)
     - 1.965 (-2%)
   * - short copies listed below the last listed end
     - 1.903 (-6%)
     - 1.902 (-5%)
   * - parser 1 command a cycle
     - 1.925 (-5%)
     - 1.915 (-5%)
   * - staging legs one beat in 2 cycles
     - 1.931 (-4%)
     - 1.859 (-7%)
   * - one issue slot
     - 1.951 (-3%)
     - 1.880 (-6%)
   * - a return channel for every lane
     - 2.017 (0%)
     - 2.001 (0%)
   * - window 256, copy unit 32 bytes, parser 4, assembly 4 or 8, no cache or 32 lines, offer
       queue 2 or 8, 8 or 32 ops in flight, third issue slot, four job contexts, write
       buffer 8 lines, side buffer 8 or 32 lines
     - -4% to +1%
     - -5% to 0%
   * - same-lane successor reads its predecessor from the other bank (not in the plan)
     - 2.132 (+6%)
     - 2.008 (0%)
   * - decoder with a port of its own (not buildable)
     - 2.040 (+1%)
     - 1.978 (-1%)
   * - three banks a lane (not buildable)
     - 2.229 (+10%)
     - 2.341 (+17%)
   * - eight lanes (not buildable, a lane's share)
     - 1.632 (-19%)
     - 1.573 (-22%)

The parameters that matter most are the resolver's: pushed offers, joined writes, chained
entries, requests to a lane every cycle and reads outstanding to several lanes; a second
issue slot gains 3% to 6%. A return channel for every lane gains nothing over one shared
channel a half, so the return wires along the spine stay as they are. In the lane the patch
side buffer, the copy unit's width and writing partial lines only before a stall matter, and
in the dispatcher staging whole the packets that are not in place, but only those, with the
staging legs at one beat a cycle. The window beyond 128 bytes, the caches and the queue
depths do not.

Two hazards showed up in the model. First, a packet that must be staged whole needs a lane
with both banks free, and at eight streams the free banks can sit one per lane while every
other bank holds a frontier. The dispatcher must then stream the packet, or the input stops
for good, as the model's first runs of eight_streams did. Second, a short copy that reads a
retired listed destination from the bank can wait on its own line, so the lane must write
out a line that a source still needs.

The CI step
===========

``make perf-short`` runs the model at the frozen RTL's settings on both calibration cases
(8 s) and fails when either is more than 10% from the RTL's figure, which
``model/perf.py`` holds. ``scripts/ci.sh`` runs it as the step ``performance_model``. Run with
a wrong offer spacing it fails, as it must::

    $ make perf-short PERF_SET="offer_gap=12"
    CALIBRATION FAIL workload: model 0.511, RTL 0.705, -27.5% (limit 10%)
    CALIBRATION FAIL eight_streams: model 0.661, RTL 0.785, -15.9% (limit 10%)
    make: *** [model/Makefile.inc:23: perf-short] Error 1

``make model-test`` also runs ``model/test_perf.py``: the commands cover every segment of
both cases, the first segments rebuilt from the commands equal the reference decoder's
output, and a short run ends at both presets.

The top's cells by unit
=======================

The specification accounts for the top's own cells unit by unit, and the flow's synthesis
keeps only four units as modules. We synthesized the top with every module kept, in Yosys
0.69 in ``build/synth_top`` (129 s, 3.6 GB peak), with the lane as a black box::

    read_liberty -lib <kit's SEQ RVT SS Liberty>
    read_liberty -lib fakeram_256x128.lib
    read_slang --keep-hierarchy --blackboxed-module dcmp_lane --top dcmp_top <the design's files>
    hierarchy -check -top dcmp_top
    synth -top dcmp_top
    dfflibmap -liberty <SEQ RVT SS> -dont_use <the flow's list>
    abc -D 943 -liberty <AO, INVBUF, OA, SEQ, SIMPLE RVT SS> -dont_use <the flow's list>
    stat -top dcmp_top

.. list-table:: Cells, counted with submodules
   :header-rows: 1

   * - module
     - cells
     - flops
     - flow synthesis (run top-16)
   * - ``dcmp_resolve``
     - 25,646
     - 7,025
     - 32,539
   * - ``dcmp_merge``
     - 7,557
     - 2,432
     - 8,679
   * - ``dcmp_dispatch``
     - 3,286
     - 893
     - 4,265
   * - ``dcmp_ring``
     - 1,724
     -
     - 2,362
   * - ``dcmp_spine_stg``, ``u_stg_leg``, ``u_place_east``
     - 3,171, 556, 116
     - 1,481 in the queue
     - 8,514 flattened into the top, with the rows below
   * - four ``dcmp_spine_skid`` drain stages
     - 528
     -
     -
   * - the top's own registers, glue and reset synchronizers
     - 2,845
     - 632
     -
   * - ``dcmp_top``
     - 45,429
     -
     - 56,359

The flow's run maps for delay with all three threshold voltages and adds buffers and tie
cells, so it comes out about 20% larger, unit for unit. The resolver is more than half of
the top in both.

What the model leaves out
=========================

- The lane's parser, placer and classifier are one stage with a fixed latency of three
  cycles, and the read-ahead's two windows are one count of loaded bytes.
- A bank-sourced copy longer than its offset takes the repeated bytes as forwarded, where
  the RTL reads them back from the bank.
- The resolver's forward buffer and line cache are applied when a job is planned, against
  the chunks planned before it, not against the chunks written. The prefix parse is one read
  a line, and the head fill takes the carried offset from ``segments.txt``.
- The side buffer answers the decoder's and the resolver's reads of the lines it holds, and
  the model does not charge those reads.
- A half's shared return channel takes one line a cycle in the order the lines are ready,
  with no cost for telling a lane that its turn has come.
- The merger, the ring, the segment reports and the release path have latencies of a few
  cycles and no width limits. The report bus, drain buses and spine registers are not
  modelled as wires.
- Errors, orphans, drops and resets are not modelled; both cases have none.

Not checked
===========

The revision's parameters are not timed or synthesized, and the patch side buffer, the
pushed offers and the two issue slots are sized only by this model. The pessimism against
the prototype builds is not explained. The model ran only on the two calibration cases.
The eight_streams figures of run 01's prototypes were not measured, so that case has one
calibration point.
