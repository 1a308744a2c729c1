==============================================
Lane run 06: placed with the scan enable fixed
==============================================

The lane was placed again after the flow's SDC gave ``scan_en`` and ``test_mode`` the
whole period and a fanout limit (run record of runs 03 to 05), on the RTL of the working
tree, whose owners had shortened several of the paths of run 01 meanwhile::

    make lane-place lane-views lane-paths build/flow/dcmp_lane/3_place.png THREADS=6

The lane has 45,338 cells at synthesis and a die of 158.1 x 119.9 um, so that six lanes
give the top 5.99:1. ``dcmp_lane_place.png`` shows the placement: the banks in grey on
the south edge, registers red, logic blue, buffers green and the pins yellow on the
north edge.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 06
   * - WNS at SS, ideal clocks
     - -647.0 ps
     - -79.8 ps
   * - TNS
     - -1,976 ns
     - -2.1 ns
   * - failing endpoints
     - 7,607
     - 207
   * - hold at FF, ideal clocks
     - -0.6 ps
     - +0.1 ps
   * - utilization, macros counted
     - 51%
     - 51%
   * - SLVT share of cells
     - 9.3%
     - 13.4%
   * - stage times (s): floorplan, scan, grid, global, stitch, detail
     -
     - 15, 14, 47, 269, 13, 222

Setup repair resized 3,123 cells (2,663 of them by Vt), inserted 253 buffers and cloned
39 cells, and stopped with ``RSZ-0062``. The four scan chains hold 1,528 registers each
and the floorplan check passes.

Paths for the RTL owners
========================

The target at placement is -47 ps. One group misses it; the worst path has 21 logic
levels after four buffers that repair put on the start register's fanout::

    Startpoint: parse_pointer[4]_reg
    Endpoint: parse_pointer[6]_reg
       84.1 ^ parse_pointer[4]_reg/QN (SDFHx1_ASAP7_75t_R)
      ...
      952.4   data arrival time
      872.6   data required time
      -79.8   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - logic depth
     - endpoints
     - startpoint -> endpoint
   * - -79.8
     - 21
     - 14
     - ``parse_pointer[*]`` -> ``parse_pointer[*]``
   * - -38.1
     - 21
     - 5
     - ``body_data[*]`` -> ``u_stage.beat_sum_held[*]``
   * - -22.2
     - 19
     - 10
     - ``u_copy.g_queue[*].stored[*]`` -> ``u_copy.tag[*][*]``
   * - -20.7
     - 20
     - 9
     - ``parse_pointer[*]`` -> ``u_parse.run_count[*]``
   * - -19.0
     - 19
     - 7
     - ``u_copy.g_queue[*].stored[*]`` -> ``u_copy.position[*]``
   * - -16.5
     - 9
     - 13
     - ``rsv_out_kind[*]`` -> bank macro inputs

The parse pointer's update is a loop of one register through 21 levels, and its fanout
costs about 130 ps in buffers (84 to 217 ps) before the logic starts. A copy register
for the fanout, or a next pointer computed a cycle ahead, should remove the miss. The
other groups lie within the target.

Not checked
===========

No clock tree, routing or hold repair was run, so the margin after the tree (lane
insertion about 300 ps at SS, with propagated clocks) is not known yet. The SLVT share
is taken at placement, before hold repair.
