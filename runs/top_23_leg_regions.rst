==============================================
Top run 23: end regions and the reset's copies
==============================================

Run top-22 made every spine leg flop to flop and placed the top at -546.0 ps. Its paths
showed that the units no region held had moved toward the new leg registers: the merger
stood at x = 710 to 770 um rather than by the east edge, the dispatcher spread out to
x = 315 um, and the drain's west request stage stood at x = 700 um, so its lane decode
reached lane 2 by way of x = 180 um. One reset register drove every unit through a chain
of repeaters that ran east, west and east again. This run holds those units by region and
adds the registers that the record of run top-22 asked for, then takes the top through
global placement to see where the cells land::

    make top-gpl THREADS=4 TOP_THREADS=4 LANE_IMPL_STAGE=5_1_grt

The RTL is ``4c36854``, placed with the floorplan of ``1f26710``, against the same views of
run lane-22's global route as run top-22.

Fixes
=====

- The merger, with its output slice, stands in a region against the east edge, and the
  dispatcher in one against the west edge. Each is as tall as the spine and sized for its
  cells at 50% density, at least 30 um wide.
- The drain's west request stage joins the leg region above lane 1. Its east request stage
  joins the one above lane 4, so the request runs from the merger to lane 4 (281 um), from
  there to lane 1 (548 um) and into a lane (313 um), each leg from register to register.
- The top's reset register became one copy for each region: the dispatcher's end, the two
  leg regions, the middle and the merger's end. Synthesis names a register after a port it
  drives, so the floorplan finds the copies by the net ``core_reset`` that they load and
  puts each in the region that holds most of the cells it drives within three levels of
  logic. With the first level only, the leg regions' copies found nothing, because a
  synchronous reset reaches the top's own registers through gates, and the floorplan
  stopped. The core reset's last register stands in the middle region, at most half a row
  from any copy.
- The west half's drain returns land once more, beside the merger, before its logic. The
  return from the middle register to the landing register is 690 um at most, 573 ps of
  repeated M4 against the 636 ps that a spine leg leaves for its wire. This costs one cycle
  on every return of lanes 0 to 2. Nothing counts returns in cycles, and the bench's rates
  did not move (below).
- The middle drain register picks between lane 2 and the register above lane 1 with its own
  copy of the engine's lane, not with the leg register's valid, which ran 250 um to all 128
  multiplexers (-100.2 ps in run top-22). A return from above lane 1 reaches the middle one
  cycle after it left the lane, and the engine cannot have changed lane by then, because that
  return has not yet landed, so the copy still names the lane it came from.
- The per-lane staging legs had the same shape of problem in run top-22's placement. Lanes
  0, 1, 4 and 5 had their leg registers above their own lanes, but lane 2's stood 110 um west
  of its lane and lane 3's spread from x = 410 to 1,046 um, and the lane's ready reached them
  in one cycle (-332.4 ps). Both lanes lie under the middle region, so their legs join it.
  The east half of the drain's returns (lanes 3 to 5) stayed in one register picked with the
  engine's current lane, placed at x = 739 to 849 um in run top-22, and was left to the
  placer.

Function and rate
=================

The sign-off bench (``signoff run signoff/dcmp_top.toml --only lock,design,bench``, folder
``sig_legs3``) passes all sixteen runs at ``4c36854`` in 451 s. The workload takes 11 more
cycles, for the landing register:

.. list-table::
   :header-rows: 1

   * - bench figure
     - ``fa1a9ae`` (run top-22)
     - ``4c36854``
   * - ``+test=workload``, bytes a cycle a lane
     - 1.155
     - 1.155
   * - workload cycles
     - 56,349
     - 56,360
   * - ``+test=eight_streams``, bytes a cycle a lane
     - 1.168
     - 1.169
   * - resolver case, stall cycles
     - 9,895
     - 9,844

The path bench (``tb/paths/run.sh``) fails on its 9-cycle bound as before, and no lane
request queue was sent a request while full. The longest paths are the same, and the
counts over 9 cycles move by a few per cent, since the lanes see returns one cycle later:

.. list-table::
   :header-rows: 1

   * - path bench
     - ``4f215d0`` (cycles)
     - ``4c36854`` (cycles)
   * - workload, longest less contention
     - 16
     - 16
   * - workload, chunks with 0, 1 and 2 source reads
     - 7, 11, 16
     - 7, 11, 16
   * - workload, chunks over 9 cycles
     - 2,006
     - 2,026
   * - resolver, review, review2, formats
     - 11, 15, 14, 15
     - 11, 15, 14, 15

