// Places each parsed command in the segment: destination positions, lengths clipped to L,
// source position of the match, and the error and carried state of the segment's end.
module dcmp_lane_place
  import dcmp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        first,
  input  logic [12:0] head_length,
  input  logic [12:0] segment_length,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_zero,
  input  logic [13:0] in_literal_start,
  input  logic [23:0] in_literal_total,
  input  logic [13:0] in_literal_present,
  input  logic        in_literal_cut,
  input  logic        in_tail,
  input  logic [3:0]  in_nibble,
  input  logic        in_match,
  input  logic [12:0] in_offset,
  input  logic        in_offset_big,
  input  logic [23:0] in_match_length,
  input  logic        in_last,
  input  logic        in_error,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [13:0] out_literal_start,
  output logic [12:0] out_literal_length,
  output logic        out_match,
  output logic        out_zero,
  output logic [12:0] out_destination,
  output logic [12:0] out_match_length,
  output logic [12:0] out_offset,
  output logic [13:0] out_source,
  output logic [12:0] out_source_end,
  output logic        out_last,

  output logic        error,
  output logic [1:0]  carry,
  output logic [23:0] carry_run,
  output logic [12:0] carry_offset,
  output logic [3:0]  carry_nibble
);

  logic [12:0] position;
  logic [12:0] room;
  logic [12:0] literal_length;
  logic        literal_over;
  logic [12:0] literal_end;
  logic [12:0] match_room;
  logic [23:0] match_raw;
  logic [12:0] match_length;
  logic        match_over;
  logic [12:0] match_end;
  logic        offset_bad;
  logic        full_segment;
  logic        take;
  logic        bad;
  logic [1:0]  carry_next;
  logic [23:0] carry_run_next;
  logic [13:0] source;
  logic [12:0] head_clipped;

  assign in_ready = ~out_valid | out_ready;
  assign take = in_valid & in_ready;
  assign head_clipped = head_length > segment_length ? segment_length : head_length;
  assign full_segment = segment_length == 13'd4096;

  // literal run
  assign room = segment_length - position;
  assign literal_over = in_literal_present > 14'(room);
  assign literal_length = literal_over ? room : in_literal_present[12:0];
  assign literal_end = position + literal_length;

  // match
  assign match_room = segment_length - literal_end;
  assign match_raw = in_zero ? 24'(head_clipped) : in_match_length;
  assign match_over = match_raw > 24'(match_room);
  assign match_length = match_over ? match_room : match_raw[12:0];
  assign match_end = literal_end + match_length;
  assign offset_bad = in_offset_big | (in_offset == 13'd0) | (in_offset > 13'd4096);
  assign source = {1'b0, literal_end} - {1'b0, in_offset};

  // segment end
  always_comb begin
    bad = in_error | literal_over | (in_match & ~in_zero & offset_bad);
    carry_next = CARRY_NONE;
    carry_run_next = '0;
    if (in_match & match_over & ~in_zero) begin
      if (in_last & full_segment & ~literal_over) begin
        carry_next = CARRY_MATCH;
        carry_run_next = match_raw - 24'(match_room);
      end else begin
        bad = 1'b1;
      end
    end
    if (in_last) begin
      if (in_literal_cut) begin
        carry_next = CARRY_LITERAL;
        carry_run_next = in_literal_total - 24'(in_literal_present);
        if (~full_segment | literal_over | (literal_end != 13'd4096)) begin
          bad = 1'b1;
        end
      end else if (in_tail & full_segment & (literal_end == 13'd4096) & ~literal_over) begin
        carry_next = CARRY_LITERAL;
        carry_run_next = '0;
      end else if (~(in_match & match_over) & (match_end != segment_length)) begin
        bad = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      error <= 1'b0;
      carry <= CARRY_NONE;
    end else if (start) begin
      out_valid <= 1'b0;
      error <= head_length > segment_length;
      carry <= CARRY_NONE;
    end else begin
      out_valid <= take | (out_valid & ~out_ready);
      if (take & bad) begin
        error <= 1'b1;
      end
      if (take & in_last) begin
        carry <= carry_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position <= first ? 13'd0 : head_clipped;
    end else if (take) begin
      position <= match_end;
    end
    if (take & in_last) begin
      carry_run <= carry_run_next;
      carry_offset <= in_offset;
      carry_nibble <= in_nibble;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_literal_start <= in_literal_start;
      out_literal_length <= literal_length;
      out_match <= (in_match | in_zero) & (match_length != 13'd0);
      out_zero <= in_zero | offset_bad;
      out_destination <= literal_end;
      out_match_length <= match_length;
      out_offset <= in_offset;
      out_source <= source;
      out_source_end <= match_length < in_offset ? 13'(source) + match_length : literal_end;
      out_last <= in_last;
    end
  end

endmodule
