====
Runs
====

``runs.csv`` has one row for each run that decided something: stage reached, WNS, TNS,
hold, overflow, DRC count, area and cells, with the record (``.rst``) that explains it.
Figures in the records come from the tool's own reports under ``build/flow/<level>/``.
Records named ``perf_*`` are testbench runs of the throughput figure. They take their
figures from the bench's own lines and have no row in the table.

``dcmp_top_place.png`` and ``dcmp_lane_place.png`` are generated from the placed
databases by ``flow/scripts/picture.tcl`` and ``flow/scripts/picture.py``
(``make build/flow/<level>/3_place.png``). Logic is blue, registers red,
buffers green, macros grey and pins yellow.
