===========================================================================
Top runs 09 to 11: staging legs, delay-mapped synthesis, the staging middle
===========================================================================

Runs top-09 to top-11 were made on a 2.6 GHz machine of 15 cores, against the lane's views
after its clock tree (run lane-20, ``views_4_cts``, which repeats run lane-19 to the last
digit). All three use the RTL of commit ``240b1f9``, whose staging queue ends in a leg
register beside each lane (see "Spine wires" in the specification). They differ in the
flow:

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - how it was run
   * - top-09
     - commit ``240b1f9``: the flow's default ABC script, lanes' taps predicted at 45 ps a
       repeater stage
     - ``make top-cts`` (6 threads), then the global-route stage by its own command line
   * - top-10
     - commit ``980e472``: ``ABC_AREA = 1`` (the flow's script that maps for delay), a lane
       beyond every tap takes the earliest, 4 threads
     - floorplan to placement in a second work tree by the stages' command lines, the
       tree by ``make top-cts`` after the stamps were written for the copied databases;
       global routing by the stage's command line with commit ``464fd21``'s script
   * - top-11
     - commit ``464fd21``: the staging queue's middle joins the resolver's region
     - floorplan to tree in the second work tree by the stages' command lines, 4 threads

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - top-08 (single head)
     - top-09
     - top-10
     - top-11
   * - cells synthesized
     - 54,971
     - 56,549
     - 55,681
     - 55,681
   * - WNS at placement, ideal clocks (ps)
     - -245.8
     - -448.4
     - -212.4
     - -160.7
   * - TNS at placement (ns)
     - -85.1
     - -362.7
     - -29.8
     - -29.0
   * - WNS after the tree and repair (ps)
     - -356.8
     - -525.6
     - -266.0
     - -258.5
   * - TNS after the tree (ns), failing endpoints
     - -316.4, 2,949
     - -543.6
     - -70.8, 1,366
     - -91.4, 1,115
   * - hold at FF after repair (ps), hold buffers
     - +2.5, 11,880
     - +5.2, 11,176
     - +6.3, 12,945
     - +4.8, 12,220
   * - cell area with the lanes (um2), utilization
     - 126,464, 79%
     - 126,725, 79%
     - 126,746, 79%
     - 126,770, 79%
   * - clock-tree stage (s)
     - 2,063 (slower machine)
     - 1,576
     - 1,332
     - 2,008

Top-09: the default script
--------------------------

With the legs, no lane's handshake reaches the middle in the cycle it is made. The
default mapping then left the resolver as the worst unit: after the tree, -525.6 ps from
lane 0's request ready through 15 levels of the resolver's issue logic to ``req_valid``,
and -425.4 ps inside the resolver alone, 24 levels from ``head_run`` to
``chunk_remaining``::

    u_resolve/head_run[12]_reg/CLK                       608.4
    ... AO221, OAI21, OR4, AOI21, OA222, AO221, AO32 ...
    u_resolve/chunk_remaining[11]_reg/D                 1884.0
    clock at the capture register                       1456.2 (90 ps before the launch)
    slack (VIOLATED)                                    -425.4

Its global route spent 13 minutes in 10 rounds against overflow without ending and was
stopped (``logs/5_1_grt_stopped_overflow.log``).

Top-10: the delay script
------------------------

``ABC_AREA = 1`` maps with the flow's delay script (``dch`` and ``map`` against the
period), as the sign-off command's notes for this kit advise. It gave 868 fewer cells and
12 times less TNS at placement. After the tree the worst endpoints are the staging
queue's middle::

    u_stg.read_pointer, u_stg.stored, u_stg.head_entry (133), u_stg.head_keep   -266.0 to -204.2
    g_lane[*].u_lane/rst (4 lanes)                                              -176.7
    u_resolve/req_bank, req_line, req_valid, req_kind, read_spare, read_main   -114.4 to -84.2
    u_resolve/g_record[*].u_carry_gate (clock-gate enables)                    -106.0

The head's lane number selects the leg's busy flag, and the placer spread the head's
registers over 200 um, so the path crossed the row twice: the head's index register,
three repeaters to the leg, the select, two repeaters back and the head's own select,
with the capture register clocked 90 ps before the launching one. The registers of one
gated branch sat far apart, which is where that skew comes from.

