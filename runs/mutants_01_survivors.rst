============================================
Mutants 01: the six survivors of both levels
============================================

The mutant draws of both levels leave three survivors each. We ran both draws again on the
RTL of commit ``410530f`` to read exactly what each survivor changes, and then worked each
one through the RTL and the specification. Four of them cannot change what the block does
under any legal input: one sits in a branch that no input reaches, one only clocks registers
that hold, one only moves a load by half a period, and one needs a core reset shorter than
the specification allows. The other two are real changes, but only to the cycles in which
things happen. The delivered bytes, their order within each stream, the flags and every
counter that the specification fixes stay the same, so no test written from the
specification can fail on them. No test was added, and the RTL was not changed.

::

    signoff run signoff/dcmp_lane.toml --only bench,mutants -j 1 --out build/signoff/lane_base
    signoff run signoff/dcmp_top.toml --only bench,mutants -j 2 --out build/signoff/top_base

.. list-table:: Mutant figures on ``410530f``
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
     - replaced as proved
   * - lane (through lane 0 of the top's testbench)
     - 28 of 30
     - 19 of 20
     - 9, 14, 94
     - none
   * - top
     - 28 of 30
     - 19 of 20
     - 8, 11, 106
     - 4

At the top the tool's own equivalence attempt did not finish (``yosys had not finished after
15 minutes``), so none of the survivors was tried there.

The workload run of each survivor gives these figures, against 86,277 cycles, 126,242 stall
cycles and 1,235.9 resolver bytes a segment on the unmutated RTL. They come from
``mutants/runs/NUMBER.log`` of the two runs.

.. list-table:: Workload run of each survivor
   :header-rows: 1

   * - survivor
     - cycles
     - stall cycles
     - resolver bytes a segment
   * - lane 9
     - 86,277
     - 126,242
     - 1,235.9
   * - lane 14
     - 86,277
     - 126,242
     - 1,235.9
   * - lane 94
     - 86,277
     - 126,242
     - 1,235.9
   * - top 8
     - 85,434
     - 125,749
     - 1,221.3
   * - top 11
     - 86,277
     - 126,242
     - 1,235.9
   * - top 106
     - 86,230
     - 131,359
     - 1,228.2

Lane 9: cursor reset value in the source unit
=============================================

The tool's line is ``rtl/dcmp_lane_source.sv:83: bit 1 of a constant inverted in 'cursor
<= '0;'``. This is the branch taken when the copy pops the head command while the cursor
still points at it (``queue_pop`` with ``cursor + advance == 0``), and the mutant loads 2
there instead of 0.

No input reaches the branch. The cursor advances past a command other than a bank match in
the same cycle that it sees it, and the copy pops only a command that is present, so a head
of any other kind is always passed before its pop. A bank match is popped only when
``match_done``, which needs its last byte in the source window. That byte lies in the
match's final line, which the cursor reads only in the cycle that it advances past the
match, and the line returns from the bank at least one cycle later. So at every pop the
cursor is already past the head, and ``cursor + advance`` is at least 1.

Lane 14: copy unit's ``running`` in other states
================================================

The tool's line is ``rtl/dcmp_lane_copy.sv:350: 'state == S_RUN' stuck at 1, in the logic
of u_copy.running``. The net ``running`` feeds only ``running_window``, and that feeds
only the enables of the 32 clock gates of the history ring. The byte counts, the write code
and the pops take their own copy of the condition, which the mutant leaves as it is.

The mutant therefore opens some ring gates in more cycles and changes nothing else. Each
ring byte loads only on ``new_write[r] | from_load``. ``new_write`` is zero unless the
original condition holds, and in that case the original gate is open too, so every load
happens in the same cycles as before, and in an extra cycle the byte keeps its value.
The mutant is equivalent. The tool did not replace it, so we take it that its proof did
not finish within the minute it is given.

Lane 94: reset of the placement queue
=====================================

The tool's line is ``rtl/dcmp_lane.sv:498: ... stuck at 0 in 'rst | start', in the logic of
u_place_fifo.rst``. The queue between placement and classification then clears only at a
segment's start, not at a core reset.

A core reset that meets its minimum length makes this invisible. The specification's
section on reset lengths sets 40 ns, and the lane's ``rst`` is the pin's level delayed by
the synchronizer and two registers, so it lasts at least 41 cycles. The first reset cycle
clears the classifier's output register and the listed-copy table, so from the second
cycle on the classifier takes an entry every cycle (its ready is low only for a
listed copy against a full table). The queue holds two entries (its count can read three
from a random start), so it is empty
by the fifth reset cycle, with its count equal to the unmutated one. The entries taken
during the reset are lost in both designs, because the classifier's valid and the table's
pointers are held in reset. What is left is the queue's ready, which is 1 during the
reset instead of 0, and placement sends nothing until the next start, so it takes no push
either way. The queue's data registers are written again before they are read.

