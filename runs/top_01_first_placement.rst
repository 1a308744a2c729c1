======================================
Top run 01: first placement of the top
======================================

The top was synthesized from the committed RTL and the working tree, with the lane as a
black box, and placed with the views of lane run 06 (abstract LEF and Liberty written
from the placed lane, one corner a session)::

    make top-place top-paths THREADS=6

Floorplan
=========

Six lanes of 158.5 x 119.9 um stand on the south edge at a 165.0 um pitch, with 6.48 um
plain channels between and beside them, under a spine of 40 um plus two rows clear of
the lanes' pins. The die is 998.4 x 166.3 um (6.00:1). The fetch stream, ring, resets,
scan inputs and test controls sit on the west edge beside the spine, the filter stream
and scan outputs on the east edge, and ``clk`` in the middle of the north edge.

Synthesis gave 53,725 cells of the top's own, against 14,000 planned and a limit of
28,000 cells (42,000 at 1.5 times):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - planned
   * - ``u_resolve``
     - 31,281
     - 4,500
   * - ``u_merge``
     - 8,879
     - 3,000
   * - ``u_dispatch``
     - 3,631
     - 3,500
   * - ``u_ring``
     - 2,179
     - 1,500
   * - spine, skids and the rest
     - 7,755
     - 1,500

The resolver has 4,704 um2 of cells with scan. At 60% density it needs 94.3 um either
side of the die's centre in a 40 um spine, against 50 um planned, so the floorplan
script widened its region and the floorplan check fails::

    MISS dcmp_top: 14639 resolver cells lie more than 50 um from the die's centre

Placement
=========

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS at SS, ideal clocks
     - -4,116.0 ps (-372.7 ps with the reset bound corrected)
   * - TNS
     - -474.9 ns
   * - failing endpoints
     - 3,434
   * - hold at FF, ideal clocks
     - -0.3 ps
   * - utilization, lanes counted
     - 76.5%
   * - SLVT share of cells
     - 13.3%
   * - placement routability: overflowed tiles at the end
     - 6.2%
   * - stage times (s): global, detail
     - 570, 496

The scan chains 0 to 3 hold 2,864 or 2,865 registers each and pass the six lanes west
to east with a lockup latch behind each; chain 4 holds the 85 ring registers.

Diagnosis
=========

The worst path ran from ``ring_rst_n`` through one AND gate to ``rg_out_vld`` in 59 ps,
and failed by 4,116 ps. The reset's bound of 943 ps included the port's 5 ns output
delay, which cannot be met by any layout. ``rst_n`` to ``sf_tvalid`` crosses the die
(802 ps) and failed the same bound by 284 ps. The SDC now bounds a reset's path to an
output at 943 ps on the chip plus that port's output delay; both paths then pass (141 and
884 ps of slack) on this database.

``scan_en`` missed by up to 184 ps at the merger, 1 mm from its pin. The flow's SDC now
gives ``scan_en`` and ``test_mode`` four cycles; the sign-off modes hold them constant.

What remains is the resolver, about 370 ps short, with 19 to 22 levels of logic:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - logic depth
     - endpoints
     - startpoint -> endpoint
   * - -372.7
     - 22
     - 128
     - ``u_resolve/op_read_pointer[*]`` -> ``u_resolve/req_data[*]``
   * - -368.9
     - 21
     - 128
     - ``u_resolve/op_read_pointer[*]`` -> ``u_resolve/forward_data[*][*]``
   * - -360.5
     - 21
     - 128
     - ``u_resolve/op_read_pointer[*]`` -> ``u_resolve/write_spare[*]``
   * - -342.2
     - 20
     - 6
     - ``u_resolve/chunk_source[*]`` -> ``u_resolve/req_valid[*]``
   * - -329.0
     - 21
     - 48
     - ``u_resolve/chunk_source[*]`` -> ``u_resolve/req_line[*]``
   * - -322.5
     - 19
     - 144
     - ``u_resolve/chunk_source[*]`` -> ``u_resolve/shadow_mask[*][*]``

``chunk_source`` starts 42 of the 60 worst groups, each 280 to 340 ps short. The chunk
arithmetic and the operation queue's read pointer feed the read admission and the lane
request flops. The planned fix is in the RTL: compute the next chunk's source and the
queue's next read entry a cycle ahead, so that the issue cycle only selects. That keeps
the 9-cycle path; if it cannot, the extra cycle goes into the specification's leg table
and the resolver's forward buffer grows to ten chunks. ``dcmp_top_place.png`` shows this
placement.

Not checked
===========

No clock tree, global routing or hold repair was run. The placer's congestion estimate
(6.2% of tiles over) is only a warning sign for the spine; global routing will tell.
The lane views come from a placed lane with ideal clocks, so the top's timing to and
from the lanes is an estimate.
