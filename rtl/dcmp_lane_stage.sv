// Staging of a packet's beats. Prefix bytes go to bank positions [0, F) (only [0, R) in a
// continuation), and the bytes past 4096 (past R in a continuation) go to the prefix record.
// A staged body is rotated so that its last byte lands on bank position 4095 and written a
// line at a time; a streamed body is handed to the read-ahead beat by beat.
module dcmp_lane_stage (
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic         first,
  input  logic         staged,
  input  logic         continuation,
  input  logic [12:0]  literal_count,
  input  logic [13:0]  prefix_length,
  input  logic [13:0]  packet_length,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_keep,
  input  logic         beat_last,

  output logic         write_valid,
  output logic [7:0]   write_line,
  output logic [127:0] write_data,
  output logic [15:0]  write_mask,
  input  logic         write_ready,

  output logic         body_valid,
  input  logic         body_ready,
  output logic [127:0] body_data,

  output logic [14:0]  body_end,
  output logic [8:0]   staged_lines,
  output logic         busy,
  output logic         error,

  output logic         prefix_valid,
  output logic [13:0]  prefix_count,
  output logic [7:0]   prefix_byte0,
  output logic [7:0]   prefix_byte1,
  output logic [23:0]  prefix_sum
);

  logic [9:0]   beat_index;
  logic [13:0]  beat_offset;
  logic [1:0]   step;
  logic [12:0]  base;
  logic [3:0]   rotation;
  logic [8:0]   body_line;
  logic         prefix_open;
  logic         sum_pending;

  // positions of the class limits relative to this beat's first byte
  logic signed [15:0] prefix_until;
  logic signed [15:0] body_from;
  logic signed [15:0] packet_until;
  logic signed [15:0] record_from;

  logic [15:0]  prefix_mask;
  logic [15:0]  body_mask;
  logic [15:0]  record_mask;
  logic [15:0]  sum_mask;
  logic [127:0] rotated;
  logic [15:0]  rotated_mask;
  logic [127:0] carry_data;
  logic [15:0]  carry_mask;
  logic [127:0] line_data;
  logic [15:0]  line_mask;
  logic [15:0]  tail_mask;

  logic         need_prefix;
  logic         need_body;
  logic         need_tail;
  logic [1:0]   action;
  logic         action_done;
  logic         last_action;
  logic         pop;
  logic [4:0]   keep_count;
  logic [11:0]  beat_sum;
  logic [11:0]  beat_sum_held;
  logic         prefix_complete;

  function automatic logic [4:0] clamp(input logic signed [15:0] value);
    if (value < 16'sd0) begin
      return 5'd0;
    end else if (value > 16'sd16) begin
      return 5'd16;
    end else begin
      return value[4:0];
    end
  endfunction

  function automatic logic [15:0] below(input logic [4:0] limit);
    logic [15:0] mask;
    for (int k = 0; k < 16; k++) begin
      mask[k] = 5'(k) < limit;
    end
    return mask;
  endfunction

  assign rotation = base[3:0];

  // byte classes of this beat
  assign prefix_mask = beat_keep & below(clamp(prefix_until));
  assign body_mask = beat_keep & ~below(clamp(body_from)) & below(clamp(packet_until));
  assign record_mask = beat_keep & ~below(clamp(record_from)) & below(clamp(body_from));
  assign sum_mask = record_mask & ~below(clamp(record_from + 16'sd2));

  // staged body rotated onto bank lines
  assign rotated = 128'({beat_data, beat_data} >> (8 * (5'd16 - 5'(rotation))));
  assign rotated_mask = 16'({body_mask, body_mask} >> (5'd16 - 5'(rotation)));
  for (genvar b = 0; b < 16; b++) begin : g_line
    logic high;
    assign high = rotation <= 4'(b);
    assign line_data[8*b +: 8] = high ? rotated[8*b +: 8] : carry_data[8*b +: 8];
    assign line_mask[b] = high ? rotated_mask[b] : carry_mask[b];
    assign tail_mask[b] = ~high & rotated_mask[b];
  end

  // actions of one beat: prefix line, body line or hand-off, last rotated line
  assign need_prefix = prefix_mask != 16'd0;
  assign need_body = staged ? (line_mask != 16'd0) : (body_mask != 16'd0);
  assign need_tail = staged & beat_last & (tail_mask != 16'd0);

  always_comb begin
    if ((step == 2'd0) & need_prefix) begin
      action = 2'd0;
    end else if ((step <= 2'd1) & need_body) begin
      action = 2'd1;
    end else if (need_tail) begin
      action = 2'd2;
    end else begin
      action = 2'd3;
    end
  end

  assign write_valid = beat_valid & ((action == 2'd0) | (staged & ((action == 2'd1) | (action == 2'd2))));
  always_comb begin
    case (action)
      2'd0: begin
        write_line = beat_index[7:0];
        write_data = beat_data;
        write_mask = prefix_mask;
      end
      2'd1: begin
        write_line = body_line[7:0];
        write_data = line_data;
        write_mask = line_mask;
      end
      default: begin
        write_line = 8'(body_line + 9'd1);
        write_data = rotated;
        write_mask = tail_mask;
      end
    endcase
  end

  assign body_valid = beat_valid & ~staged & (action == 2'd1);
  assign body_data = beat_data;

  assign action_done = (action == 2'd3) | (body_valid ? body_ready : write_ready);
  always_comb begin
    last_action = 1'b1;
    if ((action == 2'd0) & (need_body | need_tail)) begin
      last_action = 1'b0;
    end else if ((action == 2'd1) & need_tail) begin
      last_action = 1'b0;
    end
  end
  assign pop = beat_valid & action_done & last_action;
  assign beat_ready = pop;

  // prefix record
  always_comb begin
    keep_count = '0;
    beat_sum = '0;
    for (int k = 0; k < 16; k++) begin
      keep_count = keep_count + 5'(beat_keep[k]);
      if (sum_mask[k]) begin
        beat_sum = beat_sum + 12'(beat_data[8*k +: 8]);
      end
    end
  end

  assign prefix_complete = pop & (beat_last | (body_from <= 16'sd16));

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      prefix_open <= 1'b0;
      prefix_valid <= 1'b0;
      sum_pending <= 1'b0;
      error <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      prefix_open <= prefix_length != 14'd0;
      prefix_valid <= prefix_length == 14'd0;
      sum_pending <= 1'b0;
      error <= prefix_length > packet_length;
      step <= '0;
    end else begin
      sum_pending <= prefix_open & prefix_complete;
      prefix_valid <= sum_pending;
      if (prefix_complete) begin
        prefix_open <= 1'b0;
      end
      if (pop) begin
        step <= '0;
      end else if (beat_valid & action_done) begin
        step <= action + 2'd1;
      end
      if (pop & beat_last) begin
        busy <= 1'b0;
        error <= error | (packet_until != 16'(keep_count));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat_index <= '0;
      beat_offset <= '0;
      base <= 13'(14'd4096 - packet_length);
      body_line <= 9'(13'(14'd4096 - packet_length) >> 4);
      carry_mask <= '0;
      staged_lines <= '0;
      prefix_until <= 16'(first ? 14'd0 :
                          (continuation ? (14'(literal_count) < prefix_length ? 14'(literal_count) : prefix_length) :
                           (prefix_length > 14'd4096 ? 14'd4096 : prefix_length)));
      body_from <= 16'(prefix_length);
      packet_until <= 16'(packet_length);
      record_from <= 16'(first ? prefix_length : (continuation ? 14'(literal_count) : 14'd4096));
      prefix_count <= first ? 14'd0 :
                      (continuation ? (prefix_length > 14'(literal_count) ? prefix_length - 14'(literal_count) : 14'd0) :
                       (prefix_length > 14'd4096 ? prefix_length - 14'd4096 : 14'd0));
      prefix_sum <= '0;
      beat_sum_held <= '0;
      body_end <= staged ? 15'd4096 : 15'(packet_length);
    end else begin
      if (pop) begin
        beat_index <= beat_index + 10'd1;
        beat_offset <= beat_offset + 14'd16;
        body_line <= body_line + 9'd1;
        prefix_until <= prefix_until - 16'sd16;
        body_from <= body_from - 16'sd16;
        packet_until <= packet_until - 16'sd16;
        record_from <= record_from - 16'sd16;
        carry_data <= rotated;
        carry_mask <= tail_mask;
        for (int k = 0; k < 16; k++) begin
          if (record_mask[k] & (record_from == 16'(k))) begin
            prefix_byte0 <= beat_data[8*k +: 8];
          end
          if (record_mask[k] & (record_from + 16'sd1 == 16'(k))) begin
            prefix_byte1 <= beat_data[8*k +: 8];
          end
        end
      end
      beat_sum_held <= pop ? beat_sum : 12'd0;
      prefix_sum <= prefix_sum + 24'(beat_sum_held);
      if (pop & beat_last & (packet_until > $signed({11'd0, keep_count}))) begin
        body_end <= staged ? 15'(base) + 15'(beat_offset) + 15'(keep_count) : 15'(beat_offset) + 15'(keep_count);
      end
      if (beat_valid & write_ready & (action != 2'd0)) begin
        staged_lines <= (action == 2'd2) ? body_line + 9'd2 : body_line + 9'd1;
      end
    end
  end

endmodule
