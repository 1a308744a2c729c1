=====================================================
Top run 05: resolver issue and alignment from flops
=====================================================

The resolver was 560 ps short at placement in run top-04. Its alignment started from the
op queue's read pointer, and its issue started from the chunk arithmetic. Both now start
from registers that were loaded a cycle earlier. The chunk path stays at 9 cycles and the
forward buffer at 144 bytes. The top was synthesized and placed five times with the
views of lane run 09::

    make top-place top-paths THREADS=6

Run 05a is at 5ed0625, 05b at fad0b21, 05c at 89bffa8, 05d at c7a5a60 and 05e at
69d25c4.

Changes
=======

Alignment (run 05a)
  The head of the op queue is a register of its own. It is loaded from the oldest slot,
  or straight from issue when the queue is empty, so an op still aligns in the cycle after
  its issue. Its matches against the forward buffer are found while it loads, against the
  buffer as it will stand after that cycle's write. The buffer moves only when the head
  aligns, so the matches stay right while the head waits, and a placement that clears an
  entry still clears it at use. The second source line and bank travel in the op.

Issue (run 05a)
  The next chunk is planned into a register (its lines, banks, masks, shift and last
  flag) while the current one waits, and the copy state runs one chunk ahead of issue. Its
  shadow matches are found as it is planned, against the shadows as they will stand after
  that cycle's issue. The issue cycle only checks the planned chunk against the shadows'
  masks and the read channels. The shadows shift under a clock gate, as the forward buffer
  does, instead of through a mux in front of 252 flops.

Head job (run 05a)
  The parse op of each line is prepared in a state of its own before it issues. The
  extension sum, the offset bytes and the parse fault are registered in a new state before
  the match length is formed. The parse sum registers each group of four bytes before it
  adds them, so a parsed line takes five cycles instead of four.

Segment count (run 05a)
  The merger registers the last-beat handshake beside the output port. The segment and
  error counts leave from that register a cycle later, and the merger is not idle while it
  holds a pulse.

Picks and the forward merge (run 05b)
  The fence and head picks are held a cycle, so a fence issue or a head job start follows
  a pick made from flops. A bank stays ready until it is fenced or its head job starts, and
  the held pick is cleared in that cycle. The chunk length is the least of room, remaining
  bytes and offset, from three compares side by side. The forward buffer's bytes are picked
  one-hot per byte, with each byte's source line found at head load.

Drained flags (run 05c)
  Run 05b placed the merger's per-bank ``drained`` flags at x = 207 to 241 um, 410 um west
  of the drain engines, behind 11 levels of logic from the engines' return. The flags are
  read by the dispatcher at the west end through two spine registers, and the placer had
  spread the three flops evenly along that way. The engines' finish pulse is now
  registered first, so the long hop starts from a flop. A bank's ``drained`` flag still
  reaches the dispatcher no later than its release.

