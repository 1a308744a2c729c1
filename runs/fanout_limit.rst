=====================================================
Lane runs 07 and 08, top runs 02 and 03: fanout limit
=====================================================

Run records lane 02 and top 01 moved ``scan_en`` and ``test_mode`` out of the sign-off
budgets. Lane 07 and top 02 then ran with a flow SDC that gave them four core cycles and
set a fanout limit of 32 on every net. Lane 08 and top 03 dropped the fanout limit and
changed nothing else, on the same netlists (lane synthesized once, top synthesized once)::

    make lane-place lane-views top-place top-paths lane-paths THREADS=6

.. list-table::
   :header-rows: 1

   * - figure
     - lane 07 (limit)
     - lane 08 (no limit)
     - top 02 (limit)
     - top 03 (no limit)
   * - WNS at SS, ideal clocks
     - -75.3 ps
     - -56.6 ps
     - -608.0 ps
     - -650.5 ps
   * - TNS
     - -10.4 ns
     - -2.8 ns
     - -435.5 ns
     - -460.5 ns
   * - failing endpoints
     - 641
     - 272
     - 1,543
     - 1,552
   * - hold at FF, ideal clocks
     - +0.2 ps
     - +0.4 ps
     - +0.3 ps
     - -0.2 ps

Diagnosis
=========

In top 02 the worst resolver path began with three buffers that split the start
register's fanout into groups below 32 (``u_resolve/place34905``, fanout 14, and
``u_resolve/place34899``, fanout 24, 72 ps), most likely added by electrical repair for
the limit. Without the limit the lane gained 19 ps and most of its TNS on the same
netlist. The top did not gain: its resolver paths have 19 to 22 levels of logic and stay
600 to 650 ps short, and the top's netlist had changed between top 01 (-372.7 ps) and
top 02.

Top 03 showed two further paths of the flow's own making:

- ``scan_en`` to the lanes' ``scan_en`` pin, -540.5 ps on four cycles. Inside the lane,
  slew repair made the scan enable a chain of about 25 ``BUFx16f``, 1.4 ns from pin to the
  last ``SE`` pin, and the lane's timing view carries that as setup time. Four cycles were
  too few for the lane's chain and 1 mm of the top's. The scan enable changes only in
  test, at the 10 ns shift period, so the flow's SDC now gives it ten core cycles.
- The lockup latches behind the last lane to ``scan_out[0]`` to ``scan_out[3]``, -204 ps.
  The latch passes data from the falling edge, so the stream budget of 425 ps left about
  50 ps. These outputs now get no outside delay, with a matching ``[[timing.port]]`` entry,
  since the tester samples them a shift period later.

Not checked
===========

No clock tree, routing or hold repair was run. The lane's chain of scan enable buffers
stays as it is; it meets ten cycles and sign-off holds the scan enable constant.
