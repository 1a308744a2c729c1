======================================================
Lane runs 03 to 05: outline for six lanes, scan enable
======================================================

These runs took the lane through placement again (``make lane-place``) after three
changes to the flow, on the RTL of the working tree, which its owners were still
changing.

Outline
=======

Run 01 ended at 56% utilization against the 54% planned, because the 15% growth did
not cover the scan flops (``SDFHx1`` is 1.35 um wide, ``DFFHQNx1`` 1.08 um). From run 03
the floorplan script counts every flop at its scan size before the growth. From run 04
it also shapes the lane for the number of lanes in ``dcmp_top`` (six since trial
synthesis), so that six lanes with 6.48 um channels under the 40 um spine give a 6:1
top. Run 05 added a pin group for ports that no group names (the new ``seg_stall`` had
landed on the south edge, which the floorplan check reported).

.. list-table::
   :header-rows: 1

   * - run
     - cells synthesized
     - lane die (um)
     - top it gives
     - utilization at placement
   * - 01
     - 43,207
     - 126.1 x 133.9
     - about 6.4:1 at eight lanes
     - 56%
   * - 03
     - not recorded
     - 128.3 x 137.2
     - about 6:1 at eight lanes
     - 53%
   * - 04
     - 42,228
     - 153.8 x 115.6
     - 5.99:1 at six lanes
     - 53%
   * - 05
     - 45,444
     - 158.1 x 119.9
     - 5.99:1 at six lanes
     - 51%

Scan enable
===========

Run 05 reached -647.0 ps at SS, and ``make lane-paths`` showed every one of the 60 worst
groups starting at the ``scan_en`` port with no logic on the way::

    7607 failing endpoints in 386 groups
     slack ps depth  ends  startpoint -> endpoint
       -647.0     0   512  scan_en -> u_source.g_slot[*].stored[*]_reg
       -641.0     0   120  scan_en -> u_stage.carry_data[*]_reg
       -579.0     0   416  scan_en -> u_table.g_slot[*].length[*]_reg

The flow's SDC left ``scan_en`` free, as it must for hold repair of the shift paths, but
gave it the lane's 566 ps input budget like a data port. Its net reaches about 5,900
``SE`` pins, and with no fanout limit electrical repair had no reason to build a tree. The
sign-off modes hold ``scan_en`` by case analysis, so this path is never judged there.

Fix: the flow's SDC now gives ``scan_en`` and ``test_mode`` the whole period and sets a
fanout limit of 32, and the sign-off modes give them no input delay. Paths behind the
scan enable, the data paths of run 01 among them, are measured again in the next run.

Not checked
===========

No clock tree, routing or hold repair was run.
