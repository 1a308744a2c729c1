=============================================================
Top 19: the resolver region's edges, pin limits and the ECO
=============================================================

Run top-16 left four faults in the flow that do not wait for the revised RTL: the lanes'
timing views gave their pins no slew or capacitance limit, the global route overflowed only
at the resolver region's west edge, the scan outputs had an output delay of 0, and the top
had no ECO. This record covers the fixes and the probes that chose them, all on the frozen
RTL (``0bba8c1``).

Pin limits in the views
=======================

``write_timing_model`` writes no ``max_transition`` or ``max_capacitance`` on a model's
pins, so the top's repair never buffered a long net into a lane. In top-16 the worst net,
a staging leg into lane 5, carried 3 ns of slew at the lane's pin. ``flow/scripts/views.tcl``
now reads, in the same session that writes each corner's model, the slew slack of the
cells behind every input and the capacitance slack of the driver behind every output, and
``flow/scripts/view_limits.py`` writes them into the model as the pin's limits (the raw
model stays beside it as ``*.raw.lib``). An input pin gets the slew limit of the cells it
feeds less what the lane's own wire takes (about 319 ps at SS); an output pin gets its
buffer's capacitance limit less the lane's own wire (about 91 fF for a ``BUFx2``)::

    stg_ready        max_capacitance  91.13
    scan_en          max_transition   319.13

Placed against the lane's placement views, the top then read -359.0 ps at placement in
place of top-16's -919.7 ps, and its worst paths are the merger's and the dispatcher's own
logic rather than nets into a lane.

The region's edges
==================

Every overflowing segment of top-16's global route lay between x = 425 and 450 um, at the
west edge of the resolver's region. Three probes of the frozen RTL, placed with the flow's
scripts against the lane's placement views and globally routed with the top's settings
(without a clock tree, so the clock nets are routed as plain nets), tell where that comes
from.

.. list-table:: Global-route probes, frozen RTL, 4 threads
   :header-rows: 1

   * - probe
     - region half-width
     - placed WNS (ps)
     - placed TNS (ns)
     - overflowing segments
     - where
     - wire (m)
   * - region sized at 50%, as top-16
     - 80.1 um
     - -359.0
     - -240.9
     - 261
     - x = 425 to 450 um
     - 2.45
   * - region sized at 40%
     - 100.1 um
     - -1,243.6
     - -1,283.8
     - 184
     - x = 400 to 425 um (147), 650 to 700 um (37)
     - 3.15
   * - 50%, soft strips of 4.32 um on both edges
     - 80.1 um
     - -284.3
     - -22.4
     - 14
     - x = 425 to 450 um
     - 1.98