Floorplan and global placement
==============================

Global placement ran in 2,357 s with 4 threads and a peak of 3.1 GB. The floorplan log
gives each region's cells, and the placed database gives where they landed::

    dcmp_top: reset copy west_reset_reg joins dispatch (dispatch 3)
    dcmp_top: reset copy middle_reset_reg joins middle (middle 1)
    dcmp_top: reset copy g_drain\[0\].u_west_stage.rst_reg joins west_leg (west_leg 6)
    dcmp_top: reset copy east_reset_reg joins merge (merge 3)
    dcmp_top: reset copy east_leg_reset_reg joins east_leg (east_leg 7)
    dcmp_top: core reset register core_reset_reg joins middle
    dcmp_top: 76044 resolver and staging-middle cells (10709 um2 with scan) held within 166.6 um of x = 525.5 um
    dcmp_top: 644 west_leg cells (235 um2 with scan) held within 15.0 um of x = 266.1 um
    dcmp_top: 239 east_leg cells (87 um2 with scan) held within 15.0 um of x = 784.5 um
    dcmp_top: 4694 dispatch cells (722 um2 with scan) held within 30.0 um of the west edge
    dcmp_top: 10121 merge cells (1750 um2 with scan) held within 54.5 um of the east edge

The west leg's reset copy carries the name of a port it drives, as the old register did,
and was found by its net. Positions after global placement (x in um):

.. list-table::
   :header-rows: 1

   * - cells
     - region
     - count
     - x, least to most (median)
   * - merger, output slice included
     - 995.5 to 1,050.0
     - 9,862
     - 995.5 to 1,049.1 (1,022.1)
   * - dispatcher
     - 1.1 to 31.1
     - 4,693
     - 1.1 to 30.3 (15.1)
   * - west half's landing registers
     - merger's
     - 258
     - 995.5 to 999.4
   * - drain's west request stage
     - west leg, 251.1 to 281.1
     - 53
     - 266.9 to 279.8
   * - drain's east request stage
     - east leg, 769.5 to 799.5
     - 28
     - 769.5 to 774.5
   * - middle drain return registers
     - middle, 358.9 to 692.2
     - 256
     - 358.9 to 682.2 (476.5)
   * - east half's drain return registers
     - none
     - 258
     - 786.3 to 938.1 (862.9)
   * - staging legs of lanes 2 and 3
     - middle
     - 277 each
     - 358.9 to 373.6 and 680.6 to 690.9
   * - reset copies: dispatcher's end, west leg, middle, east leg, merger's end
     - their own
     - 1 each
     - 29.8, 266.9, 377.1, 770.2 and 995.6
   * - core reset's last register
     - middle
     - 1
     - 690.9

Every region holds its cells. Lane 2's staging leg now stands over the west end of its lane
and lane 3's over the east end of its own. Lane 1's leg, which no region holds, moved west
to x = 62 to 235 um (median 159.8, run top-22 223.2), over lane 0 and the channel, while
lane 1 spans x = 185.6 to 346.7 um. It needs a place over its lane next, in the west leg
region. The core reset's last register stands at the middle region's east edge, 661 um
from the dispatcher's copy, 549 ps of repeated M4 against the 636 ps of a spine leg.

The global placement's own timing report, on its placement parasitics before legalization
and repair, reads::

    worst slack max -494024.78
    tns max -7656298496.00

that is -494.0 ps and -7,656 ns. Run top-22 gave no figure at this stage, so the two runs
cannot be compared here. The cells synthesized grew from 107,859 to 109,484: the merger
9,862, the dispatcher 4,693, the resolver 72,892, the ring 2,367 and the top's own 19,670.

Not done
========

No detailed placement, clock tree or route was run on this RTL, so no leg was timed at a
legal placement. The full placement probe is to be run on the merged RTL, with the
resolver's pipelining. The mutant check was not run, because its proofs take 18 GB and a
22 GB layout shared the machine. ``tb/review3/run.sh``, the four-state reset simulation and
the equivalence check were not run on this RTL. The east half's drain return registers are
still left to the placer.

After this run the staging legs of lanes 1 and 4 joined the leg regions above their lanes
(``flow/dcmp_top/floorplan.tcl``), which then hold 937 and 532 cells (341 and 194 um2 with
scan) in the floorplan log. That floorplan was run alone and has not been placed.
