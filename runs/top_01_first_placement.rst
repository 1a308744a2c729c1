=====================================
Top run 01: first placement at 6 lanes
=====================================

The top was taken through synthesis, floorplan, scan, power grid and placement against the
placed lane's views (run lane-06), on the working tree at about ``d90b705``::

    make top-place THREADS=6

The floorplan script placed six lanes of 158.5 x 119.9 um at a 165.0 um pitch with
6.48 um channels, in a die of 998.4 x 166.3 um (6.00:1), and held the resolver's 31,281
cells within 94.3 um of the die's centre line. ``dcmp_top_place.png`` shows the result.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack at SS, ideal clocks
     - -4,116 ps (``ring_rst_n`` to ``rg_out_vld``); -372.7 ps on register paths
   * - TNS
     - -474.9 ns, 3,434 failing endpoints in 131 groups
   * - hold at FF, ideal clocks
     - -0.3 ps
   * - SLVT share of cells
     - 13.3%
   * - stage times (s): floorplan, scan, grid, global, stitch, detail
     - 13, 13, 102, 570, 14, 496

Paths
=====

From ``make top-paths`` (``build/flow/dcmp_top/reports/3_place_paths.txt``)::

    3434 failing endpoints in 131 groups
     slack ps depth  ends  startpoint -> endpoint
      -4116.0     1     1  ring_rst_n -> rg_out_vld
       -372.7    22   128  u_resolve/op_read_pointer[*]_reg -> u_resolve/req_data[*]_reg
       -368.9    21   128  u_resolve/op_read_pointer[*]_reg -> u_resolve/forward_data[*][*]_reg
       -342.2    20     6  u_resolve/chunk_source[*]_reg -> u_resolve/req_valid[*]_reg
       -284.1     1     1  rst_n -> sf_tvalid

Diagnosis and planned fixes
===========================

The two reset paths are the outputs that the RTL gates with the raw reset pin, so that they
fall as the reset asserts. The SDC bounds each asynchronous reset input with a
``set_max_delay`` of 943 ps, and on these two paths the output's external delay (5 ns on
``rg_out_vld``, 425 ps on ``sf_tvalid``) is taken off that bound, which leaves it negative::

    943.0  943.0   max_delay
   -5000.0 -4057.0 output external delay
    -4116.0        slack (VIOLATED)

The logic itself is three cells (59 ps). The planned fix is in the SDC: a bound of its own
for the reset-to-output paths, with its written reason, and the 943 ps bound kept on the
paths into registers.

Every register group that misses lies in the resolver's issue path: the chunk arithmetic
from ``chunk_source`` and the operation queue's read pointer feed the read admission and
the lane request flops through 19 to 22 levels. The planned fix is in the RTL: compute the
next chunk's source and the queue's next read entry a cycle ahead, so that the issue cycle
only selects. That keeps the 9-cycle path; if it cannot, the extra cycle goes into the
specification's leg table and the resolver's forward buffer grows to ten chunks.

Not checked
===========

No clock tree, routing or hold repair was run. The top is timed here by the lane's views
from its placed database, so paths inside the lanes are not in these figures.
