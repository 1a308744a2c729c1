===============================
Top run 18: the top's own trunk
===============================

Run top-18 replaces the tool's H-tree at the top by the trunk that the plan asks for
(``flow/dcmp_top/clock_tree.tcl``). The clock enters at the middle of the north edge and
runs along the middle of the spine (y = 155.52 um) as a binary tree in x: two equal arms,
each halved three more times, with BUFx16f repeaters a sixteenth of the core's width
(64.72 um) apart, so that every tap sees the same buffers and wire. Each of the sixteen taps
has a node buffer that drives two buffers, one for the tap's free registers and one for its
clock gates' clock pins. The tree builder then grows local trees under those two buffers,
under every clock gate and under the ring clock (``clock_tree_synthesis -clk_nets``, 291
nets), and leaves the trunk as built. The shared stage ``flow/scripts/clock_tree.tcl``
gained one hook, ``level_after_clock_drivers``, which runs once the tree's drivers are sized
and does nothing for the lane.

After the tree, every group of sinks is padded to one arrival at SS and one at FF:

* a tap's free registers, by delay cells ahead of the tap's register buffer;
* each clock gate's registers, by delay cells at the gate's clock pin;
* each lane's flops, which come the lane's insertion delay after its pin, by delay cells
  ahead of the BUFx16f that drives the pin.

The delay cells are BUFx4 in LVT, RVT and SLVT. Their delays scale from SS to FF by
different factors (about 28/16, 36/18 and 24/15 ps a stage in this run), so a mix of them
can meet both corners where one kind could not. Each group's mix is chosen to minimize the
larger of its SS error over 30 ps and its FF error over 15 ps. The padding runs in five
rounds, with the chains legalized in every round, and reads arrivals without derates and
as the latest at each corner, as the flat timing check does. The target is the latest group
as the tree builder left it, here the resolver's forwarding gate (1,404 registers).

How the run was made
====================

The main flow's placed top was not ready in time (its lane's detailed route was stopped by
signal 9 at 23:32 UTC), so top-18 lays out its own placement of the same netlist: the top's
``1_synth.v`` of commit ``012a4cd``, floorplan to detailed placement by the
flow's own scripts at 4 threads. That placement was made against views of the lane after its
placement, and the tree stage ran against views of the lane after its own tree
(``views.tcl`` with ``VIEWS_STAGE=4_cts`` on the lane's ``4_cts.odb`` of commit
``012a4cd``). The clock figures below are therefore meaningful, and the stage's setup
figures are not. The stage ran by its own command line, as ``make -n top-cts`` gives it,
with ``BUILD`` in our own build folder::

    LEVEL=dcmp_top BUILD=... SDC=constraints/dcmp_top/flow.sdc MACRO_LEFS=.../dcmp_lane.lef \
      MACRO_LIBS_SLOW=.../dcmp_lane_slow.lib MACRO_LIBS_FAST=.../dcmp_lane_fast.lib \
      FLOW_SETUP=build/flow/platform/asap7/dcmp.tcl THREADS=4 \
      openroad -exit -no_init -no_splash flow/scripts/clock_tree.tcl

Trunk, taps and clock gates
===========================

The trunk holds 73 BUFx16f: the root, 24 repeaters and branch nodes, and three at each tap.
Its mean stage is 39.3 ps at SS. Registers join the nearest tap by x, and clock gates' clock
pins the nearest tap's gate buffer::

    clock: trunk of 73 buffers at y = 155.52 um, step 64.72 um, taps at x = 33.4, 98.2, ... 1004.2 um
    clock: 122 copies of clock gates for registers near another tap
    clock: the tree builder works on 291 nets

A clock gate whose registers lie nearer to different taps gets a copy of itself for each
further tap, placed among those registers and wired to the same enables, so that every
gated tree stays local (122 copies of 136 gates). Without them, the staging legs' gates spread
their registers along the spine, and one of them reached its registers at 768 ps at SS
under a single tree, 340 ps after the earliest group (second trial below). Copies of a gate
are the same cell with the same inputs, but the equivalence check has not seen them yet.

