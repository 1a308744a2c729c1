===================================================
Hand-off 01: the signed-off lane's views, timed
===================================================

``make lane-handoff`` wrote the lane's hand-off views from run lane-26's final database
(the signed-off lane at the frozen outline, *Lane run 26*), and ``make check-handoff``
timed them against that database. The views are those of commit 299e283, whose abstract
gives the top the lane's own M6 shapes (*Top runs 30 to 32*); its Liberty files are the
same bytes as before.

Run
===

The lane's build of run lane-26 was copied to a build folder of its own, and from there::

    make lane-handoff THREADS=4 ROUTE_THREADS=8 ECO_THREADS=8
    make check-handoff HANDOFF_LEVEL=dcmp_lane CHECK_THREADS=2
    make check-handoff-selftest HANDOFF_LEVEL=dcmp_lane CHECK_THREADS=2

The hand-off folder holds the GDS, the abstract LEF, the Liberty at SS, TT and FF (each
written in a session of its own, from the SDC without port drivers), the final netlist,
the SPEF and the SDC files, with ``manifest.txt`` of their checksums.

Results
=======

Each line is one OpenROAD session: worst slack and TNS in ps, and the count of drivers
without parasitics. The ``reference`` side reads the final database and its SPEF, the
``handoff`` side reads only the hand-off folder.

.. code-block:: text

    HANDOFF reference dcmp_lane func slow: setup 5.0955 0.0000, hold 25.6122 0.0000, unannotated 412
    HANDOFF reference dcmp_lane func typical: setup 99.8935 0.0000, hold 13.0266 0.0000, unannotated 412
    HANDOFF reference dcmp_lane func fast: setup 144.6738 0.0000, hold 4.8505 0.0000, unannotated 412
    HANDOFF reference dcmp_lane shift slow: setup 3631.0190 0.0000, hold 33.7442 0.0000, unannotated 412
    HANDOFF reference dcmp_lane shift typical: setup 3716.0177 0.0000, hold 19.6676 0.0000, unannotated 412
    HANDOFF reference dcmp_lane shift fast: setup 3761.9650 0.0000, hold 9.5921 0.0000, unannotated 412
    HANDOFF handoff dcmp_lane func slow: setup 5.0955 0.0000, hold 25.6122 0.0000, unannotated 412
    ...
    HANDOFF handoff dcmp_lane shift fast: setup 3761.9650 0.0000, hold 9.5921 0.0000, unannotated 412
    HANDOFF PASS dcmp_lane: the hand-off views time as the database within 0.5 ps

Every figure of the hand-off equals the database's. The slow-corner setup slack, +5.1 ps,
and the fast-corner hold slack, +4.85 ps, are those of the lane's sign-off run. The 412
drivers without parasitics are the same on both sides; they were not listed one by one.

The self-test stopped on a hand-off without its slow Liberty and failed on one whose SPEF
has every capacitance 25% high, as it must.

Not done
========

The top's hand-off and its check wait for a routed top. The lane's views were not loaded
together with the top's in one session, which the check does only at the top.
