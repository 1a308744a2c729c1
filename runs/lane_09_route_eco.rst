====================================================
Lane run 20: routed, the first ECO, GDS and sign-off
====================================================

The lane RTL of runs 18 and 19 was built again from the committed files on a 2.6 GHz
machine of 15 cores, through the ECO stage to GDS::

    make lane-impl-views                      (THREADS=6)
    make lane-final ROUTE_THREADS=8
    make lane-views
    signoff run signoff/dcmp_lane.toml -j 6 --out build/so/lane20

Up to global routing it repeats run 19 to the last digit. The ECO and final stages ran with
commit ``464fd21``'s ECO script (clock drivers sized above 55 ps at SS).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / hold (ps)
     - TNS (ns)
     - time (s)
   * - placement, ideal clocks
     - -5.16 / +1.37
     - -0.035
     - 365 and 215
   * - clock tree, after repair (1,210 hold buffers)
     - -23.38 / +4.93
     - -0.943
     - 1,124
   * - global route, after repair
     - -46.03 / -7.39
     - -5.994
     - 1,587
   * - detailed route (0 violations after 10 passes), extracted at the ECO's start
     - -49.82 / -7.46
     - -4.693
     - 4,575
   * - ECO: 388 cells resized (326 by Vt), 20 hold buffers, 971 nets routed again
     -
     -
     - 35 and 2,335
   * - final, extracted
     - -33.15 / +4.96
     - -1.647
     - 79

The extracted figures before the ECO equal run 18's sign-off (-49.8 ps, -7.5 ps), so the
flow's extraction and the sign-off's agree on this lane. After the ECO 134 endpoints fail
setup at SS, 114 of them ``u_copy.g_ring[*].stored[*]``, the rest the parser's pointer
(7) and single registers. The worst path runs 27 levels from ``u_copy.literal_next[6]``
to ``u_copy.g_ring[1].stored[3]``. Hold is met at FF.

The ECO found five clock nets whose pins exceed 55 ps at SS (57.9 to 64.8 ps), four of
them behind the table slots' clock gates (slots 12, 13, 15 and 21) and one register leaf,
all driven by a BUFx16f already, so it sized none. Those nets need their loads split.

Two ECO sessions did not finish. The first stopped after its detailed route on
``invalid command name "iter"``: the ECO script was edited while the session was reading
it, and OpenROAD reads a script as it runs it. The second was ended by the kernel's
out-of-memory killer 20 minutes in, while a clean-checkout CI run shared the machine (the
ECO's detailed route peaks at 22 GB at 8 threads). Their logs are kept as
``5_2_eco_repair_oom.log``; the third run is the one above.

Project checks on this run
==========================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make stage-margins MARGIN_LEVELS=dcmp_lane``
     - PASS: 19,279 endpoints pass after the tree; the worst of them after routing is
       -20.6 ps, against -30
   * - ``make check-figures LEVEL=dcmp_lane``, layout
     - utilization 54.2%, SLVT 19.6% (10,652 of 54,342 cells): pass
   * - ``make check-figures``, clocks at SS
     - insertion 280.4 ps (at most 300), flops within 28.1 ps of the mean (30): pass;
       skew 49.2 ps
   * - ``make check-figures``, clocks at FF
     - insertion 171.0 ps against 140 and flops within 24.7 ps of the mean against 15:
       two misses
   * - ``make check-scan LEVEL=dcmp_top``
     - PASS: the top's five chains shift through run top-10's netlist after its tree with
       this lane's routed netlist

``dcmp_lane_20_final.png`` is drawn from the GDS (``flow/scripts/gds_picture.py``).

Sign-off
========

``signoff run signoff/dcmp_lane.toml -j 6`` on this run: 25 checks pass, among them DRC
(0 violations in the windows the deck ran), LVS (metal and vias traced to the cells'
pins; the kit has no LVS deck), IR drop 0.36% against 1.0%, power 18.4 mW, equivalence,
gate-level simulation, routing, electrical, corners, crossings, coverage and mutants.
Two stay open on their pending rows:

* slack: setup -33.155 ps at SS in func, 137 of 12,718 endpoints, TNS -1.647 ns; hold
  passes at every corner (+5.0 ps at FF);
* clocks: 62.542 ps of slew at TT on 3 of 6,180 clock pins (at most 60), the registers
  behind table slot 12's gate.

``record`` failed, since ``runs/signoff.csv`` held run lane-18's figures and the bench
figures have moved with the staging legs (for example 0.772 decoded bytes a cycle a lane
against 0.754). A second run, ``signoff run signoff/dcmp_lane.toml --record -j 8``, wrote
this RTL's figures there and ended ``SIGNOFF OPEN dcmp_lane (not signed off): 25 passed;
open: slack, clocks``.
