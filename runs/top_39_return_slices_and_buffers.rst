=======================================================================
Top runs 39 to 42: the return crossbar in bit slices, synthesis buffers
=======================================================================

Run top-38's global route overflowed 6,814 times, every overflow between x = 575 and
700 um (``runs/top_38_routed_lane_views.rst``). Counted by their pins' extent on its global
placement, the nets that touch the resolver's return crossbar crossed the cuts there 1,265
to 1,338 times: the 16 return slots, the head register and their selects (about 11,500
cells) stood as one block from x = 585 to 701 um, and every landing register's bit feeds
the same bit of all sixteen slots and of the head. By source register, x = 660 um was
crossed by 584 landing nets and by 469 nets of the 96 slot-select registers, whose loads
synthesis had split into buffer trees spread over the whole block.

Runs top-39 to top-41 lay out the same RTL (``535ee4f``) against the views of the signed-off
lane (run lane-29's final database), each in its own build, with
``make top-grt THREADS=4 TOP_THREADS=5 ROUTE_THREADS=8 ECO_THREADS=8``.

top-39 (commit ``6e73a64``)
    Four regions of 32 bits each at the middle region's east end (x = 619.9 to 720.1 um)
    hold the slots, the head register, the head's per-byte selects and the cells that feed
    only them. Slices of 16 bits stopped global placement with GPL-0301 (159%), since the
    placer counts about 700 um2 of fixed cells against each region. The run was stopped
    after global placement, where the crossbar's nets crossed x = 640 um 1,726 times: the
    slot selects' buffer trees now reached over all four slices (791 nets), and the landing
    registers stood west of the slices, so the east lanes' returns crossed them twice.
top-40 (commit ``9f08bd8``)
    The floorplan removes all 7,536 synthesis buffers before it draws the regions, so that
    the placement stage buffers by location, and each landing register joins the slice of
    its bit.
top-41 (a probe, not on main)
    The floorplan of ``3fbdc2b`` with the synthesis buffers removed as in top-40, and no
    slices.

Nets that cross each cut after global placement, by their pins' extent, clock nets left
out (``flow/scripts/cut_crossings.tcl`` on each run's ``3_place_gpl.odb``)::

    x (um)      580    620    640    660    680
    top-38    2,443  2,755  2,673  2,912  2,590
    top-39    2,100  3,402  3,312  3,011  2,638
    top-40    2,335  2,079  1,994  1,862  1,839
    top-41    2,264  2,129  1,975  1,926  1,762

.. list-table::
   :header-rows: 1

   * - run
     - placed (ps)
     - TNS (ns)
     - after the tree (ps)
     - TNS (ns)
     - hold after the tree (ps)
     - global route (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
   * - top-38
     - -261.4
     - -50.4
     - -165.0
     - -14.0
     - +4.8 (3,059 buffers)
     - -527.1
     - -389.9
     - -116.8
     - 6,814
   * - top-40
     - -317.0
     - -60.3
     - -55.1
     - -1.5
     - +6.3 (1,625 buffers)
     - -393.5
     - -329.7
     - -87.1
     - 973
   * - top-41
     - -304.7
     - -114.4
     - -97.2
     - -9.3
     - +7.7 (1,687 buffers)
     - -377.4
     - -196.6
     - -64.1
     - 863

Global route of top-40, by layer (top-38's in brackets)::

    M2 0 (1,682)   M3 0 (12)   M4 6 (1,702)   M5 0 (30)   M6 921 (2,298)   M7 46 (1,090)

Its congestion report lists 45 gcells with 48 overflows, all at y = 118 to 123 um along the
lanes' north edge between x = 400 and 700 um. The other 925, nearly all on M6, stand only in
the per-layer table. Wirelength fell from 3.09 m to 2.91 m (2.83 m in top-41).

The floorplan on main is top-40's: its tree stage reads -55.1 ps against top-41's -97.2 ps,
and its crossbar nets stay within the slices (346 crossing x = 620 um against 652). At global
route the two are alike, and both lose more than 300 ps from the tree stage. The worst
paths show why: top-40's lane 5 staging entries (``u_stg.g_leg[5].g_entry[2].value[58]_reg``,
-393.5 ps) have their launching register's clock 200 ps later than the capturing one's
(847.1 against 646.5 ps) and six ``BUFx16f`` stages of 90 to 175 ps each on the way from
the send register, and top-41's worst (``u_resolve/field_next[46]_reg``, -377.4 ps) has its
launch clock 105 ps late and three stages of over 200 ps. The tree stage had neither.

The lane's M6
=============

Two probes ask whether the lanes' own M6 wires limit the top:

- The lane's placement and tree (run lane-29's ``4_cts.odb``) routed globally on M2 to M5
  alone, without overflow: M2 51.7%, M3 44.5%, M4 36.6%, M5 12.0%, and 483,195 um of wire
  against 479,431 um on M2 to M6. The lane uses 7.1% of M6 today.
- Top-38's tree database written as DEF and routed globally in a session of its own, once
  with the lane's abstract and once with its 477 M6 obstructions taken out (the power pins
  stay): 6,908 overflows, then 3,085 (M6 2,422 to 1,258, M7 1,060 to 0, M2 1,811 to 895, M4
  1,583 to 927). Taking the obstructions out of the database in place (``odb::dbBox_destroy``)
  changed nothing, since the router kept the master's blockages (105,591 both times).

The same path read with each stage's parasitics (``report_checks -format
full_clock_expanded`` on top-40's tree and global-route databases, slow corner only): the
spine's clock trunk buffers drive 11.5 to 25.4 fF after the tree and 21.0 to 47.2 fF at
global route, 50 to 63 ps a stage against 55 to 85 ps, so the send register's clock arrives
at 744.8 ps and then 847.1 ps, while the capturing entry's moves by 15 ps. The six data
repeaters drive 21.5 to 23.0 fF each after the tree and 24.2 to 46.1 fF at global route (90
to 175 ps a stage), and the entry's pin sees 302.6 ps of slew. The wires of both the trunk
and the long data legs are about half as long again, or heavier per micron, in the global
route as the tree stage's estimate has them. The top has no RC correlation check to say which.

A probe routed top-40's tree database again with the global router's
``-critical_nets_percentage 10 -resistance_aware``: 713 overflows (M6 665, M7 46), -403.1
ps (TNS -286.6 ns) and hold -58.3 ps, against 973, -393.5 ps (-329.7 ns) and -87.1 ps. M7
carried 5.7% of its tracks instead of 2.6%. The flow keeps its plain global route.

Run top-42 placed main at ``35eb9fe``: top-40's floorplan with the merger's select copies of
``ff78281``, which give sf_tkeep, sf_tlast, sf_tid and sf_tuser their own register copies
of the port select. It places at -282.6 ps (TNS -53.9 ns) against top-40's -317.0 ps (-60.3
ns). The ports are still the worst endpoints (``u_merge/ready_seen_reg`` to sf_tdata[203],
and to sf_tkeep[23] at -277.7 ps). Run top-40's worst port path shows why: its last
multiplexer, an ``AO21x1``, drives 28.2 fF at 443.5 ps of slew to a ``BUFx2`` output
buffer that drives another 24.3 fF to the pin, so both stand far from the east edge. The
run stopped after placement.

What was not done
=================

No run was detail-routed: top-40's global route still overflows 973 times, and its timing
at global route is 393.5 ps short, 338 ps worse than after the tree. Why the global route's
wires come out so much heavier than the estimate is not yet traced (the top's clock nets
route without the tree's non-default rule, and its routes may detour around the remaining
M6 overflow). The merger's select
copies (``ff78281``) have been placed only (top-42), and a lane routed on M2 to M5 has not
been laid out. The lane's views
on main are still those of run lane-29, whose M6 carries signal wires.
