==============================================================================
Top run 08: gate enables from registers, lanes fed by the top's own clock step
==============================================================================

The top was synthesized from this commit's RTL, with the clock-gate enables of
``runs/top_07_gate_enables.rst``, and laid out against the lane's views after its clock
tree (run lane-19, ``views_4_cts``), so that the top ran beside the lane's routing. The run
was made on a slower machine than runs top-01 to top-07 (2.0 GHz, global placement took
1,573 s against 767 s in top-06)::

    make top-cts THREADS=6

The clock-tree stage was started five times by its own command line (from
``make -n top-cts``), since the edits below moved the lane's stage stamps as well.

Placement
=========

.. list-table::
   :header-rows: 1

   * - figure
     - top-06
     - top-08
   * - cells synthesized, the top's own
     - 53,777
     - 54,971
   * - WNS at SS, ideal clocks
     - -156.1 ps
     - -245.8 ps
   * - TNS
     - -13.2 ns
     - -85.1 ns
   * - hold at FF, ideal clocks
     - +0.5 ps
     - -11.5 ps
   * - utilization, lanes counted
     - 76%
     - 78%

The worst paths now run from one lane's command valid to the staging head, across the
die::

    lane_cmd_valid[5]_reg/QN (SDFHx1_ASAP7_75t_R)                 98.5
    place29439/Y ... place29436/Y (4 x BUFx12f_ASAP7_75t_SL)    395.0
    _12066_/Y (AO22x2_ASAP7_75t_SL)                              494.4
    place26721/Y ... place26718/Y (BUFx16f, 2 x BUFx12f)         818.1
    _12068_/Y (OR4x1), _12077_/Y (OR3x1), rebuffers              1109.8
    g_lane[0].entry[123]_reg/D (SDFHx1_ASAP7_75t_R)             1130.8
    slack (VIOLATED)                                             -245.8

The staging head (``u_stg``) is one register whose entry goes to every lane, and its load
condition is ``head_free``, which ORs every lane's valid and ready. Run top-07 moved that
condition from the head's gate enable to a select on the head's 134 data inputs, so the
OR of six lanes' handshakes now fans out to the whole register, and lane 5's valid at the
east end reaches registers placed by lane 0 at the west end in the same cycle. The
placer buffers about 700 um of wire on the way. This is an RTL fault of the staging
queue, and it calls for a change before RTL freeze: each lane's leg needs its own copy
of the head, or a registered ready with a one-entry skid per lane, so that no lane's
handshake crosses the die in one cycle.

Lane clock pins
===============

``flow/dcmp_top/clock_tree.tcl`` takes the lanes' clock pins off the net before the tree
and feeds each one afterwards from a buffer input of the tree, through repeaters every
80 um and a short delay chain, aiming at the mean SS arrival of the registers that face
the lane less the lane's insertion delay (272.4 ps, the ``max_clock_tree_path`` of the
lane's slow view). From the stage's log::

    clock: g_lane[0].u_lane/clk from delaynet_74_clk through 7 buffers at 438.2 ps, target 319.0 (1142 facing registers at 591.4, insertion 272.4)
    clock: g_lane[1].u_lane/clk from delaynet_76_clk through 5 buffers at 387.8 ps, target 320.3 (1138 facing registers at 592.6, insertion 272.4)
    clock: g_lane[2].u_lane/clk from clknet_1_0_2_clk through 3 buffers at 380.9 ps, target 322.5 (1138 facing registers at 594.9, insertion 272.4)
    clock: g_lane[3].u_lane/clk from delaynet_33_clk through 2 buffers at 349.3 ps, target 308.8 (2624 facing registers at 581.2, insertion 272.4)
    clock: g_lane[4].u_lane/clk from delaynet_38_clk through 3 buffers at 352.9 ps, target 309.6 (2624 facing registers at 582.0, insertion 272.4)
    clock: g_lane[5].u_lane/clk from delaynet_74_clk through 7 buffers at 439.4 ps, target 309.1 (2624 facing registers at 581.5, insertion 272.4)

Every lane now arrives after its target, by 40 to 130 ps, where the stock tree of run
top-06 put them 54 to 184 ps ahead. The choice of tap took 25 ps for each repeater stage
at SS. The chains show about 43 ps for 80 um of M5 with a BUFx16f at SS, so the chosen
taps were too late, and the lanes at the die's ends (0 and 5, about 450 um from the
root) cannot be reached at 310 to 320 ps from any point of a tree whose own registers sit
near 590 ps. The four earlier tries are kept in the stage's log folder. The first stopped
on a name that the timer did not find (the database's names already escape their
brackets, ``4_cts_crash.log``), the second with EST-0104 after a connection made in the
database (``4_cts_est0104.log``). The third and fourth fed each lane through one buffer at
its pin from a net of the tree (``4_cts_first_taps.log``) and from a buffer input within
60 um (``4_cts_near_taps.log``). Both left lanes 0 and 1 at 434 and 387 ps and were
stopped at that point.

The fix that follows is the plan's trunk: two equal arms from the root at the middle of
the north edge, built as an own trunk with a tap at each lane and at each group of spine
registers, so that a lane and the registers facing it hang from the same point of the
same arm.

Clock tree and repair
=====================

