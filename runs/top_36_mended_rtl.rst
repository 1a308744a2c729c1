===============================================================================
Top runs 36 and 37: the return file between the lanes' pins, and the mended RTL
===============================================================================

Run top-36 tried the next floorplan that run top-35 pointed at, on the layout RTL of
``0ee71a6``. Run top-37 lays out the mended RTL of *Verification 03* with the floorplan on
main. Both stand against views of the lane's global route (``LANE_IMPL_STAGE=5_1_grt``),
top-36 against run lane-27 (lane-26's RTL and flow, which it reproduces to the picosecond)
and top-37 against run lane-28 (the mended lane), since the routed lane of run lane-28 was
not ready when the top started::

    make top-grt LANE_IMPL_STAGE=5_1_grt THREADS=4 TOP_THREADS=5 ROUTE_THREADS=8 ECO_THREADS=8

Run top-36, the return file between lanes 2 and 3
    The return file (the sixteen slots, the landing multiplexers that its own logic takes
    from the middle's cells, the head register with its selects, and the six landing
    registers: 14,871 cells, 2,440 um2) was held at 30% from x = 483.4 to 610.0 um,
    between the pin rows of lanes 2 and 3 (490.8 and 602.6 um), and the rest of the middle
    region on either side of it, from 336.8 to 756.6 um. It placed at -1,234.6 ps, TNS
    -515.8 ns::

        u_resolve/slot_head[12]_reg/QN ... u_resolve/_097719_/Y (AND5x1)  27.8 fF
        ... u_resolve/_097726_/Y (AO32x1)  28.3 fF ... u_resolve/slot_head[6]_reg/D
        -1234.6 slack (VIOLATED)

    The slots' own control (``slot_head``, ``slot_lane``, the head and next flags) stayed
    in the middle region, which now lay on both sides of the file, so its cones crossed the
    file's 127 um several times a cycle. Stopped after placement, and not kept (branch
    ``return-file``). Putting the file's control with it would move the crossing to the
    issue side, which takes slots every cycle.

Run top-37, the mended RTL
    The merger's six beat slots an engine make its region 85.7 um wide at the east edge
    (16,484 cells, 2,754 um2, from 9,992 cells), so it now overlaps the east staging
    region over lane 5 by about 10 um. The top synthesizes to 101,763 cells and places at
    -220.1 ps, TNS -43.6 ns (run top-32 on ``0ee71a6``: -62.3 ps, -4.9 ns). The worst
    paths are the output slice's: the merger's beat select drives each ``sf_tdata`` port
    through one AND-OR cell and 27 fF of wire from a region twice as wide as before::

        u_merge/ready_seen_reg/QN ... u_merge/_20200_/Y (AO21x1)  27.2 fF  489.2
        output50804/Y (BUFx2)  664.8  sf_tdata[170] (out)  710.1
        -220.1 slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - run
     - placed (ps)
     - TNS (ns)
     - after the tree (ps)
     - global route (ps)
     - overflow
   * - top-32 (``0ee71a6``, routed lane views)
     - -62.3
     - -4.9
     - -59.6
     - -399.2
     - 4,235
   * - top-36
     - -1,234.6
     - -515.8
     - not run
     - not run
     - not run
   * - top-37
     - -220.1
     - -43.6
     - -135.6 (TNS -20.0 ns, hold +7.5)
     - -461.2 (hold -128.3)
     - 8,896

Top-37's tree added 1,538 hold buffers, and its global route overflowed 8,896 times (M2
3,223, M4 3,113, M6 2,408), twice run top-32's. By the congestion report's boxes, 5,456 of
the overflowing cells lie between x = 600 and 700 um, over lane 3's buses as before, and
236 between 950 and 1,000 um, where the wider merger region now overlaps the east staging
region. The return file is no smaller, and the merger's wider region pushes the east leg
and staging logic towards the middle. ``runs/dcmp_top_37_place.png`` is its placement.

What was not done
=================

The top is still not routed, so no sign-off run judges it. Top-37's views of the lane are
those of its global route, not of the routed lane.
