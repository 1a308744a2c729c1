=====================================================================
Top runs 12 to 14: registered request ready, a taller spine, routing
=====================================================================

Runs top-12 to top-14 use the RTL of commit ``4889a04``, in which the resolver reads each
lane's request ready through a register beside it and each lane has its own reset register
(see "Resolver path" in the specification), and the routed lane's views (run lane-20) at
every stage. All ran at 4 threads on the 2.6 GHz machine of 15 cores, by ``make`` on the
stages named below.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - reached
   * - top-12
     - commit ``4889a04``'s scripts: 41 um spine, the resolver's region at 60%, the
       timing-driven placer keeps its buffers
     - placement
   * - top-13
     - a 52 um spine and the region at 50% (commit ``9d0e6a3``'s floorplan), the placer
       keeps none of its buffers (commit ``d4db3a8``)
     - see below
   * - top-14
     - as top-13, but the placer keeps its buffers and those of the resolver's module are
       moved into its region (2,301 of them)
     - clock tree; its global route was stopped

Why the spine grew
==================

Run top-11's database after its tree (41 um spine) was routed globally by a short probe
script (the flow's global-route settings, the clock nets' spacing rule taken off, two
rounds against overflow). It overflowed on 227,278 track segments over 2.04 m of wire,
nearly all between x = 350 and 600 um, where the resolver's own wiring joins the buses
through the middle::

    M2  118,699   M3  11,250   M4  73,363   M5  4,478   M6  19,327   M7  161

A third of it was pushed over the lanes, where the top has no horizontal layer. The
resolver and the staging queue's middle hold about 5,000 um2 with scan flops, packed at 60%
into 208 um of the spine. The spine went to 52 um (54 um after row snapping, 30% more
horizontal tracks) and the region to 50%. The die is now 1,037.664 x 179.280 um (5.79:1)
with 11.664 um channels, against 995.328 x 166.320 um before.

Placement
=========

.. list-table::
   :header-rows: 1

   * - figure
     - top-12
     - top-13
     - top-14
   * - WNS placed, ideal clocks (ps)
     - -1,058.0
     - -568.9
     - -569.7
   * - TNS placed (ns)
     - -1,692.9
     - -438.9
     - -618.4
   * - global-route probe of the placed database, overflowing track segments
     -
     - 28,846 after 5 rounds, 2.63 m of wire
     - 414,962 after 10 rounds, 3.05 m

In top-12 the placer's own buffers joined no region, about 3,500 of the resolver's cells
ended outside it (560 in top-11), and its worst path ran through buffers placed 250 to
350 um west of the logic they served. Top-14 moved those buffers into the region before
legal placement, which fixed the detours but not the slack, and left 14 times the
overflow of top-13, whose placer keeps none of its buffers and leaves buffering to the
repair after placement. The flow now does what top-13 did.

The worst placed paths of top-13 are two round trips across the row in one cycle. The
resolver's ``entry_select`` goes out to the lanes' entry offers and the chosen fields
come back to ``field_length`` and ``field_dst`` (-568.9 ps), and the merger's
``drain_lane`` at the east end selects among the west lanes' drain returns into
``west_return_data`` (-556.9 ps in top-14). Both need a registered copy on the near side
of the select, an RTL change that this pass did not make.

Clock tree (top-13)
===================

After the tree and its repair, top-13 reads -615.8 ps (4,956 endpoints failing before the
repair, TNS -531.1 ns after it), with hold met at +5.3 ps. The tree is the second cause.
Register clock arrivals spread from 268.6 to 665.3 ps at SS (``reports/4_cts_latency.rpt``),
since the tree builder balances the clock gates' branches against the free ones only
coarsely, and delay chains of up to seven buffers sit ahead of the register tree. A
dispatcher path of 17 gates in top-14's tree launched 141 ps later than its capture, for
instance. The
lanes' clock pins reach their targets within +16 ps except lanes 0 and 5, which no tap
reaches early enough (57 and 45 ps late).

.. list-table::
   :header-rows: 1

   * - group
     - worst (ps)
     - failing endpoints
   * - resolver, entry poll round trip
     - -615.8
     - 883
   * - west drain returns
     - -413.0
     - 223
   * - merger
     - -323.0
     - 474 (and 1,494 in its engines, -253.5)
   * - dispatcher contexts
     - -300.4
     - 80
   * - ring node, core-clock side
     - -281.9
     - 274
   * - lane inputs
     - -259.3
     - 361

Global route (top-13)
=====================

The stage keeps 25% of M2, 20% of M3 and 10% of M4 to M7 for the detailed router, takes
the clock nets' spacing rule off, and stops after 10 rounds against overflow. It routed
2.57 m of wire in 13 minutes and left 7,160 overflowing track segments, against 28,846 for
the same placement in the probe at 0.25 on every layer and 5 rounds::

    M2  3,487   M3  52   M4  2,449   M5  12   M6  1,157   M7  3

The stage's own repair was taken out for the top. With global-route parasitics
``repair_design`` had not finished its first pass after 35 minutes, and hold repair (3,949
endpoints, most of them scan inputs, worst -112.1 ps) not its first after 12; setup read
-1,145.8 ps there, against -615.8 ps with the placement estimate after the tree. Setup and
hold are repaired in the ECO against extracted parasitics instead.

What overflows is horizontal (7,094 of 7,156 in the congestion report) and lies between
x = 400 and 525 um, the west end of the resolver's region (x = 424 to 613 um) and the
approach to it, over the whole height of the spine. Only 367 segments are pushed over the
lanes, against a third of the overflow with the 41 um spine. The region's west edge is
where the staging bus from the dispatcher and the west lanes' buses meet the resolver.

Flat timing after the tree (top-13)
===================================

``make check-flat`` on top-13's ``4_cts.odb`` (placement parasitics, propagated clocks)
with the routed and extracted lane of run lane-20:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - top alone (ps)
     - flat (ps)
     - across the lanes' pins (ps)
   * - func, SS, setup
     - -631.8
     - -78.4
     - +11.6
   * - func, SS, hold
     - -3.9
     - -101.3
     - -41.0
   * - func, FF, setup
     - -298.6
     - +191.5
     - +239.5
   * - func, FF, hold
     - -82.5
     - -74.3
     - -44.5
   * - shift, SS, hold
     - +19.7
     - -51.0
     - -8.1
   * - shift, FF, hold
     - -53.3
     - -34.5
     - -21.4

The lanes' flops against the spine registers that face them miss at lanes 0, 1 and 3 at
SS (-34.9, -33.4 and +42.5 ps against 30) and at lanes 0, 1, 3 and 5 at FF (at most 15).
The flat figures above are wrong. The flat session read the lanes' SPEFs after the top's,
and that dropped the top's wires: the entry-poll path read 851.7 ps of arrival flat against
2,066.3 ps in the top's own view, its long-wire buffers at 18 ps instead of 193 ps. With
the top's SPEF read last, the flat view reads the same -631.8 ps as the top alone. The
check now reads it last and stops when the top's clock net has no wire capacitance; it has
not been rerun on top-13. Every earlier flat figure (top-10) was optimistic in the same way.

Detailed route (top-13)
=======================

Started at 8 threads from the global route above; 90,111 violations after the first pass,
47,677, 47,154 and 30,893 after the next three. It had not ended when this record was
written, so there is no routed database.

Not done in these runs: the detailed route's end, the ECO (skipped at the top for now),
GDS and the top's sign-off run; the RTL of ``0bba8c1`` (both round trips registered) was
being placed in a second build when this record was written, with no result yet.
