=============================================
Performance run 04: the lane's decode rate
=============================================

A lane of the frozen RTL decoded about 3.7 bytes a cycle in the system while not stalled,
against the 6 or more that the revision asks for. Its copy unit placed at most 8 bytes a
cycle and spent one cycle on a command's literals and at least one more on its match, and
the workload's commands carry about 7.2 decoded bytes each, so the copy alone held the
lane near 4.6 bytes a cycle. We rebuilt the copy around a window of recent lines and
measured the lane before and after with a probe bound into every lane.

Measurement
===========

``tb/lane/rate.sh`` builds the lane testbench and the top bench with ``tb/lane/lane_probe.sv``
bound into every ``dcmp_lane`` and runs the workload case three ways in the lane bench
(normal, continuation, streamed) and ``+test=workload`` in the top bench, all at 943 ps.
The probe counts, for each lane, the cycles from a command's accept to its done report,
the stalled ones among them (``seg_stall``), the segment lengths, what the copy waited on,
and every cycle of both bank ports by its use. The unstalled rate is the decoded bytes over
the decoding cycles less the stalled ones. The probe stays out of the sign-off benches,
which may not reach inside the design::

    sh tb/lane/rate.sh workload top

The performance model's sizing (*Revision sizing from the performance model*, final
figures, on branch ``perf``) asks for at least 5.3 bytes a cycle from a lane in the system
while not stalled (5.31 in the model, against 3.96 for the frozen RTL in the model and 3.7
measured). It gets there with a copy and a parser of two commands a cycle, 128 bytes of
recent bytes in flops with a valid bit per byte, short copies over retired listed bytes
read from the bank, partial lines written only before a table stall, at the segment's end
or for a waiting source, a 16-line side buffer into which the resolver's patches merge
without a bank access, and joined writes and pushed offers at the resolver. Its decoding
bank is then 70% busy. Its first version predicted 4.5 bytes a cycle without the side
buffer.

The copy unit
=============

Each cycle the head command writes up to 16 bytes: its remaining literals and then its
match, in the same cycle. Bytes land in a window of eight 16-byte lines indexed by
position, which is at once the history for matches and the store of lines waiting for the
bank. A byte keeps its position's low four bits as its column, so a match byte of offset
*o* comes from column (k - o) mod 16 of one of two window lines, chosen from registers,
and no byte is shifted after its select. Offsets up to 96 (the window less the two lines
being written) come from the window when the source lies above the last listed copy.

A match whose offset is below 16 reads its own bytes. In a cycle it takes only the bytes
whose source was written before the cycle, those less than its reach past the position,
and its reach doubles after every cycle that used it whole, so a run of one byte goes
1, 2, 4, 8, then 16 bytes a cycle. Its reach stays a multiple of the offset, which keeps
every source byte a true copy.

Lines are written back in order by a cursor, whole whenever every byte is the decoder's
or belongs to a listed copy (a listed copy's bytes in the two lines at the position are
marked, so the line still goes out whole, and its entry is offered only after that
write). The current line goes out early, masked, only when the table is full and an entry
waits on it, when a bank source waits on it, or at the segment's end.

Bank-sourced matches read their lines through the source unit, whose cursor now stands on
the next bank-sourced command in an eight-deep queue. Its next place is found from the
queue as it will stand after the cycle's push and pop and registered, so only a register
selects the line to read. Source reads go ahead of line writes that can wait. A short copy
below the window's floor is read from the bank unless a live entry covers its source or it
overlaps its own destination, rather than listed.

Results
=======

.. list-table:: Workload, unstalled rate in bytes a cycle (``tb/lane/rate.sh``)
   :header-rows: 1

   * - run
     - f937766 (frozen RTL)
     - 991b393
   * - lane bench, continuation (nothing listed, no resolver traffic)
     - 4.65
     - 5.20
   * - lane bench, normal (staged packets)
     - 3.59
     - 3.95
   * - lane bench, streamed (no staging traffic on the decoding bank)
     - 4.37
     - 5.09
   * - top bench ``+test=workload``, six lanes
     - 3.89
     - 4.31
   * - top bench ``FIGURE lane_bytes_per_cycle``
     - 0.705
     - 0.723

