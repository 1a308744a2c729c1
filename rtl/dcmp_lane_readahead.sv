// Read-ahead of the compressed body: four 16-byte lines in a ring, filled from the bank
// (staged packet) or from the staging beats (streamed packet). Two 8-byte windows look
// into it, one for the token parser and one for the literal copy, so the parser can run
// ahead of the literals it has skipped. A line is dropped once every literal in it has
// been copied.
module dcmp_lane_readahead (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         start,
  input  logic         staged,
  input  logic [13:0]  start_pointer,
  input  logic [14:0]  body_end,
  input  logic [8:0]   staged_lines,

  output logic         read_valid,
  output logic [7:0]   read_line,
  input  logic         read_ready,
  input  logic         read_return,
  input  logic [127:0] read_data,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,

  input  logic [14:0]  parse_pointer,
  input  logic [3:0]   parse_slot,
  output logic [63:0]  parse_window,
  output logic [3:0]   parse_available,
  output logic         parse_more,
  output logic         full,

  input  logic [14:0]  literal_pointer,
  input  logic [3:0]   literal_slot,
  output logic [63:0]  literal_window,
  output logic [9:0]   loaded_line,

  input  logic [14:0]  free_pointer
);

  localparam int SLOTS = 4;

  logic [9:0]   head_line;
  logic [2:0]   count;
  logic [1:0]   inflight;
  logic [9:0]   fill_line;
  logic [9:0]   request_line;
  logic [14:0]  loaded_end;
  logic         fill;
  logic [127:0] fill_data;
  logic [1:0]   fill_slot;
  logic [9:0]   free_line;
  logic [2:0]   drop;
  logic [127:0] line_data [SLOTS];
  logic [SLOTS-1:0] slot_clk;

  logic [9:0]   tail_line;

  assign fill_line = tail_line;
  assign request_line = fill_line + 10'(inflight);
  assign loaded_end = 15'({fill_line, 4'd0});
  assign parse_more = loaded_end < body_end;
  assign full = count == 3'(SLOTS);
  assign loaded_line = tail_line;

  // bank reads for a staged body
  assign read_valid = staged & ~start & (3'(count) + 3'(inflight) < 3'(SLOTS)) &
                      ({request_line, 4'd0} < 14'(body_end)) & (request_line < {1'b0, staged_lines});
  assign read_line = request_line[7:0];

  // streamed beats
  assign beat_ready = ~staged & ~start & (count < 3'(SLOTS));

  assign fill = staged ? read_return : (beat_valid & beat_ready);
  assign fill_data = staged ? read_data : beat_data;
  assign fill_slot = fill_line[1:0];

  // lines fully behind the literal copy
  assign free_line = free_pointer[13:4];
  always_comb begin
    drop = 3'd0;
    if (free_line > head_line) begin
      drop = (free_line - head_line) > 10'(count) ? count : 3'(free_line - head_line);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_line <= '0;
      tail_line <= '0;
      count <= '0;
      inflight <= '0;
    end else if (start) begin
      head_line <= start_pointer[13:4];
      tail_line <= start_pointer[13:4];
      count <= '0;
      inflight <= '0;
    end else begin
      head_line <= head_line + 10'(drop);
      tail_line <= tail_line + 10'(fill);
      count <= count + 3'(fill) - drop;
      inflight <= inflight + 2'(read_valid & read_ready) - 2'(staged & read_return);
    end
  end

  // A slot loads in every cycle in which it is the free slot at the tail, filled or not, so
  // the gate waits for neither the body's valid nor the bank's return. The windows count no
  // byte at or past the tail line.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    dcmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (~full & (fill_slot == 2'(s))),
      .test_mode (test_mode),
      .gated_clk (slot_clk[s])
    );

    logic [127:0] stored;

    always_ff @(posedge slot_clk[s]) begin
      stored <= fill_data;
    end

    assign line_data[s] = stored;
  end

  // Byte windows. Each takes its line pair by a one-hot slot, the parser's from a copy of
  // its pointer's slot and the copy's decoded before its pointer select, so that no decode
  // or increment sits in front of the byte select.
  function automatic logic [63:0] window(input logic [3:0] pointer, input logic [SLOTS-1:0] slot,
                                         input logic [127:0] lines [SLOTS]);
    logic [255:0] pair;
    pair = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pair = pair | ({256{slot[s]}} & {lines[(s + 1) % SLOTS], lines[s]});
    end
    return pair[8*pointer +: 64];
  endfunction

  assign parse_window = window(parse_pointer[3:0], parse_slot, line_data);
  assign literal_window = window(literal_pointer[3:0], literal_slot, line_data);

  // the parser bounds this by the body end itself
  always_comb begin
    logic [9:0] line;
    line = parse_pointer[13:4];
    if (parse_pointer[14] | (line >= tail_line)) begin
      parse_available = 4'd0;
    end else if (line + 10'd1 < tail_line) begin
      parse_available = 4'd8;
    end else begin
      parse_available = parse_pointer[3:0] <= 4'd8 ? 4'd8 : 4'(5'd16 - 5'(parse_pointer[3:0]));
    end
  end

endmodule
