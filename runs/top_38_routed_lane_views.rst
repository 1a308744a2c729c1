=========================================================
Top run 38: the mended top against the routed lane's views
=========================================================

Run top-37 stood against views of the lane's global route, whose abstract blocks the
lane's M6 whole (``runs/top_36_mended_rtl.rst``), so its 8,896 overflows did not say how
the mended top routes over lanes whose M6 is open, as in run top-32. Run top-38 lays out
the same RTL (``535ee4f``) against views of run lane-28's electrical ECO database, which is
routed, with two changes (commit ``0225450``)::

    make top-grt LANE_IMPL_STAGE=5_2_eco_electrical THREADS=4 TOP_THREADS=5 ROUTE_THREADS=8 ECO_THREADS=8

``flow/scripts/views.tcl``
    A routed stage before the final one (the route and the ECO stages) is extracted in the
    views session, and its abstract opens M6 as the final one does: 480 M6 rectangles of
    the lane's own wires, where the global route's abstract blocks the whole lane.

``flow/dcmp_top/floorplan.tcl``
    A leg or staging region that would reach into the dispatcher's or the merger's region
    moves inwards to meet its edge. The east staging region now stands from x = 920.9 to
    950.9 um (from 930.4 to 960.4), outside the merger's 85.7 um.

.. list-table::
   :header-rows: 1

   * - run
     - placed (ps)
     - TNS (ns)
     - after the tree (ps)
     - hold after the tree (ps)
     - global route (ps)
     - overflow
   * - top-32 (``0ee71a6``, routed lane views)
     - -62.3
     - -4.9
     - -59.6
     - +6.6
     - -399.2
     - 4,235
   * - top-37 (``535ee4f``, lane global-route views)
     - -220.1
     - -43.6
     - -135.6
     - +7.5
     - -461.2
     - 8,896
   * - top-38 (``535ee4f``, routed lane views)
     - -261.4
     - -50.4
     - -165.0 (TNS -14.0 ns)
     - +4.8 (3,059 hold buffers)
     - -527.1 (hold -116.8)
     - 6,814

Global route, by layer (M7 carries the wires down to the M6 tracks over the lanes)::

    M2 1,682   M3 12   M4 1,702   M5 30   M6 2,298   M7 1,090   total 6,814

By the congestion report's boxes, nothing overflows between x = 950 and 1,000 um any more
(236 in run top-37). Every reported overflow lies between x = 575 and 700 um: 1,353 at
600 to 625 um and 3,963 at 650 to 675 um, in the spine and now also on M6 and M7 over
lane 3 (2,277 below y = 128 um; the lanes' north edge is at 123.1 um). That is run top-32's place, with 2,579 more overflows.

Counted by their pins' extent on run top-37's placement (the same RTL and regions but the
east staging region), the nets that cross each north-south cut rise from about 2,000 to
2,500 over the middle region's west half to 2,740 to 3,079 between x = 610 and 680 um,
and fall to 1,550 beyond the region's east edge at 711 um. At x = 660 um, 1,164 of the
2,940 are the resolver's own nets and 1,139 are repair buffers' nets, with 299
``return_land_data`` and 107 ``drn_rd_data`` bits. The return slots' landing logic and the
buses to the east lanes and the merger still meet over lane 3's pins. By the lane's
abstract, its 128-bit buses leave its north edge at x = 78.0 to 84.1 um (``rsv_req_data``),
97.2 to 105.4 um (``rsv_rd_data``) and 130.1 to 136.8 um (``drn_rd_data``) from its west
edge, which puts lane 3's at x = 602.7 to 608.8, 621.9 to 630.1 and 654.8 to 661.5 um:
the two overflow peaks, 600 to 625 um and 650 to 675 um, stand over lane 3's resolver
buses and its drain bus, inside the middle region's east end (711.3 um).

Timing
    The worst placed paths are still the output slice's: ``u_merge/ready_seen_reg``
    through the beat select to ``sf_tuser[1]`` (-261.4 ps), with an OAI21x1 driving 27.8 fF
    at 439 ps of slew to the port's buffer. At global route the worst endpoints are lane
    5's staging leg entries (``u_stg.g_leg[5].g_entry[1].value[49]_reg/D``, -527.1 ps),
    whose data crosses the congested cut. The tree added 3,059 hold buffers (1,538 in run
    top-37).

``runs/dcmp_top_38_grt.png`` is its global-routed placement.

What was not done
=================

The top was not detail-routed: its global route still overflows, and its worst paths need
more than a layout repair (the output slice drives the ports through logic, and the landing
logic's crossbar sits where the east buses cross). No top sign-off run could judge it.