The overflow follows the region's west edge wherever it stands, so it is not the number of
wires at that x but the edge itself. The placer packs the region's cells against its edge
from inside and the other cells against it from outside, and the buses that enter the
region from the west (the west lanes' read returns and drain data, the dispatcher's push
into the staging queue, the staging head's legs back out) then cross a column of cell pins
on M2 and M4. The wider region only moved the column and made the placement worse. A soft
placement blockage along each edge keeps cells out of that column in global placement, and
took the probe from 261 overflowing segments to 14, with 19% less wire and a placement ten
times better in TNS. The 14 that are left are still at the west edge, where most of the
buses come in, so the floorplan now uses 6.48 um there and 4.32 um on the east edge
(``flow/dcmp_top/floorplan.tcl``). The probes' own overflow is not a full answer: the
probes had no clock tree, and the main run below measures the floorplan as committed.

Scan outputs
============

The chains 0 to 3 ended on the lockup latch behind the last lane, so ``scan_out[0..3]``
had an output delay of 0 in both modes. They now end on spine registers by the east edge
(the stitch of run top-17), and the SDC gives them the tester's 5 ns of the 10 ns shift
period in shift mode and the stream outputs' 425 ps in functional mode, with the same
budgets in ``signoff/dcmp_top.toml``.

ECO stages
==========

The ECO on the routed database is now three stages, each with its own database:
``5_2_eco_electrical`` (clock pins over the slew limit, with a leaf split where the
driver is already the largest buffer, then slew, capacitance and fanout), ``5_3_eco_setup``
and ``5_4_eco_hold`` (buffers only, since the set-up bars the delay cells). Each first
extracts its input and dumps its endpoints, so the stage-margin table gets the routed and
each ECO stage's figures. The top's ECO is on by default again (``TOP_ECO = 1``); it
still reroutes through the incremental global route, which did not end at the top while
its global route overflowed (run top-13).

Run top-19
==========

Top-19 takes the frozen RTL (``0bba8c1``) with every fix above, the register-keeping
synthesis and the stitch of run top-17, and the clock trunk of run top-18, from synthesis
through global routing. The flow is that of commit ``ba571ae``. It was laid out against views
of the lane's global route (``LANE_IMPL_STAGE = 5_1_grt``, run lane-21), since the lane was
still routing, so its timing is a judgement of the placement and the tree, not a sign-off
figure::

    make top-grt LANE_IMPL_STAGE=5_1_grt

.. list-table:: Top-16 against top-19 (setup at SS, hold at FF)
   :header-rows: 1

   * - figure
     - top-16
     - top-19
   * - placed WNS, TNS
     - -919.7 ps, -33.0 ns
     - -329.2 ps, -173.9 ns
   * - after the tree: WNS, TNS, hold
     - -1,053.2 ps, -51.7 ns, +5.3 ps
     - -265.0 ps, -68.1 ns, +6.3 ps
   * - hold buffers
     - 11,406
     - 4,231
   * - register clock arrivals from their mean, the stage's estimate
     - 164.5 ps (SS, routed)
     - 14.7 ps (SS), 11.2 ps (FF)
   * - global route: WNS, hold
     - -1,003.3 ps
     - -353.7 ps, -97.3 ps
   * - global route overflow (router's table; gcells in its report)
     - 555; 550 at x = 400 to 450 um
     - 998 (M6 873, M2 75, M4 47); 151 in 138 gcells at x = 433 to 443 um
   * - global route wire
     - 1.94 m
     - 2.27 m
   * - cell area, utilization after the tree
     - 128,002 um2, 67%
     - 127,974 um2, 67%

``runs/dcmp_top_19_cts.png`` shows the top after its tree (registers red, buffers blue,
logic green): the resolver's region packed full at the middle of the spine, and the two
strips free of cells along its edges.

Placed, the worst paths are now the dispatcher's own (``u_dispatch/tid`` to the staging
push, -329.2 ps), and after the tree ``sf_tready``, which takes its 380 ps input budget
and then fans out to the merger's 256 output data registers (-265.0 ps). Both are RTL
paths. No net into a lane is among the worst any more. At global route the merger's drain
bookkeeping (-353.7 ps) and a staging leg into lane 5 (-320.2 ps) lead.

The soft strips left 151 overflowing gcells in the congestion report, against 550, all of
them inside or beside the west strip (x = 433 to 443 um). The router's own table counts
998, 873 of them on M6, which its report does not place; we have not traced where they
lie. Hold at global route reads -97.3 ps between registers of the resolver, which the tree
stage had met at +6.3 ps on the placement estimate; it was not traced either. Neither the
overflow nor the hold allows a detailed route, so top-19 stops here.

Lane-21
=======

Lane-21 rebuilt the lane (frozen RTL, flow of ``ba571ae``) with the views' pin limits and
the new ECO stages. Its clock tree read -23.4 ps after repair (hold +4.9 ps), its global
route -46.0 ps (hold -7.4 ps) with no overflow, and its detailed route finished with 0
violations in 95 minutes (20.6 GB at 8 threads). The first ECO stage found five clock
leaves over 55 ps at SS behind table slots 12, 13, 15 and 21 and one register leaf, whose
drivers were already the largest buffer, and split each of them; 10 cells and 15 nets were
routed again, and the stage read -49.8 ps setup (390 endpoints, TNS -4.7 ns) and -4.8 ps
hold extracted. The setup stage then stopped at once::

    [WARNING RSZ-0075] makeBufferedNet failed for driver place9601/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'parse_pointer\[0\]_reg/QN'
      and net '_00722_' at grid (43035, 61275): found route to 1 pins, expected 2

Buffering in that stage builds its trees from the incremental global route, which holds
no route for a net that was not touched. The stage now sizes cells only, as the single ECO
of run lane-20 did; it has not been run again, so lane-21 has no final database.

Not checked
===========

The lane's first detailed route of this run was stopped by the kernel's out-of-memory
killer at 19.3 GB (too many runs side by side), and was run again alone.

The probes were placed against views of the lane's placement, whose clock is unbuilt, so
their timing figures compare with each other and not with sign-off. None of the fixes has
been taken through detailed routing at the top yet.
