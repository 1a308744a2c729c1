=====================================================
Lane run 22: the revision's lane, placed and routed
=====================================================

The first revision attempt changed the lane in two halves (*Performance run 05*). The
top's half gave the lane a second staging port, pushed offers and a request queue of four.
The lane's half replaced the copy unit with one that moves 16 bytes a cycle through a
128-byte window, with a read-ahead of bank sources. Both halves together read 1.237 bytes a
cycle a lane on the workload, the top's half alone 1.121. Before the layout we placed both
lanes from the same flow, at 943 ps, to see which one the layout can close.

Placement of the two lanes
==========================

Run lane-22p is the merged lane of e518783, run lane-22 the top's half's lane (the lane
files of ceb48c6, with the merged top). Both were synthesized, floorplanned and placed by
``make lane-place``; lane-22p at 8 threads, lane-22 at 4.

.. list-table::
   :header-rows: 1

   * - run
     - synthesized cells
     - outline (die, um)
     - placed WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - lane-22p, both halves
     - 58,444
     - 171.936 x 133.920
     - -110.1
     - -126.1
     - 3,051 in 183 groups
   * - lane-22, the top's half
     - 47,883
     - 161.136 x 123.120
     - -3.2
     - -0.013
     - 9 in 4 groups
   * - lane-20, frozen RTL (*Lane run 20*)
     - 46,346
     - 158.976 x 120.960
     - -5.2
     - -0.035
     - not listed

The merged lane's worst groups are the parser's pointer loop (``parse_slot`` to
``parse_slot``, 22 levels, -110.1 ps), the place unit's position from ``head_length``
(-98.5 ps), the line write into the bank (-97.1 ps) and the copy unit's byte stores from
its queue and column steps (377 and 353 endpoints, -93.1 and -82.4 ps). The parser did not
change, but the read-ahead's window mux that feeds it did, and these paths are logic, not
wire: the worst one has 22 cells of 30 to 60 ps each and no net above 40 fF.

.. code-block:: text

    lane-22p  3051 failing endpoints in 183 groups
       -110.1    22     4  parse_slot[*]_reg -> parse_slot[*]_reg
        -98.5    21    13  head_length[*]_reg -> u_place.position[*]_reg
        -97.1     8    21  copy_write_line[*]_reg -> g_bank[*].u_sram.u_ram
        -93.1    18   377  queue_kind[*]_reg -> u_copy.g_slot[*].g_byte[*].stored[*]_reg
    lane-22   9 failing endpoints in 4 groups
         -3.2    18     5  u_copy.g_queue[*].stored[*]_reg -> u_copy.g_ring[*].stored[*]_reg
         -0.5    14     2  u_stage.base[*]_reg -> g_bank[*].u_sram.stg_data[*]_reg

The lane half's copy unit would need its own pipeline stages to time, and those are RTL
work that the measured gain (1.121 to 1.237, 10%) does not repay in this pass. The closure
therefore goes on with the top's half's lane, and the revision's RTL is that lane with the
merged top and the second attempt's resolver (*Performance run 06*). Run lane-22p's clock
tree was stopped before its repair. The lane half stays in the first attempt's patch
(``runs/perf_05_revision_attempt_1.patch``).

The outline follows the netlist by the floorplan script's rule (54% with the banks after
15% growth): 161.136 x 123.120 um, 19,839 um2, against the frozen outline's 19,230 um2.
The top's die follows from it, 1,051.056 x 192.240 um (202,055 um2 against 197,240).

Stages of run lane-22
=====================

``make lane-final THREADS=4 ROUTE_THREADS=8`` on the RTL of f8cd425.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / hold (ps)
     - TNS (ns)
     - area (um2), utilization
     - time (s)
   * - placement, ideal clocks
     - -3.16 / +0.07
     - -0.013
     - 9,590, 51%
     - 304 and 84
   * - clock tree, after repair (3,038 hold buffers)
     - -16.72 / +3.74
     - -0.454
     - 10,136, 54%
     - 1,116
   * - global route, after repair (357 hold buffers), 0 overflow
     - -39.54 / -0.92
     - -4.938
     - 10,194, 54%
     - 1,628
   * - detailed route, 0 violations, extracted at the ECO's start
     - -31.90 / -1.66
     - -2.114
     - 
     - 3,443

The worst paths at global route are the copy unit's ring stores from its command queue
(``u_copy.g_queue[1].stored[60]`` to ``u_copy.g_ring[8].stored[*]``, -39.5 ps), the group
that bound the frozen lane after its ECO too (-33.2 ps in run lane-20).

