===============================================
Top run 21: the resolver's planning in stages
===============================================

Run top-20 placed the revision's top at -418.4 ps, and 93 of its 210 failing groups lay
inside the resolver, up to 35 cells deep. The worst four were these::

     slack ps depth  ends  startpoint -> endpoint
       -362.5    28    17  u_resolve/shadow_valid[*]_reg -> u_resolve/plan_hit_b[*]_reg
       -338.3    35    88  u_resolve/shadow_valid[*]_reg -> u_resolve/plan[*]_reg
       -318.5     6     7  u_resolve/carry_write_bank[*]_reg -> u_resolve/head_pbyte1[*]_reg
       -296.5    22    48  u_resolve/return_read_pointer[*]_reg -> u_resolve/req_line[*]_reg

This run changes ``rtl/dcmp_resolve.sv`` alone (commit ``8f88dbf``, on the RTL of
``f8cd425``) and places the top again against the same views of run lane-22's global
route::

    make top-paths THREADS=4 TOP_THREADS=4 LANE_IMPL_STAGE=5_1_grt

Cause
=====

The issue cycle decided from the whole shadow copy of the forward buffer whether the
planned chunk could skip its read. That decision (the copy step) then chose the next
chunk's cursor, worked out its length, masks and lines, matched them against the shadows
and started the next entry, all in the same cycle. The deepest cone ran from a shadow's
valid bit through the cover of 17 shadows, the skip, the copy step, the entry start and
the chunk arithmetic into the plan, 35 cells.

The return path was the same kind of cone at the other end. The oldest return slot's
filled flag, picked by a binary pointer, allowed the alignment, and the aligned write then
met the write buffer's join compare, the hold decision and the lanes' request registers in
the same cycle, 22 cells.

