#!/bin/sh
# Proof for lane mutant 9 (the source unit's cursor reset to 2 instead of 0 when the copy pops
# the command under it). The branch is taken only if the copy pops the command at the cursor
# before the cursor has passed it. This proves it never happens, on the copy and source units
# wired as in the lane, with every other input free but two: the bank answers each granted
# read in the next cycle, a segment starts only while the decoder is idle, and the classifier
# sends no bank match of length zero.
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/formal/source_cursor}
rtl=${RTL:-rtl}
depth=${DEPTH:-12}
rm -rf $out
mkdir -p $out
awk '/^endmodule/ && !done {
       print "  always_comb begin";
       print "    if (!rst && !start) assert (!(queue_pop && (cursor + 3'"'"'(advance) == 3'"'"'d0)));";
       print "  end";
       done = 1 }
     { print }' $rtl/dcmp_lane_source.sv > $out/dcmp_lane_source.sv
cat > $out/dcmp_clock_gate.sv <<'GATE'
module dcmp_clock_gate (input logic clk, input logic enable, input logic test_mode, output logic gated_clk);
  assign gated_clk = clk;
endmodule
GATE
cat > $out/pair.sv <<'PAIR'
module pair (
  input logic clk, input logic rst, input logic start, input logic continuation,
  input logic [12:0] start_position, input logic [12:0] head_length, input logic [13:0] start_pointer,
  input logic head_done, input logic in_valid, input logic [13:0] in_literal_start,
  input logic [12:0] in_literal_length, input logic [2:0] in_kind, input logic [12:0] in_match_length,
  input logic [13:0] in_source, input logic [2:0] in_period, input logic in_last,
  input logic [63:0] literal_window, input logic [9:0] loaded_line, input logic loaded_all,
  input logic write_ready, input logic load_ready, input logic source_read_ready,
  input logic [127:0] read_data, input logic offer_waiting, input logic table_full
);
  logic in_ready, queue_pop, source_begin, source_finish, load_valid, source_read_valid;
  logic load_return, source_return, first_cycle;
  logic [2:0] queue_count;
  logic [11:0] queue_kind;
  logic [55:0] queue_source;
  logic [51:0] queue_length;
  logic [3:0] source_begin_offset, source_consume, source_available;
  logic [63:0] source_window;
  logic [12:0] written;
  logic [7:0] load_line, source_line;

  initial first_cycle = 1'b1;
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    load_return <= load_valid & load_ready;
    source_return <= source_read_valid & source_read_ready & ~(load_valid & load_ready);
  end
  // the lane starts a segment only while its decoder is idle
  logic decoding;
  always_comb begin
    if (first_cycle) assume (rst);
    if (start) assume (!decoding);
    if (in_valid && in_kind == 3'd2) assume (in_match_length != 13'd0);
  end

  dcmp_lane_copy u_copy (
    .clk(clk), .rst(rst), .test_mode(1'b0), .start(start), .continuation(continuation),
    .start_position(start_position), .head_length(head_length), .start_pointer(start_pointer),
    .head_done(head_done), .in_valid(in_valid), .in_ready(in_ready), .in_literal_start(in_literal_start),
    .in_literal_length(in_literal_length), .in_kind(in_kind), .in_match_length(in_match_length),
    .in_source(in_source), .in_period(in_period), .in_last(in_last), .literal_pointer(), .literal_slot(),
    .literal_window(literal_window), .loaded_line(loaded_line), .loaded_all(loaded_all), .free_pointer(),
    .queue_count(queue_count), .queue_kind(queue_kind), .queue_source(queue_source),
    .queue_length(queue_length), .queue_pop(queue_pop), .source_begin(source_begin),
    .source_begin_offset(source_begin_offset), .source_consume(source_consume),
    .source_finish(source_finish), .source_window(source_window), .source_available(source_available),
    .write_valid(), .write_line(), .write_data(), .write_mask(), .write_ready(write_ready),
    .load_valid(load_valid), .load_line(load_line), .load_ready(load_ready), .load_return(load_return),
    .load_data(read_data), .offer_waiting(offer_waiting), .table_full(table_full), .marker(),
    .marker_stall(), .decoding(decoding), .written(written), .finished()
  );

  dcmp_lane_source u_source (
    .clk(clk), .rst(rst), .test_mode(1'b0), .start(start), .written(written),
    .queue_count(queue_count), .queue_kind(queue_kind), .queue_source(queue_source),
    .queue_length(queue_length), .queue_pop(queue_pop), .match_begin(source_begin),
    .match_begin_offset(source_begin_offset), .consume(source_consume), .finish(source_finish),
    .window(source_window), .available(source_available), .read_valid(source_read_valid),
    .read_line(source_line), .read_ready(source_read_ready), .read_return(source_return),
    .read_data(read_data)
  );
endmodule
PAIR
cat > $out/source_cursor.sby <<SBY
[options]
mode prove
depth $depth

[engines]
${ENGINE:-abc pdr}

[script]
read_slang --top pair dcmp_pkg.sv dcmp_clock_gate.sv dcmp_lane_copy.sv dcmp_lane_source.sv pair.sv
prep -top pair
flatten
memory_map
techmap
opt -fast
opt_clean
setundef -anyseq

[files]
$rtl/dcmp_pkg.sv
$rtl/dcmp_lane_copy.sv
$out/dcmp_clock_gate.sv
$out/dcmp_lane_source.sv
$out/pair.sv
SBY
timeout ${TIME_LIMIT:-1200} sby -f $out/source_cursor.sby > $out/sby.log 2>&1 || true
tail -n 3 $out/sby.log
grep -q "DONE (PASS" $out/sby.log
