===========================================
Top run 22: flop-to-flop spine legs, placed
===========================================

Run top-20 placed the revision's top at -418.4 ps, and six of its worst groups were spine
legs or stream ports rather than the resolver's own logic. Each leg ran 350 to 500 um of
spine in one cycle with logic at one end, or with a select that went out to the lanes and
came back in the same cycle::

     slack ps depth  ends  startpoint -> endpoint
       -418.4     4   255  sf_tready -> u_merge/sf_tdata[*]_reg
       -337.9    15   138  u_dispatch/tid[*]_reg -> centre_push_entry[*]_reg
       -307.8    14     5  fs_tkeep[*] -> u_dispatch/head[*]_reg
       -307.0     4   253  g_drain[*].west_select[*]_reg -> west_return_data[*]_reg
       -266.5     1   171  u_resolve/req_data[*]_reg -> g_lane[*].u_lane
       -264.6    11  1789  g_lane[*].u_lane -> u_resolve/g_return[*].line[*]_reg

Run top-22 places the RTL of ``fa1a9ae`` less its last commit (the probe was started at
``4f215d0``, and ``fa1a9ae`` only qualifies ``sf_tlast`` by ``sf_tvalid``) against the same
views of run lane-22's global route, with the same commands and 4 threads::

    make top-paths LANE_IMPL_STAGE=5_1_grt THREADS=4 TOP_THREADS=4

Fixes
=====

Every one of these legs now runs from a register to a register, with at most a multiplexer
in front of the capturing register, and a leg longer than about 300 um takes a register
halfway, held by one of two new regions in ``flow/dcmp_top/floorplan.tcl`` above lane 1
and above lane 4 (specification, Spine legs and Floorplan).

- ``sf_tready`` lands in one register by the east edge. The merger's output became a slice
  of two beat registers, and the port shows one of them through a select that steps past
  the beat taken in the cycle before. The merger fills the slice only while a register is
  free without the shown beat leaving, which still sends one beat a cycle.
- ``fs_tkeep`` goes straight into the dispatcher's input buffer, and the byte count moved
  behind the head register.
- The dispatcher's staging push leaves from registers of its own, so the placement decision
  (15 cells deep) ends beside the dispatcher, and the push crosses a leg register above
  lane 1. The two registers lengthen the credit loop to seven cycles, so the staging queue
  and the dispatcher's credits grew from 6 to 8.
- The drain's returns from lanes 0 and 1 cross a register above lane 1, with a copy of the
  engine's lane and activity two cycles old, before the return register in the middle. An
  engine's first return from a new lane comes five cycles after the change at the earliest,
  so a copy up to four cycles old picks only the engine's own returns.
- The resolver's requests cross a leg register above lane 1 or lane 4, with one copy of the
  data and mask for each half. The lane's ready cannot see that extra request, so the
  resolver's new ``REQUEST_STAGES`` parameter makes a lane that was sent a request in each
  of the last three cycles wait a cycle. This is the only change to ``rtl/dcmp_resolve.sv``
  (commit ``86d9eb1``).
- The lanes' read data lands in plain registers in the middle region before the return
  slots' logic.

The request and return registers make the resolver's uncontended path 12 cycles, against
the 9 that the architecture fixed with legs of one cycle each. That is a change of the
architecture, and it needs the same review as the revision.

The first attempt at this run stopped in global placement: synthesis names the staging
leg register after the port it drives (``u_stg_leg.in_data``), and the request registers'
names carry escaped brackets, so the leg regions held 410 and 144 cells in place of 591 and
186. The floorplan script now finds both (``4f215d0``), and the run was started again from
the floorplan.

Result
======

The six groups are gone. Timed on the placed database with the flow's placement
parasitics (``report_checks`` between the legs' own registers, 4 threads), every leg that
the fixes built passes but one::

    leg                                      slack (ps)  worst path
    sf_tready to the output slice                233.1   sf_tready -> u_merge/ready_seen_reg
    fs_tkeep to the input buffer                 308.7   fs_tkeep[2] -> u_dispatch/head[130]_reg
    staging push to its leg register             477.1   u_dispatch/stg_push_entry[48]_reg -> u_stg_leg.in_data[48]_reg
    staging leg register to the queue            393.6   u_stg_leg.in_valid_reg -> centre_push_entry[38]_reg
    request, resolver to the leg registers       176.0   u_resolve/req_valid[3]_reg -> g_request[3].valid_reg
    request, leg registers to the lanes          312.4   g_request[0].valid_reg -> g_lane[0].u_lane/rsv_req_valid
    read return, lanes to the landing            193.9   g_lane[0].u_lane/rsv_rd_data[86] -> return_land_data[86]_reg
    drain, lanes to the leg register             402.3   g_lane[0].u_lane/drn_rd_data[44] -> g_drain[1].west_leg_return_data[44]_reg
    drain, lane 2 to the middle register          12.6   g_lane[2].u_lane/drn_rd_data[127] -> west_return_data[255]_reg
    drain, select copy to the leg register       333.6   g_drain[1].west_select[1]_reg -> g_drain[1].west_leg_select[1]_reg
    drain, leg register to the middle           -100.2   g_drain[1].west_leg_return_valid_reg -> west_return_data[185]_reg

The whole top got worse, though: -546.0 ps and -1,369.3 ns over 6,690 endpoints, against
-418.4 ps and -706.8 ns over 4,775::

    6690 failing endpoints in 257 groups
     slack ps depth  ends  startpoint -> endpoint
       -546.0    19   128  u_resolve/return_read_pointer[*]_reg -> u_resolve/req_data[*]_reg
       -528.1    18    12  west_return_valid[*]_reg -> u_merge/pred_drained[*]_reg
       -525.8    29    17  u_resolve/shadow_valid[*]_reg -> u_resolve/plan_hit_b[*]_reg
       -503.3     6    30  g_drain[*].u_west_stage.out_data[*]_reg -> g_lane[*].u_lane
       -464.8    18   138  u_dispatch/tid[*]_reg -> u_dispatch/stg_push_entry[*]_reg
       -374.3     1     6  g_drain[*].u_east_stage.rst_reg -> return_land_valid[*]_reg
       -362.6    11   128  return_land_valid[*]_reg -> u_resolve/g_return[*].line[*]_reg
       -332.4     3    68  g_lane[*].u_lane -> leg_entry[*]_reg
       -219.2     4   256  u_merge/shown_reg -> sf_tdata[*]

The paths' cell positions tell the causes. Most are units that no region holds, and that
the new leg registers pulled out of place:

- The merger stands at x = 710 to 770 um, not by the east edge, and the west half's return
  register at x = 367 um, at the middle region's west edge near the new leg register. The
  return then crosses 350 um into 18 cells of the merger's logic (-528.1 ps, -254.4 in
  top-20). The output slice's select crosses 250 um to the east pins (-219.2 ps).
