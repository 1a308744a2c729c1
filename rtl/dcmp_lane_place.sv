// Places each parsed command in the segment: destination positions, lengths clipped to L,
// source position of the match, and the error and carried state of the segment's end.
// The first stage forms the running position from two sums (after the literals and after
// the match) compared with L; the second stage derives the lengths from them.
module dcmp_lane_place
  import dcmp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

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
  output logic        busy,

  output logic        error,
  output logic [1:0]  carry,
  output logic [23:0] carry_run,
  output logic [12:0] carry_offset,
  output logic [3:0]  carry_nibble
);

  // first stage
  logic [12:0] position;
  logic [12:0] head_clipped;
  logic [23:0] match_raw;
  logic [14:0] literal_sum;
  logic [24:0] match_sum;
  logic [14:0] match_low;
  logic [23:0] literal_carry;
  logic [14:0] source_sum;
  logic        literal_over;
  logic        match_over;
  logic [12:0] literal_end;
  logic [12:0] match_end;
  logic        take;

  logic        a_valid;
  logic        a_ready;
  logic [12:0] a_position;
  logic [12:0] a_literal_end;
  logic [12:0] a_match_end;
  logic [24:0] a_match_sum;
  logic [23:0] a_literal_carry;
  logic        a_literal_over;
  logic        a_match_over;
  logic [13:0] a_source;
  logic        a_zero;
  logic [13:0] a_literal_start;
  logic        a_literal_cut;
  logic        a_tail;
  logic [3:0]  a_nibble;
  logic        a_match;
  logic [12:0] a_offset;
  logic        a_offset_big;
  logic        a_last;
  logic        a_error;

  assign head_clipped = head_length > segment_length ? segment_length : head_length;
  assign match_raw = in_zero ? 24'(head_clipped) : in_match_length;
  assign literal_sum = {2'b00, position} + {1'b0, in_literal_present};
  assign match_sum = 25'(position) + 25'(in_literal_present) + 25'(match_raw);
  assign match_low = 15'(position) + 15'(in_literal_present) + 15'(match_raw[12:0]);
  assign source_sum = {1'b0, position} + in_literal_present - {1'b0, in_offset};
  assign literal_over = literal_sum > {2'b00, segment_length};
  assign match_over = (match_raw[23:13] != 11'd0) | (match_low > 15'(segment_length));
  assign literal_end = literal_over ? segment_length : literal_sum[12:0];
  assign literal_carry = in_literal_total - 24'(in_literal_present);
  assign match_end = (literal_over | match_over) ? segment_length : match_sum[12:0];

  assign in_ready = ~a_valid | a_ready;
  assign busy = a_valid | out_valid;
  assign take = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= take | (a_valid & ~a_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position <= first ? 13'd0 : head_clipped;
    end else if (take) begin
      position <= match_end;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      a_position <= position;
      a_literal_end <= literal_end;
      a_match_end <= match_end;
      a_match_sum <= match_sum;
      a_literal_carry <= literal_carry;
      a_literal_over <= literal_over;
      a_match_over <= match_over;
      a_source <= source_sum[13:0];
      a_zero <= in_zero;
      a_literal_start <= in_literal_start;
      a_literal_cut <= in_literal_cut;
      a_tail <= in_tail;
      a_nibble <= in_nibble;
      a_match <= in_match;
      a_offset <= in_offset;
      a_offset_big <= in_offset_big;
      a_last <= in_last;
      a_error <= in_error;
    end
  end

  // second stage
  logic [12:0] literal_length;
  logic [12:0] match_length;
  logic        offset_bad;
  logic        full_segment;
  logic        bad;
  logic [1:0]  carry_next;
  logic [23:0] carry_run_next;
  logic        pass;

  assign literal_length = a_literal_end - a_position;
  assign match_length = a_match_end - a_literal_end;
  assign offset_bad = a_offset_big | (a_offset == 13'd0) | (a_offset > 13'd4096);
  assign full_segment = segment_length == 13'd4096;
  assign a_ready = ~out_valid | out_ready;
  assign pass = a_valid & a_ready;

  always_comb begin
    bad = a_error | a_literal_over | (a_match & ~a_zero & offset_bad);
    carry_next = CARRY_NONE;
    carry_run_next = '0;
    if (a_match & a_match_over & ~a_zero) begin
      if (a_last & full_segment & ~a_literal_over) begin
        carry_next = CARRY_MATCH;
        carry_run_next = 24'(a_match_sum - 25'(segment_length));
      end else begin
        bad = 1'b1;
      end
    end
    if (a_last) begin
      if (a_literal_cut) begin
        carry_next = CARRY_LITERAL;
        carry_run_next = a_literal_carry;
        if (~full_segment | a_literal_over | (a_literal_end != 13'd4096)) begin
          bad = 1'b1;
        end
      end else if (a_tail & full_segment & (a_literal_end == 13'd4096) & ~a_literal_over) begin
        carry_next = CARRY_LITERAL;
        carry_run_next = '0;
      end else if (~(a_match & a_match_over) & (a_match_end != segment_length)) begin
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
      out_valid <= pass | (out_valid & ~out_ready);
      if (pass & bad) begin
        error <= 1'b1;
      end
      if (pass & a_last) begin
        carry <= carry_next;
      end
    end
  end

  logic carry_clk;

  dcmp_clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (pass & a_last),
    .test_mode (test_mode),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_run <= carry_run_next;
    carry_offset <= a_offset;
    carry_nibble <= a_nibble;
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      out_literal_start <= a_literal_start;
      out_literal_length <= literal_length;
      out_match <= (a_match | a_zero) & (match_length != 13'd0);
      out_zero <= a_zero | offset_bad;
      out_destination <= a_literal_end;
      out_match_length <= match_length;
      out_offset <= a_offset;
      out_source <= a_source;
      out_source_end <= match_length < a_offset ? 13'(a_source) + match_length : a_literal_end;
      out_last <= a_last;
    end
  end

endmodule
