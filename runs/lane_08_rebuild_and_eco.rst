===============================================
Lane run 19: lane 18 rebuilt, with an ECO stage
===============================================

The lane RTL of run 18 was built again from the committed files on a new, slower machine
(2.0 GHz), with the flow of commit ``6a234aa``: the clock-tree stage's new slew step,
detailed routing at ``ROUTE_THREADS=10`` and the ``5_2_eco`` stage after it::

    make lane-grt THREADS=6
    make lane-route THREADS=6

Up to global routing the run repeats run 18 to the last digit, as it should at the same
thread count:

.. list-table::
   :header-rows: 1

   * - stage
     - run 18 WNS / hold (ps)
     - run 19 WNS / hold (ps)
     - run 19 time (s)
   * - placement, ideal clocks
     - -5.2 / +1.4
     - -5.16 / +1.37
     - 686 and 437
   * - clock tree, after repair
     - -23.4 / +4.9
     - -23.38 / +4.93
     - 2,894
   * - global route, after repair
     - -46.0 / -7.4
     - -46.03 / -7.39
     - 3,919

The clock tree again took 1,210 hold buffers and the lane ends global routing at 54%
utilization. Its die stays 158.976 x 120.960 um (core 156.816 x 116.640 um).

The slew step after the tree resized nothing (``round 1 resized 0 drivers of 799 clock
nets``). Its lookup of the timer's pins escaped brackets that the database's names already
escape, so the nets behind clock gates, where run 18's three slow pins sit, matched
nothing and were passed over. Commit ``f497f5e`` fixed the lookup, which moves the lane's
stage stamps, so the next build of the lane redoes the tree.

The figures of the tree were read from the stage's log before a mistaken ``make`` of the
top's placement picture started the lane's tree again, which was stopped at once. That
overwrote the log (``logs/4_cts.log``) but not the database.

Detailed routing ran at 10 threads. The first pass left 14,270 violations and the second
2,741 (about 30 minutes each on this machine).

Not checked
===========

The route had not finished when these figures were taken, so there is no ECO, GDS,
extraction or sign-off run of run 19. Run 18's routed figures and sign-off run stand for
this RTL.
