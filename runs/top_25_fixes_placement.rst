=========================================================
Top run 25: fixes for run 24's paths, placed, kept as a patch
=========================================================

Run top-25 places four fixes for the paths of run top-24 (*Top run 24*), on top of the
merged RTL of ``8108a5f``. They are kept as ``runs/top_25_fixes.patch`` (``git apply`` on
that RTL) and are not in ``rtl/``: the placement came out worse than run top-24 on one
group whose cause was not found in this pass. The commands are those of run top-24::

    make top-paths LANE_IMPL_STAGE=5_1_grt THREADS=4 TOP_THREADS=6

Fixes
=====

.. list-table::
   :header-rows: 1

   * - path in run top-24
     - slack (ps)
     - fix
   * - the drain's request stages
     - -795.9
     - each stage's ready selects among its own half's lanes only, and the floorplan adds to
       each leg region the cells whose every load is a register of its request stage (174
       and 183 cells in this run's floorplan)
   * - the middle reset copy to its loads
     - -524.6
     - four middle copies (resolver, offers and events, returns, staging queue) and one for
       each lane's staging leg, each joining the region of what it drives
   * - the drain's west select to its return register
     - -367.3
     - a register of its own holds the decoded select beside the return register
   * - the resolver's return select to the parse and forward logic
     - -383.5 to -340
     - a return head register between the return slots and the alignment and parse, one
       more cycle on the resolver path (14 cycles uncontended)
   * - the staging queue's head to the lanes' staging legs
     - -377.6 to -344.8
     - not done: it needs credit-based legs of about four entries, some 1,800 flops against
       the 112,000-cell ceiling

The sign-off bench passes all sixteen items with the patch. ``+test=workload`` reads 1.146
bytes a cycle a lane (1.179 without the return head), ``+test=eight_streams`` 1.130. The
path bench's longest chunk less contention is 17, 13, 13, 13 and 14 cycles on workload,
resolver, review, review2 and formats, 1,539 workload chunks over 9 (14 and 1,461 without
the patch). ``tb/review3/run.sh`` is unchanged, and ``make check-reset-rtl`` passes with the
patch, with its self-test failing as it must. The mutant check was not run on the patch.

Placement
=========

The top synthesizes to 110,163 cells of its own with the patch, 1,837 below the ceiling.
Global placement took 2,246 s and detailed placement 1,738 s.

.. code-block:: text

    4778 failing endpoints in 176 groups
     slack ps depth  ends  startpoint -> endpoint
      -1721.0     6     2  u_stg.head_entry[*]_reg -> lane_stg_valid[*]_reg
      -1653.0     4     2  u_stg.head_entry[*]_reg -> u_stg.g_leg[*].u_spare_gate.u_icg
      -1403.0     5     2  u_stg.head_entry[*]_reg -> u_stg.leg_busy[*]_reg
       -450.6     8   133  u_stg.leg_busy[*]_reg -> u_stg.head_entry[*]_reg
       -411.4     3   112  u_stg.head_entry[*]_reg -> leg_entry[*]_reg
       -406.2     6    16  g_drain[*].u_west_stage.out_data[*]_reg -> g_lane[*].u_lane
       -403.9    11  2048  return_land_valid[*]_reg -> u_resolve/g_return[*].line[*]_reg
       -384.5     5    32  west_reset_reg -> u_ring/stalls[*]_reg

The drain's request stage fell from -795.9 to -406.2 ps, and the west select and the middle
reset copy are no longer among the worst groups. The staging queue's head, the one item
not done, now fails at -1,721.0 ps: in its worst path an ``AND2x6`` cell drives the leg's
valid with 1,944 ps of delay from an input net of 141.6 fF, a net that placement's repair
left unbuffered. The cell stands at x = 943 um, by the merger's region, and its input comes
from a repeater at x = 134 um, so the staging head's per-lane logic for lane 4 is spread
over 800 um of the die. Why the placer put it there, and why the head's paths grew from
-371.1 ps (run top-24), was not found in this pass; the per-leg reset copies of the patch
change the staging legs' cells and are the first suspect.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - cells synthesized
     - area (um2), utilization
   * - top-24, ``8108a5f``
     - -795.9
     - -633.4
     - 4,473 in 179 groups
     - 109,161
     - 140,411, 71%
   * - top-25, ``8108a5f`` with the patch
     - -1,721.0
     - -877.8
     - 4,778 in 176 groups
     - 110,163
     - 140,702, 71%

Hold at placement reads +2.7 ps. The top was not taken through the clock tree or routing.