.. list-table:: Free registers of each tap after padding, without derates (ps)
   :header-rows: 1

   * - tap
     - x (um)
     - flops
     - gates
     - SS mean (range)
     - FF mean (range)
     - padding
   * - 0
     - 33.4
     - 0
     - 3
     - -
     - -
     - -
   * - 1
     - 98.2
     - 1
     - 3
     - 589.1 (589.1 to 589.1)
     - 375.0 (375.0 to 375.0)
     - LLLL
   * - 2
     - 162.9
     - 168
     - 3
     - 594.0 (589.1 to 597.4)
     - 372.3 (367.5 to 375.6)
     - LRR
   * - 3
     - 227.6
     - 286
     - 20
     - 589.5 (586.6 to 592.4)
     - 375.2 (372.1 to 378.4)
     - LLLL
   * - 4
     - 292.3
     - 187
     - 43
     - 593.6 (590.2 to 598.1)
     - 372.8 (369.5 to 376.6)
     - LLRR
   * - 5
     - 357.0
     - 140
     - 11
     - 589.7 (588.1 to 591.4)
     - 372.6 (370.9 to 374.8)
     - LRRSL
   * - 6
     - 421.8
     - 404
     - 12
     - 589.0 (583.4 to 598.4)
     - 374.1 (368.9 to 382.6)
     - LLLL
   * - 7
     - 486.5
     - 943
     - 41
     - 591.4 (584.8 to 599.0)
     - 373.3 (368.5 to 378.9)
     - RRSL
   * - 8
     - 551.2
     - 336
     - 33
     - 589.2 (581.0 to 598.0)
     - 371.2 (362.6 to 380.9)
     - RRR
   * - 9
     - 615.9
     - 468
     - 20
     - 587.8 (583.8 to 593.3)
     - 373.3 (370.0 to 378.0)
     - LLLL
   * - 10
     - 680.6
     - 159
     - 8
     - 595.5 (593.2 to 597.4)
     - 371.5 (369.7 to 373.2)
     - LRRR
   * - 11
     - 745.3
     - 108
     - 22
     - 589.3 (585.1 to 592.5)
     - 371.6 (368.1 to 374.6)
     - LRRSLSL
   * - 12
     - 810.1
     - 15
     - 15
     - 591.1 (589.0 to 592.7)
     - 375.2 (373.4 to 376.4)
     - LLLL
   * - 13
     - 874.8
     - 0
     - 9
     - -
     - -
     - -
   * - 14
     - 939.5
     - 0
     - 14
     - -
     - -
     - -
   * - 15
     - 1004.2
     - 0
     - 1
     - -
     - -
     - -

Taps 0, 13, 14 and 15 have no free flops, and tap 14's four free sinks are lockup latches.
The padding column lists each tap's own chain (L, R and SL for the three Vt). The padding
lies mostly in each group's own chain: the chains that a tap's registers and gates share
were given up where a group below them came out late, and only taps 1, 2, 12, 13 (one cell)
and 15 (three) keep one. The 258 gate groups (136 gates and 122 copies) end between 20.0 ps
early and 10.8 ps late at SS and between 6.9 ps early and 7.5 ps late at FF, and every
register of the top lies between 570.8 and 605.5 ps at SS (mean 589.8) and between 361.5
and 382.6 ps at FF (mean 372.1). The 294 padding cells are 118 LVT, 98 RVT and 78 SLVT.

Lanes
=====

A lane's insertion is measured on the lane's own database in a session a corner, over the
flops behind its pins in the functional mode, which are the flops that flat timing
compares (1,304): 243.5 ps at SS and 153.9 ps at FF. The views' ``max_clock_tree_path``
gives 272.4 and 174.8 ps, the lane's latest flop, so a lane balanced to it would come 29 ps
early at SS and 21 ps at FF. Each lane is fed from the nearest trunk point that reaches its
pin 15 to 75 ps before its target, so that it shares most of its clock path with the
registers that face it, and its padding has room to meet both corners.

.. list-table:: Lanes: feed, padding and the lane's flops against the registers facing them (ps, late is positive)
   :header-rows: 1

   * - lane
     - fed beside
     - feed
     - padding
     - flow, SS / FF
     - two-session flat, SS / FF
     - ``make check-flat``, SS / FF
   * - 0
     - ``clktrunk_4``
     - 5 buffers, 213.5 um
     - none
     - -3.9 / +7.9
     - -17.7 / -4.3
     - -70.1 / -48.4
   * - 1
     - ``clktrunk_5``
     - 3 buffers, 86.8 um
     - SL
     - -5.4 / +4.1
     - -19.0 / -7.9
     - -84.0 / -62.7
   * - 2
     - ``clktrunk_14``
     - 2 buffers, 63.3 um
     - none
     - -14.2 / +1.3
     - -28.2 / -11.0
     - -80.7 / -53.3
   * - 3
     - ``clktrunk_23``
     - 4 buffers, 154.6 um
     - LLL
     - -1.5 / +1.3
     - -15.2 / -10.8
     - -97.9 / -83.8
   * - 4
     - ``clktrunk_25``
     - 3 buffers, 80.9 um
     - L
     - -6.3 / +2.7
     - -20.0 / -9.5
     - -91.6 / -70.2
   * - 5
     - ``clktrunk_34``
     - 2 buffers, 57.4 um
     - none
     - -18.9 / -1.9
     - -32.7 / -14.1
     - -92.9 / -63.6

