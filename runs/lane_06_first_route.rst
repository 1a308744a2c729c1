==============================
Lane run 15: first pass to GDS
==============================

The lane was taken from synthesis through the clock tree, global and detailed routing,
fill, extraction and GDS for the first time, at commit ``e6addfd`` (the lane RTL of run
09 with the table's pointer-only gate enable), with the new stages of the flow::

    make lane-final build/flow/dcmp_lane/6_final.png THREADS=6
    signoff run signoff/dcmp_lane.toml -j 6

The lane RTL of branch work after run 09 (runs 10 to 14, record
``lane_04_copy_and_parse_paths.rst``) was not in this pass. ``dcmp_lane_route.png`` is
the routed lane from its GDS, M3 to M6 in colour: the banks at the south corners, the
power grid over them, and the logic between and above them.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - TNS (ns)
     - failing endpoints
     - hold at FF (ps)
     - cell area (um2)
     - run time (s)
   * - placement, ideal clocks
     - -43.7
     - not dumped
     - not dumped
     - +0.3
     - 9,310
     - 488
   * - clock tree, before repair
     - -183.9
     -
     -
     - -55.5
     -
     -
   * - clock tree, after setup and hold repair
     - -95.0
     - -9.3
     - 773
     - +8.3
     - 9,869
     - 1,045
   * - global route, after repair
     - -94.3
     - -27.0
     - 1,203
     - +2.2
     - 9,950
     - 1,303
   * - detailed route, extracted (6_final)
     - -78.4
     - -16.4
     - 857
     - -0.4
     - 9,950
     - 4,618 and 92

Synthesis gave 46,209 cells. The tree and hold repair added 3,044 hold buffers at the
clock tree stage and 239 more at global route, most of them on the scan paths from one
register's QN to the next one's SI and on the port inputs, whose hold counts from the mean
clock arrival. Utilization rose from 52% at placement to 55% once routed, one point over
the 54% the outline was sized for. The SLVT share at placement was 13.6%.

Global routing had no overflow. Usage by layer was M2 46%, M3 43%, M4 30%, M5 10% and M6
5%, so the lane routes with room to spare on its upper layers. Detailed routing took eight
iterations (18,502, 2,622, 1,951, 50, 3, 2, 2 and 0 violations) and 73 minutes on six
threads, with a peak of 18.8 GB. Signal wire is 365,542 um, with 592,390 vias.

Worst paths after routing
=========================

Every group below -55 ps ends on a clock gate's enable. With the tree built, each ICG's
clock pin arrives 120 to 160 ps ahead of the registers it feeds, and ICGx1's setup at SS is
about 80 ps, so an enable has some 200 ps less than a register path::

    Startpoint: u_copy.literal_next[5]_reg
    Endpoint: u_copy.g_queue[0].u_gate.u_icg (rising clock gating-check end-point clocked by clk)
                          290.7  290.7   clock network delay (propagated)
                                 1054.4   data arrival time
                          127.6 1070.6   clock network delay (propagated)
                                  -78.4   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoints
     - endpoint group
   * - -78.4
     - 4
     - ``u_copy.g_queue[*].u_gate.u_icg/ENA``
   * - -75.6
     - 1
     - ``u_rsv_fifo.u_tail_gate.u_icg/ENA``
   * - -65.4
     - 1
     - ``u_stg_fifo.u_tail_gate.u_icg/ENA``
   * - -59.4
     - 1
     - ``u_place_fifo.u_tail_gate.u_icg/ENA``
   * - -57.5
     - 31
     - ``u_copy.g_ring[*].u_gate.u_icg/ENA``
   * - -50.7
     - 127
     - ``u_copy.g_queue[*].stored[*]_reg/D``
   * - -50.1
     - 16
     - ``u_copy.tag[*][*]_reg/D``
   * - -48.2
     - 13
     - ``parse_pointer[*]_reg/D``
   * - -45.6
     - 43
     - ``queue_length[*]_reg/D``

The table's slot gates, which failed by 128 ps after the tree before their enable was
taken from the pointers, no longer fail. The fix for the rest is the same in kind: each
gate's enable is to come from registers, or from a shallow superset of its load cycles.
The register paths are those of run 09, which runs 10 to 14 shortened at placement.

The only hold misses are two scan paths at FF by 0.4 ps
(``u_source.g_slot[0].stored[31]_reg/QN`` to ``u_source.g_slot[3].stored[31]_reg/SI``).

Stage margins
=============

``make stage-margins`` compares every endpoint's setup slack after the tree with its slack
after routing. Of the 18,426 endpoints that pass after the tree, 44 fail by more than
30 ps after routing (worst ``offer_waiting_reg/D``, from +0.2 ps to -45.7 ps, and the
parser's ``parsed_literal_*`` registers, from +6 to +13 ps to about -42 ps). The check
fails, as it must; the routed wires of those paths were not examined.

Not checked
===========

The clock tree was built by the stock tree builder with the banks moved to register
leaves. The lane's insertion delay against its budget of 300 ps at SS comes from
``make check-figures`` on this database. No ECO was run for the two hold misses.
