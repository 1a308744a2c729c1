===========================================================
Top runs 15 and 16: the frozen RTL, a 64 um spine, routing
===========================================================

Both runs lay out the frozen RTL of commit ``0bba8c1``, against run lane-20's routed lane.
Top-15 keeps the floorplan and flow of commit ``ed5803c`` (52 um spine). Top-16 has the
64 um spine, the registered entry offers inside the resolver's region and a second slew
repair after the tree's setup repair (flows of commits ``4300831`` to ``9881ec4``). Every
stage before routing ran at 4 threads, on the machine of 15 cores.

What top-15 showed
==================

The registered copies of the lanes' entry offers (``offer_*``) did not remove the poll's
round trip. The placer put each copy beside its lane, since its input comes from there, so
the select in the resolver still went out over the row and back (-608.9 ps placed)::

    u_resolve/entry_select[0]_reg/QN (SDFHx1_ASAP7_75t_R)        82.5
    wire43436/Y (BUFx16f_ASAP7_75t_SL)                           329.9
    _09517_/Y (BUFx12f_ASAP7_75t_SL)                             690.6
    wire42570/Y (BUFx16f_ASAP7_75t_SL)                           984.2
    _09620_/Y (NAND2x2_ASAP7_75t_SL)                           1,461.9
    u_resolve/field_length[2]_reg/D                            -608.9 slack

The copies were put in the resolver's region, which is where the RTL change meant them to
be. Top-15's tree then left a 115 fF net between a long-wire buffer and an inverter on the
merger's path (709 ps of slew, 1,128 ps of delay), because the top has no repair after the
tree's setup repair. The tree stage now runs ``repair_design`` once more at the top.

Global routing of top-15 overflowed 3,882 track segments, nearly all horizontal and between
x = 400 and 450 um, over the whole height of the spine. Counting the nets whose pins lie on
both sides of each north-south cut of run top-13's spine gave 2,000 to 2,700 nets a cut,
against about 1,800 tracks of M4 and M6 in 54 um once the router's reserve is taken off. So
the spine grew to 64 um (64.8 um after snapping to rows), and the die to
1,037.664 x 190.080 um (5.46:1). The region narrows to 160 um at the same 50% density.

.. list-table::
   :header-rows: 1

   * - figure
     - top-15 (52 um)
     - top-16 (64 um)
   * - WNS placed, ideal clocks (ps)
     - -608.9
     - -919.7 (one net, below)
   * - TNS placed (ns)
     - -219.0
     - -33.0
   * - WNS after the tree and repair (ps)
     - -870.9
     - -1,053.2 (one net); -243.1 next
   * - TNS after the tree (ns)
     - -378.3
     - -51.7 (574 of 42,293 endpoints)
   * - hold after the tree, FF (ps)
     - +3.1
     - +5.3 (11,406 hold buffers)
   * - register clock arrivals at SS (ps)
     - 268.3 to 804.9
     - 288.6 to 771.1
   * - global route, overflowing segments
     - 3,882 (M2 1,884, M4 1,419, M6 556)
     - 555 (M2 288, M4 185, M6 81)
   * - global route, wire
     - 2.27 m
     - 1.94 m
   * - setup and hold at global-route parasitics (ps)
     - -1,511.5 and -266.2
     - -1,003.3 and -54.0
   * - cell area after the tree
     -
     - 128,002 um2 (67% of the core)

Top-15's detailed route was stopped after its first pass (80,505 violations, against
90,111 for top-13), once top-16's global route had finished.

Top-16 after the tree
=====================

The worst path of top-16 is a single net. The output inverter of a staging leg register
for lane 5 sat at x = 148 um after global placement, 718 um from the lane's pin that it
drives, and the buffer that repair put after it drives 124 fF to the pin (3,158 ps of
slew). Only ``stg_data[80]`` is behind it. Repair saw no limit there, because the lane's
views carry no ``max_transition`` at all, and the top's SDC sets none. Lane 5's next pins
miss by 241.0 ps (``stg_data[10]``) and 236.7 ps (``seg_cmd_head[9]``). The other misses are the merger's
output registers, whose ``sf_tready`` input (380 ps of external delay) reaches 256 data
registers through 20 gates, and the merger's engines.

.. list-table:: Top-16 after the tree, by group of endpoints (``4_cts_endpoints.tsv``)
   :header-rows: 1

   * - group
     - worst (ps)
     - failing endpoints
   * - lane 5's pins, one net
     - -1,053.2
     - 11
   * - ``u_merge`` output data from ``sf_tready``
     - -243.1
     - 250
   * - ``u_merge`` engines
     - -233.9
     - 20
   * - ``u_dispatch`` head
     - -155.7
     - 5
   * - ``u_merge`` keep and last
     - -128.0
     - 33

