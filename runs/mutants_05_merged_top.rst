======================================================
Mutants 05: the merged top's survivors and new tests
======================================================

This record answers the survivors of the top's mutant check on the RTL of runs top-26 and
top-27 (the staging legs under credit, the resolver's return slots without an added cycle,
kept until now as ``runs/top_27_fixes.patch``), which a CI run on that RTL read at 83.3%
over all modules against the bar of 85%. Two survivors now fail a new bench check, one new
error case was added that the survivor it was written for does not fail, and four survivors
stay, listed below with what was tried.

Runs
====

::

    signoff run signoff/dcmp_top.toml --only lock,design,bench,mutants -j 4 --out build/so_fn

on the landing tree of run top-28 (the patch's RTL, the assertion arming below, the new
bench check and the new error case). ``SIGNOFF PARTIAL``: lock, design, bench (16 of 16) and
mutants pass. The mutant check took 2,015 s.

.. list-table:: Top mutant figures
   :header-rows: 1

   * - RTL and bench
     - all modules
     - control logic
     - survivors
   * - patch of run top-27, CI run before this record
     - 25 of 30 (83.3%)
     - 19 of 20 (95.0%)
     - 9, 10, 12, 28, 30 (all); 109 (control)
   * - landing tree of run top-28 (run so_fn)
     - 26 of 30 (86.7%)
     - 20 of 20 (100%)
     - 10, 12, 28, 30 (all)

The tool draws the same mutants on both trees (the arming register below is read only by
assertions, which the tool leaves out).

New checks
==========

Workload cycle count
    ``+test=workload`` now fails when the case's cycle count, first input beat to last output
    beat, leaves a band of 0.5% around the count of the RTL it was taken on (55,701 cycles,
    ``WORKLOAD_CYCLES`` in ``tb/dcmp_tb.sv``). The run is deterministic: its seed comes from
    the test's name, and four Verilator seeds gave the same count. Mutant 9
    (``dcmp_lane_copy.sv:443``, a constant bit of the skip mask's bound in lane 3) takes the
    workload in 54,850 cycles, and mutant 109 (``dcmp_resolve.sv:2532``, ``write_load``
    inverted in the write buffer's whole-line test, which decides whether a write is held to
    gather more bytes) in 53,965; both now fail. Both run faster than the design, so a check
    of the rate alone against a floor would not have caught them; each changes how the block
    schedules its work, and a deliberate change of that kind moves the reference in the same
    commit, with its reason. Mutant 109 reading 3.2% faster says that the write hold rule
    costs throughput on the workload; that is a performance question for the resolver, not
    answered here.

    The check was seen to fail: a copy of the bench with the reference set 1% above the
    design's count (56,258) built by Verilator as the path bench builds it, run with
    ``+test=workload``, ended ``BENCH FAIL`` on ``workload: 55701 cycles, outside 0.5% of
    the reference 56258``.

Beats past the packet
    The error case gained a staged packet whose first P bytes are the whole stream, decoding
    cleanly to L, with 16 more bytes in the beats (``beats_past_packet`` in
    ``model/cases.py``; ``make cases`` regenerates the case files). It was written for
    mutant 10 (``dcmp_top.sv:611``, the register that carries the dispatcher's beat-count
    fault to the resolver, held at zero in operation). The mutant still passes it: the lane's
    staging unit counts the beats against P as well (``dcmp_lane_stage.sv``, the
    ``packet_until`` check) and flags the segment itself, so the block flags the case with or
    without the dispatcher's fault. The case stays as a test of the interface's error rule.

Surviving mutants
=================

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what was tried
     - standing
   * - 10
     - ``dcmp_top.sv:611``: ``offer_reset`` inverted in ``fault_centre_valid``
     - the new error case and the existing ``packet_short`` and ``packet_long``; every
       segment is flagged the same with the mutant, since the lane's own beat count flags
       them
     - argued only: the two counts look redundant for every packet that reaches a lane; no
       equivalence run was made, so it is listed as a weakness
   * - 12
     - ``dcmp_clock_gate.sv:9``: the clock inverted at the clock gate of lane 0's table slot
       16
     - none new; the zero-delay simulation shifts that slot's registers by half a period
     - survivor, as in *Mutants 04*
   * - 28
     - ``dcmp_lane_stage.sv:124``: ``value == 16'(k)`` inverted in lane 5's
       ``second_record``
     - ``resolver``, ``eight_streams``, ``review``, ``formats`` and ``workload`` with the
       mutant: every figure and end time equal to the design's
     - survivor
   * - 30
     - ``dcmp_resolve.sv:1827``: ``issue_lane[1]`` stuck at 1 in ``slot_behind``, so a new
       return slot also waits behind lane 1's slots
     - the same five runs: every figure and end time equal to the design's, so on them the
       added waits never delay a return
     - survivor; a directed case that keeps a lane-1 read outstanding while another lane's
       return is ready would show it, and is not written

Assertion arming
================

The patch's assertions in ``dcmp_resolve.sv`` (the return slots' head flags and the return
head register against the slots) held from time 0 after a reset was first seen low, so a
random power-up state failed them in the random-start coverage run
(``+test=reset_min +verilator+rand+reset+2``) before the first reset. They now wait for a
reset to have been applied once (``checks_armed``, read by nothing else). The coverage run
on the landing tree is in *Top run 28*.
