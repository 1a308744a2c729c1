// Chooses where each match takes its bytes: the 32-byte history, the bank, zeros, or the
// listed-copy table for the resolver. A short copy whose source is not in the history is
// listed in a normal segment, since reading it from the bank could wait on its own line.
module dcmp_lane_classify (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        first,
  input  logic        continuation,
  input  logic [12:0] head_length,
  input  logic        head_done,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [13:0] in_literal_start,
  input  logic [12:0] in_literal_length,
  input  logic        in_match,
  input  logic        in_zero,
  input  logic [12:0] in_destination,
  input  logic [12:0] in_match_length,
  input  logic [12:0] in_offset,
  input  logic [13:0] in_source,
  input  logic [12:0] in_source_end,
  input  logic        in_last,

  output logic [13:0] check_source,
  output logic [12:0] check_source_end,
  input  logic        check_hit,
  input  logic        table_full,
  output logic        list,
  output logic [12:0] list_end,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [13:0] out_literal_start,
  output logic [12:0] out_literal_length,
  output logic [2:0]  out_kind,
  output logic [12:0] out_match_length,
  output logic [13:0] out_source,
  output logic [2:0]  out_period,
  output logic        out_last,

  output logic        error,
  output logic        negative_seen,
  output logic        stall
);

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_HISTORY = 3'd1;
  localparam logic [2:0] KIND_BANK = 3'd2;
  localparam logic [2:0] KIND_ZERO = 3'd3;
  localparam logic [2:0] KIND_LIST = 3'd4;

  logic [12:0] history_floor;
  logic [2:0]  kind;
  logic        short_offset;
  logic        negative;
  logic        zero_error;
  logic        pass;

  assign check_source = in_source;
  assign check_source_end = in_source_end;
  assign short_offset = in_offset <= 13'd32;
  assign negative = in_source[13];

  always_comb begin
    zero_error = 1'b0;
    if (~in_match) begin
      kind = KIND_NONE;
    end else if (in_zero) begin
      kind = KIND_ZERO;
    end else if (negative & first) begin
      kind = KIND_ZERO;
      zero_error = 1'b1;
    end else if (first | continuation) begin
      kind = short_offset ? KIND_HISTORY : KIND_BANK;
    end else if (negative) begin
      kind = KIND_LIST;
    end else if ((in_source[12:0] < head_length) & ~head_done) begin
      kind = KIND_LIST;
    end else if (check_hit) begin
      kind = KIND_LIST;
    end else if (short_offset) begin
      kind = in_source[12:0] >= history_floor ? KIND_HISTORY : KIND_LIST;
    end else begin
      kind = KIND_BANK;
    end
  end

  assign stall = in_valid & (kind == KIND_LIST) & table_full;
  assign in_ready = (~out_valid | out_ready) & ~((kind == KIND_LIST) & table_full);
  assign pass = in_valid & in_ready;
  assign list = pass & (kind == KIND_LIST);
  assign list_end = in_destination + in_match_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      error <= 1'b0;
      negative_seen <= 1'b0;
    end else if (start) begin
      out_valid <= 1'b0;
      error <= 1'b0;
      negative_seen <= 1'b0;
    end else begin
      out_valid <= pass | (out_valid & ~out_ready);
      if (pass & zero_error) begin
        error <= 1'b1;
      end
      // Set on the valid command rather than its pass, which waits on the table, because
      // every command is passed before the segment is done.
      if (in_valid & in_match & ~in_zero & negative & ~first) begin
        negative_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      history_floor <= head_length;
    end else if (list) begin
      history_floor <= list_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      out_literal_start <= in_literal_start;
      out_literal_length <= in_literal_length;
      out_kind <= kind;
      out_match_length <= in_match_length;
      out_source <= in_source;
      out_period <= in_offset < 13'd8 ? in_offset[2:0] : 3'd0;
      out_last <= in_last;
    end
  end

endmodule