The route ended with 0 violations and 0 antenna violations in 57 minutes at 8 threads
(peak 20.4 GB). The routed lane's total wire capacitance is within 4.7% of extraction
(*RC correlation 01*).

ECO stages
==========

The first electrical ECO split the clock leaf ``clknet_leaf_73_clk_regs`` (62.5 ps of
clock-pin slew at SS), added three buffers and rerouted nine nets, and its route then
stopped on ``u_stage.body_from[11]_reg/SI`` with DRT-1231 in four tries of the earlier
session, with neighbours' wires torn up and with new cells padded.

The ECO's legal placement, written before its route (``ECO_PLACED_ONLY=1``, 82 s), has no
new or moved cell within 2 um of that flop, so the pin was not blocked. The router raises
DRT-1231 when a worker's box holds a wire end of the net on the pin but none of the pin's
access points, and the ECO session computes its access points afresh while the untouched
nets keep the wires of the first route. With the flop's ``SI`` net unwired the route went
past that pin and stopped on ``stage_error_reg/SI``, another untouched scan input. Both
stops were scan inputs, so every ECO stage now routes every scan input's net again (6,506
nets), and a stage that still stops so tries again with the named pin's net unwired
(``flow/scripts/eco_stage.sh``). With that, the electrical ECO routed with 0 violations.
Each ECO route processes the whole lane in its first two passes, about 12 minutes each at
8 threads and 22 GB, whatever it changes. One try was ended by the kernel's memory killer
when another job's 18 GB proof shared the machine.

