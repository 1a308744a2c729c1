=======================================================
Lane runs 16 and 17: clock-gate enables after the tree
=======================================================

With a built clock tree, a clock gate's clock pin sits on the tree some 100 to 190 ps
ahead of the registers it feeds, because the gated branch has its own buffers. With the
gate's setup of 50 to 70 ps at SS, an enable has about 200 ps less than a path between
registers. The lane's second layout pass was limited by such enables after the tree
(``4_cts_endpoints.tsv``)::

    u_stg_fifo.u_tail_gate.u_icg/ENA     -129.1
    u_copy.g_ring[16].u_gate.u_icg/ENA    -83.5
    u_copy.g_queue[3].u_gate.u_icg/ENA    -65.6
    u_readahead.g_slot[2].u_gate.u_icg/ENA -64.7
    u_command_gate.u_icg/ENA              -54.6
    u_place_fifo.u_tail_gate.u_icg/ENA    -51.8

Each of these enables waited for a late ready, pop or byte count. We moved that signal
to the data side of the registers, and the gate now opens from registers or from a port
on a superset of the load cycles. Both runs were made with::

    make lane-cts THREADS=6

Changes
=======

.. list-table::
   :header-rows: 1

   * - gate
     - enable before
     - enable now
     - why the registers stay right
   * - staging input queue (``u_stg_fifo``)
     - push and pop against the count
     - ready and the write pointer
     - the queue is a two-entry ring (``LATE_READY``), the ready moves only the read
       pointer, and nothing reads the free entry at the write pointer
   * - resolver, drain and placement queues
     - push and pop against the count
     - head: valid or a count above zero, tail: a count of one
     - the head loads on its own condition (a select on D), the tail is read only at a
       count of two
   * - segment command (``u_command_gate``)
     - the valid port and the ready
     - the registered ready
     - the command loads on accept (a select on D)
   * - read-ahead slots
     - a fill at the slot
     - a free slot at the tail
     - the windows count no byte at or past the tail line
   * - copy queue entries
     - push and pop against the count
     - no gate (run 17)
     - each entry holds on its own load condition
   * - copy ring bytes
     - the cycle's byte count against the slot
     - run 16: a bit of the cycle's thermometer code, run 17: the 8 bytes from the position
       while the head runs
     - run 16 is the same function. In run 17 a byte of the window that the cycle does
       not write holds (a select on D), because it can still be read as history.

In run 16 the copy queue's gates opened on the count alone, with the entries holding on
their own load condition. Its worst path (``4_cts_setup.rpt``) launches from the queue and
captures in the staging unit 71 ps earlier::

    334.8  clock network delay, queue_source[4]_reg/CLK
    264.0  clock network delay, u_stage.beat_index[7]_reg/CLK
    -70.0  slack (VIOLATED)

The tree built each entry's gated branch two buffer levels deep, behind a clock gate on a
late leaf of the gates' own tree. Timed again from ``4_cts.odb`` with estimated
parasitics (``report_checks -format full_clock_expanded``), which read about 90 ps less
than the flow's report, the branch is::

    150.1 ^ clkbuf_leaf_11_clk/Y
    183.4 ^ u_copy.g_queue[0].u_gate.u_icg/GCLK
    217.1 ^ clkbuf_0_u_copy.g_queue[0].gated_clk/Y
    241.7 ^ clkbuf_3_7__f_u_copy.g_queue[0].gated_clk/Y
    241.7 ^ queue_source[4]_reg/CLK

against 210 to 220 ps for the registers on the main branch. The queue's fields run
through the source unit, the bank arbiter and the staging unit (about 25 levels), so the
late launch put the staging, classifier and bank registers at -40 to -70 ps. In the same
estimate of the second layout pass, the queue clocked at 203 ps, ahead of the main branch.
Run 17 takes the queue entries off their gates. The ring's thermometer code of run 16
still left its enable at -54.7 ps, so run 17 also opens the ring's gates from registers.

Figures after the tree
======================