The three columns read the same database three ways, and only the first is the stage's own.

* The flow's column is the stage's report (``4_cts_trunk.rpt``): the top's wires estimated
  with clock wires on M5, as the stage builds them, and the lane's measured insertion.
* ``make check-flat`` (here its clock part run by hand on this database and on the lane's
  ``4_cts.odb``) reads every lane without its wires. The flat session reads the six lanes'
  SPEFs and then the top's, and each ``read_spef`` replaces the parasitics read before it:
  ``report_parasitic_annotation`` after the reads finds 319,628 unannotated drivers of
  391,570, exactly the lanes'. A lane's flops then come 187 ps after its pin at SS where they
  come 236 ps with the lane's SPEF, so every lane reads about 50 ps early at SS. The check
  also estimates the top's clock wires with the platform's clock resistance (51 ohm/um,
  where M5 has 19), which puts the registers facing the lanes at 680 to 685 ps against 588
  to 590. The same fault reads the lanes of run top-16 early, which accounts for part of its
  62.5 to 125.0 ps.
* A flat session with every wire estimated as the stage does (clock wires on M5) reads the
  registers facing each lane exactly as the stage does (587.9 to 589.9 ps at SS, 371.7 to
  373.1 at FF), so the top's side of the stage's figures holds up.
* The two-session flat column adds, for each lane, the pin's arrival in a flat session with
  only the top's SPEF (M5 clock wires) and the lane's own pin-to-flop delay in a session with
  only that lane's SPEF. The first session leaves the lane's 16.6 fF off its driver, which
  reads each pin about 6 ps early (4 at FF) against the stage's own figure at the pin. The
  second session measures the lane's delay from its first clock buffers, 236.0 ps at SS and
  145.7 ps at FF, where the stage measured 243.5 and 153.9 ps from the lane's pin; the
  difference is most likely the lane's own wire from its pin to those buffers. Both
  readings leave something out, so this column is a bound on the early side, 13.8 ps below
  the stage's at SS and 12.2 ps at FF for every lane.


Results
=======