The mutant shows only with a lane reset of four cycles or less, which a reset at the
lane's own ports can give, so the tool cannot replace it at the lane level. At the top it
is unreachable for every legal reset.

Top 8: one byte of a listed copy's mark
=======================================

The tool's line is ``rtl/dcmp_lane_copy.sv:443: bit 1 of a constant inverted in '{1'b0,
current_line, 4'(b)} < skip_end'``, drawn in lane 3. It changes ``skip_mask[12]`` to
compare byte 14 instead of byte 12, so a listed copy whose end falls on byte 13 or 14 of a
line leaves byte 12 unmarked.

Marking is there so that a line with a listed copy inside it can go out whole, and an entry
is offered only after the line write that covers its marked bytes. With byte 12 unmarked,
the decoder never writes that byte, and the line goes out as a masked read-modify-write. A
masked write keeps byte 12 whether the resolver has written it yet or not, because the
wrapper never splits a read-modify-write. ``written`` can move past byte 12 earlier, but
only past bytes that the decoder does not own: any later copy that reads byte 12 hits the
live entry and is listed behind it, and an entry is still offered only when every decoded
byte before its end is in the bank. The bank's final contents, and so the output, are the
same. The entries are offered earlier, so the segments list and replay differently. The
workload takes 843 fewer cycles (85,434), with 1,221.3 resolver bytes a segment.

The specification does not fix any of these figures. Order between streams is free, and
``LISTED``, ``STALLS`` and ``RESOLVED_BYTES`` depend on timing, so the testbench checks only
their bounds. A test could show this mutant only by checking a cycle count that the
specification does not state.

Top 11: table slot 16 clocked on the falling edge
=================================================

The tool's line is ``g_lane[0].u_lane.u_table.g_slot[16].u_gate.u_icg`` with its ``CLK``
inverted. The gate's latch then follows the enable while ``clk`` is high, and the gated
clock rises at the falling edge. Slot 16 then loads the same values half a period earlier,
in the same cycles as before.

The only difference shows at the rising edge that closes a load cycle. Before the change,
registers that read slot 16 at that edge see its old contents, and with the mutant they see
the new ones. A slot loads only while it is the free slot at the write pointer of a table
that is not full. In such a cycle the source check masks it by ``slot_valid``, and the
retire logic cannot select it. The offer registers may sample it, but only when
``offer_next`` equals the write pointer, and ``offer_valid`` is then cleared at that same
edge. Those offer fields reach the resolver, which registers them beside the valid bit and
uses them only under ``start_entry`` or ``offer_usable``, and both need the valid bit. In a
simulation without delays the mutant is therefore equivalent. All its workload figures equal
the unmutated ones.

Top 106: resolver write held behind a stalled read on any lane
==============================================================

The tool's line is ``rtl/dcmp_resolve.sv:1731: 'read_main.lane == write_candidate.lane'
stuck at 1, in the logic of u_resolve.write_load``. The guard is there because a lane's
request register takes a write ahead of a read in the same cycle. Without it, a read waiting
on the same lane would be lost. With the mutant, a write to any lane waits while a read is
refused, which is only more cautious. The read is refused only while its lane's request
queue is full, and that queue drains on the bank port without waiting for the resolver, so
the write always goes out later. Every request is still made once and in order.

The change is in timing only. The bound that the specification gives (9 cycles from issue
to patched write) holds only when nothing contends, and a refused read means that its lane
is contended. The workload run changes its figures (86,230 cycles and 131,359 stall
cycles) but not its output, and the testbench cannot see the resolver's internal cycle
count.

Not done
========

No formal proof was written for these mutants. The four equivalent or unreachable ones rest
on the reasoning above, and the tool's own proof at the top did not finish. Mutants 8 and
106 have no test, because the specification fixes no cycle figure that they move. They stay
listed as survivors. Both levels remain within their bars.

Numbering on the frozen RTL
===========================

On the RTL of commit ``0bba8c1`` the top's mutant run gives 28 of 30 and 19 of 20 again,
with survivors 8, 11 and 108. Mutant 108 is the same stuck-at on ``write_load`` as 106
above (the tool numbers mutants by their place in the design, which the later RTL changes
moved), and 8 and 11 are unchanged.
