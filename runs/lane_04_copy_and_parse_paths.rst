==================================================
Lane runs 10 to 14: copy, staging and parser paths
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
   * - 14
     - literal window's line pair by a one-hot slot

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
     - run 14
   * - WNS at SS, ideal clocks
     - -56.6 ps
     - -7.7 ps
     - -1.2 ps
     - -6.0 ps
     - -1.8 ps
     - -2.1 ps
   * - TNS
     - -2,827 ps
     - -22.6 ps
     - -5.0 ps
     - -81.8 ps
     - -3.7 ps
     - -4.0 ps
   * - failing endpoints
     - 272
     - 15
     - 12
     - 28
     - 4
     - 5
   * - WNS before setup repair
     - -141.3 ps
     - -99.8 ps
     - -96.0 ps
     - -70.4 ps
     - -133.8 ps
     - -191.2 ps
   * - endpoints for setup repair
     - 2,126
     - 1,370
     - 982
     - 1,725
     - 1,370
     - 1,493
   * - cells resized by repair
     - 4,050
     - 1,011
     - 741
     - 970
     - 1,524
     - 1,276
   * - hold at FF, ideal clocks
     - +0.5 ps
     - +1.6 ps
     - +0.2 ps
     - +1.4 ps
     - +2.9 ps
     - +2.5 ps
   * - cells synthesized
     - 46,162
     - 46,195
     - 45,707
     - 45,422
     - 45,276
     - 45,573
   * - cell area, banks aside
     - 6,537 um2
     - 6,398 um2
     - 6,323 um2
     - 6,393 um2
     - 6,438 um2
     - 6,441 um2
   * - utilization, macros counted
     - 52%
     - 50%
     - 51%
     - 50%
     - 51%
     - 51%
   * - SLVT share of cells
     - 13.7%
     - 12.5%
     - 13.6%
     - 14.4%
     - 11.5%
     - 12.4%

WNS before repair is the first row of ``repair_timing`` in ``3_place.log``, after buffering
of the ports and electrical repair. It moves by tens of picoseconds from one netlist to
the next, because synthesis and placement change everywhere when any module changes:
run 13 changed only the input queue and started 63 ps lower than run 12, and run 14
started at ``prefix_valid``, one gate behind the ``rst`` port. The placed figures are the
ones to compare. Run 14 is the RTL on this branch.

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

Literal window (``u_copy.g_queue[1].stored`` to the ring, -4.5 ps in run 12). The copy's
``literal_pointer`` picks between ``literal_next`` and the next command's start, and its
slot bits then went through fanout buffers, a decode and an increment before the window's
line pair. The copy now decodes the slot of each candidate and selects the one-hot result
(``literal_slot``), and the read-ahead's two windows share one function that takes the
line pair by a one-hot slot.

Worst paths after
=================

.. list-table:: Run 14, from ``3_place_paths.txt``
   :header-rows: 1

   * - slack (ps)
     - logic depth
     - endpoints
     - startpoint -> endpoint
   * - -2.1
     - 19
     - 1
     - ``segment_length[*]`` -> ``u_place.a_match_end[*]``
   * - -1.3
     - 20
     - 1
     - ``u_copy.g_queue[*].stored[*]`` -> ``copy_free_pointer[*]``
   * - -0.5
     - 1
     - 1
     - ``rst`` -> ``u_parse.state[*]``
   * - -0.0
     - 14
     - 1
     - ``u_stage.base[*]`` -> bank macro ``stg_data``
   * - -0.0
     - 19
     - 1
     - ``u_copy.g_queue[*].stored[*]`` -> ``u_copy.literal_next[*]``

.. list-table:: The groups of run 09 in runs 13 and 14, worst path to each
   :header-rows: 1

   * - endpoint group
     - run 09 (ps)
     - run 13 (ps)
     - run 14 (ps)
   * - ``u_copy.tag[*][*]``
     - -56.6
     - +2.1
     - +7.7
   * - ``u_copy.position[*]``
     - -48.0
     - +2.6
     - +6.1
   * - ``u_stage.beat_sum_held[*]``
     - -41.9
     - +67.6
     - +46.6
   * - ``u_stage.quads_held[*]`` (new)
     -
     - +8.0
     - +32.7
   * - ``parse_pointer[*]``
     - -40.4
     - +2.2
     - +2.7
   * - ``u_parse.run_count[*]``
     - -20.3
     - +6.0
     - +5.5
   * - ``copy_free_pointer[*]``
     - -25.2
     - +15.5
     - -1.3
   * - ``u_copy.g_ring[*].stored[*]``
     - -20.6
     - +5.6
     - +1.0

Setup repair works to a margin of zero (``repair_timing -setup_margin 0``), so a group
that starts short ends at or just above zero, and the placed WNS cannot show a margin
beyond that. The aim of +25 ps at placement was therefore not shown by these runs.
Before repair the lane still starts 70 to 190 ps short. At the end of global placement
the worst paths run from the ``rst`` port through one or two gates (-169 ps in run 14),
and the deepest logic is the same in runs 13 and 14:

.. list-table:: Deepest groups at the end of global placement (``3_place_gpl.odb``)
   :header-rows: 1

   * - group
     - levels
     - run 13 (ps)
     - run 14 (ps)
   * - ``u_copy.literal_phase`` -> ``u_copy.g_ring[*].stored[*]``
     - 20
     - -68.4
     - -56.2
   * - ``parse_slot[*]`` -> ``u_parse.run_count[*]``
     - 19
     - -75.7
     - -55.2
   * - ``check_source[*]`` -> ``classed_*``
     - 19
     - -67.9
     - -54.3

Function
========

The lane bench passes 30 of 30 runs (``tb/lane/run.sh``) after every step. The top's
bench passes 12 of 12 runs with the workload at ``FIGURE lane_bytes_per_cycle 0.800`` and
``FIGURE cycles 81341``, the same cycle count as before the change::

    signoff run signoff/dcmp_top.toml --only lock,design,bench --out build/so_bench -j 4
    signoff run signoff/dcmp_lane.toml --only lock,design --out build/so_lane -j 4

On the RTL of run 14, coverage stays at 97.6% of lines and 96.8% of branches
(``--only coverage``), and no line or branch added here is among the uncovered. The
mutants pass their bars, with 29 of 30 caught over all modules and 19 of 20 in control
logic (``--only mutants``, 1,295 s at ``-j 4``). Both survivors lie in code that these
runs did not change:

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
