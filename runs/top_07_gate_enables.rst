===============================================
Top RTL 07: clock-gate enables after the tree
===============================================

Top run 06 built the top's clock tree and left 79 clock-gate enables failing, from
-235.6 ps down to -14.2 ps at SS. A gate's clock pin sits on the tree 100 to 330 ps ahead
of the registers that it feeds, and ICGx1 needs 50 to 80 ps of setup at SS (more behind a slow edge), so an enable that
waits for a lane's ready, a return valid or ``sf_tready`` loses its whole cycle. We moved
those signals off the enables in the merger, the staging queue, the dispatcher and the
resolver, as was done for the lane in lane runs 16 and 17. Every changed gate now opens
from registers, on a superset of its load cycles. Where the registers behind it must still
hold in the extra cycles, the load condition stays on the data side as a select on D.

No layout was run for this change. Synthesis, placement and the clock tree were not run
again, so the slacks below are those of run 06 on the old RTL, and nothing here measures
the new enables after the tree. The evidence is the structure of the RTL, the bench, the
coverage and the mutants.

Changes
=======

.. list-table:: Gates changed, worst first by their run-06 slack
   :header-rows: 1

   * - gate (run-06 slack)
     - enable before
     - enable now
     - why the registers stay right
   * - merger beat halves, ``g_engine[*].g_slot[*].u_high_gate`` and ``u_low_gate``
       (-235.6, -216.6 ps)
     - the return valid at the engine, the line's parity and the write slot
     - the engine active, the parity of its returned count, the write slot, and the slot
       not full
     - a half at the write slot is unread until its slot is full, and a full slot is closed
   * - resolver write spare, ``u_write_spare_gate`` (-222.0 ps)
     - a push that the main request does not take
     - the spare empty
     - an empty spare is never read, and alignment never pushes into a full one
   * - merger beat register, ``u_output_gate`` (-219.0 ps)
     - the beat taken, with ``sf_tready``
     - a head slot full
     - the load waits for a free port on D, so the register is the same function as before
   * - staging slots, ``u_stg.g_slot[*].u_gate`` (-194.7 ps)
     - a push stored behind the head, with the lanes' ready
     - a push at the write pointer
     - a push that goes straight to the head leaves the queue empty, and the slot at the
       write pointer is then unread
   * - staging head, ``u_stg.u_head_gate`` (-176.7 ps)
     - the head loaded, with the lanes' ready
     - an entry stored or pushed
     - the load waits for a free head on D, the select that the lane valids already had
   * - dispatcher owners, ``g_bank[*].u_tid_gate`` (-154.8 ps)
     - a placement at this bank, after the lane search
     - the allocation state
     - the load waits for the placement at this bank on D
   * - resolver return slots, ``g_channel[*].g_slot[*].u_gate`` (-118.6 ps)
     - a returned line stored, with the alignment's consume
     - a returned line at the write pointer
     - a line consumed at once leaves the channel empty, and the slot at the write pointer
       is then unread
   * - resolver main write, ``u_write_main_gate`` (-107.2 ps)
     - the request loaded, with the lanes' ready
     - the spare full, or a data or head-done op at the head
     - the load waits for ``write_load`` on D
   * - dispatcher contexts, ``g_context[*].u_gate`` (-105.7 ps)
     - a placement for this stream, after the lane search
     - the allocation state and the stream's tid
     - the load waits for the placement on D
   * - resolver shadows, ``u_shadow_gate`` (-83.7 ps)
     - a copy step, after the chunk's cover and the read checks
     - a planned chunk in the copy state
     - the shift waits for the copy step on D
   * - resolver op slots, ``g_op[*].u_gate`` (-57.2 ps)
     - an op stored behind the head, with the alignment
     - the write pointer, and the queue not full
     - the slot at the write pointer holds no op until a stored op moves the pointer
   * - resolver descriptors, ``g_record[*].u_descriptor_gate`` (-36.5 ps)
     - the placement event at this bank
     - the record inactive
     - a bank is placed only while its record is inactive and is read only while active
   * - dispatcher spare, ``u_spare_gate`` (-34.6 ps)
     - an input beat that the head does not take
     - the spare empty
     - an empty spare is never read
   * - resolver prefixes, ``g_record[*].u_prefix_gate`` (-17.9 ps)
     - the lane's prefix pulse at this bank
     - the record inactive, or its prefix not yet seen
     - a segment has one prefix pulse, and the head job reads the prefix only after it
   * - dispatcher head, ``u_head_gate`` (-14.2 ps)
     - a free head and a beat to take, with the input handshake
     - a free head
     - an idle beat loaded into a free head is never read, because ``head_valid`` falls

