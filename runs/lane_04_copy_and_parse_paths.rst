==================================================
Lane runs 10 to 13: copy, staging and parser paths
==================================================

Lane run 09 was placed at -56.6 ps, with four groups of 20 to 21 logic levels behind the
copy's byte counts, the staging sum and the parser's pointer. We shortened them in the
lane RTL, without a change to the lane's ports or to a cycle of its behaviour, and placed
the lane after each step with the flow of run 09::

    make lane-place lane-paths THREADS=6

.. list-table::
   :header-rows: 1

   * - run
     - RTL change on top of the run before
   * - 10
     - copy byte counts and tags, staging sum registered after the four-byte sums
   * - 11
     - parser run scan from precomputed pointers, one-hot window slot
   * - 12
     - copy ring byte select from registers, one-hot source head slot
   * - 13
     - input queue head reload selected by the count

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
     - run 11
     - run 12
     - run 13
   * - WNS at SS, ideal clocks
     - -56.6 ps
     - -7.7 ps
     - -1.2 ps
     - -6.0 ps
     - -1.8 ps
   * - TNS
     - -2,827 ps
     - -22.6 ps
     - -5.0 ps
     - -81.8 ps
     - -3.7 ps
   * - failing endpoints
     - 272
     - 15
     - 12
     - 28
     - 4
   * - WNS before setup repair
     - -141.3 ps
     - -99.8 ps
     - -96.0 ps
     - -70.4 ps
     - -133.8 ps
   * - endpoints for setup repair
     - 2,126
     - 1,370
     - 982
     - 1,725
     - 1,370
   * - cells resized by repair
     - 4,050
     - 1,011
     - 741
     - 970
     - 1,524
   * - hold at FF, ideal clocks
     - +0.5 ps
     - +1.6 ps
     - +0.2 ps
     - +1.4 ps
     - +2.9 ps
   * - cells synthesized
     - 46,162
     - 46,195
     - 45,707
     - 45,422
     - 45,276
   * - cell area, banks aside
     - 6,537 um2
     - 6,398 um2
     - 6,323 um2
     - 6,393 um2
     - 6,438 um2
   * - utilization, macros counted
     - 52%
     - 50%
     - 51%
     - 50%
     - 51%
   * - SLVT share of cells
     - 13.7%
     - 12.5%
     - 13.6%
     - 14.4%
     - 11.5%

WNS before repair is the first row of ``repair_timing`` in ``3_place.log``, after buffering
of the ports and electrical repair. It moves by tens of picoseconds from one netlist to
the next, because synthesis and placement change everywhere when any module changes
(run 13 changed only the input queue and started 63 ps lower than run 12). The placed
figures are the ones to compare. Run 13 is the RTL on this branch.

Causes and fixes
================

Copy byte counts (``u_copy.tag``, ``u_copy.position``, ``copy_free_pointer``). The byte
counts of a cycle are thermometer codes, but ``count_of`` summed their bits as an adder
tree, and each ring byte then decided its write by subtracting the match count and
comparing again. A tag's enable was the OR of 16 of those writes. The count now comes
from where the code's ones end (two levels), a ring byte is written when its offset from
the position is below the cycle's total, and a tag is enabled by the half-touched flags
that the clean bits already used. The following line was compared as ``tag == line + 1``,
which put a 9-bit increment on the position's path, and is now compared as
``tag_below == line`` with ``tag_below`` (tag - 1) registered beside the tag.

Ring data (``u_copy.g_ring[*].stored``). Run 10 showed the ring's data select waiting for
the late counts. Literals of a cycle either fill a literal run or follow a match that
ends in the cycle, whose length is then ``match_small``, so the select is now formed from
the position, the phase and ``match_small``. The source unit's window also takes its line
pair from a one-hot copy of the head slot.

Staging sum (``u_stage.beat_sum_held``). The sum of a beat's record bytes was a 16-byte
adder tree behind the beat register. The four-byte sums are now registered
(``quads_held``) and the rest of the tree follows. The record's last sum lands three
cycles after its beat, the same cycle as ``prefix_valid`` at its earliest, so the pulse
and ``seg_pfx_sum`` keep their timing.