- The dispatcher spreads from x = 69 to 315 um, drawn toward the staging leg register above
  lane 1, so its placement decision (18 cells) now fails inside the dispatcher (-464.8 ps).
- The drain's west request stage stands at x = 700 um and its lane decode reaches lane 2
  by way of x = 180 um (-503.3 ps, -221.5 in top-20).
- The top's reset register (named ``g_drain[*].u_east_stage.rst_reg`` by synthesis) drives
  every unit through one chain of repeaters that runs east, west and east again over the
  row (-374.3 ps).
- The resolver's own planning and return-slot logic is 11 to 29 cells deep and fails
  inside the middle region whatever the legs do (-546.0 ps), which is the pipelining work
  on ``rtl/dcmp_resolve.sv`` that goes on beside this run.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - cells synthesized
     - area (um2), utilization
   * - top-20, RTL ``f8cd425``
     - -418.4
     - -706.8
     - 4,775 in 210 groups
     - 102,562
     - 137,041, 70% (SLVT 12.2%)
   * - top-22, RTL ``4f215d0``
     - -546.0
     - -1,369.3
     - 6,690 in 257 groups
     - 107,859
     - 137,832, 70% (SLVT 11.7%)

Hold at placement reads +4.1 ps. The top's own logic grew by 3,822 cells (the leg
registers, the landing registers and two more staging slots), the merger by 874 and the
dispatcher by 459.

Function and rate
=================

The sign-off bench (``signoff run signoff/dcmp_top.toml --only lock,design,bench``) passes
all sixteen runs at ``fa1a9ae``, as before. ``+test=workload`` reads 1.155 bytes a cycle a
lane against 1.128, and ``+test=eight_streams`` 1.168 against 1.166. The path bench
(``tb/paths/run.sh``) fails as before on its 9-cycle bound, and no lane request queue was
ever sent a request while full:

.. list-table::
   :header-rows: 1

   * - path bench
     - ``bbd797f`` (cycles)
     - ``4f215d0`` (cycles)
   * - workload, longest less contention
     - 16
     - 16
   * - workload, chunks with 0, 1 and 2 source reads
     - 6, 10, 16
     - 7, 11, 16
   * - workload, chunks over 9 cycles
     - 2,698
     - 2,006
   * - resolver, review, review2, formats
     - 13, 15, 16, 16
     - 11, 15, 14, 15

The mutant check (``--only lock,design,bench,mutants``, 3 threads, 2,664 s) passes at
``fa1a9ae`` with 93.3% of all mutants and 95.0% in control killed by the bench alone. Its
survivors are 9 (``dcmp_lane_copy.sv``), 11 (a lane clock gate) and 109
(``dcmp_resolve.sv``, ``write_next_whole``), none of them in the code of this run, and no
test was added for them.

With ``tb/review3/run.sh``, ``review3`` passes and ``review3_misses`` fails in its cases
for rows 56 and 57 and for rows 58 and 66, the listed miss (it was not run on the RTL
before these changes). The four-state reset simulation
(``make check-reset-rtl``) cannot run on this lane, because its list of lane outputs still
names ``rsv_entry_seq``, which the revision's lane does not have. Run from a copy with that
name taken out, it found ``sf_tlast`` unknown for 300 ns after each release, which
``fa1a9ae`` fixed, and then passed, and its self-test mutant (the slice's ``out_full``
reset) failed as it must.

Not done
========

The top was not taken through the clock tree or routing, so hold, overflow and the stage
margins are not measured. The probe ran before ``fa1a9ae``, whose one AND gate on
``sf_tlast`` was not placed. The next placement needs regions for the merger and its
output slice at the east edge and for the dispatcher at the west end, the drain's west
request stage in the leg region above lane 1, a copy of the reset register for each
region, a landing register for the west half's returns in front of the merger, and the
middle register's multiplexer driven by its own lane copy rather than by the leg
register's valid.
