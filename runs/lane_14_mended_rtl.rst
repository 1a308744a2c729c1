=====================================================================
Lane runs 27 and 28: the flow on a new machine, and the mended lane
=====================================================================

Run lane-27 ran the lane RTL and flow of ``0ee71a6`` from an empty build on a new machine,
to global route, to check that the committed files rebuild run lane-26. Run lane-28 lays
out the mended lane of record *Verification 03* (the source unit's wait for the head fill
in a continuation, and ``seg_done_before`` in the done report) at the same frozen outline,
158.976 x 120.960 um, with the same flow::

    make lane-grt THREADS=4 ROUTE_THREADS=8 ECO_THREADS=8      (lane-27)
    make lane-views THREADS=4 ROUTE_THREADS=8 ECO_THREADS=8    (lane-28)

Run lane-27 reproduces run lane-26 to the picosecond at every stage it ran: -2.2 ps placed,
-26.0 ps (TNS -1.212 ns) after the tree, -24.1 ps (TNS -2.617 ns) at global route.

The mended lane synthesizes to 47,457 cells (47,883 before; ABC restructured the copy
unit's logic, and the mends themselves add a flop and a nine-bit gate in the source unit
and one flop in the done report). Its worst paths run from the copy unit's loaded line
through 28 cells into the copy ring (``loaded_line[3]_reg`` to
``u_copy.g_ring[21].stored[0]_reg``), as in run lane-26, but more of them fail.

.. list-table:: Run lane-28, setup at SS in ``func``, hold at FF
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - what the stage did
   * - placement
     - -25.2
     - -0.208
     - -0.4
     - 53% utilization
   * - tree
     - -21.6
     - -0.819
     - +4.4
     -
   * - global route
     - -41.9
     - -7.354
     - -2.4
     - 0 overflow
   * - detailed route, extracted
     - -42.1
     - -6.411
     - -1.4
     - 0 violations after 73 minutes at 8 threads
   * - electrical ECO
     - -50.5
     - -7.379
     - -1.3
     - stopped after 44 minutes on DRT-1231 (``u_readahead.g_slot[3].stored[109]_reg/D``
       has no access point) and passed when tried again with that pin's net unwired (62
       minutes), 106 minutes in all
   * - setup ECO, before its route
     - -16.5
     - -0.036
     -
     - 30 copy-ring clock gates delayed for useful skew (run lane-26: 28), 528 cells
       resized (392 by Vt alone, 350 keeping their wires), 274 nets to route again; the
       route was still running when this record was written (run lane-26 read +5.0 ps
       at the same point)
   * - hold and Vt ECO, final
     - not run
     -
     -
     - 

What was not done
=================

The setup ECO's route, the hold and Vt ECO stages, the final stage and the lane's sign-off
run had not finished when this record was written, so the mended lane is not signed off.
Its setup ECO left 53 endpoints failing, to -16.5 ps, before its route, where run
lane-26's passed, so the Vt stage will have more to mend than run lane-26's 227 swaps. Run lane-26's
``SIGNOFF PASS`` stands for the lane RTL of ``0ee71a6`` only. The lane's global route now
reads 17.8 ps worse than run lane-26's, with nearly three times the TNS, so its ECO stages
have more to mend.
