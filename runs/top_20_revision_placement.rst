=========================================
Top run 20: the revision's top, placed
=========================================

Run top-20 places the top of the revision's RTL (``f8cd425``) against the views of run
lane-22's global route, with the flow of this pass::

    make top-place LANE_IMPL_STAGE=5_1_grt THREADS=4 TOP_THREADS=4
    make top-paths LANE_IMPL_STAGE=5_1_grt THREADS=4 TOP_THREADS=4

The top synthesizes to 102,562 cells of its own (resolver 71,707, merger 8,870, dispatcher
4,297, ring node 2,364, the rest 15,324), against 56,655 at the frozen RTL. The lane's
larger outline gives a die of 1,051.056 x 192.240 um, and the resolver region, sized at 50%
density, reaches 155.5 um each side of the centre where the frozen RTL's reached 50.

.. image:: dcmp_top_20_place.png
   :alt: the top after placement: six lanes in a row under the spine, the resolver region
         in green at the spine's middle

Placement probe
===============

A first placement (top-20p) against the lane's placed views read -1,557.7 ps. Its worst
path was the drain's west-half return: the select register stood at x = 730 um, the mux
of the west lanes' read data at x = 147 um, and the return register by the merger at x =
968 um, so the data went out and back over 1,400 um in one cycle, and the last wire, 129.7
fF, arrived with 3.5 ns of slew::

    g_drain[1].west_select[0]_reg/QN     90.1     13 buffers to x = 231 um     521.2
    _14712_/Y (AO221x2_ASAP7_75t_SL)                                          757.5
    wire28007/Y (BUFx24_ASAP7_75t_SL)    129.7 fF                              839.0
    west_return_data[191]_reg/D          slew 3473.8                          1990.0
                                                              slack         -1557.7

The select and return registers now join the middle region (review row 89), so both ends
of that leg sit at the middle and the west lanes' data crosses 350 to 500 um each way.

Result
======

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - area (um2), utilization
   * - top-20p, drain registers left to the placer
     - -1,557.7
     - -829.5
     - not listed
     - 137,161, 70%
   * - top-20, drain registers in the middle region
     - -418.4
     - -706.8
     - 4,775 in 210 groups
     - 137,041, 70% (SLVT 12.2% of cells)

.. code-block:: text

    4775 failing endpoints in 210 groups
     slack ps depth  ends  startpoint -> endpoint
       -418.4     4   255  sf_tready -> u_merge/sf_tdata[*]_reg
       -362.5    28    17  u_resolve/shadow_valid[*]_reg -> u_resolve/plan_hit_b[*]_reg
       -338.3    35    88  u_resolve/shadow_valid[*]_reg -> u_resolve/plan[*]_reg
       -337.9    15   138  u_dispatch/tid[*]_reg -> centre_push_entry[*]_reg
       -318.5     6     7  u_resolve/carry_write_bank[*]_reg -> u_resolve/head_pbyte1[*]_reg
       -307.0     4   253  g_drain[*].west_select[*]_reg -> west_return_data[*]_reg
       -296.5    22    48  u_resolve/return_read_pointer[*]_reg -> u_resolve/req_line[*]_reg
       -266.5     1   171  u_resolve/req_data[*]_reg -> g_lane[*].u_lane
       -264.6    11  1789  g_lane[*].u_lane -> u_resolve/g_return[*].line[*]_reg

The paths fall into four classes, each with its own fix for the next pass:

- The resolver's own logic, 22 to 35 cells deep from the forward buffer's valid bits
  (``shadow_valid``) into the plan and the request fields. The second attempt's resolver
  plans a chunk in one cycle from the whole forward buffer, and it needs a pipeline stage
  between the forward buffer's match and the plan, which is RTL work.
- Legs between the lanes and the middle: the lanes' read data into the return slots (1,789
  endpoints), the request data out to the lanes, the dispatcher's staging push to the
  middle, and the drain's west return. Each runs 350 to 500 um of spine in one cycle, at
  the spine's 64 um height beside a resolver region three times as wide as before. These
  legs need the flop-to-flop registers that the specification's Spine legs section
  budgets, placed at the leg's midpoint where a leg is longer than about 300 um.
- ``sf_tready`` takes its 380 ps input budget and then fans out to the merger's 255 output
  registers, as in run top-19.
- The inputs ``fs_tkeep`` into the dispatcher's head register (-307.8 ps).

The top was not taken through the clock tree or routing in this pass, so its global route
overflow, hold and the stage margins are not measured on the revision.