The lanes' clock pins came within -7.5 to +23.5 ps of their targets (top-08: +40 to +130
ps), lanes 0 and 5 from the root itself::

    clock: g_lane\[0\].u_lane/clk from clk through 7 buffers at 336.5 ps, target 339.9
    clock: g_lane\[1\].u_lane/clk from delaynet_90_clk through 3 buffers at 356.2 ps, target 341.3
    clock: g_lane\[2\].u_lane/clk from clk_regs through 2 buffers at 345.1 ps, target 344.1
    clock: g_lane\[3\].u_lane/clk from delaynet_111_clk through 4 buffers at 351.8 ps, target 337.3
    clock: g_lane\[4\].u_lane/clk from clknet_1_1_1_clk through 3 buffers at 333.6 ps, target 341.1
    clock: g_lane\[5\].u_lane/clk from clk through 8 buffers at 367.5 ps, target 344.0

The tree still could not size up 30 or so clock drivers whose pins exceed 70 ps at SS,
BUFx16f already, up to 161.6 ps behind the resolver's main write gate: those nets need
their loads split, not a larger driver.

``dcmp_top_10_cts.png`` shows the top after the tree: the resolver's region at the
centre of the spine, dense with cells.

Top-11: the staging middle at the centre
----------------------------------------

The staging queue's slots, head and pointers joined the resolver's region. The staging
paths left the list, and the worst endpoints are now the resolver's request registers,
-258.5 ps on ``req_valid`` (-114.4 in top-10): the region holds 5,027 um2 in 207 um of
spine, and the request logic that reads the lanes' ready lost room. WNS moved by 7.5 ps and
TNS grew by 20.6 ns, so top-11 is no clear gain, and top-10 was the one taken on to
routing.

The resolver's request paths start at the lane's ``rsv_req_ready``, whose arc in the
post-tree view is 470 ps from the lane's clock pin. Those views are written with the
platform's wire capacitance, which is about twice the default estimate: in the lane's
own database the same output reads 523.1 ps at the port with it and 390.6 ps without
(``seg_cmd_ready``, run lane-20). The routed lane's views, with extracted parasitics, take
their place at the top's ECO stage and in its sign-off run.

Flat timing
===========

``make check-flat`` read top-10's database after its tree (placement parasitics) with the
routed and extracted lane of run lane-20 and its views:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - top alone (ps)
     - flat (ps)
     - flat, across a lane's pins (ps)
   * - func, SS, setup
     - -289.3
     - -34.9
     - +43.5
   * - func, SS, hold
     - -20.6
     - -67.7
     - -40.6
   * - func, FF, setup
     - +25.6
     - +226.5
     - +254.9
   * - func, FF, hold
     - -94.6
     - -48.3
     - -46.3
   * - shift, SS, hold
     - -6.8
     - -13.5
     - +13.0
   * - shift, FF, hold
     - -94.6
     - -12.1
     - -12.1

The check's own estimate of the top's wires differs from the flow's, and under it lane 0's
flops arrive 86.9 ps before the registers that face it at SS (54.1 at FF) and lane 3's
44.8 ps after (25.8 at FF); lanes 1, 2, 4 and 5 are within 30 and 15 ps. The clock step
placed lane 0 3.4 ps early and lane 3 14.5 ps late under the flow's estimate, so the two
estimates disagree by up to 80 ps on the long feeds from the root; the routed top decides.
Hold across the lanes' pins misses by about 45 ps: the top's hold repair read the
post-tree lane views, whose arcs are slow.

Not checked
===========

No detailed route, GDS or sign-off run of top-09, top-10 or top-11 is in this record.
Top-10's global route (``logs/5_1_grt.log``) began at about 23:16 on the machine's clock and
ran 30 rounds against overflow, then took the clock nets' non-default rules off and ran a
second 30, then a third, and had not ended when this record was written (02:25); the
router prints no overflow figure between rounds, so the congestion map waits for its end.
The spine is 45 um high, and every wire along the row must run in it on M2, M4 or M6,
since the lanes block M1 to M6 and M7 runs north-south.