The path from ``carry_write_bank`` to ``head_pbyte1`` is 6 cells and fails on wire. The
start is the head job's bank number (``carry_write_bank`` is ``job_bank``), at x = 446 um.
It is decoded at x = 426 um, and the select runs east to the AND-OR at x = 677 um that
picks between ``g_record[10]`` and ``g_record[11]`` (lane 5's banks), with the AO221 for
lane 4's banks beside it. The result runs back west to ``head_pbyte1`` at x = 396 um. The
records of the east lanes stand at the east edge of the resolver region, pulled there by
their lanes' prefix and done ports, so the path crosses 280 um of the region twice in one
cycle::

    u_resolve/carry_write_bank[0]_reg/QN   x = 445.9 um      133.3 ps
    u_resolve/_085184_/Y (NOR2x1)          x = 426.3 um      345.9 ps
    u_resolve/wire63950/Y (BUFx16f)        x = 590.0 um      702.7 ps
    u_resolve/_095971_/Y (AO22x1)          x = 677.4 um      794.8 ps
    u_resolve/_095972_/Y (AO221x2)         x = 678.1 um      887.7 ps
    u_resolve/wire62802/Y (BUFx12f)        x = 478.5 um     1072.0 ps
    u_resolve/head_pbyte1[6]_reg/D         x = 395.6 um     1202.0 ps
                                               slack     -318.5 ps

Fix
===

The copy now runs through two registers before issue. The generated chunk is made from the
cursor (or, for an entry's first chunk, from the watch's fields) a cycle ahead. The plan
takes it from there, matches it against the shadows and decides its skip as it enters,
against the shadows as they will stand at its own issue: shifted with the issuing chunk in
front when the plan issues in that cycle, and as they are otherwise. A placement clears the
decision, since it may take a shadow away, and a chunk that reads instead of skipping gets
the same bytes from the bank and the forward buffer. Whether the cached line holds the
plan's first source line is kept in a flop as well. The issue decision starts from flops
and drives only enables and selects. A copy still issues a chunk a cycle, but an entry's
first chunk now issues two cycles after the previous entry's last, not one.

The aligned write waits a cycle in a register of its own before the write buffer, so the
join compare and the hold decision start from flops. This adds a cycle to the path of
every chunk, which is now 10 cycles uncontended against the requirements' 9
(*Specification*, Resolver path). The write still counts as in flight, so the in-flight
limit and the forward buffer's depth cover it.

The head job reads its bank's record and its predecessor's carried state through one-hot
selects held in flops, so each of those cycles crosses the region once. Its wide compares
and differences of the carried run are registered as it plans, and the constant of the
match length is folded into the extension bytes, so each later head state does one add or
compare. The smaller cones were split the same way. The watch on a lane's queue takes two
cycles, a capture and then the arithmetic. The oldest op and return slots are read through
one-hot selects. A return slot lands by a matrix of the older slots of its lane, kept as
slots are taken, instead of an age compare. The bank, fence and entry picks and the forward
buffer's newest-byte pick are trees of pairs, and the in-flight counters take one of three
sums worked out beforehand.

A standalone synthesis of the resolver (Yosys and ABC to the kit's RVT cells at SS, timed
without wires, outside the flow) puts the deepest cone at 29 cells before and 16 after.

Result
======

The top synthesizes to 103,629 cells of its own, the resolver 72,731 (71,707 before). The
resolver region at 50% density reaches 159.9 um each side of the centre (155.5 before).

.. code-block:: text

    4620 failing endpoints in 173 groups
     slack ps depth  ends  startpoint -> endpoint
       -395.0     9  2048  g_lane[*].u_lane -> u_resolve/g_return[*].line[*]_reg
       -363.5     1   208  u_resolve/req_data[*]_reg -> g_lane[*].u_lane
       -335.0    12   128  u_resolve/return_read_select[*]_reg -> u_resolve/forward_data[*][*]_reg
       -268.0    11     8  u_resolve/fence_held_bank[*]_reg -> u_resolve/mirror_line[*]_reg
       -238.6    15   228  u_resolve/fence_held_bank[*]_reg -> u_resolve/slot_behind[*][*]_reg
       -165.8    18    17  u_resolve/write_accept_reg -> u_resolve/req_line[*]_reg

.. list-table:: Placement of the top against lane-22's global-route views
   :header-rows: 1

   * - figure
     - top-20 (``f8cd425``)
     - top-21 (``8f88dbf``)
   * - WNS, TNS of the failing endpoints
     - -418.4 ps, -706.8 ns
     - -395.0 ps, -952.6 ns
   * - failing endpoints, groups
     - 4,775 in 210
     - 4,620 in 173
   * - resolver-internal failing endpoints, groups
     - 1,330 in 93
     - 612 in 23
   * - resolver-internal TNS, worst, deepest group
     - -190.9 ns, -362.5 ps, 35 cells
     - -96.3 ns, -335.0 ps, 18 cells
   * - ``shadow_valid`` to ``plan_hit_b``, to ``plan``
     - -362.5 ps (28), -338.3 ps (35)
     - not failing (the hit registers are gone)
   * - ``carry_write_bank`` to ``head_pbyte1``
     - -318.5 ps (6)
     - not failing
   * - alignment into the lanes' request registers
     - -296.5 ps (22), from ``return_read_pointer``
     - -165.8 ps (18), from ``write_accept``
   * - lanes' read data into the return slots
     - -264.6 ps, 1,789 endpoints
     - -395.0 ps, 2,048 endpoints
   * - area, utilization, SLVT
     - 137,041 um2, 70%, 12.2% of cells
     - 137,203 um2, 70%, 13.8% of cells
   * - worst hold at placement
     - +4.6 ps
     - +4.8 ps

The resolver's own logic fails by at most 335 ps now, on 23 groups at most 18 cells deep,
and what remains is wire more than depth. The alignment from the return slots is 12 cells
and crosses the resolver region from the slot select at x = 615 um to the slots' AND-OR at
x = 645 um and back to the forward buffer at x = 562 um. The fence pick drives the issue's
enables, whose buffer tree runs across the region three times (x = 465 to 645 um) before it
reaches the cached line's registers. The write buffer's path from ``write_accept`` to the
request registers is 18 cells, through the hold decision's marker lookup and line compare.

The top as a whole is no better in TNS. The legs between the lanes and the resolver got
worse (read data into the return slots -395.0 ps against -264.6, request data out
-363.5 against -266.5), as did the reset fan-out from ``g_drain[*].u_east_stage.rst_reg``
(-314.2 against -158.2 ps), which is not in the resolver. These legs and that register are
the spine's, which the specification's Spine legs section budgets, and the larger resolver
region and a different placement of the slots move them. They are not changed here.

Bench
=====

.. list-table::
   :header-rows: 1

   * - check
     - ``f8cd425`` (``bbd797f``)
     - ``8f88dbf``
   * - top bench, ``signoff run ... --only lock,design,bench``
     - PASS, 16 of 16 items, 12 runs (``build/so-base``)
     - PASS, 16 of 16 items, 12 runs (``build/so-bench3``)
   * - ``FIGURE lane_bytes_per_cycle`` (workload)
     - 1.128
     - 1.191
   * - ``FIGURE eight_streams_lane_bytes_per_cycle``
     - 1.166
     - 1.204
   * - workload cycles, lane stall cycles
     - 57,679, 91,540
     - 54,637, 83,500
   * - path bench, longest chunk less contention (``FIGURE resolver_path_cycles``)
     - 16 (the pending row, not run again here)
     - 14 on ``formats``, 13 on ``workload``, 12 on ``resolver`` and ``review2``
   * - path bench, uncontended chunks with one source read
     - 10 cycles
     - 9 to 10 cycles
   * - ``tb/review3/run.sh``
     - ``review3`` passes, ``review3_misses`` fails on rows 56 to 58 (the listed misses,
       not run again here)
     - ``review3`` passes, ``review3_misses`` fails on its cases of rows 56 and 57 and of
       rows 58 and 66 (``build/review3``)

The extra cycles at entry starts and on the path show no loss on either case. The workload
rose by 5.6% and eight_streams by 3.3%, on one seed each, which we take to be the new order
of operations meeting the lanes' stalls differently rather than a gain of the change
itself. The path bench's longest figures fell by two cycles although every chunk's path has
one cycle more, and that was not traced.

What was not checked
====================

- The top was placed only. Global route, the clock tree and hold after the tree were not
  run, and no sign-off check other than the bench was run on this RTL.
- Coverage, mutants and the gate-level runs were not run. The new registers (the
  generated chunk, the skip and cached flags, the aligned write, the one-hot selects, the
  older-slot matrix) have no mutant figure yet.
- The path bench still fails its bound of 9 on every run but ``core_reset_window``, and the
  specification's path is now 10 cycles uncontended, one over the requirements. The cycle
  of the aligned write buys the 296.5 ps group above, and no review has accepted it.
- The performance model was not set to the new latencies.
- The remaining resolver groups have fixes that were not made in the time available: a
  registered flag of the held fence bank's empty count, so the fence issue starts from
  flops; the hold decision's marker lookups and whole-line flags worked out for each
  candidate before the load and join selects; the parse bytes taken from the cached line a
  cycle after alignment; and a head register for the oldest return slot fed from the leg.
- The stamps of the lane stages in this run's copy of lane-22's build were rewritten to
  this build folder's platform set-up, whose only difference is its own path (every other
  input of every lane stage hashed the same), so that make would not rebuild the lane.