Parser pointer (``parse_pointer``, ``u_parse.run_count``). Run 09 lost about 130 ps in
buffers on ``parse_pointer[4]`` and ``[5]``, which decoded the window's line pair, and a
scan of 255 bytes ended in an adder from the scan's index to the next pointer. The
parser now keeps a one-hot copy of its pointer's slot (``parse_slot``) for the window's
line pair, and forms the pointer, run count and final byte for every place a scan can
stop from registers, so the scan only selects one.

Input queue (``dcmp_lane_fifo``). Run 11's worst group went from ``check_source`` through
the classifier's ready into the head register's data select. A full queue takes no push,
so the select is now the registered count, and the ready reaches only the clock enable.

Worst paths after
=================

.. list-table:: Run 13, from ``3_place_paths.txt``
   :header-rows: 1

   * - slack (ps)
     - logic depth
     - endpoints
     - startpoint -> endpoint
   * - -1.8
     - 18
     - 2
     - ``loaded_line[*]`` -> ``u_copy.dirty[*][*]``
   * - -0.8
     - 20
     - 1
     - ``u_copy.position[*]`` -> ``u_copy.literal_left[*]``
   * - -0.4
     - 19
     - 1
     - ``segment_length[*]`` -> ``u_place.position[*]``

.. list-table:: The groups of run 09 in run 13
   :header-rows: 1

   * - endpoint group
     - run 09 (ps)
     - run 13 (ps)
   * - ``u_copy.tag[*][*]``
     - -56.6
     - +2.1
   * - ``u_copy.position[*]``
     - -48.0
     - +2.6
   * - ``u_stage.beat_sum_held[*]``
     - -41.9
     - +67.6
   * - ``u_stage.quads_held[*]`` (new)
     -
     - +8.0
   * - ``parse_pointer[*]``
     - -40.4
     - +2.2
   * - ``u_parse.run_count[*]``
     - -20.3
     - +6.0
   * - ``copy_free_pointer[*]``
     - -25.2
     - +15.5

Setup repair works to a margin of zero (``repair_timing -setup_margin 0``), so a group
that starts short ends at or just above zero, and the placed WNS cannot show a margin
beyond that. The aim of +25 ps at placement was therefore not shown by these runs.
Before repair the lane still starts 70 to 134 ps short. The deepest remaining logic is
in the classifier and table (``check_source`` and ``check_source_end`` to ``classed_*``
and ``queued_*``) and in the literal window, where the copy's ``literal_pointer`` picks
between ``literal_next`` and the next command's start before the window's slot decode
(run 12, ``u_copy.g_queue[1].stored`` to the ring at -4.5 ps).

Function
========

The lane bench passes 30 of 30 runs (``tb/lane/run.sh``) after every step. The top's
bench passes 12 of 12 runs with the workload at ``FIGURE lane_bytes_per_cycle 0.800`` and
``FIGURE cycles 81341``, the same cycle count as before the change::

    signoff run signoff/dcmp_top.toml --only lock,design,bench --out build/so_bench -j 4
    signoff run signoff/dcmp_lane.toml --only lock,design --out build/so_lane -j 4

Coverage stays at 97.6% of lines and 96.8% of branches (``--only coverage``), and no
line or branch added here is among the uncovered. On the RTL of run 13 the mutants pass
their bars, with 29 of 30 caught over all modules
and 19 of 20 in control logic (``--only mutants``, 1,278 s at ``-j 4``). Both survivors
lie in code that these runs did not change:

- Survivor 11 inverts the clock at the clock gate of table slot 16 of lane 0, so the slot
  loads half a cycle early. A slot is only written while it is free, and every read of a
  slot in that cycle is masked by ``slot_valid`` or by the offer's presence checks, so we
  found no input sequence of the RTL that shows it. It stays listed as a survivor.
- Survivor 105 holds ``read_main.lane == write_candidate.lane`` at 1 in the resolver's
  ``write_load``. No test was added for it here.

Not checked
===========

No clock tree, hold repair or routing was run on these netlists. The lane's timing views
were not written again, so the top was not placed with this lane. These runs were made
without the lane table's gate-enable change that went onto the main line meanwhile.