Merger reset (run 05d)
  Run 05c's worst path ran from the top's reset flop (x = 138 um) east through 420 ps of
  buffers to the merger's release logic, and from there back west to the release flags at
  x = 207 to 277 um over a 58 fF wire with a 700 ps slew, 83 ps short. Synthesis merges
  every flop that samples the synchronized reset into one (the top's ``rst`` and the
  lanes' ``lane_reset`` are a single flop, named ``g_drain[*].u_east_stage.rst_reg``), so
  the reset cannot be split in the top's RTL. The merger is kept as a module, and it now
  takes the reset through a flop of its own, so the reset's trip to the merger's logic
  starts beside it. It enters and leaves reset a cycle after the rest of the top. Nothing
  reaches it in its first cycle out of reset, because a placement needs an accepted input
  beat first. The release flags themselves are pulled west like the drained flags were,
  and were not moved.

Release flags (run 05e, reverted)
  The release flags left the merger as the drained flags do, from a register fed by a
  register beside the release logic, and a successor's ``pred_drained`` flag (72 ps short
  in 05d) was set from the held finish pulse a cycle later. The bench passed with the
  same cycles. Run 05e placed worse, with the resolver's issue path 280 ps short, and the
  mutants found a survivor on the changed line (``succ_valid`` stuck at 1 in the held
  update, mutant 9). There was no time for a test that catches it, so 4384482 takes the
  merger back to c7a5a60. The RTL at the end of this record is that of run 05d.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - top-04
     - top-05a
     - top-05b
     - top-05c
     - top-05d
     - top-05e
   * - WNS at SS, ideal clocks (ps)
     - -559.5
     - -32.4
     - -264.6
     - -83.2
     - -98.7
     - -280.3
   * - TNS (ns)
     - -380.3
     - -0.36
     - -4.87
     - -0.65
     - -2.57
     - -19.24
   * - failing endpoints
     - 1,503
     - 71
     - 92
     - 47
     - 88
     - 338
   * - hold at FF, ideal clocks (ps)
     - -0.4
     - +0.8
     - +0.6
     - +0.6
     - +0.5
     - +0.2
   * - utilization, macros counted
     - 77%
     - 76%
     - 76%
     - 76%
     - 76%
     - 76%
   * - SLVT share of cells
     - 12.2%
     - 10.5%
     - 11.3%
     - 9.4%
     - 10.3%
     - 12.6%
   * - overflowed tiles, last and lowest routability pass
     - 10.4%, 4.2%
     - 1.3%, 1.1%
     - 0.8%, 0.6%
     - 19.2%, 1.4%
     - 32.3%, 0.8%
     - 4.8%, 0.8%
   * - synthesized cells of the top (``u_resolve``)
     - 53,725 (31,281)
     - 53,849 (31,311)
     - 53,641 (31,202)
     - 53,787 (31,169)
     - 53,777 (31,069)
     - 53,796 (31,104)
   * - global and detailed placement (s)
     - 440, 324
     - 476, 187
     - 818, 282
     - 552, 189
     - 744, 302
     - 747, 661

Global placement keeps the pass with the lowest overflow, so the lowest figure is the one
that the placement carries. The passes of runs 05c and 05d swung as high as 21% and 32%.

The resolver's own paths went from -559.5 ps in top-04 to -13.9 ps in 05a, none of them
fails in 05b or 05c, and one fails in 05d (below). Its legs through the top still miss by up to 60 ps: the entry
bus from the lane multiplexer (``entry_select`` to ``field_dst``, four gates) in 05b, the
request data to the lanes in 05c. What decides the WNS of the later runs is the top's
wiring. Run 05b placed the merger's drained flags far from the engines (changed for 05c)
and run 05c its release flags far from their logic (the reset part changed for 05d). Both
paths end on a long unbuffered wire into the flag (65 fF with a 895 ps slew in 05b, 58 fF
with 700 ps in 05c), which no repair step fixed before the report.
The cell count moves by up to 200 cells between runs even in units whose RTL did not
change (the dispatcher grew from 3,631 to 3,755 cells in 05d), because synthesis of the
whole top varies. The changes here neither add nor remove much. The
top stays at about 53,800 cells, against the specification's 28,000 (42,000 at 1.5 times).

Run 05d's worst path is the entry bus again (``entry_select`` to ``field_length``,
-98.7 ps, four gates). Behind it are the merger's ``pred_drained`` flags after the
engines' return (-72.4 ps) and one resolver issue path to a lane's request flop (-60.5 ps,
18 levels, of which 130 ps is the wire into the flop). The failing groups change from run
to run while their logic does not: the merger's drained path passed in 05a and failed by
265 ps in 05b on the same merger RTL. Only run 05a meets the -47 ps target, and no run
reaches the +20 ps that the clock tree and routing would need.