.. list-table:: Bank port cycles a segment, top bench ``+test=workload`` (both banks, mean over 98 segments)
   :header-rows: 1

   * - use
     - f937766
     - 991b393
   * - decoder line writes
     - 242
     - 246
   * - second halves of masked writes (decoder and resolver)
     - 328
     - 250
   * - decoder source reads (bank-sourced matches)
     - 288
     - 262
   * - read-ahead of staged bodies
     - 84
     - 84
   * - staging
     - 84
     - 84
   * - resolver writes
     - 233
     - 232
   * - resolver reads
     - 205
     - 203
   * - drain
     - 249
     - 249
   * - total
     - 1,713
     - 1,610

The commits after 991b393 change timing only: the lane bench's rates and the top bench's
``FIGURE cycles 90060`` are the same at f9772d0. In the lane bench's continuation run the
decoder's source reads fall from 468 to 406 a
segment, and the copy finishes a command in most cycles: of 74,967 decoding cycles, 42,631
complete a command, 19,474 move bytes without completing one, 8,822 wait on a bank source
line and 3,735 find no command. In the top bench the lanes' unstalled rate rises by 11%,
while the run's rate stays near 0.72, because the lanes spend 62% of their decoding
cycles stalled on full tables, as *Performance run 01* found.

Window size
-----------

.. list-table:: Window lines against the lane bench's unstalled rate on the workload (f9772d0 with ``WINDOW_LINES`` changed)
   :header-rows: 1

   * - lines (reach)
     - normal
     - continuation
     - streamed
     - cells, quick synthesis
   * - 8 (96 bytes)
     - 3.95
     - 5.20
     - 5.08
     - 57,650
   * - 16 (224 bytes)
     - 4.01
     - 5.43
     - 5.19
     - about 64,800
   * - 32 (480 bytes)
     - 4.09
     - 5.70
     - 5.29
     - about 84,000

We kept 8 lines, as the model sizes it: 16 lines gain 4% on the continuation run and 2% in
the normal run for about 7,000 cells more. The cells of 16 and 32 lines come from quick
syntheses of this branch's trees between 51ef698 and 991b393, whose other logic differs by
a few hundred cells. The frozen RTL synthesizes to 46,346 cells, so the lane grows by
11,304 cells (24%), mostly the window's 1,024 flops, the per-column selects of literal and
match bytes, and the eight-line source ring. The quick synthesis is the flow's
(``make lane-synth``) in this branch's build folder, against the ceiling of 92,000.

What limits the lane now
========================

The bank's single port. In the continuation run a lane uses 672 port cycles a segment in
about 765 decoding cycles, and in stretches where every command reads the bank (the
segment's start in a continuation, where every reference before position 0 is a bank
read) the copy waits for source lines one read at a time. In the system the decoding bank
also carries the resolver's patches, each a read-modify-write of two port cycles, and the
staging and read-ahead of in-place packets, which together take more cycles a segment than
the decoder's own writes and reads. The streamed run, which has no staging traffic on the
decoding bank, shows what that traffic costs: 5.09 against 3.95.

