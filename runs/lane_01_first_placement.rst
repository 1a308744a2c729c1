==================================================
Lane runs 01 and 02: first synthesis and placement
==================================================

The lane RTL was synthesized for the first time from the working tree of ``rtl/``, before
its first commit, and taken through floorplan, scan replacement, power grid, global
placement, stitching and detailed placement::

    make lane-place THREADS=4

Run 02 repeated run 01 after the synthesis script learned to stop on a net with two
drivers. The RTL moved a little between the two, so the cell counts differ.

Synthesis
=========

The first synthesis gave 42,715 cells, of them 4,880 flops (``DFFHQNx1``) and 82 clock
gates, with 5,094 um2 of cells besides the two banks (2,809 um2). That is 1.8 times the
plan's 2,900 um2. The floorplan script sizes the lane from the netlist, so the outline
grew from the planned 105 x 110 um to 126.1 x 133.9 um (run 01) and 124.8 x 132.8 um
(run 02). At eight lanes the top grows to about 1,070 x 180 um.

Placement
=========

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - run 02
   * - cells at synthesis
     - 43,207
     - 42,108
   * - WNS at SS, ideal clocks
     - -915.4 ps
     - -934.2 ps
   * - TNS
     - -2,921 ns
     - -2,790 ns
   * - failing endpoints
     - 6,645
     - 6,770
   * - hold at FF, ideal clocks
     - -0.8 ps
     - -0.6 ps
   * - utilization, macros counted
     - 56%
     - 56%

Setup repair (``repair_timing``) resized about 3,400 cells and inserted about 250
buffers, and stopped with ``RSZ-0062 Unable to repair all setup violations``. The worst
path of run 01 has 44 logic levels between two flops::

    Startpoint: u_stage.record_start[4]_reg
    Endpoint: seg_pfx_sum[20]_reg
    ...
      1786.3   data arrival time
       870.9   data required time
      -915.4   slack (VIOLATED)

``make lane-paths`` groups the failing endpoints by their start and end registers.
The worst groups of run 01:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - logic depth
     - endpoints
     - startpoint -> endpoint
   * - -915.4
     - 44
     - 17
     - ``u_stage.record_start[*]`` -> ``seg_pfx_sum[*]``
   * - -842.4
     - 44
     - 8
     - ``packet_length[*]`` -> ``u_copy.position[*]``
   * - -840.3
     - 39
     - 15
     - ``u_stage.beat_index[*]`` -> ``u_stage.received[*]``
   * - -838.4
     - 43
     - 13
     - ``u_place.position[*]`` -> ``check_source_end[*]``
   * - -836.8
     - 44
     - 14
     - ``packet_length[*]`` -> ``parse_pointer[*]``
   * - -836.3
     - 37
     - 120
     - ``u_stage.beat_index[*]`` -> ``u_stage.carry_data[*]``
   * - -834.4
     - 36
     - 128
     - ``u_stage.beat_index[*]`` -> ``g_bank[*].u_sram.rsv_data[*]``
   * - -826.8
     - 38
     - 128
     - ``u_stage.beat_index[*]`` -> ``body_data[*]``
   * - -802.1
     - 32
     - 263
     - ``u_stage.beat_index[*]`` -> ``g_bank[*].u_sram.u_ram`` (macro inputs)
   * - -793.0
     - 41
     - 24
     - ``packet_length[*]`` -> ``u_parse.match_total[*]``
   * - -792.4
     - 39
     - 14
     - ``segment_length[*]`` -> ``parsed_literal_start[*]``

Diagnosis
=========

Every failing group runs through 30 to 44 levels of logic, about 20 to 25 ps a level at
SS, where the period leaves room for about 30. The staging path (``u_stage.beat_index``
to the bank's write data, the carry and body registers), the prefix sum and the
parser's length and pointer arithmetic (``packet_length``, ``segment_length``) are the
main sources. No placement setting closes 900 ps. The paths go to the RTL owners.

Flow faults found and fixed on the way: the supply check caught the timing-driven
placer's repair buffers without supply connections (``global_connect`` now follows
global placement); unstitched ``SI`` pins counted as unconstrained endpoints (each flop
now shifts into itself until stitching); rails on the die's edge missed their vias (the
lane now has a 1.08 um margin, 2.16 um on the south side so that the banks' M4 pins stay
on track).

Not checked
===========

No clock tree, routing or hold repair was run. Utilization was 56% at placement against
54% planned, because the 15% growth did not cover scan. The floorplan script now counts
each flop at its ``SDFHx1`` size before the 15% growth.
