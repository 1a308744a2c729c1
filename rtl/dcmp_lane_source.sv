// Source lines for matches read from the bank. A cursor walks the copy queue ahead of the
// copy and reads, in order, every line that each bank-sourced match will need, once that
// line is fully written; the lines wait in an eight-line ring, and the copy takes up to 16
// bytes a cycle from the two lines at the match's current byte.
module dcmp_lane_source #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         start,
  input  logic [12:0]  written,

  input  logic [3:0]   queue_count,
  input  logic [3*DEPTH-1:0]  queue_kind,
  input  logic [14*DEPTH-1:0] queue_source,
  input  logic [14*DEPTH-1:0] queue_final,
  input  logic         queue_pop,
  input  logic         queue_push,
  input  logic [2:0]   push_kind,

  input  logic         match_begin,
  input  logic [3:0]   match_begin_offset,
  input  logic [4:0]   consume,
  input  logic         finish,
  output logic [255:0] pair,
  output logic [3:0]   pointer,
  output logic [4:0]   available,

  output logic         read_valid,
  output logic         read_wanted,
  output logic         waiting,
  output logic [7:0]   read_line,
  input  logic         read_ready,
  input  logic         read_return,
  input  logic [127:0] read_data
);

  localparam logic [2:0] KIND_BANK = 3'd2;
  localparam int SLOTS = 8;

  logic [3:0]   cursor;
  logic         started;
  logic [9:0]   next_line;
  logic [13:0]  cursor_source;
  logic         cursor_present;
  logic [9:0]   fetch_line;
  logic [9:0]   final_line;
  logic [13:0]  final_byte;
  logic         committed;
  logic         advance;
  logic         issue;

  logic [2:0]   head_slot;
  logic [SLOTS-1:0] head_select;
  logic [3:0]   count;
  logic [1:0]   inflight;
  logic [3:0]   byte_pointer;
  logic [4:0]   byte_sum;
  logic [1:0]   drop;
  logic [127:0] line_data [SLOTS];
  logic [SLOTS-1:0] slot_clk;

  // Cursor over the copy queue. It stands on the next bank-sourced match, since a walk
  // over the other commands at one a cycle never gets ahead of the copy. Its next place is
  // found from the queue as it will stand after this cycle's push and pop, so that only a
  // register selects the line to read.
  logic [DEPTH-1:0] bank_now;
  logic [DEPTH-1:0] bank_next;
  logic [3:0]       count_next;
  logic [3:0]       stay;
  logic [3:0]       skip;

  function automatic logic [3:0] first_from(input logic [DEPTH-1:0] mask, input logic [3:0] from,
                                            input logic [3:0] none);
    logic [3:0] found;
    found = none;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (mask[e] & (4'(e) >= from)) begin
        found = 4'(e);
      end
    end
    return found;
  endfunction

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      bank_now[e] = (4'(e) < queue_count) & (queue_kind[3*e +: 3] == KIND_BANK);
    end
    for (int e = 0; e < DEPTH; e++) begin
      bank_next[e] = (queue_pop ? ((e + 1 < DEPTH) & bank_now[(e + 1) % DEPTH]) : bank_now[e]) |
                     (queue_push & (push_kind == KIND_BANK) & (4'(e) == queue_count - 4'(queue_pop)));
    end
    count_next = queue_count + 4'(queue_push) - 4'(queue_pop);
    stay = first_from(bank_next, cursor - 4'(queue_pop & (cursor != 4'd0)), count_next);
    skip = first_from(bank_next, cursor + 4'd1 - 4'(queue_pop), count_next);
  end

  assign cursor_present = cursor < queue_count;
  assign cursor_source = queue_source[14*cursor[2:0] +: 14];
  assign final_byte = queue_final[14*cursor[2:0] +: 14];
  assign final_line = final_byte[13:4];
  assign fetch_line = started ? next_line : cursor_source[13:4];
  // A line is in the bank once the written position has passed it, and the match's last
  // line once it has passed the match's last byte, since a short copy may read the line
  // that is being assembled.
  logic [13:0] written_line;

  assign written_line = {4'd0, written[12:4]};
  assign committed = fetch_line[9] | (fetch_line < written_line[9:0]) |
                     ((fetch_line == written_line[9:0]) & (fetch_line == final_line) &
                      (final_byte[3:0] < written[3:0]));
  assign waiting = cursor_present & (cursor == 4'd0) & ~committed;

  // The port picks the line from the wanted flag, which takes the line's compare of the
  // cycle before, and the read goes out once its line is in the bank. A wanted read that
  // waits on its line gives the port to the read-ahead a cycle later, which the literals
  // of earlier commands may need before the line can be written.
  logic committed_last;

  always_ff @(posedge clk) begin
    committed_last <= committed;
  end

  assign read_wanted = cursor_present & committed_last & (count + 4'(inflight) < 4'(SLOTS));
  assign read_valid = read_wanted & committed;
  assign read_line = fetch_line[7:0];
  assign issue = read_valid & read_ready;
  assign advance = issue & (fetch_line == final_line);

  always_ff @(posedge clk) begin
    if (rst | start) begin
      cursor <= '0;
      started <= 1'b0;
    end else begin
      cursor <= advance ? skip : stay;
      if (advance) begin
        started <= 1'b0;
      end else if (issue) begin
        started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      next_line <= fetch_line + 10'd1;
    end
  end

  // line ring
  assign byte_sum = {1'b0, byte_pointer} + consume;
  assign drop = 2'(byte_sum[4]) + 2'(finish & (byte_sum[3:0] != 4'd0));

  always_ff @(posedge clk) begin
    if (rst | start) begin
      head_slot <= '0;
      head_select <= 8'd1;
      count <= '0;
      inflight <= '0;
    end else begin
      head_slot <= head_slot + 3'(drop);
      case (drop)
        2'd0: head_select <= head_select;
        2'd1: head_select <= {head_select[SLOTS-2:0], head_select[SLOTS-1]};
        default: head_select <= {head_select[SLOTS-3:0], head_select[SLOTS-1:SLOTS-2]};
      endcase
      count <= count + 4'(read_return) - 4'(drop);
      inflight <= inflight + 2'(issue) - 2'(read_return);
    end
  end

  always_ff @(posedge clk) begin
    if (match_begin) begin
      byte_pointer <= match_begin_offset;
    end else begin
      byte_pointer <= byte_sum[3:0];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [127:0] stored;

    dcmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_return & (3'(head_slot + 3'(count)) == 3'(s))),
      .test_mode (test_mode),
      .gated_clk (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      stored <= read_data;
    end

    assign line_data[s] = stored;
  end

  // The line pair is picked by a one-hot copy of the head slot, which saves the decode and
  // the increment in front of the copy's byte select.
  always_comb begin
    pair = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pair = pair | ({256{head_select[s]}} & {line_data[(s + 1) % SLOTS], line_data[s]});
    end
  end
  assign pointer = byte_pointer;

  always_comb begin
    if (count == 4'd0) begin
      available = 5'd0;
    end else if (count == 4'd1) begin
      available = 5'd16 - 5'(byte_pointer);
    end else begin
      available = 5'd16;
    end
  end

endmodule
