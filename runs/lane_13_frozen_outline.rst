======================================================================
Lane run 26: the revision's lane at the frozen outline, to sign-off
======================================================================

Run lane-26 takes probe lane-25p (*Lane run 25p*, the lane RTL of ``f8cd425`` laid out at
the frozen outline of 158.976 x 120.960 um, 19,229.7 um2, through global route) on through
detailed routing, the four ECO stages and the final stage, and runs the lane's whole
sign-off on it. The floorplan change is ``ee321b9``; the flow scripts after global route are
those of run lane-24 (*Lane runs 23 and 24*). The run continued lane-25p's build::

    make lane-final THREADS=4 ROUTE_THREADS=8 ECO_THREADS=8    (ECO_TRIES=6)

and the sign-off run, on the tree that lands with this record::

    signoff run signoff/dcmp_lane.toml --record -j 4

Stages
======

Setup at SS in ``func`` with the stage's parasitics, hold at FF; failing endpoints and TNS
from each stage's endpoint dump (``make stage-margins MARGIN_LEVELS=dcmp_lane``).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - failing
     - hold (ps)
     - what the stage did
   * - placement
     - -2.2
     -
     -
     -
     - lane-25p
   * - tree
     - -26.0
     - -1.212
     - 170
     -
     - lane-25p
   * - global route
     - -24.1
     - -2.616
     - 376
     -
     - lane-25p; 0 overflow
   * - detailed route, extracted
     - -48.6
     - -2.210
     - 190
     - +4.4
     - 0 violations after 50 min at 8 threads
   * - electrical ECO
     - -48.6
     - -2.217
     - 188
     - +3.7
     - nothing to repair; every scan input's net routed again (6,506 nets), one retry on
       DRT-1231 (``u_rsv_fifo.g_deep.entry[534]_reg/SE``) with that pin's net unwired
   * - setup ECO
     - -9.0
     - -0.115
     - 32
     - -7.9
     - 28 copy-ring clock gates delayed for useful skew, 117 cells resized (97 by Vt alone,
       95 keeping their wires), 76 nets routed again; +5.0 ps before the route
   * - hold ECO
     - -36.5
     - -0.413
     - 61
     - +5.2
     - five buffer-driven nets within 10% of the slew limit split (26 to 46 pins kept
       each), 13 hold buffers, 39 nets routed again
   * - Vt ECO
     - +5.1
     - 0.000
     - 0
     - +4.9
     - 227 cells one step faster by threshold voltage in five rounds (56 now SL), no route
   * - final
     - +5.1
     - 0.000
     - 0
     - +4.85
     - extracted again at every corner

The hold stage's net splits cost the setup that the setup stage had won (-9.0 to -36.5 ps,
on paths through the split nets), and the Vt stage took it back, as in run lane-24.

Project checks on the final lane
================================

* ``make stage-margins MARGIN_LEVELS=dcmp_lane``: PASS. 20,203 endpoints pass after the
  tree; their worst slack after the final stage is +5.1 ps (allowed down to -30 ps).
* ``make check-rc``: PASS, total wire capacitance -5.0% (estimated 65.173 pF, extracted
  68.597 pF over 54,961 nets; signal -5.3%, clock +1.0%). By layer, for reading: M2 -7.0%,
  M3 -5.8%, M4 +3.2%, M5 +30.1%, M6 +9.2% (flow against the extracted fit).
* ``make check-scan LEVEL=dcmp_lane``: PASS, four chains of 1,626 to 1,627 flops shifted end
  to end.
* ``make check-figures LEVEL=dcmp_lane``: utilization 55.7% (54 +- 2) and SLVT 18.9% pass;
  clock insertion 282.4 ps at SS passes (300); at SS the flops lie up to 47.7 ps from the
  mean (30 allowed: the setup stage's useful skew on 28 clock gates), at FF the insertion
  is 169.9 ps (140 allowed) and the flops lie up to 22.3 ps from the mean (15 allowed).
  The three clock misses are the tree of lane-25p, which these runs did not build again;
  they stay in ``signoff/pending``.

Sign-off
========

The recorded run reads ``SIGNOFF PASS dcmp_lane: 28 passed`` (verdict lines in
``runs/signoff_lane_26.txt``, figures in ``runs/signoff.csv``), in 58 minutes at four
threads beside a CI run and a top run. Among its items:

* setup +5.1 ps and hold +4.85 ps over every corner and mode (27,566 timed endpoints),
  slew and capacitance within their limits;
* DRC and LVS pass (the deck on 42 of the die's 208 windows, as the tool draws them);
* IR drop 0.38% on VDD and 0.30% on VSS (1% allowed), power 19.82 mW on the workload at TT;
* equivalence, the rtl check, the crossings, the bench (15 of 15), coverage (98.8% of lines
  and 98.5% of branches), the gate-level runs (24 of 24) and the lane's mutants (93.3% over
  all modules, 95.0% in control; survivors 9, 14 and 94);
* the die-area goal: 19,230 um2 against 19,230 (the die is 19,229.7 um2).

A first recorded run on the same tree read ``SIGNOFF FAIL`` with 27 checks passing: the
goals check failed only because the pending row for the die-area goal had nothing left
under it, and told us to remove it. The row went and the run was repeated with
``--record``; the figures above are the second run's.