So neither 6 bytes a cycle nor the model's 5.3 is reached in the system by this lane: the
top bench measures 4.31. The model's 5.3 rests on parts not built here: the patch side
buffer (-15% in the model without it), a second command a cycle in the copy and in the
parser (-5% in the model for the parser's), the resolver's joined writes, and the staging of packets that are not in
place into the lane's other bank, which are the resolver's and the staging unit's part of
the revision.

Timing and checks
=================

A quick static timing check of the synthesized netlist (OpenSTA, SS libraries, ideal
clock and wires, the lane's flow constraints) gives +46.8 ps worst slack at f9772d0,
against +77.1 ps for the frozen RTL's netlist checked the same way. Global placement
(``make lane-gpl``, 4 to 6 threads, about 12 minutes) shows where the lane stands before
repair. We read the deepest groups from ``3_place_gpl.odb`` with the flow's
``path_summary.tcl``, as *Lane runs 10 to 14* did for the frozen RTL, whose deepest groups
there were -54 to -68 ps:

.. list-table:: Deepest groups at the end of global placement (ps; a dash where no endpoint has its worst path in the group)
   :header-rows: 1

   * - group
     - 991b393
     - 4574782
     - e0ce389
   * - ``u_copy.source_low`` -> window bytes
     - -192.3
     - -
     - -
   * - ``u_source.cursor`` -> bank ports
     - -87.7
     - -140.6
     - -99.4
   * - ``u_copy.literal_next`` -> window bytes
     - -102.6
     - -114.4
     - -81.4
   * - ``u_copy.position`` -> command queue entries
     - -88.1
     - -
     - -114.2
   * - ``body_end`` -> window bytes
     - -
     - -
     - -111.6
   * - worst group
     - -192.3
     - -140.6
     - -164.4 (``rst`` port)
   * - worst slack in ``3_place_gpl.log``
     - -145.2
     - -132.8
     - -178.4

4574782 picks the window's source lines by a one-hot register, and e0ce389 stores each
command's last source byte in the queue and the read-ahead's tail less one, so that no
adder precedes the source compare or the literal count. At e0ce389 the worst paths run
from the ``rst`` port through one or two gates, as in the frozen RTL, and the deepest
logic is 40 to 50 ps deeper than the frozen RTL's at the same stage. Setup repair took the
frozen RTL from there to -2.1 ps, so this RTL is expected to miss 943 ps by some tens of
picoseconds after placement. The next steps are a registered ``loaded_all`` (the body
end's compare feeds every byte count), and a space check that needs no subtraction of the
write cursor from the position (the command queue's shift waits for it through the pop).
The lane was not placed further, routed or signed off.

The lane bench's 36 runs (``tb/lane/run.sh``) and both sign-off bench checks
(``signoff run signoff/dcmp_top.toml --only bench`` and the lane's) pass after every commit
of this branch, the top bench's workload at ``FIGURE cycles 90060`` from 991b393 on.
Coverage (``--only coverage``) reaches 98.6% of lines and 98.2% of branches at e0ce389;
the one branch it found never taken, a second line-write branch of the decoder port, is
removed in f9772d0. The mutants (``--only mutants -j 4``, 18 minutes, run at 4574782 and
again at e0ce389 with the same draw) pass their bars with 27 of 30 caught over all modules
and 18 of 20 in control logic. The survivors are:

- 11, the clock of window line 6's gate inverted, so the line loads half a cycle early.
  Its enable and data come from registers, which hold through that half cycle, so we found
  no input that shows it.
- 13, ``state == S_RUN`` held at 1 in the copy's ``running``. The copy's ``loaded`` flag
  is cleared in every other state and no command is loaded after the segment's last, so
  the term never decides; the proof did not finish within its minute.
- 26, a bit of the space thermometer held at 1. It shows only when the write-back lags
  seven lines behind the position, which no run reaches: the lane bench gives the
  decoding bank no port starvation that long. A case that holds the port with resolver
  writes while the lane decodes would catch it, and is not written yet.
- 93, the placement queue's ``rst`` held at 0 in ``rst | start``. Every segment's start
  empties the queue before it is used.

Not checked
===========

The rate was measured on the workload case only, at one seed. The lane was taken only to
global placement, so its slack after repair, routing and sign-off is not known. The
model's patch side buffer (resolver patches merged into held lines without a bank access,
-15% in the model without it), its two commands a cycle in the copy and the parser, and
its source line cache are not built. The specification's lane rules follow the new
listing and early-write rules, but its port load estimate of 950 cycles a segment
(Throughput) still rests on the frozen RTL.
