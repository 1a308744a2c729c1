#!/bin/sh
# Proof for lane mutant 14 (the copy unit's running flag stuck in every state). The flag only
# opens the clock gates of the history ring, so the mutant is equivalent if no ring byte is
# ever written in a cycle where the unmutated gate is shut. This proves that, for every input
# sequence from reset, on a copy of the copy unit with the assertion added.
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/formal/copy_window}
rtl=${RTL:-rtl}
rm -rf $out
mkdir -p $out
# the unit with one assertion per ring byte before its endmodule
awk '/^endmodule/ && !done {
       print "  always_comb begin";
       print "    for (int r = 0; r < 32; r++) begin";
       print "      if (!rst) assert (!new_write[r] || running_window[r]);";
       print "    end";
       print "  end";
       done = 1 }
     { print }' $rtl/dcmp_lane_copy.sv > $out/dcmp_lane_copy.sv
# a clock gate that passes the clock: the proof steps every register on each cycle, and the
# ring bytes load only under their own write condition
cat > $out/dcmp_clock_gate.sv <<'GATE'
module dcmp_clock_gate (input logic clk, input logic enable, input logic test_mode, output logic gated_clk);
  assign gated_clk = clk;
endmodule
GATE
cat > $out/copy_window.sby <<SBY
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang --top dcmp_lane_copy dcmp_pkg.sv dcmp_clock_gate.sv dcmp_lane_copy.sv
prep -top dcmp_lane_copy

[files]
$rtl/dcmp_pkg.sv
$out/dcmp_clock_gate.sv
$out/dcmp_lane_copy.sv
SBY
sby -f $out/copy_window.sby > $out/sby.log 2>&1 || true
tail -n 3 $out/sby.log
grep -q "DONE (PASS" $out/sby.log
