==================================================
Top 17: equivalence through the lanes, and pairing
==================================================

The top's whole sign-off run on run top-16 failed ``equiv`` and ``rtl``, while the lane
passed both. We ran the two checks again on netlists built from the same RTL (``0bba8c1``)
and found three causes: the scan stitch rewired the lanes' scan inputs, synthesis widened
the resolver's and the merger's arrays into one word, and synthesis merged, recoded or
folded registers that the check must pair with the RTL's. Each was fixed in the flow, and
both checks pass on the fixed top.

How the checks were run
=======================

Each check ran as ``signoff run CONFIG --only equiv,rtl --out build/so-...`` from a copy
of ``signoff/dcmp_top.toml`` outside the repository, with ``[files]`` on our own netlists.
The lane's routed views were not built in time (the main flow's detailed route of the lane
was killed at 23:32), so the lane's views were written by ``flow/scripts/views.tcl`` from
the main flow's lane after placement and, for the placed top, after its clock tree. The
checks read the lane only as a black box with pins, which are the same in every view.
The synthesized netlist was made into a database by ``read_verilog`` and ``link_design``.
The top was then taken through the flow's own stages to ``3_2_scan`` (after the scan
stitch) and ``3_place`` (port buffers, repair and legal placement). No later stage was
built.

Scan through the lanes
======================

``equiv`` compares every input of a lane with the synthesized netlist::

    fail macros: 24 of 2382 macro inputs differ from the synthesised netlist:
    g_lane[0].u_lane/scan_in[0], g_lane[0].u_lane/scan_in[1], ... and 19 more

The RTL chains the lanes (``scan_in`` into lane 0, each lane's ``scan_out`` into the
next), and the stitch had put the spine's registers in front of lane 0 and a lockup latch
behind every lane, so each lane's ``scan_in`` took a new net. ``[[inserted]]`` takes only
the top's own ports: listing ``g_lane[*].u_lane/scan_in*`` stops the check with
"matches no port of the final netlist". So the stitch now keeps the RTL's chain through
the lanes, and each of chains 0 to 3 then passes one lockup latch, clocked by the last
lane, and the spine's registers from the east end. Lane 5's ``scan_out`` is the one lane
pin that takes a new net, and it is an output. The top has 4 lockup latches in place of 24.
Between lanes there is no latch any more, so hold repair after the tree covers those shift
paths.

Registers that could not be paired
==================================

``rtl`` on the synthesized top of ``0bba8c1`` failed as in run top-16::

    fail registers: 2524 of 12844 registers' next states differ from the RTL
    fail macros: 6 of 2382 macro inputs differ from the RTL: g_lane[5].u_lane/rsv_entry_take, ...
    note: 258 registers of the RTL have no partner: u_merge.succ[8][2], ...
    note: 262 registers of the final netlist have no partner: u_dispatch.g_bank[0].u_tid_gate.enable_reg, ...