Run 05e shows that the resolver's issue path is still placement-sensitive. Its global
placement ended at 4.8% overflow, repair started from -886 ps, and the worst groups are
the issue decision from the shadow flags to the read request registers::

    338 failing endpoints in 72 groups
     slack ps depth  ends  startpoint -> endpoint
       -280.3    16    12  u_resolve/shadow_valid[*]_reg -> u_resolve/read_main[*]_reg
       -264.4    18     6  u_resolve/shadow_valid[*]_reg -> u_resolve/req_valid[*]_reg
       -251.7    15     1  u_resolve/shadow_valid[*]_reg -> u_resolve/read_main_valid_reg
       -212.2    17     9  u_resolve/head_run[*]_reg -> u_resolve/chunk_remaining[*]_reg

That path (cover, skip, issue choice, read request) is 15 to 18 levels. The next step for
it is to find the skip in the plan stage, against the shadows' masks as they will stand,
so that the issue cycle starts from a flop that already says skip or read.

Paths after the change
======================

Run 05a, the worst groups (``build/flow/dcmp_top/reports/3_place_paths.txt`` of that
run)::

    71 failing endpoints in 13 groups
     slack ps depth  ends  startpoint -> endpoint
        -32.4     1     1  g_drain[*].u_east_stage.rst_reg -> g_lane[*].u_lane
        -17.9     1     7  g_lane[*].entry[*]_reg -> g_lane[*].u_lane
        -13.9    19    41  u_resolve/g_channel[*].read_pointer[*]_reg -> u_resolve/req_data[*]_reg
         -9.3    18     1  u_resolve/rotate[*]_reg -> u_resolve/req_valid[*]_reg
         -7.7    14     1  u_resolve/plan_hit_a[*]_reg -> u_resolve/req_line[*]_reg

Run 05c::

    47 failing endpoints in 13 groups
     slack ps depth  ends  startpoint -> endpoint
        -83.2     3     2  g_drain[*].u_east_stage.rst_reg -> u_merge/released[*]_reg
        -22.8     6     2  lane_stg_valid[*]_reg -> u_stg.read_pointer[*]_reg
        -21.4     1     2  u_resolve/req_data[*]_reg -> g_lane[*].u_lane
        -18.6     6     6  lane_stg_valid[*]_reg -> lane_cmd_valid[*]_reg
        -17.7     8    15  u_merge/count_flagged_reg -> u_ring/errors[*]_reg
        -12.7     1     1  g_drain[*].u_east_stage.rst_reg -> g_lane[*].u_lane
        -12.0     1     4  g_lane[*].entry[*]_reg -> g_lane[*].u_lane
         -1.8     4     1  u_resolve/read_lane[*]_reg -> u_resolve/g_channel[*].data[*]_reg

Run 05d::

    88 failing endpoints in 11 groups
     slack ps depth  ends  startpoint -> endpoint
        -98.7     4     7  u_resolve/entry_select[*]_reg -> u_resolve/field_length[*]_reg
        -72.4    17    12  u_merge/drain_lane[*]_reg -> u_merge/pred_drained[*]_reg
        -72.0     4     6  u_resolve/entry_select[*]_reg -> u_resolve/field_offset[*]_reg
        -60.5    18     1  u_resolve/plan_hit_a[*]_reg -> u_resolve/req_valid[*]_reg
        -46.9     4     8  u_resolve/entry_select[*]_reg -> u_resolve/field_dst[*]_reg
        -38.7     5    46  u_merge/drain_lane[*]_reg -> west_return_data[*]_reg
        -28.9     1     1  g_drain[*].u_east_stage.rst_reg -> g_lane[*].u_lane
        -28.6     5     2  u_merge/drain_lane[*]_reg -> west_return_valid[*]_reg
        -17.1     1     2  g_lane[*].entry[*]_reg -> g_lane[*].u_lane
         -1.0    17     2  u_resolve/g_channel[*].read_pointer[*]_reg -> u_resolve/req_data[*]_reg
         -1.0    13     1  fs_tkeep[*] -> u_dispatch/head[*]_reg

