=================================================================
Lane run 29: the mended lane's ECO stages, and the port budgets
=================================================================

Run lane-29 takes run lane-28's database after its electrical ECO (``5_2_eco_electrical``,
-50.5 ps extracted; ``runs/lane_14_mended_rtl.rst``) through the setup, hold and Vt ECO
stages and the final stage again, with the changes below, at 4 threads, 8 for the ECO
stages::

    make lane-final lane-views THREADS=4 ROUTE_THREADS=8 ECO_THREADS=8
    signoff run signoff/dcmp_lane.toml --record -j 10

The lane RTL is that of ``535ee4f`` (the lane files of ``ef8b968``), the outline run
lane-26's, 158.976 x 120.960 um.

Cause: the port budgets' register
=================================

The lane's port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival`` in the boundary SDC), and that register is chosen when the SDC is
read. Two things moved it away from the mean in the flow's sessions:

* Run lane-28's setup ECO delayed 30 copy-ring clock gates for useful skew after the SDC
  was read. The chosen register, a store of ring entry 24, was one of them, 36.5 ps later,
  so every input path lost what the buffer added and the repair ended on the input ``rst``
  at -16.5 ps::

      565.8  872.2 v input external delay          (from u_copy.g_ring[24].stored[0]_reg/CLK)
                          -16.5   slack (VIOLATED)  rsv_entry_valid_reg/D

* Every ECO session and the final stage read the SDC before the extracted parasitics, so
  the register was chosen on a tree without wires. Run lane-29's final database read
  -9.5 ps on ``rst`` to ``rsv_entry_valid_reg`` that way, and +0.1 ps with the boundary
  read again after the parasitics, which is how sign-off reads it.

Changes
=======

``flow/scripts/eco_setup.tcl`` (commit ``4149c42``)
    The boundary is read again after the skew buffers. A register that still misses while
    every path leaving it keeps 30 ps gets a ``BUFx2_ASAP7_75t_R`` in front of its clock
    pin, and the repair runs once more. Four registers were delayed (the parse pointer at
    -11.1 ps, then +8.6 ps, and three copy-ring stores).

``flow/scripts/final.tcl`` (commit ``0ec8d9f``)
    The boundary is read again after the extracted parasitics, before the reports.

``flow/scripts/eco_vt.tcl`` (commits ``2b69857`` and the one before it)
    The boundary is read again at the start of the stage. The register that captures a
    failing path may swap too, since its setup time falls with its threshold voltage: a
    path from an input port has no other register, and every cell on the path from ``rst``
    was already SL. The capturing register is found by the path's end pin (the path's pin
    list runs from the endpoint back to the clock source, so its last pin is the
    startpoint). The stage may take twelve rounds instead of eight.

``flow/scripts/eco.tcl`` is unchanged, so the electrical and hold stages still read the
SDC before the parasitics (listed in the README).

Stages
======

.. list-table:: Run lane-29, setup at SS in ``func``, hold at FF, extracted unless noted
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - what the stage did
   * - electrical ECO (run lane-28's)
     - -50.5
     - -7.379
     - -1.3
     - 
   * - setup ECO, before its route
     - -2.0 (the repair's own estimate)
     - -0.002
     - -11.3
     - 30 clock gates and 4 registers delayed; 415 cells resized (316 by Vt alone), 246
       nets routed again, 0 violations, 60 minutes
   * - setup ECO, routed
     - -29.8
     - -0.990
     - -21.3
     - 155 endpoints fail, in the parse unit, the copy unit and the table's slot valids
   * - hold ECO
     - -29.8
     - -0.963
     - +4.8
     - 164 hold buffers, one net split for slew, 309 nets routed again, 0 violations, 45
       minutes
   * - Vt ECO, first version, and final stage before its change
     - -9.5 (read against the unwired tree's register)
     - -0.132
     - +4.2
     - 535 cells faster by Vt (116 now SL), no net routed again
   * - the same final database, boundary read after the parasitics
     - +0.1
     - 0
     - +4.2
     - sign-off (stopped after its ``sdc`` step, every step so far passing but one) read
       ``setup/func/SS: -0.000419 ns, rst to rsv_entry_valid_reg/D; 1 of 13378
       endpoints``
   * - Vt ECO, second version
     - +1.9
     - 0
     - +2.4
     - 645 cells faster by Vt (113 now SL), six put back for hold, twelve rounds, no net
       routed again
   * - final
     - +1.9
     - 0
     - +2.4
     - 56.9% utilization (10,416 um2 of cells)

The setup ECO's route lost 27.8 ps against the repair's estimate. The router's first three
passes keep the nets that still have wires, but it walks the whole lane in each pass
(0th pass 4,451 violations, 14 to 16 minutes), and its later passes reroute the nets
around each violation, so a routed ECO stage costs about as much as the first route and
moves untouched paths. The hold stage's route moved setup by 0.01 ps.

Sign-off
========

The recorded sign-off run on the final database reads ``SIGNOFF PASS dcmp_lane: 28
passed`` (``runs/signoff_lane_29.txt``, figures in ``runs/signoff.csv``), once the
``dcmp_lane:slack`` row had left ``signoff/pending`` (a first start failed only on that
row, with nothing failing under it, and was stopped): setup +1.878 ps and hold +2.442 ps
over 27,580 timed endpoints, every corner and mode, slew and capacitance, DRC, LVS (metal
and vias traced to the cells' pins), equivalence, the crossings, the bench, coverage
98.8% of lines and 98.5% of branches, gate-level runs, mutants 93.3% and 95.0% in control
(survivors 9, 14 and 94, as in run lane-26's), power 19.92 mW and IR drop 0.35% on VDD
and 0.29% on VSS, with the die at 19,229.7 um2 and 47,455 synthesized cells by its count.

Project checks on the final database
====================================

* ``make check-scan LEVEL=dcmp_lane``: PASS, 4 chains of 1,627 or 1,628 flops.
* ``make stage-margins MARGIN_LEVELS=dcmp_lane``: PASS, 20,244 endpoints pass after the
  tree and the worst of them ends at +1.9 ps.
* ``make check-figures LEVEL=dcmp_lane``: SLVT share 19.7% (at most 32) and insertion at
  SS 277.6 ps (at most 300) pass; utilization 56.9% against 54 +- 2, flops within 38.1 ps
  of the mean at SS against 30, insertion at FF 168.2 ps against 140 and flops within
  26.0 ps at FF against 15 miss (run lane-26: 55.7%, 47.7 ps, 169.9 ps, 22.3 ps). The
  skew figures include the useful skew of the setup stage.

* ``make check-rc``: total wire capacitance -6.6% against the extraction (signal -6.9%,
  clock +0.7%), within 10%; by the per-layer fit, for reading only, M2 -5.2%, M3 -5.7%,
  M4 -0.8%, M5 +15.0% and M6 -1.6%.

* ``make lane-handoff`` and ``make check-handoff HANDOFF_LEVEL=dcmp_lane``: ``HANDOFF
  PASS``, the hand-off views time as the database within 0.5 ps in both modes at every
  corner (``func``: setup +1.88 ps at SS, +72.64 at TT, +106.84 at FF; hold +8.54, +7.50
  and +2.44 ps; 450 drivers unannotated on each side, against 412 in record *Hand-off 01*).

``runs/dcmp_lane_29_final.png`` is the final lane from its GDS.