.. list-table:: Before and after (ps)
   :header-rows: 1

   * - figure
     - top-16 (the tool's H-tree)
     - top-18, the stage's own estimate
     - top-18, the project's checks
   * - top registers, farthest from the mean at SS (target 30)
     - 164.5
     - 18.9 (570.8 to 605.5, mean 589.8)
     - 29.5 (``check-figures``, placement estimate with the platform's clock wires)
   * - the same at FF (target 15)
     - 136.5
     - 10.6 (361.5 to 382.6, mean 372.1)
     - 31.0 (``check-figures``, as above)
   * - lane flops against facing registers at SS (target 30)
     - 62.5 to 125.0 early (flat, routed)
     - 1.5 to 18.9 early
     - 15.2 to 32.7 early (two-session flat); 70.1 to 97.9 early (``check-flat``)
   * - the same at FF (target 15)
     - 37.6 to 93.5 early
     - 1.9 early to 7.9 late
     - 4.3 to 14.1 early (two-session flat); 48.4 to 83.8 early (``check-flat``)
   * - clock-pin slew at TT (limit 60)
     - 174.3 (sign-off, routed)
     - 61.6 on one ring clock register (``u_ring/state[5]_reg``), at most 60 on the other
       13,397 clock pins (scratch session at TT, M5 estimate)
     - not checked
   * - port-register skew (sign-off's limit 47.2 at SS)
     - 222.8
     - not measured
     - not measured
   * - setup WNS and hold after the stage, hold buffers
     - -1,053.2 and +5.3 ps, 11,406 buffers
     - not reached (see below)
     - not reached

On the stage's own estimate, which is the one it balances against, the top's registers lie
within 18.9 ps of their mean at SS and 10.6 ps at FF, and every lane within 18.9 ps of its
facing registers at SS and 7.9 ps at FF, so those four targets are met there. Clock-pin
slew at TT is met on every pin of ``clk`` and missed by 1.6 ps on one ring clock register.
On the project's checks at this stage, with the platform's clock wire resistance, the
registers lie within 29.5 ps at SS (met) and 31.0 ps at FF (missed), and the lanes cannot
be judged, because ``make check-flat`` times them without their wires. The two-session flat
reading puts lane 5 at 32.7 ps early at SS (over 30 by 2.7) and every lane within 14.1 ps at
FF, as a bound on the early side. None of this is routed, and nothing here was signed off.

Trials on the way
=================

Every trial ran the tree stage on the same placement, up to the padding (the stage's first
part, 6 to 14 minutes), and each fixed the cause that the one before showed.

.. list-table::
   :header-rows: 1

   * - trial
     - what it showed
     - change that followed
   * - 1, 8 taps
     - the lanes' pins saw 122 to 168 ps of slew at SS through 40 to 86 um of M5 into their
       16.6 fF; the stage's leaf split then moved the single sink to a copy at the lane's
       corner, with 456 ps of slew
     - a BUFx16f at each lane's pin
   * - 2, 8 taps
     - the second tap of each pair hung behind the first tap's node (a variable of the
       script reused), so tap 1 carried tap 0's padding; the staging leg gates spread their
       registers along the spine, one of them at 768 ps
     - own parent for every tap node; a copy of a gate for each further tap (67 copies)
   * - 3, 8 taps
     - registers within 18.3 ps of the mean at SS and 21.0 at FF; legalizing moved a shared
       padding cell of tap 6 from x = 842 to 795 um, and four of its gates came out 15 ps
       late with no padding of their own
     - 20 ps left to every group's own padding, shared chains shrunk under late groups,
       legalization in the rounds
   * - 4, 16 taps
     - the local trees under 8 taps spanned 130 um and 22 ps at FF; with 16 the registers
       fell within 16.1 ps (SS) and 9.3 ps (FF) of the mean. Lanes fed from the earliest
       trunk point through up to 446 um of repeaters read 2 to 22 ps off on the flow's M5
       estimate, and 69 to 95 ps early in ``make check-flat``'s placement estimate
     - 16 taps; lanes fed from the nearest trunk point 15 to 75 ps ahead of their target
   * - 5, 16 taps
     - FF arrivals had been read as the earliest at FF, 12 to 17 ps ahead of the latest that
       flat timing reads; the lanes' padding cells drove their 16.6 fF pins directly
     - FF read as the latest at FF (the timer's report at the fast scene); padding ahead
       of the pin's BUFx16f (this run)

The whole stage was started five times. The first stopped on an error of the script (a
gate that the tree builder had copied hung from no tap), three were stopped for the changes
above, and the last (trial 4's code) was stopped in its setup repair,
which had not reported past its first line after 18 minutes against this placement's
-729.6 ps.

What failed or went unchecked
=============================

* The stage's repair, and so its setup and hold figures and its hold buffers, were not
  reached: the placement of this run was made against the lane's placed views, and its
  setup repair had not passed its first report after 18 minutes. The stage must run on the
  main flow's placement against the routed lane's views.
* The clock figures rest on placement estimates. The lane's flops average 309.6 ps at SS
  with the platform's clock estimate (``check-figures`` on the lane's ``4_cts.odb``) and lie
  between 210.8 and 272.4 ps with clock wires on M5 (its views), and the routed lane of run
  lane-20 averaged 280.4 ps, between the two. The routed top will likely fall between them
  too, so the padding should be run again on extracted parasitics after routing, with the
  same groups and chains; that step does not exist yet.
* ``make check-flat`` times the lanes without their wires (above). The fix belongs to the
  check (one SPEF with every lane's nets under its instance, or one session a lane); until
  then it cannot show the lanes' target at any stage.
* ``check-figures`` with the platform's clock estimate reads the top's registers 31.0 ps from
  their mean at FF: the local trees' wires weigh more under that estimate, and no run here
  tells which estimate the routed top follows.
* Clock-pin slew was read in a scratch session at TT on the placement estimate (M5), not by
  sign-off. One ring clock register reads 61.6 ps, over the limit by 1.6 ps: the stage sizes
  clock drivers against 70 ps at SS, which lets a pin at TT come just over 60. Port-register
  skew was not measured.
* The 122 copies of clock gates have not been through the equivalence check or the scan
  shift check.
* The lanes' feeds were chosen with a predicted stage of 39.3 ps; lane 0 could not be fed
  15 ps ahead of its target (predicted 360.2 against 326.0), so it carries no padding and
  came out 3.9 ps early at SS and 7.9 ps late at FF.

