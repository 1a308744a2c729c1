=====================================================
Top runs 30 to 32: the lanes' M6 opened to the top
=====================================================

Run top-30 took the symmetric middle region of commit 0865ec0 through its tree and global
route, against the lane's global-route views. Its tree was good and its global route was
not::

    worst slack max -29.62                                   (tree, after repair)
    Total         13913042       4603969  33.09%   16 / 10 / 10429   (global route)

The overflow lay where that of runs top-27 and top-28 lay, over the east end of the
middle region, and more of it (cut counts and overflow by x from the congestion report)::

    x (um)          600-625  625-650  650-675  675-700   all
    top-28             760      766     1797      524    4039 reported, 5018 in all
    top-30            1550     1277     6064      818    9713 reported, 10429 in all

Cause
=====

Counted by their pins' extent on the tree database, about 3,030 nets cross each cut of the
spine between x = 620 and 680 um, against 2,000 to 2,700 elsewhere. Some 770 of them pass
through: the drain's west returns to the merger (256), lane 3's drain data to the merger
(128), the staging data to the east lanes' legs (134), and the resolver's requests to the
east leg and from it to lane 3 (256). The rest are the return slots' landing logic, which
sits over lane 3's three 128-bit buses: in a box of 35 x 24 um over its drain pins (x = 645
to 680 um, y = 121 to 145 um) run top-32's tree database has 2,676 cells, 1,231 of them
the slots' AND-OR multiplexers.

Every one of these nets ran in the spine, because the lane's abstract blocked M6 over the
whole lane, as it blocks M1 to M5. The routed lane uses little of its M6 (run lane-26's
global route)::

    M6              312050         15844             5.08%

Change
======

From commit 299e283 the routed lane's abstract keeps M1 to M5 blocked whole and takes its
M6 obstructions from the abstract that OpenROAD writes without ``-bloat_occupied_layers``
(merged and bloated shapes, 470 rectangles over 35.3% of the lane):
``flow/scripts/abstract_layers.py``, called from ``flow/scripts/views.tcl`` at the slow
corner. The top may then run east-west wires over the lanes on M6, between the lanes'
wires, and reach them on M7. A lane not yet routed keeps M6 blocked whole.

A probe judged the idea before any run: run top-28's tree database, with the lane master
swapped for one with the new abstract, routed globally with the flow's settings (10
rounds). M5 opened as well (a second probe) moved the overflow over the lanes' north edge
on M5 and M7, so only M6 is opened::

    probe                  M2     M4     M5     M6     M7    total
    top-28, as run       1580   1569     27   1792      3     5018
    M6 opened             230    247     14    908    979     2381
    M5 and M6 opened       38     84    730   1172   1376     3401

Run top-31 placed main's floorplan against the lane's routed views (lane-26 ``6_final``)
for the first time, at -114.0 ps. Run top-32 is top-31 with the new abstract.

.. list-table::
   :header-rows: 1

   * - run
     - placed (ps)
     - after the tree (ps)
     - hold after the tree (ps)
     - global route (ps)
     - overflow
   * - top-30
     - -83.9
     - -29.6
     - +7.0
     - -492.0
     - 10,429
   * - top-31
     - -114.0
     - not run
     -
     -
     -
   * - top-32
     - -62.3
     - -59.6
     - +6.6
     - -399.2
     - 4,235

Run top-32's overflow (M2 806, M4 772, M6 1,551, M7 1,079) still lies at x = 600 to
700 um (3,504 of the reported), now both in the spine over lane 3's drain pins and on M7
over lane 3, where wires go down to the M6 tracks over the lane. Its timing at global
route follows from the detours. It was not taken to detailed route.

Probes after run top-32
=======================

Three placements tried the causes that run top-32 left, each through its tree and global
route, on branches that were not kept. A third global route of run top-28's tree with M6
opened ran 40 rounds instead of 10.

Run top-33, region boxes no longer reaching 6 um over the lanes (the change of run top-30
undone)
    The repair buffers of the lanes' return legs then leave their regions, as in run
    top-28: 3,253 overflows, but -162.6 ps after the tree (-59.6 in run top-32) and -570.1
    ps at global route. Not kept.

Run top-34, the two east lanes' landing registers in the east leg region
    The return slots' landing logic still packed against the middle region's east edge,
    now over lane 3's request and read pins (x = 600 to 650 um: 3,154 of the 4,917
    reported): 5,535 overflows. Its tree read -23.6 ps and +4.2 ps hold. Not kept.

Forty rounds of rerouting
    Run top-28's tree with the lanes' M6 opened: 1,088 overflows after 40 rounds against
    2,381 after 10, in about three and a half hours at 4 threads beside other runs. More
    rounds help but do not reach zero from run top-32's 4,235.

.. list-table::
   :header-rows: 1

   * - run
     - placed (ps)
     - after the tree (ps)
     - global route (ps)
     - overflow
   * - top-32
     - -62.3
     - -59.6
     - -399.2
     - 4,235
   * - top-33
     - -146.0
     - -162.6
     - -570.1
     - 3,253
   * - top-34
     - -69.7
     - -23.6
     - -366.1
     - 5,535

Every one of these overflows where the return slots' landing logic sits over one of lane
3's 128-bit buses.

Run top-35, the return file in a region of its own
    The return file (the 16 slots, their landing multiplexers taken from the middle's
    cells, the head register with its read selects, and all six landing registers: 15,500
    cells, 2,517 um2) was held at 45% between lane 3's drain pins and the east leg region,
    from x = 663.6 to 750.7 um, with the middle region west of it. Its tree was the best
    of the revision, -1.0 ps and +8.0 ps hold, but its global route overflowed 20,726
    times, 19,826 of the reported between x = 650 and 750 um, inside the new region
    (-505.9 ps). Packed at 45% the file's own wiring overflows, wherever it stands; in
    the middle region it spread to about 0.41 of the area over 120 um. Not kept.

.. list-table::
   :header-rows: 1

   * - run
     - after the tree (ps)
     - global route (ps)
     - overflow
   * - top-35
     - -1.0
     - -505.9
     - 20,726

So the return file needs more room than the middle region gives it, not less, and a place
over no bus of the lanes. A region of its own at about 25% would be some 160 um wide and
reach into the east leg region over lane 4; making that room, and a global route with more
rounds, are the next runs to try.

What was not done
=================

The probes ran without timing (the swapped lane master has no Liberty cell), so they count
overflow only. The abstract's M6 shapes are OpenROAD's merged and bloated ones, not the
lane's exact wires, so some free M6 over the lanes stays blocked.