Of the 258, 232 were words of arrays that the front end hands to Yosys as memories
(``succ`` in the merger and the resolver, the resolver's ``shadow_*`` and ``forward_*``).
``memory_share`` merged the write ports of each loop over the words into wide ports, and
the array was widened into fewer, wider words under the first words' names:
``forward_data[0]`` held all 1,152 bits, and ``succ`` became 3 words of 16 bits. Names
such as ``succ[1][2]`` then exist on both sides with different meanings. The flow now maps the
arrays a word each (``memory -nordff -nowiden``) before synthesis. That left 19
registers unpaired on each side, with three causes:

* ``opt_merge`` had merged registers that the RTL duplicates on purpose, for example
  ``resolved_west_bank`` into ``resolved_east_bank`` (one flop for both ends of the
  spine), and ``place_bank`` and ``beat_lane`` in the dispatcher.
* ``fsm`` had recoded the resolver's ``job_state``, the dispatcher's and the ring's state
  one-hot, so bits 0 to 3 of ``job_state`` carried the RTL's names with other meanings.
* Once those were kept, one was left: ``u_resolve.plan[23]``, which
  is ``plan.a_side[15]`` and only ever loads 1 (``15 >= chunk_shift``). ``opt_dff`` made
  it a constant, though the RTL's register holds anything until its first load, and all
  635 remaining differences came through it.

With ``SYNTH_KEEP_REGISTERS = 1`` (the top's ``config.mk``), ``flow/synth/synth.tcl``
runs synth's coarse and fine steps itself with ``-keepdc`` on every optimization and
without ``fsm``. ``-keepdc`` keeps flops whose start value is unknown from being merged or
folded. Registers that nothing reads still go. The lane keeps the stock ``synth``, and its
netlist is byte for byte the one that the main flow built.

Results
=======

.. list-table:: Checks on the top, RTL of ``0bba8c1``
   :header-rows: 1

   * - netlist
     - ``equiv``
     - ``rtl``
   * - stock synthesis, old stitch, ``3_2_scan`` (as run top-16)
     - FAIL: 24 lane inputs
     - FAIL: 2,524 of 12,847 registers, 30 lane inputs, 254 and 278 unpaired
   * - stock synthesis, new stitch, ``3_2_scan``
     - PASS
     - not run
   * - arrays a word each, synthesized
     - not run
     - FAIL: 2,722 of 13,081 registers, 6 lane inputs, 19 and 19 unpaired
   * - kept registers and no fsm, synthesized
     - not run
     - FAIL: 635 of 13,097 registers, 1 unpaired (``plan[23]``)
   * - as committed, synthesized
     - not run
     - PASS (6 of 6)
   * - as committed, ``3_2_scan``
     - PASS (6 of 6)
     - PASS (6 of 6)
   * - as committed, ``3_place``
     - PASS (6 of 6)
     - PASS (6 of 6)

.. list-table:: Size of the synthesized top
   :header-rows: 1

   * - synthesis
     - cells
     - area (um2)
     - flip-flops
   * - stock (``0bba8c1``)
     - 56,359
     - 7,714.3
     - 13,104
   * - arrays a word each
     - 56,539
     - 7,701.4
     - 13,100
   * - as committed
     - 56,655
     - 7,732.9
     - 13,098

The fix costs 296 cells (0.5%) and 18.6 um2 (0.2%) against a ceiling of 112,000 cells.
Fourteen flops are kept that synthesis had merged or folded, and 20 are gone, 16 of them
bits of one-hot state codes. The stitch saves 20 lockup latches.

What is still open
==================

Neither check has judged a routed top with these changes, nor a top laid out against the
lane's routed views. Global placement of the committed netlist stopped once at iteration
4,640 with ``GPL-0305`` (RePlAce diverged) against views of the placed lane, which time
the lane without a clock tree. Against views of the lane after its tree it converged in
878 s, and ``3_place`` followed in 434 s (worst setup slack -286.9 ps with those views).
After the tree, hold repair must cover the shift paths between lanes, which had a latch
before. They were not timed here: the top's clock-tree stage was started on our
``3_place``, but its setup repair had not finished its first pass after 35 minutes
(-620.6 ps), and we stopped it.

On the top stitched before placement, ``structure``, ``size`` (56,649 cells by the
check's count) and ``crossings`` pass, and ``make check-scan LEVEL=dcmp_top`` shifts all
five chains (12,524 flops on chains 0 to 3, 82 on chain 4). ``gatesim`` passes all 24
runs on the committed synthesized netlist and on that stitched one (818 s).

The scan changes touch files of other owners, which still describe the old chain:

* ``scripts/check_floorplan.tcl`` wants a lockup latch behind every lane. On our
  ``3_place`` it reports the following for each of chains 0 to 3, while its order of the
  lanes, west to east, still passes::

      MISS dcmp_top: chain 0 has no lockup latch behind every lane

* ``constraints/dcmp_top/boundary.sdc`` and the ``scan_out*`` port entry of
  ``signoff/dcmp_top.toml`` give ``scan_out[0]`` to ``scan_out[3]`` no outside delay
  because the chains ended on a latch. They now end on a spine register.
* The latch entry under ``[[allow]]`` speaks of a latch behind each lane, and
  ``flow/README.rst`` describes the old order.

The rows ``dcmp_top:equiv`` and ``dcmp_top:rtl`` in ``signoff/pending`` can go once a
whole run on the rebuilt top passes both.