.. list-table:: From ``4_cts.log`` and ``4_cts_endpoints.tsv``, every endpoint but the
   scan pins
   :header-rows: 1

   * - figure
     - second layout pass
     - run 16
     - run 17
   * - WNS at SS and FF
     - -129.1 ps
     - -70.0 ps
     - -23.4 ps
   * - TNS
     - -4,596 ps
     - -36,091 ps
     - -943 ps
   * - failing endpoints
     - 272
     - 1,445
     - 113
   * - endpoints below -20 ps
     - 71
     - 783
     - 13
   * - worst clock-gate enable
     - -129.1 ps
     - -54.7 ps
     - -5.2 ps
   * - WNS before setup repair
     - -212.4 ps
     - -151.9 ps
     - -117.8 ps
   * - hold at FF
     - +4.5 ps
     - +6.8 ps
     - +4.9 ps
   * - hold buffers
     - 3,005
     - 3,097
     - 1,210
   * - WNS at placement, ideal clocks
     - -12.0 ps
     - -6.7 ps
     - -5.2 ps
   * - cells synthesized
     - 45,276
     - 46,317
     - 46,346
   * - cell area after the tree, banks aside
     - 6,954 um2
     - 7,071 um2
     - 7,008 um2
   * - utilization, macros counted
     - 54%
     - 54%
     - 54%

Run 17 is the RTL on this branch. It does not reach the aim of -20 ps after the tree.

Worst paths after
=================

.. list-table:: Run 17, from ``4_cts_endpoints.tsv``
   :header-rows: 1

   * - slack (ps)
     - endpoints failing
     - endpoint group
   * - -23.4
     - 101
     - ``u_copy.g_ring[*].stored[*]``
   * - -5.2
     - 2
     - ``u_copy.g_ring[*].u_gate.u_icg/ENA``
   * - -3.6
     - 1
     - ``parse_pointer[*]``
   * - -2.1
     - 1
     - ``u_copy.dirty[*][*]``
   * - -1.3
     - 1
     - ``seg_pfx_byte1[*]``
   * - -1.0
     - 5
     - bank ``rsv_data[*]``

The worst path starts at ``u_copy.g_queue[1].stored[60]`` (the second command's
``literal_start[5]``), which picks the literal window's line pair, and ends at a ring byte.
The logic takes 858 ps, and the ring's gated branch clocks 42 ps ahead of the queue::

    303.3  clock network delay, u_copy.g_queue[1].stored[60]_reg/CLK
    260.9  clock network delay, u_copy.g_ring[16].stored[1]_reg/CLK
    -23.4  slack (VIOLATED)

This is the path that runs 12 and 14 had brought to within a few ps at placement. The
next step is the literal window's line pair for the command after a match, which could
be selected one cycle ahead from the queue's second entry.

Function
========

The lane bench passes 30 of 30 runs (``tb/lane/run.sh``) at every commit. For run 16's
ring change we compared the new byte writes with the old count compare in every cycle of
all 30 runs (a check in the RTL, removed afterwards), and it failed as it should when the
window was cut to 7 bytes. The top's bench passes on both RTLs with
``FIGURE lane_bytes_per_cycle 0.800`` and ``FIGURE cycles 81341``, the same cycle count as
before::

    signoff run signoff/dcmp_top.toml --only lock,design,bench --out build/so_bench -j 3

The four-state reset simulation passes on both RTLs, with 70 of 70 outputs never unknown
after release in both sequences (``scripts/checks/reset_check.py --source rtl``).

.. list-table:: Coverage and mutants, ``--only coverage`` and ``--only mutants``
   :header-rows: 1

   * - figure
     - run 16 RTL
     - run 17 RTL
   * - lines covered
     - 97.61%
     - 97.62%
   * - branches covered
     - 96.96%
     - 96.96%
   * - mutants caught, all modules
     - 29 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20

No line or branch of the changed code is among the uncovered. The survivors are:

- Survivor 11 (both RTLs) inverts the clock at the clock gate of table slot 16 of lane 0,
  the survivor of runs 13 and 14. We still know of no input sequence that shows it.
- The resolver survivor (105 in run 14, 107 and 106 here) holds
  ``read_main.lane == write_candidate.lane`` at 1 in ``write_load``. No test was added.
- Survivor 8 (run 17 RTL) inverts bit 1 of the constant in
  ``{1'b0, current_line, 4'(b)} < skip_end``, in the copy's ``skip_mask``. This line was
  not changed here, and the mutant is new in this sample. It needs a listed copy that
  ends inside the current line, and no test for it was added in these runs.

Not checked
===========

No global route, detailed route
or extraction was run, so nothing here shows the margin after routing. The lane's
timing views were not written again, so the top was not placed with this lane. The clock
gates that open on a superset now clock their registers in more cycles, and no power
figure was made for that. The three survivors above have no new test.
