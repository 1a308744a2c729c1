==============================================
Top run 04 and lane run 09: scan paths settled
==============================================

Both levels were placed again after the flow's SDC gave ``scan_en`` and ``test_mode`` ten
core cycles and the top's core scan outputs lost their outside delay (run record on the
fanout limit), on the same netlists as lane 08 and top 03::

    make lane-place lane-views top-place top-paths lane-paths THREADS=6

.. list-table::
   :header-rows: 1

   * - figure
     - lane 09
     - top 04
   * - WNS at SS, ideal clocks
     - -56.6 ps
     - -559.5 ps
   * - TNS
     - -2.8 ns
     - -380.3 ns
   * - failing endpoints
     - 272
     - 1,503
   * - hold at FF, ideal clocks
     - +0.4 ps
     - -0.4 ps
   * - utilization, macros counted
     - 52%
     - 77%
   * - SLVT share of cells
     - 13.7%
     - 12.2%
   * - placement routability: overflowed tiles at the end
     - not reported
     - 10.4%
   * - global and detailed placement (s)
     - 267, 266
     - 440, 324

No path from ``scan_en`` or a lockup latch fails any more. The lane misses the -47 ps
target by 10 ps, the top by 512 ps. The floorplan check passes on the lane and fails on
the top, for the resolver's size alone.

Lane paths
==========

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - logic depth
     - endpoints
     - startpoint -> endpoint
   * - -56.6
     - 21
     - 16
     - ``u_copy.g_ring[*].match_slot[*]`` -> ``u_copy.tag[*][*]``
   * - -48.0
     - 21
     - 8
     - ``u_copy.g_ring[*].match_slot[*]`` -> ``u_copy.position[*]``
   * - -41.9
     - 21
     - 4
     - ``body_data[*]`` -> ``u_stage.beat_sum_held[*]``
   * - -40.4
     - 20
     - 15
     - ``parse_pointer[*]`` -> ``parse_pointer[*]``

Top paths
=========

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - logic depth
     - endpoints
     - startpoint -> endpoint
   * - -559.5
     - 21
     - 128
     - ``u_resolve/op_read_pointer[*]`` -> ``u_resolve/req_data[*]``
   * - -558.1
     - 20
     - 128
     - ``u_resolve/op_read_pointer[*]`` -> ``u_resolve/forward_data[*][*]``
   * - -555.1
     - 20
     - 128
     - ``u_resolve/op_read_pointer[*]`` -> ``u_resolve/write_spare[*]``
   * - -308.5
     - 20
     - 70
     - ``u_resolve/chunk_source[*]`` -> ``u_resolve/shadow_line[*][*]``
   * - -301.0
     - 20
     - 127
     - ``u_resolve/chunk_source[*]`` -> ``u_resolve/shadow_mask[*][*]``
   * - -206.0
     - 3
     - 1
     - ``sf_tready`` (port) -> ``u_merge/count_segment``

``sf_tready`` enters on the east edge, but ``u_merge/count_segment`` was placed at
x = 171 um, beside the register ring that counts its pulses, so the path is 830 um of
buffered wire and three gates (1,079 ps). A register on the east side between the
handshake and the segment count would remove it.

Not checked
===========

No clock tree, global routing or hold repair was run. The lane views are from the placed
lane with ideal clocks. The top's routability estimate rose to 10.4% of tiles over, in
the spine; global routing will tell whether the 40 um spine holds the top's 53,725 cells.
