// Source lines for matches read from the bank. A cursor walks the copy queue ahead of the
// copy and reads, in order, every line that each bank-sourced match will need, once that
// line is fully written; the lines wait in a four-line ring, and the copy takes up to 8
// bytes a cycle from an 8-byte window at the match's current byte.
module dcmp_lane_source (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         start,
  input  logic [12:0]  written,
  input  logic         head_filled,

  input  logic [2:0]   queue_count,
  input  logic [11:0]  queue_kind,
  input  logic [55:0]  queue_source,
  input  logic [51:0]  queue_length,
  input  logic         queue_pop,

  input  logic         match_begin,
  input  logic [3:0]   match_begin_offset,
  input  logic [3:0]   consume,
  input  logic         finish,
  output logic [63:0]  window,
  output logic [3:0]   available,

  output logic         read_valid,
  output logic [7:0]   read_line,
  input  logic         read_ready,
  input  logic         read_return,
  input  logic [127:0] read_data
);

  localparam logic [2:0] KIND_BANK = 3'd2;
  localparam int SLOTS = 4;

  logic [2:0]   cursor;
  logic         started;
  logic [9:0]   next_line;
  logic [2:0]   cursor_kind;
  logic [13:0]  cursor_source;
  logic [12:0]  cursor_length;
  logic         cursor_present;
  logic [9:0]   fetch_line;
  logic [9:0]   final_line;
  logic [8:0]   written_line;
  logic [13:0]  final_byte;
  logic         committed;
  logic         advance;
  logic         issue;

  logic [1:0]   head_slot;
  logic [SLOTS-1:0] head_select;
  logic [2:0]   count;
  logic [1:0]   inflight;
  logic [3:0]   byte_pointer;
  logic [4:0]   byte_sum;
  logic [1:0]   drop;
  logic [127:0] line_data [SLOTS];
  logic [SLOTS-1:0] slot_clk;
  logic [255:0] pair;

  // cursor over the copy queue
  assign cursor_present = cursor < queue_count;
  assign cursor_kind = queue_kind[3*cursor[1:0] +: 3];
  assign cursor_source = queue_source[14*cursor[1:0] +: 14];
  assign cursor_length = queue_length[13*cursor[1:0] +: 13];
  assign final_byte = cursor_source + {1'b0, cursor_length} - 14'd1;
  assign final_line = final_byte[13:4];
  assign fetch_line = started ? next_line : cursor_source[13:4];
  // A line below position 0 is the predecessor's and is always whole. Every other line
  // waits for the head fill too, which a continuation's written position does not cover.
  // The gate sits on the written side of the compare, which comes from flops, and not
  // behind the compare, which the queue select already makes late.
  assign written_line = head_filled ? written[12:4] : 9'd0;
  assign committed = fetch_line[9] | (fetch_line < {1'b0, written_line});

  assign read_valid = cursor_present & (cursor_kind == KIND_BANK) & committed &
                      (count + 3'(inflight) < 3'(SLOTS));
  assign read_line = fetch_line[7:0];
  assign issue = read_valid & read_ready;
  assign advance = cursor_present & ((cursor_kind != KIND_BANK) | (issue & (fetch_line == final_line)));

  always_ff @(posedge clk) begin
    if (rst | start) begin
      cursor <= '0;
      started <= 1'b0;
    end else begin
      if (queue_pop & (cursor + 3'(advance) == 3'd0)) begin
        cursor <= '0;
      end else begin
        cursor <= cursor + 3'(advance) - 3'(queue_pop);
      end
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
  assign byte_sum = {1'b0, byte_pointer} + {1'b0, consume};
  assign drop = 2'(byte_sum[4]) + 2'(finish & (byte_sum[3:0] != 4'd0));

  always_ff @(posedge clk) begin
    if (rst | start) begin
      head_slot <= '0;
      head_select <= 4'b0001;
      count <= '0;
      inflight <= '0;
    end else begin
      head_slot <= head_slot + drop;
      case (drop)
        2'd0: head_select <= head_select;
        2'd1: head_select <= {head_select[2:0], head_select[3]};
        default: head_select <= {head_select[1:0], head_select[3:2]};
      endcase
      count <= count + 3'(read_return) - 3'(drop);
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
      .enable    (read_return & (2'(head_slot + 2'(count)) == 2'(s))),
      .test_mode (test_mode),
      .gated_clk (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      stored <= read_data;
    end

    assign line_data[s] = stored;
  end

  // The window's line pair is picked by a one-hot copy of the head slot, which saves the
  // decode and the increment in front of the copy's byte select.
  always_comb begin
    pair = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pair = pair | ({256{head_select[s]}} & {line_data[(s + 1) % SLOTS], line_data[s]});
    end
  end
  assign window = pair[8*byte_pointer +: 64];

  always_comb begin
    if (count == 3'd0) begin
      available = 4'd0;
    end else if ((count == 3'd1) & (byte_pointer > 4'd8)) begin
      available = 4'(5'd16 - 5'(byte_pointer));
    end else begin
      available = 4'd8;
    end
  end

endmodule
