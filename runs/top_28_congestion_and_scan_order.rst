======================================================================
Top runs 28 and 29: the spine's congestion, scan order by clock group
======================================================================

Run top-27 placed the merged top RTL at -148.4 ps, but its clock tree stage inserted 11,123
hold buffers and its global route overflowed 14,166 times, so it went no further. These runs
look for the causes of both, and lay the top out against the lane at its frozen outline.

Both runs use the top RTL that was ``runs/top_27_fixes.patch`` (now committed, with the
resolver's assertions armed on the first reset) and the lane of run lane-26 at the frozen
outline, through its global route (``LANE_IMPL_STAGE=5_1_grt``, views written one session a
corner). The die follows from the lane's outline by the floorplan's rule, from the
floorplan log::

    dcmp_top: 6 lanes of 158.976 x 120.960 um at a 170.640 um pitch, channels 11.664 um, die 1037.664 x 190.080 um (5.46:1)

which is 197,239 um2, within the die-area goal of 197,240 um2. The runs were::

    make top-grt LANE_IMPL_STAGE=5_1_grt THREADS=4 TOP_THREADS=5

beside the lane's ECO run on the same machine.

Causes found in run top-27
==========================

Hold buffers on scan paths
    Of top-27's 11,123 hold buffers, 10,116 drive a scan input (counted on its tree
    database by the pin that each hold buffer drives). The shared scan stitch orders the
    spine's registers along the row in strips, so consecutive registers often hang under
    different taps of the trunk or behind different clock gates. A shift path is a
    QN-to-SI wire; two such registers share only the trunk above their branch point, and
    the 5% early and late derates on the rest of both clock paths (about 400 ps at FF)
    exceed the wire's delay. The worst hold path after repair (-24.6 ps) joins a register
    under tap 7's copy of the resolver's forward gate to one under tap 8's original gate,
    which share only the trunk's root buffer.

Overflow at the middle region's ends
    The overflow was counted by x from the global route's congestion report: 8,172 within
    12 um east of x = 356 um, the middle region's west edge, and 4,749 between x = 600 and
    700 um. Nets counted by their pins' extent on the tree database cross each north-south
    cut of the spine as follows (selected cuts)::

        x (um)     300    340    360    380    420    600    640    680    700
        top-27    2006   2010   3274   2426   2797   2609   3134   2529   1763

    and the overflow begins near 2,900. At x = 360 the 1,264 extra nets are the staging
    queue's slots (u_stg.g_slot, 1,056 registers), its push and send registers and their
    gates, packed into a strip 17 um wide against the region's west edge, where the
    dispatcher's push pulls them. At x = 600 to 700 um lie the resolver's return slots
    (g_return.line, 1,659 registers) and the return landing registers.

Probes that did not stand
=========================

Partial placement blockages (probe top-28p1)
    Blockages at 25% density over the region's last 40 um (west) and 90 um (east) were to
    keep the files' density at half the region's. Global placement ignores per-instance
    padding (a probe on the lane showed the same cell area with 20 sites on every
    register), so blockages were the only local density control. Global placement counted
    the blockages' area in every region's fixed area (6,705.9 um2 in each of the eight
    regions), gave the small leg regions a target density of -0.11 and stopped with
    GPL-0307 (divergence). The legalizer also treats a partial blockage as a full one (a
    probe moved 6,246 of 6,393 cells out of one at 25%).

The return slots in a region of their own (probe top-28p2)
    Held apart from their read selects, which feed the resolver's registers and so stayed
    in the middle region, the return slots drew 6,612 nets across the cut between the two
    regions after global placement (x = 660 um). Stopped after global placement.

Run top-28
==========

Changes (commits ``2df5734`` and the RTL and bench commits before it):

* Scan chains ordered by clock group (``flow/dcmp_top/scan_stitch.tcl``, run after the
  shared stitch): each chain's spine registers in groups by the trunk tap nearest by x and
  by clock gate, out through the upper half of its registers from the east and back
  through the lower half. 1,060 group changes in the four chains.
* The staging queue's slots, push and send registers (3,367 cells with their own logic,
  680 um2 with scan) in a region of their own beside the middle region's west end, sized
  for 30% of their area (35.3 um); the placer filled it to 45%.
* The middle region sized for 42% of its cells' area (10,352 um2, from x = 327.0 to
  710.6 um), from 50%.
* The lanes' report landing registers (``pfx_land_*``, ``done_land_*``, ``stall_land``) in
  the middle region; in run top-27 they matched no region and one of lane 4's stood at
  x = 33.9 um, 670 um from lane 4 and the resolver (-105.5 ps).
* ``rst_n`` beside ``clk`` at the middle of the north edge; from the west edge its gate on
  ``sf_tvalid`` crossed the row (-88.1 ps).

.. list-table:: Run top-28 by stage (setup at SS, hold at FF, stage parasitics)
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - hold (ps)
     - notes
   * - placement
     - -187.0
     - -7.070
     - 230
     - +8.4
     - 96,403 synthesized cells; design area 133,875 um2 with the lanes, 70%
   * - tree
     - -56.9
     - -0.128
     - 27
     - +5.9
     - 1,528 hold buffers (809 endpoints before repair), against 11,123 in run top-27
   * - global route
     - -450.5
     - -423.3
     - 3,830
     - -88.5
     - 5,018 overflows: M2 1,580, M4 1,569, M6 1,792 (run top-27: 14,166)

The tree put all 23,744 registers within 15.2 ps of the mean at SS (602.8 ps) and 11.3 ps
at FF (380.2 ps), by the trunk report, and the lanes' flops from -19.7 to +2.3 ps of their
targets at SS.