The entry bus is the lanes' entry fields through the top's six-way multiplexer, selected
by the resolver's ``entry_select``. It failed in top-04 as well (-73.4 ps). The select and
the fields both cross the spine in one cycle, so a one-hot select from flops, or a register
after the multiplexer with the watch delayed to match, are the next candidates. The second
costs a cycle in each entry's offer and take.

Function
========

``signoff run signoff/dcmp_top.toml --only lock,design,bench --out build/so_bench -j 4``
passes all 16 items at each of the five commits, and ``make model-test`` and
``make cases-check`` pass unchanged. The rate figures of the bench moved as below. The
merger commits after fad0b21 left them as they were, except eight_streams at 0.926 from
69d25c4 on:

.. list-table::
   :header-rows: 1

   * - figure
     - 4315ab6
     - 5ed0625
     - fad0b21
   * - workload cycles
     - 81,341
     - 85,524
     - 86,277
   * - workload lane bytes a cycle
     - 0.800
     - 0.761
     - 0.754
   * - eight_streams lane bytes a cycle
     - 0.906
     - 0.926
     - 0.925

The workload loses 6% because an entry's first chunk is now planned in the cycle after the
entry loads, and a held pick starts a fence or head job a cycle later. We tried, in a copy,
loading the next entry as soon as the previous copy had planned its last chunk, which
removes that cycle whenever an offer is waiting. All runs passed, and the workload rose to
0.771 while eight_streams fell to 0.871, because the watched lane then keeps the resolver
longer and other streams' head jobs wait. It is not in the RTL.

The matches found ahead of use were compared with direct compares in every cycle of all
12 runs, in a copy of fad0b21 with a probe added to the resolver: the head's forward
matches and byte sides, the plan's shadow matches, and the readiness of a held fence or
head pick when it is used. No probe fired. With the head's matches taken from the
unshifted buffer and the plan's second-line matches from the unshifted shadows, the probe
fired in every run.

``signoff run signoff/dcmp_top.toml --only mutants --out build/so_mut -j 4`` passes at
fad0b21, 89bffa8 and c7a5a60 with the same draw: 28 of 30 mutants caught over all modules
(bar 85%) and 19 of 20 in control logic (bar 70%). At 69d25c4 it passed with 27 of 30 and
19 of 20, mutant 9 being the extra survivor. The survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run fails
   * - 6
     - ``dcmp_lane_copy.sv``, bit 3 of ``total + 4'(code[i])`` stuck at 0 in lane 3's
       literal count
     - not examined here, the lane is not part of this change
   * - 9 (69d25c4 only)
     - ``dcmp_merge.sv``, ``succ_valid[10]`` stuck at 1 in the held ``pred_drained``
       update
     - a bank that drains with no successor then marks its stale successor as drained.
       That matters only when the stale successor holds a live segment of another stream,
       which no run produces. The change was reverted, but the same gap is in the
       original update from ``drain_finish``, which this draw did not pick
   * - 11
     - ``dcmp_clock_gate.sv``, a clock gate's clock inverted in lane 0's table
     - not examined here, the lane is not part of this change
   * - 105
     - ``dcmp_resolve.sv``, ``read_main.lane == write_candidate.lane`` stuck at 1 in
       ``write_load``
     - a write then waits whenever a read is held at any lane, not only at its own. Only
       timing changes: in a copy the workload took 86,230 cycles instead of
       86,277, backpressure ran faster and continuation slower, so no bound on cycles can
       catch it. A test has to watch the order of requests at the resolver's lane ports,
       which the top-level bench does not see. No such test was written.

Not checked
===========

No clock tree, global routing or hold repair was run, and the lane views are still from
the placed lane with ideal clocks. We did not find out why the last wires into the
merger's flags in 05b and 05c were left unbuffered, with slews of 700 to 895 ps, after
timing repair and detailed placement. The held picks and the matches found ahead rest on the
reasoning above and on the probe in a copy. The project's bench does not carry the probe,
because the gate-level runs share the bench and the netlist lacks those names.
