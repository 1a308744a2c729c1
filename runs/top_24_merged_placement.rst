===================================================
Top run 24: the resolver's stages with the spine legs
===================================================

Run top-24 places the merge of the two lines of top work of this pass: the resolver's
planning in stages (run top-21, ``8f88dbf``) and the flop-to-flop spine legs with their
regions and reset copies (runs top-22 and top-23, up to ``820deff``). The RTL is that of
``8108a5f``, against the views of run lane-22's global route as before::

    make top-paths LANE_IMPL_STAGE=5_1_grt THREADS=4 TOP_THREADS=6

The top synthesizes to 109,161 cells of its own (the resolver 72,836), against the
specification's ceiling of 112,000. Global placement took 2,175 s and detailed placement
with its repair 1,780 s, at 6 threads and 3.2 GB.

.. image:: dcmp_top_24_place.png
   :alt: the top after placement: six lanes in a row under the spine, the spine filled from
         end to end, the resolver's region at its middle and the merger's at the east end

Function and rate
=================

The sign-off bench (``signoff run signoff/dcmp_top.toml --only lock,design,bench``) passes
all sixteen items on the merged RTL. The path bench fails its 9-cycle bound as listed
(review row 91): the uncontended path is 13 cycles by design, and the bench's longest
figure fell with the merge.

.. list-table::
   :header-rows: 1

   * - figure
     - ``f8cd425``
     - top-21 (``8f88dbf``)
     - top-22 and top-23 (``4c36854``)
     - merged (``8108a5f``)
   * - ``+test=workload``, bytes a cycle a lane
     - 1.128
     - 1.191
     - 1.155
     - 1.179
   * - ``+test=eight_streams``
     - 1.166
     - 1.204
     - 1.169
     - 1.129
   * - path bench, longest less contention (workload, resolver, review, review2, formats)
     - 16, 13, 15, 16, 16
     - 13, not listed, not listed, not listed, 14
     - 16, 11, 15, 14, 15
     - 14, 12, 12, 13, 15
   * - workload chunks over 9 cycles less contention
     - 2,698
     - not read
     - 2,026
     - 1,461

``tb/review3/run.sh`` gives the same result as before: ``review3`` passes and
``review3_misses`` fails on rows 56, 57, 58 and 66. ``make check-reset-rtl`` passes on the
merged RTL (64 of 64 outputs never X in both sequences) and ``make check-reset-selftest``
fails its mutant as it must. The mutant check was not run on the merged RTL in this pass
(the top's runs at ``fa1a9ae`` read 93.3% and 95.0% in control).

Placement
=========

.. code-block:: text

    4473 failing endpoints in 179 groups
     slack ps depth  ends  startpoint -> endpoint
       -795.9     6    24  g_drain[*].u_west_stage.spare_valid_reg -> g_drain[*].u_west_stage.out_data[*]_reg
       -524.6     1     4  middle_reset_reg -> offer_valid[*]_reg
       -433.3     1     6  middle_reset_reg -> return_land_valid[*]_reg
       -383.5     9     8  u_resolve/return_read_select[*]_reg -> u_resolve/parse_lo[*]_reg
       -377.6     3   116  g_lane[*].u_lane -> leg_entry[*]_reg
       -371.1     3   126  u_stg.head_entry[*]_reg -> leg_entry[*]_reg
       -367.3     4   256  g_drain[*].west_select[*]_reg -> west_return_data[*]_reg
       -343.0    12   128  u_resolve/return_read_select[*]_reg -> u_resolve/forward_data[*][*]_reg
       -338.3     6     1  u_merge/shown_reg -> sf_tvalid
       -259.1    10  1852  return_land_valid[*]_reg -> u_resolve/g_return[*].line[*]_reg

The worst path starts and ends in the drain's west request stage, whose registers all
stand in the leg region above lane 1 (x = 276 to 280 um). Its skid logic does not: the
spare register's output crosses five repeaters of about 87 ps each to an ``OR4`` and comes
back through another 600 ps of wire, so the stage's control cells were left to the placer
and pulled away by the lanes' ready inputs. The middle reset copy drives the whole middle
region, 333 um wide, from one register at its west edge, and its repeater tree misses by
up to 524.6 ps. The
staging queue's head to the per-lane staging legs, and the drain's west select to its
return, are legs from the middle that still run 200 to 350 um with logic at one end. The
resolver's own logic now fails at -383.5 ps, 9 to 12 cells deep from the return select,
against -546.0 ps in run top-22 and -335.0 ps in run top-21.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - cells synthesized
     - area (um2), utilization
   * - top-20, ``f8cd425``
     - -418.4
     - -706.8
     - 4,775 in 210 groups
     - 102,562
     - 137,041, 70%
   * - top-21, ``8f88dbf``
     - -395.0
     - -952.6
     - 4,620 in 173 groups
     - 103,629
     - 137,203, 70%
   * - top-22, ``4f215d0``
     - -546.0
     - -1,369.3
     - 6,690 in 257 groups
     - 107,859
     - 137,832, 70%
   * - top-24, ``8108a5f``
     - -795.9
     - -633.4
     - 4,473 in 179 groups
     - 109,161
     - 140,411, 71%

Hold at placement reads +2.0 ps. The TNS falls by a third against run top-21 while the
worst path grows, so the legs and regions took most of the long wires away and left a few
groups whose logic no region holds.

Next
====

The next placement needs the drain request stages' control cells held with their
registers (or the stage's ready taken from a register), the middle reset split into copies
across the middle region, the staging queue's head moved out to the lanes' staging legs as a leg of its own,
and the drain's west select taken from a copy beside the return register. The resolver's
return select needs its own stage ahead of the parse and forward logic. The top was not
taken through the clock tree or routing in this pass.