Cuts after the tree::

    x (um)     300    340    360    380    420    600    640    680    700
    top-28    1921   2054   2608   2421   2909   2858   3090   2991   1925

The west end holds: 7 overflows within x = 350 to 375 um, against 8,172. The overflow
that is left lies between x = 600 and 700 um (3,847) and at 400 to 425 um (180). At
x = 640 um, 978 of the 3,090 nets are long nets that repair buffered (60 to 200 um between
their pins), 729 the resolver's local logic and 146 the return slots' registers.

Placement's worst groups, from ``make top-paths``::

    -187.0     0     2  g_lane[*].u_lane -> return_land_data[*]_reg
    -126.9     0     1  g_lane[*].u_lane -> pfx_land_sum[*]_reg
    -125.1     4     4  u_merge/ready_seen_reg -> sf_tid[*]
    -120.3     4    32  u_merge/ready_seen_reg -> sf_tkeep[*]
    -106.7     1     1  rst_n -> fs_tready
     -72.1    11     4  u_stg.g_leg[*].take_pointer[*]_reg -> g_lane[*].u_lane

The two landing legs and ``rst_n`` are one fault of the placement stage: repair put the
return leg's buffers on the lanes' top edge (y = 123.1 um) and the core reset's input
buffer at its pin (y = 190.0 um), just outside the spine-high region boxes, so they joined
no region, and the legalizer, which keeps cells of no region out of every region, moved
them to the region's ends: from x = 469.7 to 290.6 um, from 554.6 to 711.8 um, and the
input buffer from 520.9 to 710.7 um (a probe of the stage's repair on the scan database).
At global route the worst endpoints are lane 5's staging leg entries
(``u_stg.g_leg[5].g_entry[*].value``, -450.5 ps), 620 um from the staging queue's send
registers through the congested east half.

Run top-29
==========

Changes (``efb2b21``, ``b25eb48``):

* Each region's box reaches 6 um down over the lanes and up to the die's north edge, where
  no row lies, so that repair buffers at the spine's edges join the region that they sit in.
* The middle region reaches east to 8 um short of the east leg region (x = 327.0 to
  751.8 um), into spine that the placer had left to the long nets.

.. list-table:: Run top-29 by stage
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - hold (ps)
     - notes
   * - placement
     - -173.4
     - -73.4
     - 1,203
     - +8.9
     - design area 133,996 um2, 70%
   * - tree
     - -41.2
     - -0.660
     - 99
     - +4.5
     - 1,745 hold buffers (1,025 endpoints before repair); registers within 15.9 ps of the
       mean at SS and 13.5 ps at FF by the tree stage's report
   * - global route
     - -372.6
     - -148.6
     - 2,158
     - -85.1
     - 22,212 overflows: M2 8,541, M4 7,261, M6 5,245

The box change did what it was for: no landing leg and no reset path is among placement's
failing groups, and the top's worst groups are now the output slice's selects (-173.4 ps,
depth 5), the resolver's head-hit cone (-154.3 ps, 17 cells) and the placement events into
the resolver (-127.5 ps), the last two from the region's greater width. The reach east did
the opposite of what it was for. The resolver's return logic moved east with the region's
edge and packed tighter, and the cuts from x = 620 to 680 um read 3,088 to 3,209 nets
after the tree (1,003 of them long buffered nets and 847 the resolver's local logic at
x = 660 um). 17,685 of the 22,212 overflows lie between x = 600 and 700 um. At global
route the worst endpoints are lane 5's report landing register in the west half
(``lane_done_west[5]``, -372.6 ps) and lane 5's staging leg entries (-368.1 ps), whose
wires cross that zone.

So the middle region is symmetric again (``0865ec0``), with the boxes over the spine's
edges kept: run top-30, started from the floorplan stage with the same command.

Run top-30, placement only
--------------------------

Placed at -83.9 ps, TNS -6.321 ns over 249 endpoints, hold +7.6 ps, design area 133,979
um2 (70%), the best placement of the revision's top so far. From ``make top-paths``::

    249 failing endpoints in 10 groups
     -83.9     4    32  u_merge/ready_seen_reg -> sf_tkeep[*]
     -82.7     5     2  u_merge/ready_seen_reg -> sf_tuser[*]
     -76.7     4   199  u_merge/ready_seen_reg -> sf_tdata[*]
     -74.8     4     4  u_merge/ready_seen_reg -> sf_tid[*]
     -70.9     5     1  u_merge/ready_seen_reg -> sf_tlast
     -11.3    16     1  u_resolve/head_hit_a[*]_reg -> u_resolve/forward_data[*][*]_reg

Only the output slice's selects miss by more than 12 ps. The tree stage had not ended when
this was written (its first timing after the tree read -280.9 ps before repair), and the
global route had not started, so neither is recorded here.

What is left
============

* The east half of the middle region overflows at global route in every run so far, where
  the return slots, the resolver's return logic and the long nets to the east lanes and the
  merger cross. Neither a region of their own nor more room to the east cured it; the next
  candidates are the order of the return slots' registers against their read selects (so
  that a bit's sixteen slots sit together), and fewer long nets through that zone (the
  landing registers of lanes 3 to 5 and the staging legs of lanes 4 and 5 cross it).
* The output slice's selects miss at placement in both runs (-125 to -173 ps): the port
  budget of 425 ps leaves 490 ps inside the block for the slice's select and the wire to
  the east edge.
* The staging leg's take pointer reaches lane 4's input through 11 cells (-72.1 ps in run
  top-28), against the rule that a leg has at most a multiplexer at its register.
* Scan shift (``make check-scan``) has not been run on the top with the new chain order.
* Neither run went beyond global route, so no top stage after it, no top sign-off and no
  flat timing were run.
