==========================================
Lane run 18: the lane's new RTL to GDS
==========================================

The lane RTL of runs 10 to 17 (shorter copy, staging and parser paths, clock-gate enables
from registers) was taken to GDS with the flow of run 15, in a build of its own::

    make lane-final THREADS=6
    signoff run signoff/dcmp_lane.toml -j 6 --record

``dcmp_lane_18_route.png`` is the routed lane from its GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - run 15 WNS / hold (ps)
     - run 18 WNS / hold (ps)
   * - placement, ideal clocks
     - -43.7 / +0.3
     - -5.2 / +1.4
   * - clock tree, after repair
     - -95.0 / +8.3
     - -23.4 / +4.9
   * - global route, after repair
     - -94.3 / +2.2
     - -46.0 / -7.4
   * - routed and extracted (6_final)
     - -78.4 / -0.4
     - -49.8 / -7.5

Run 18 has 46,346 cells at synthesis and needed 1,210 hold buffers at the tree (3,044 in
run 15) and 845 at global route. Its die is 159.0 x 121.0 um and it ends at 54%
utilization. Detailed routing took 69 minutes to 0 violations; signal wire is 374,257 um.
TNS after routing is -4.7 ns over 383 endpoints (run 15: -16.4 ns over 857).

No clock-gate enable fails any more. The worst groups after routing are the parser's
pointer loop and the copy ring's bytes:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoints
     - endpoint group
   * - -49.8
     - 15
     - ``parse_pointer[*]_reg/D``
   * - -39.7
     - 8
     - ``u_parse.run_final[*]_reg/D``
   * - -33.5
     - 4
     - ``parse_slot[*]_reg/D``
   * - -32.7
     - 120
     - ``u_copy.g_ring[*].stored[*]_reg/D``
   * - -32.3
     - 13
     - ``u_parse.run_count[*]_reg/D``

These are the paths that ended at -1 to -3 ps after placement repair in runs 11 to 14,
and they lose 30 to 45 ps between the tree and routing: 16 endpoints fail the stage-margin
check, all in the parser (against 44 in run 15). The parser's pointer update needs a
cycle of its own, or its run scan a shorter select, before the lane can close.

Hold after routing misses by 7.5 ps at FF (``u_table.g_slot[16].length[2]_reg`` to
``u_table.g_slot[21].length[8]_reg``), because the global-route hold repair ended short
of its margin. A hold ECO on the routed database is the planned fix; the flow has no ECO
stage yet.
