==============================================
RC correlation 01: the routed lane, by layer
==============================================

``make check-rc`` compared only the total wire capacitance of the routed lane, estimated
with the flow's layer RC against OpenRCX. It now also prints each routing layer's routed
length and a capacitance a um fitted to each side, beside the flow's own value, so that the
fit of the layer RC can be read layer by layer. The pass or fail still comes from the totals.

Run
===

We read the routed lane of run lane-22 (*Lane run 22*), ``build/flow/dcmp_lane/5_route.odb``
of that run, in place and without writing to it. It has no ``6_final.odb`` yet. The check
ran from this branch with ``CHECK_FLOW`` and ``CHECK_PLATFORM`` set to the run's
``build/flow`` and its ``platform/asap7``, at 2 threads:

.. code-block:: text

    make check-rc CHECK_FLOW=<lane-22>/build/flow CHECK_PLATFORM=<lane-22>/build/flow/platform/asap7 CHECK_THREADS=2
    make check-rc-selftest (same settings)

The two took 42 and 50 s.

How the layer values are found
==============================

The flow's value for a layer is the ``-capacitance`` of its ``set_layer_rc`` line in the
file that the set-up names as ``set_rc``, the generated ``setRC.tcl`` of the platform. Its
values come from the platform's correlation over four designs, as its header says, with M1
set to a minute positive value. The same file also sets the averages that ``set_wire_rc``
uses, 0.1733 fF a um for signal nets and 0.1445 for clocks.

``rc_parasitics.tcl`` writes ``layer_lengths.tsv``, with one row for each signal and clock
net that has a wire. It walks the net's wire with the ODB wire decoder and, on every point
of a path, adds the distance from the point before to the current layer. A via changes
only the layer. The sums per layer agree with the detailed router's own report in
``5_route.log`` to within 1 um:

.. code-block:: text

    Total wire length = 388089 um.
    Total wire length on LAYER M2 = 94692 um.
    Total wire length on LAYER M3 = 148062 um.
    Total wire length on LAYER M4 = 103330 um.
    Total wire length on LAYER M5 = 28503 um.
    Total wire length on LAYER M6 = 13498 um.

``rc_correlation.py`` reads each net's total capacitance from the ``*D_NET`` line of both
SPEF files and fits the model ``C(net) = sum over layers of c(layer) x length(net, layer)``
by least squares over all 55,175 nets, signal and clock together (numpy ``lstsq``, or the
normal equations when numpy is missing). The model has no via, pin or constant term, so via
and coupling capacitance that does not scale with a layer's length is spread over the
layers. Before the table, the same fit is run on each net's flow capacitance computed from
its own lengths, and it must give the flow's values back within 0.1%. It gives them back
within 3e-13%.

Results
=======

.. code-block:: text

    check-rc: per-layer fit over 55175 nets, for reading only (the totals decide)
    layer   length (um)  flow fF/um  extracted fit  flow vs fit  estimated fit  fit vs flow
    M2          94693.0      0.1845         0.1987        -7.1%         0.1576       -14.6%
    M3         148062.6      0.1540         0.1617        -4.8%         0.1714       +11.3%
    M4         103330.6      0.1894         0.1853        +2.2%         0.1712        -9.6%
    M5          28504.0      0.1716         0.1252       +37.1%         0.1690        -1.5%
    M6          13498.8      0.1761         0.1631        +8.0%         0.1735        -1.5%
    check-rc: PASS, total wire capacitance within 10%

.. list-table:: Totals of the lane, run lane-22
   :header-rows: 1

   * - nets
     - count
     - estimated (pF)
     - extracted (pF)
     - difference
     - result
   * - signal
     - 54,348
     - 62.463
     - 65.703
     - -4.9%
     -
   * - clock
     - 827
     - 2.983
     - 2.944
     - +1.3%
     -
   * - all
     - 55,175
     - 65.445
     - 68.647
     - -4.7%
     - pass