Before repair the top read -477.0 ps of setup (the ring's ``scan_en`` paths, flow SDC
only, as in top-06) and -117.6 ps of hold. The slew step found 11 clock nets whose
register pins exceed 70 ps at SS behind a BUFx16f already, so it left them. The stage
took 2,063 s.

.. list-table::
   :header-rows: 1

   * - figure after the tree and repair
     - top-06
     - top-08
   * - WNS at SS
     - -235.6 ps
     - -356.8 ps
   * - TNS
     - -242.3 ns
     - -316.4 ns
   * - failing endpoints
     - 3,188
     - 2,949
   * - clock-gate enables failing
     - 79
     - 8
   * - hold at FF
     - -56.5 ps (repair at its cap, 13,389 buffers)
     - +2.5 ps (11,880 buffers, cap a third of the cells)
   * - cell area, lanes counted
     - 124,896 um2 (77%)
     - 126,464 um2 (79%)

Built with ``-balance_levels`` and a higher cap, hold repair finished: the scan paths that
stopped run 06 no longer fail. The gate enables of run top-07 hold too, except the
merger's beat register (``u_merge/u_output_gate``, -241.1 ps) and four of the resolver's
carry gates (-122.8 to -46.1 ps), which run top-07 left as they were.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoints
     - endpoint group
   * - -356.8
     - 129
     - ``g_lane[*].entry[*]_reg/D`` (the staging head)
   * - -352.8
     - 16
     - ``stg_keep[*]_reg/D``
   * - -344.7
     - 4
     - ``u_stg.stored``, ``u_stg.read_pointer``
   * - -306.8
     - 124
     - ``u_resolve/req_mask``, ``req_valid``, ``req_kind``, ``req_line``
   * - -303.2
     - 12
     - ``lane_cmd_valid[*]_reg/D``, ``lane_stg_valid[*]_reg/D``
   * - -290.6
     - 128
     - ``u_resolve/req_data[*]_reg/D``

The worst path now starts in lane 5, whose clock pin is 130 ps late, and its ready takes
537.6 ps from that pin before it crosses the die to the head::

    g_lane[5].u_lane/clk (dcmp_lane)                             438.0
    g_lane[5].u_lane/seg_cmd_ready (dcmp_lane)           537.6   975.6
    _12066_/Y (AO22x2), buffers, _12068_/Y (OR4x1)              1547.6
    _12077_/Y (OR3x1), _12406_/Y (AND3x4), _13041_/Y (AO221x1)  1755.7
    g_lane[0].entry[36]_reg/CLK                                  1453.1
    slack (VIOLATED)                                             -356.8

``dcmp_top_08_cts.png`` shows the top after the tree (``flow/scripts/picture.tcl`` on
``4_cts.odb``): the spine is green with buffers, most of them the hold repair's.

Flat timing across the hierarchy
================================

``make check-flat FLAT_VIEWS=build/flow/dcmp_lane/views_4_cts`` read the top's
``4_cts.odb`` and the lane's ``4_cts.odb`` of run lane-19, both with placement parasitics,
in the sign-off modes (the lane's routed views do not exist yet, hence the override):

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - top alone (ps)
     - flat (ps)
     - flat, across a lane's pins (ps)
   * - func, SS, setup
     - -393.2
     - -125.2
     - +68.0
   * - func, SS, hold
     - -8.0
     - -28.4
     - +4.0
   * - func, FF, setup
     - +19.6
     - +175.4
     - +219.1
   * - func, FF, hold
     - -87.7
     - -33.3
     - -31.0
   * - shift, SS, hold
     - +11.7
     - -7.0
     - +46.2
   * - shift, FF, hold
     - -77.9
     - -9.9
     - +2.5

.. list-table::
   :header-rows: 1

   * - lane
     - lane flops at SS / FF (ps)
     - facing registers at SS / FF (ps)
     - mismatch at SS / FF (allowed 30 / 15)
   * - 0
     - 431.9 / 255.8
     - 388.1 / 230.9
     - +43.8 / +24.9
   * - 1
     - 433.3 / 256.7
     - 388.2 / 231.0
     - +45.1 / +25.7
   * - 2
     - 413.5 / 244.7
     - 386.9 / 230.2
     - +26.6 / +14.5
   * - 3
     - 398.0 / 235.4
     - 368.3 / 218.0
     - +29.7 / +17.4
   * - 4
     - 396.5 / 234.5
     - 369.7 / 218.9
     - +26.8 / +15.6
   * - 5
     - 497.6 / 311.0
     - 369.7 / 218.9
     - +127.9 / +92.1

The lanes now trail the facing registers, where run top-06 had them 54 to 184 ps ahead.
Lanes 2 to 4 are within 30 ps at SS, and at FF within 15 ps only lane 2. Flat, the paths
through the lanes' pins pass setup at SS by 68.0 ps, while the top alone reads them at
-393.2 ps through the lane's view: the view's arc from the clock pin to ``seg_cmd_ready``
(537.6 ps at SS) is far slower than the lane's flat path. That arc is the next thing to
read, since the top's repair works against the view.

Not checked
===========

No global or detailed routing, no GDS and no sign-off run of this run. The flat check ran
on placement parasitics, not extracted ones.
