===========================================================
Verification 02: the four-state reset run on the netlists
===========================================================

``make check-reset-netlist`` simulates the synthesized top and lane netlists in Icarus with
every register X at power-up, applies the resets, and requires that none of the 64 watched
control outputs is X after release. It ran for the first time on the layout RTL (6ab1ef3,
the synthesized netlists of run top-31) and fails::

    check-reset: sequence 'together', 58 of 64 outputs never X after release
    MISS netlist together: g_lane[0].u_lane.rsv_rd_valid is X from 47.722 ns to 339.890 ns after release
    (the same for lanes 1 to 5)
    check-reset: sequence 'apart', 58 of 64 outputs never X after release
    MISS netlist apart: g_lane[0].u_lane.rsv_rd_valid is X from 108.138 ns to 399.834 ns after release
    check-reset: FAIL, 12 misses

The printed times are absolute, with the release at 40 ns and 100 ns. The RTL half passes
(64 of 64 in both sequences).

Cause
=====

The X was traced back from a waveform of the netlist run (lane 0, sequence ``together``):

.. list-table::
   :header-rows: 1

   * - time (ns)
     - what turns X
   * - before release
     - the low five bits of the copy unit's ``position`` (no reset by design, loaded only
       when a copy starts)
   * - 42.952
     - ``u_copy.dirty[0][0]``'s next value: cell ``_58430_`` (OA211x2) takes a position bit
       and its inverse from ``_58428_``, so it computes p and not p, which is 0 for every
       value but X in simulation (cells ``_58443_``, ``_58480_`` and ``_75149_`` alike)
   * - 43.896
     - 46 registers, among them all of ``u_copy.dirty`` and ``clean`` and bank 0's
       ``rd_dec``
   * - 44.840 to 46.728
     - ``copy_write_valid``, bank 0's ``merge_busy`` and ``rd_rsv``
   * - 47.672
     - ``rsv_rd_valid``

Enumerating the five position bits gives 0 at ``_58430_`` for all 32 values. A probe
replayed every clock edge of the run and showed, by enumeration or a SAT query, that each
of the 71 registers that turn X after release keeps its reset value up to 340 ns; in two
runs with every register, memory word and clock-gate latch started at random values
instead of X, ``rsv_rd_valid`` was 0 in every cycle in all six lanes. In the RTL the copy
unit writes nothing until a copy starts, whatever ``position`` holds. So the misses are the
gate-level simulation's pessimism about reconvergent X, not a missing reset. No cell
model causes them: the X comes from two paths that meet again across cells, and neither
the clock-gate nor the SRAM model is in the chain.

What stands
===========

The check stays as it is and fails, and the 12 misses stand in ``signoff/pending`` under
check-reset with this diagnosis. A proof step that would clear an X output only where the
values are shown known for every value of their X sources was written in the probe (about
560 lines of Python around Yosys SAT); it is not part of the project, since it is far from
a short check and has not been read through.

The probe also found two places where the check's models are optimistic: Icarus's flop
models load D on a clock edge that is X, and the SRAM model ignores X on its enables.
Nothing was hidden by them in this run (the registers behind the eight gated clocks of a
lane that go X after release stayed X), but a four-state run could miss an X there. The
bench clock's half period rounds to 472 ps at 1 ps resolution, so the run's period is
944 ps, which does not matter in a zero-delay simulation.