The totals are the same as the check gave before this change. M1, M7 and above carry no wire.

Against the extraction, the flow's values for M2, M3, M4 and M6 lie within -7.1% and +8.0%
of the fit. M2 and M3, which carry 63% of the wire, are priced 7.1% and 4.8% below it. M5
looks 37% high, but it carries 7% of the wire, and every one of the 3,698 nets on it also
runs on M4 or M6, so its own coefficient is poorly fixed. We read the M5 row as uncertain rather than as a
fault of its value.

The estimated fit does not give the flow's layer values back, and it should not. The check
estimates from placement by default, and ``estimate_parasitics -placement`` prices each
net's Steiner tree at the ``set_wire_rc`` averages, with no layer at all. Its fitted rows
all lie between 0.158 and 0.174 fF a um, around the signal average of 0.1733, so the fit is
seeing the average spread over the routed layers. The passing total therefore says that
the average agrees with the extraction, not that each ``set_layer_rc`` value does.

The clock nets seem to be priced at the signal average as well. We read the check's files
by hand for the nets with more than 5 um of wire and divided each net's estimated
capacitance by its routed length. The median is 0.1677 fF a um over 13,043 signal nets and
0.1692 over 668 clock nets, where the clock average is 0.1445. The session reads no
constraints, so no net is known to be a clock when the estimate is made, which we take to
be the cause. The clock row of the totals therefore compares the signal average too.

For comparison we also ran the check once with ``RC_ESTIMATE=global_routing``, which
prices route guides by layer. Its fit comes near the flow's values on M3 to M6 and
not on M2, and its total fails the check:

.. code-block:: text

    all        55175          76.526          68.647      +11.5%  MISS
    M2          94693.0      0.1845         0.1987        -7.1%         0.2208       +19.6%
    M3         148062.6      0.1540         0.1617        -4.8%         0.1601        +4.0%
    M4         103330.6      0.1894         0.1853        +2.2%         0.1867        -1.4%
    M5          28504.0      0.1716         0.1252       +37.1%         0.1721        +0.3%
    M6          13498.8      0.1761         0.1631        +8.0%         0.1751        -0.6%

On a routed lane, ``global_route`` routes no net. A session by hand with ``-verbose`` on the
same database reports ``Routed nets: 0`` and ``Total wirelength: 0 um``. The database keeps
the flow's route guides (25,717 on its first 2,000 nets), so the layer estimate must have
priced those, which we take to be OpenROAD loading the stored guides when it has no routes
of its own. No log line confirms it. It is a reading only and not a result of the check.

The check's own test
====================

``make check-rc-selftest`` still fails the lane with every capacitance 25% high (all nets
+19.2%, MISS). Two new cases read the extracted SPEF as both sides, so that the totals agree
at +0.0% and pass, and then fail on the length table alone:

The second line is shown with its tabs as spaces.

.. code-block:: text

    check-rc: FAIL, no layer lengths build/checks/rc_lengths/layer_lengths.tsv
    check-rc: FAIL, build/checks/rc_lengths/layer_lengths.tsv: unread line _00998_ signal 0.000 2.232 1.422 0.000 0.000 0.000 0.000 0.000 0.000 -

In the scaled case, the estimated fit rises by the 25% on every layer, as it should.

Not done
========

- The specification sets no limit for a layer, so the rows decide nothing. A limit would
  need a per-layer estimate first, since the default placement estimate has none.
- The fit has no via or pin term and is not split by signal and clock. We did not look at
  the residual of each net.
- The clock nets of the estimate appear to be priced at the signal average, since the
  session reads no constraints. We did not change the check to read them.
- The lane has no ``6_final.odb`` yet. The check should be run again on it.
- ``RC_ESTIMATE=global_routing`` does not give a fresh global route on a routed lane, as the
  check's notes had it. Which routes it prices is inferred above, not confirmed.