Every new enable is a function of registers through a compare or two and a gate. The
worst run-06 path shows what this removes. The merger's high half waited for the return
valid, which the top selects among the lanes by ``drain_lane[0]_reg``, and for four levels
of the merger's logic, and reached the gate at 1482.6 ps with a 315 ps slew. Its enable now
starts at the engine's ``active``, ``returned[0]``, ``write_slot`` and ``full`` registers.

Two groups are left as they were. The resolver's forward buffer (``u_forward_gate``,
-34.6 ps) shifts on every aligned data write, so a wider enable would need a select on D
for 9 entries of 156 bits. The carried state (``g_record[*].u_carry_gate``, -21.1 ps) is
read as the successor's predecessor after its own record is inactive, so it has no free
cycles to open in. Neither was changed.

Cost
====

The selects on D add about 1,000 two-input muxes: 294 on the merger's beat register, 154
on the staging head, 158 on the main write request, 252 on the shadows, and 128 on the
dispatcher's owners and contexts. The gates that open on a superset clock their registers
in more cycles. The op slots and the descriptors now clock in nearly every cycle of an
idle record or queue. No synthesis was run, so the area is not measured, and no power
figure was made for the extra clocking.

Function
========

The cycle count and the workload figure are unchanged, because every register still
loads the same value in every cycle that reads it::

    signoff run signoff/dcmp_top.toml --only lock,design,bench --out build/so_bench -j 3

.. list-table:: Bench, coverage and mutants on this RTL
   :header-rows: 1

   * - figure
     - result
   * - bench runs
     - 12 of 12 pass
   * - ``bench_cycles``
     - 86,277
   * - ``bench_lane_bytes_per_cycle``
     - 0.754
   * - lines covered
     - 98.72% (2,629 of 2,663)
   * - branches covered
     - 98.10% (1,133 of 1,155)
   * - mutants caught, all modules
     - 28 of 30 (93.3%)
   * - mutants caught, control logic
     - 19 of 20 (95%)
   * - four-state reset simulation (``make check-reset-rtl``)
     - pass, 70 of 70 outputs never unknown after release in both sequences

Coverage and mutants come from ``--only coverage --out build/so_cov -j 2`` and
``--only mutants --out build/so_mut -j 4``.

No line or branch of the changed code is among the uncovered. The draw put two mutants
into the new code, ``place_now`` stuck at 0 on a context's select (caught by
``test=review2``) and ``engine_active[0]`` stuck at 0 in a high half's enable (caught by
``test=resolver``). The three survivors are those of lane run 17, outside the changed code:

- Survivor 8 inverts bit 1 of the constant in ``{1'b0, current_line, 4'(b)} < skip_end``,
  in the copy's ``skip_mask``.
- Survivor 11 inverts the clock at the clock gate of table slot 16 of lane 0.
- Survivor 106 holds ``read_main.lane == write_candidate.lane`` at 1 in ``write_load``.

No test was added for them here.

Not checked
===========

No synthesis, placement, clock tree or routing was run, so the new enables have no slack
figure, and the rest of run 06's failing groups (``u_resolve/req_valid``, the merger's
beat halves on D, the scan enable of the ring) are not addressed here. The area of the
selects on D and the power of the wider gates are not measured. The three mutant survivors
have no new test.