The setup ECO sized cells alone in the earlier pass and reached only -16.9 ps on a probe
(83 endpoints, the copy ring's stores). Each ring entry's eight stores have their own clock
gate, and the paths that leave them kept 38 to 113 ps, so the stage now puts a buffer in
front of each gate whose registers fail on their inputs and keep 40 ps on their outputs
(useful skew, 25 gates), before it sizes. The probe then ended at +5.0 ps with no failing
endpoint. The first full stage also cloned gates, and one clone hung on a routed net of 66
loads was routed 100 ps away: the stage read +4.1 ps before its route and -83.0 ps
extracted after it, on the bank staging data and the stage's quad registers. Gate cloning
is off in the ECO since, and the stage was run again.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / hold (ps), extracted
     - TNS (ns)
     - changes
     - time (s)
   * - detailed route
     - -31.90 / -1.66
     - -2.114
     -
     - 3,443
   * - electrical ECO
     - -34.81 / -2.87
     - -2.145
     - leaf split, 3 slew buffers; 6,515 nets routed again
     - 94 and 2,584
   * - setup ECO with gate cloning (first try)
     - -83.00 / -3.32
     - -4.635
     - 25 skew buffers, 257 resized, 4 clones, 46 pin swaps
     - 114 and 2,416
   * - setup ECO without cloning
     - -46.49 / -3.44
     - -1.992
     - 25 skew buffers, 320 resized (271 by Vt), 48 pin swaps; +4.1 ps before the route
     - 83 and 2,460
   * - hold ECO
     - 
     - 
     - 61 hold buffers; the first try stopped on ``parse_slot[0]_reg/SE`` (DRT-1231), the
       second routed with 0 violations
     - 89, 1,656 and 1,991
   * - final, extracted
     - -46.44 / +4.20
     - -1.989
     - 112 failing endpoints; 10,204 um2, 54%
     - 98

The setup ECO still reads +4.1 ps before its route and -46.5 ps after it. Its worst paths
are endpoints that passed before the stage (the bank's staging data and the stage's quad
registers, -46.5 ps from +37.0 ps): they start at ``u_stg_fifo.g_ring.read_pointer_reg``
and fan out through ``place8587``, a BUFx10 with 65 loads, whose wire now reaches its far
load with 297 ps of slew and 98 ps of wire delay. A resized load gives its net back to the
router, which routes a net of 65 pins afresh, and the repair had priced that net at the
placement estimate. Of the 320 resized cells 271 changed only their threshold voltage,
which keeps the footprint and the pins, so their nets need not have lost their wires. The
ECO now keeps the wires of cells that only change Vt (the kit's L, R and SL cells share
size and pins, checked on all 212), and routes the scan inputs again only in the first ECO
stage after the route.

Probe lane-22e runs that setup stage again, with this commit's ECO scripts, on the same
electrical-ECO database, outside make (``flow/scripts/eco_stage.sh`` into a build folder of
its own, 8 threads). The repair is the same (+4.1 ps before the route); 256 cells keep
their wires as Vt swaps, and 147 nets are routed again in place of 7,342. Extracted, it
reads -27.5 ps (TNS -0.620 ns, 68 endpoints, worst ``seg_pfx_byte1[7]``), against -46.5 ps
(TNS -1.992 ns) for the stage above and -34.8 ps at its input, so the setup stage now
gains 7.3 ps where it lost 11.7. Its route took 37 minutes, with 0 violations. The hold
stage and the final stage were not run on it in this pass, so the final database and the
sign-off run below are those of the stage above, and the lane's slack stays open in
``signoff/pending``.

.. image:: dcmp_lane_22_final.png
   :alt: dcmp_lane after routing and the ECO stages, from its GDS: the two banks at the
         south corners, the logic between and above them

Project checks on the final database
====================================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-rc``
     - PASS: total wire capacitance -4.5% (signal -4.8%, clock +1.2%); by layer M2 -6.6%,
       M3 -4.7%, M4 +2.1%, M5 +36.8%, M6 +7.8%
   * - ``make check-figures LEVEL=dcmp_lane``, layout
     - PASS: utilization 54.0%, SLVT 18.6% (10,215 of 55,065 cells)
   * - ``make check-figures``, clocks at SS
     - insertion 280.2 ps (at most 300) passes; flops within 36.4 ps of the mean against 30,
       a miss that the useful skew of the setup ECO makes; skew 68.7 ps
   * - ``make check-figures``, clocks at FF
     - insertion 168.3 ps against 140 and flops within 22.8 ps of the mean against 15: two
       misses
   * - ``make stage-margins MARGIN_LEVELS=dcmp_lane``
     - FAIL: 19 of 20,310 endpoints that pass after the tree lose more than 30 ps by the
       final stage, the worst ``u_stage.quads_held[38]`` (+39.8 to -46.4 ps), all on the
       setup ECO's rerouted fanout above

Stage margins
=============

``make stage-margins MARGIN_LEVELS=dcmp_lane`` on the final database::

    stage                 WNS (ps)   TNS (ns)  failing  endpoints
    3_place                   -3.2                                 (no endpoint dump)
    4_cts                    -16.7     -0.454       63      20373
    5_1_grt                  -39.5     -4.939      443      20373
    5_route                  -31.9     -2.114      243      20373
    5_2_eco_electrical       -34.8     -2.145      240      20373
    5_3_eco_setup            -46.5     -1.993      112      20373
    6_final                  -46.4     -1.989      112      20373
    stage-margins: 20310 endpoints pass after 4_cts; their worst slack after 6_final is -46.4 ps, allowed down to -30 ps
    stage-margins: FAIL, dcmp_lane, 19 misses

Before the ECO stages one endpoint lost more than 30 ps (``offer_waiting_reg``, 45.7 ps);
after them 19 do, all behind the setup ECO's rerouted fanout. The table gives setup only.

Sign-off on the final database
==============================

``signoff run signoff/dcmp_lane.toml --only lock,design,mutants,logic,layout,decks,timing,goals
-j 6`` on lane-22's final database, 24 minutes. The bench, coverage and gate-level runs were
left out for time (CI runs the lane's bench and coverage on this RTL), so the run cannot be
recorded in ``runs/signoff.csv``.

.. code-block:: text

    PASS  placement, grid, size, structure, design, parasitics, corners, lvs, equiv, macros,
          crossings, exceptions, constrained, sdc, routing, power, rtl, drc, ir, mutants
    FAIL  electrical   slew/func/SS: 71 pins over; worst _84580_/A 0.3565 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.046445 ns, u_stg_fifo.g_ring.read_pointer_reg/QN to
                       u_stage.quads_held[38]_reg/D; 112 of 13372 endpoints miss, by 1.989 ns in all
    FAIL  clocks       10 of 11 items passed: nothing fails under the pending row dcmp_lane:clocks
    OPEN  goals        die_area_um2: 19839 (at most 19230)
    figures: power_mw=19.465 setup_slack_ns=-0.046445 hold_slack_ns=0.004199 wire_length_um=3.8808e+05

The clock-pin slew that stood open since lane-20 is closed by the electrical ECO's leaf
split, so its pending row goes. DRC passes on the 45 windows the deck ran, LVS traces every
pin, IR drop is 0.47% on VDD and 0.38% on VSS (at most 1.0%), power 19.5 mW at TT on the
workload, and the lane's mutants read 93.3% and 95.0% in control (survivors 9 and 14, and
one in control). The new electrical miss comes from the setup ECO's rerouted nets.