The tree is still the top's weakest part. Its delay buffers put about 170 ps ahead of the
register tree to match the gated branches, the H-tree's arms wander across the row (one
leaf of top-15 at x = 148 um hung from a branch at x = 650 um), and 11,406 hold buffers went
in for 5,134 endpoints, most of them scan inputs between registers of different branches.
The global route overflowed only at the approach to the resolver's region from the west
(x = 400 to 450 um), where the dispatcher's staging bus and the west lanes' buses meet it.

Detailed route and GDS (top-16)
===============================

The router ran 9 iterations at 12 threads in 84 minutes (28.4 GB at its peak) and stopped
at the stage's cap with 2,733 violations, from 42,580 after the first iteration::

    iteration    0       1       2      3      4      5      6      7      8
    violations   42,580  11,755  10,123 3,967  3,347  2,983  2,840  2,797  2,733

All but 91 of them lie between x = 425 and 450 um, at the west edge of the resolver's
region, where the global route overflowed. Shorts (935) and end-of-line keep-outs (1,030),
mostly on M2 to M4, make up most of them. The final stage then placed fill, extracted the routed
database and wrote the GDS with the lanes' layouts (``runs/dcmp_top_16_final.png``).

.. list-table:: Setup at SS, top-16
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - after the tree
     - -1,053.2
     - -51.7
     - 574
   * - global route
     - -1,003.3
     - -185.3
     - 2,144
   * - routed and extracted
     - -1,094.6
     - -255.9
     - 2,447

Hold at FF reads -65.0 ps routed. The top has no ECO yet (``TOP_ECO = 0``), so nothing was
repaired after the tree. ``make stage-margins`` fails on 1,158 endpoints that pass after
the tree and lose more than 30 ps by the end. Most are nets that the router took around
the congested edge, with nothing to keep their slew in check. The worst new one is the
resolver's request mask to lane 0: a BUFx8 drives 239 fF over six lanes' pins, with
2,816 ps of slew at lane 0's pin (-488.5 ps). As with lane 5's net, the lanes' views give
their pins no slew limit, so repair never saw it.

Global route congestion (top-16)
================================

The router's final report, and the overflow of ``5_1_grt_congestion.rpt`` by 50 um of x::

    Layer   Resource   Demand    Usage   Overflow
    M2      2353842    881149    37.43%    288
    M3      3012533    527615    17.51%      1
    M4      2554197    989722    38.75%    185
    M6      1795471    457258    25.47%     81
    Total  13976252   3093989    22.14%    555

    x = 400 to 450 um: 550 (horizontal), over y = 120 to 190 um; nowhere else

Flat timing (top-16)
====================

``make check-flat`` on top-16's routed top and lane-20's routed lane, each extracted by
the check, the top's netlist linked to six copies of the lane's:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - top alone (ps)
     - flat (ps)
     - across the lanes' pins (ps)
   * - func, SS, setup
     - -1,094.6
     - -399.2
     - -399.2
   * - func, SS, hold
     - -38.6
     - -189.3
     - -189.3
   * - func, FF, setup
     - -747.3
     - -29.3
     - +6.7
   * - func, FF, hold
     - -65.0
     - -162.7
     - -162.7
   * - shift, SS, hold
     - -16.1
     - -156.4
     - -156.4
   * - shift, FF, hold
     - -61.6
     - -139.6
     - -139.6

Flat, the lanes' flops arrive 62.5 to 125.0 ps before the spine registers that face them
at SS (30 allowed) and 37.6 to 93.5 ps at FF (15 allowed). The top placed each lane's clock
pin against the placement estimate of its taps' arrivals, and routing made those branches
faster. The top alone reads 695 ps worse setup at SS than the flat view. We have not
traced why; the lane view's model of a pin driven with 3 ns of slew is the first suspect,
since the flat view follows the same net into the lane's own gates. Shift setup passes in
both views (+23.7 ps at SS, +236.4 ps at FF).

What the next pass needs
========================

* A slew limit on the lanes' pins at the top (the views or the top's SDC), so that repair
  buffers the broadcast nets to them.
* A lower density at the resolver region's west edge, or a wider region, since every
  violation of the route lies there.
* The clock tree: a trunk of our own in two equal arms, as the plan asks, in place of the
  tree builder's H-tree and its delay buffers. Top-16's tree without ``-balance_levels``
  came out the same (the same arrivals at every lane's facing registers), so those delay
  buffers come from balancing the gated branches against the free ones.
* A top ECO that routes without the incremental global route.
