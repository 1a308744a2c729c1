==========================================
Top run 06: the resolver's RTL in the flow
==========================================

The top was synthesized from the resolver and merger of run top-05d (commit ``8e2dbce``)
and placed against the views of lane run 15, taken from the lane's global-routed database
so that the top could start while the lane was detail-routed::

    make top-cts VIEWS_STAGE=5_1_grt THREADS=6

The lane's views therefore carry estimated wires and the lane's built clock tree. Its
clock pin shows a ``max_clock_tree_path`` of about 260 ps at SS, which the tree builder
is to take off the top's arm to each lane.

Placement
=========

.. list-table::
   :header-rows: 1

   * - figure
     - top-06
   * - cells synthesized, the top's own
     - 53,777
   * - WNS at SS, ideal clocks
     - -156.1 ps
   * - TNS
     - -13.2 ns
   * - hold at FF, ideal clocks
     - +0.5 ps
   * - utilization, lanes counted
     - 76%
   * - SLVT share of the top's cells
     - 10.2%
   * - global and detailed placement (s)
     - 767 and 308

The worst groups all start in a lane and end on the resolver's read and request
registers: ``u_resolve/req_valid`` (-156.1 ps), ``read_spare`` (-143.4 ps, 10 paths),
``read_main`` (-138.5 ps) and ``req_line`` (-137.1 ps). With ideal clocks at the top, a
lane's output arcs still hold the lane's own insertion delay, so every lane-to-top leg
reads that much late until the top's tree delivers the lane's clock early. Run top-05d,
placed against views of an unbuffered lane clock, read -98.7 ps on the same RTL; the
difference is the views, not the resolver.

Clock tree
==========

The stock tree builder was run with the lanes as macros. Before repair the top read
-499.2 ps of setup and -140.6 ps of hold. Setup repair took it to -242.4 ps in 2,800
iterations, worst on the merger's gate enables
(``u_merge/g_engine[0].g_slot[1].u_high_gate.u_icg/ENA``) and the resolver's
``req_valid``. Hold repair then found 6,264 endpoints, inserted 13,389 buffers and stopped
at the cap of a fifth of the cells (RSZ-0060) with -57.6 ps still left, worst on the scan
input of the staging queue's centre registers (``centre_push_entry[*]_reg/SI``)::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -177.196 | -101162.453 | centre_push_entry[82]_reg/SI
        final |       0 |   13389 |            0 |    +0.8% | -57.561 | -4346.557 | centre_push_entry[22]_reg/SI
    [ERROR RSZ-0060] Max buffer count reached.

The stage stopped there and wrote no database. The stage now reports such a stop and goes
on, so the tree was built again on the same placement (2,474 s, the same repair to the
buffer), with the stage's command from ``make -n top-cts``, since the lane's stage stamps
had moved with the edit of the shared stage script:

.. list-table::
   :header-rows: 1

   * - figure after the tree and repair
     - top-06
   * - WNS at SS
     - -235.6 ps
   * - TNS
     - -242.3 ns
   * - failing endpoints
     - 3,188 of 38,802
   * - hold at FF
     - -56.5 ps
   * - cell area, lanes counted
     - 124,896 um2 (77%)

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoints
     - endpoint group
   * - -235.6
     - 6
     - ``u_merge/g_engine[*].g_slot[*].u_high_gate.u_icg/ENA``
   * - -222.0
     - 1
     - ``u_resolve/u_write_spare_gate.u_icg/ENA``
   * - -219.0
     - 1
     - ``u_merge/u_output_gate.u_icg/ENA``
   * - -216.6
     - 6
     - ``u_merge/g_engine[*].g_slot[*].u_low_gate.u_icg/ENA``
   * - -194.7
     - 3
     - ``u_stg.g_slot[*].u_gate.u_icg/ENA``
   * - -190.5
     - 6
     - ``u_resolve/req_valid[*]_reg/D``
   * - -190.5
     - 40
     - ``u_ring/*_reg/SE`` (the ring's registers from ``scan_en``, flow SDC only)
   * - -189.3
     - 744
     - ``u_merge/g_engine[*].g_slot[*].low[*]_reg/D``

``dcmp_top_cts.png`` shows the top after the tree (``flow/scripts/picture.tcl`` on
``4_cts.odb``): the spine is green with buffers, most of them the hold repair's, and the
resolver's registers and logic (red and blue) sit in the middle.

The merger's worst gate shows the cause plainly. Its enable leaves ``drain_lane[0]_reg``
at a clock latency of 776.6 ps, while the gate's own clock pin is at 449.2 ps, 327 ps
earlier, and the enable arrives with a slew of 315 ps::

    Startpoint: u_merge/drain_lane[0]_reg
                          776.6  776.6   clock network delay (propagated)
                   315.3   89.3 1482.6 ^ u_merge/g_engine[0].g_slot[1].u_high_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                          449.2 1392.2   clock network delay (propagated)
                                -235.6   slack (VIOLATED)

The top's registers sit at about 780 ps of latency at SS, against the 600 ps that the
specification's clock budget assumes.

Flat timing across the hierarchy
================================

``make check-flat`` read the top's clock-tree database (placement parasitics) with each
lane's routed netlist and extracted SPEF of run lane-15, in the sign-off modes. The lanes
came out early against the spine registers that face them:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - top alone (ps)
     - flat (ps)
   * - func, SS, setup
     - -311.5
     - -106.3
   * - func, SS, hold
     - -86.6
     - -179.0
   * - func, FF, setup
     - -25.8
     - +177.5
   * - func, FF, hold
     - -154.6
     - -120.0
   * - shift, SS, hold
     - -60.7
     - -129.7
   * - shift, FF, hold
     - -134.9
     - -86.9

.. list-table::
   :header-rows: 1

   * - lane
     - lane flops at SS (ps)
     - facing registers at SS (ps)
     - mismatch (allowed 30)
   * - 0
     - 370.8
     - 514.0
     - -143.2
   * - 1
     - 331.1
     - 515.5
     - -184.4
   * - 2
     - 356.4
     - 513.4
     - -157.0
   * - 3
     - 422.6
     - 495.9
     - -73.3
   * - 4
     - 364.4
     - 493.0
     - -128.6
   * - 5
     - 438.6
     - 492.8
     - -54.2

The tree builder brought each lane's clock pin forward by the view's insertion delay and
more, so the lanes' flops lead the registers they trade with by 54 to 184 ps at SS (21 to
109 ps at FF), which the hold misses across the boundary show. The specification's plan is
a lane pin arrival equal to the facing registers' latency less the lane's insertion. The
planned fix is to build the top's tree with the lanes' pins as ordinary sinks and then
delay each lane's branch to that target, one lane at a time, checked at SS and FF by this
check.

Causes and planned fixes
========================

The merger's gate enables lose the same 200 ps as the lane's did (the record of lane runs 16 and 17): each
gate's clock pin is ahead of its registers by its own branch, and its enable comes from
late logic. The fix is the lane's, an enable from registers or a shallow superset of the
load cycles with the load condition on the data.

Scan paths need 177 ps of hold where consecutive registers of a chain sit on different
branches of the tree. The top's chains are ordered by location only. The planned fix is to
order each chain by clock branch as well, with a lockup latch where a chain changes branch,
as it already has behind each lane.

Not checked
===========

No global or detailed routing, no GDS and no sign-off run of the top. The ring's
``scan_en`` paths fail only under the flow's SDC, whose ten-cycle budget counts in core
cycles; the sign-off modes hold ``scan_en`` by case analysis, and the flow SDC was not
changed in this run.
