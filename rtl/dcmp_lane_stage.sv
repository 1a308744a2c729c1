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
  output logic         write_body,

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
  logic         sum_settled;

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
  logic [9:0]   beat_quads [4];
  logic [9:0]   quads_held [4];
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

  // byte classes of this beat, decoded one beat ahead from the relative limits
  logic [15:0] prefix_below;
  logic [15:0] body_below;
  logic [15:0] packet_below;
  logic [15:0] record_below;
  logic [15:0] sum_below;
  logic [15:0] first_record;
  logic [15:0] second_record;
  logic        prefix_ends;
  logic        short_packet;
  logic        finishing;
  logic [13:0] received;

  function automatic logic [15:0] at(input logic signed [15:0] value);
    logic [15:0] mask;
    for (int k = 0; k < 16; k++) begin
      mask[k] = value == 16'(k);
    end
    return mask;
  endfunction

  task automatic decode(input logic signed [15:0] prefix, input logic signed [15:0] body,
                        input logic signed [15:0] packet, input logic signed [15:0] record);
    prefix_below <= below(clamp(prefix));
    body_below <= below(clamp(body));
    packet_below <= below(clamp(packet));
    record_below <= below(clamp(record));
    sum_below <= below(clamp(record + 16'sd2));
    first_record <= at(record);
    second_record <= at(record + 16'sd1);
    prefix_ends <= body <= 16'sd16;
  endtask

  assign prefix_mask = beat_keep & prefix_below;
  assign body_mask = beat_keep & ~body_below & packet_below;
  assign record_mask = beat_keep & ~record_below & body_below;
  assign sum_mask = record_mask & ~sum_below;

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

  // Bank writes leave through a register, so the bank's arbitration does not reach back
  // into the beat decode.
  logic         write_take;
  logic         write_free;

  assign write_take = beat_valid & ((action == 2'd0) | (staged & ((action == 2'd1) | (action == 2'd2)))) &
                      write_free;
  assign write_free = ~write_valid | write_ready;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_take | (write_valid & ~write_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      write_body <= action != 2'd0;
      case (action)
        2'd0: begin
          write_line <= beat_index[7:0];
          write_data <= beat_data;
          write_mask <= prefix_mask;
        end
        2'd1: begin
          write_line <= body_line[7:0];
          write_data <= line_data;
          write_mask <= line_mask;
        end
        default: begin
          write_line <= 8'(body_line + 9'd1);
          write_data <= rotated;
          write_mask <= tail_mask;
        end
      endcase
    end
  end

  assign body_valid = beat_valid & ~staged & (action == 2'd1);
  assign body_data = beat_data;

  assign action_done = (action == 2'd3) | (body_valid ? body_ready : write_free);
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

  // Prefix record: the masked bytes of a beat summed as a tree, registered after the
  // sums of four bytes, because the whole tree does not fit behind the beat register.
  always_comb begin
    logic [8:0]  pairs [8];
    logic [10:0] octets [2];
    keep_count = '0;
    for (int k = 0; k < 16; k++) begin
      keep_count = keep_count + 5'(beat_keep[k]);
    end
    for (int k = 0; k < 8; k++) begin
      pairs[k] = (sum_mask[2*k] ? 9'(beat_data[16*k +: 8]) : 9'd0) +
                 (sum_mask[2*k+1] ? 9'(beat_data[16*k+8 +: 8]) : 9'd0);
    end
    for (int k = 0; k < 4; k++) begin
      beat_quads[k] = 10'(pairs[2*k]) + 10'(pairs[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      octets[k] = 11'(quads_held[2*k]) + 11'(quads_held[2*k+1]);
    end
    beat_sum = 12'(octets[0]) + 12'(octets[1]);
  end

  assign prefix_complete = pop & (beat_last | prefix_ends);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      prefix_open <= 1'b0;
      prefix_valid <= 1'b0;
      sum_pending <= 1'b0;
      sum_settled <= 1'b0;
      finishing <= 1'b0;
      error <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      prefix_open <= prefix_length != 14'd0;
      prefix_valid <= prefix_length == 14'd0;
      sum_pending <= 1'b0;
      sum_settled <= 1'b0;
      finishing <= 1'b0;
      error <= prefix_length > packet_length;
      step <= '0;
    end else begin
      // the record's last sum lands three cycles after its beat, as the pulse does at the
      // earliest, and the pulse also waits for the prefix's bank writes
      if (prefix_open & prefix_complete) begin
        sum_pending <= 1'b1;
        sum_settled <= 1'b0;
      end else if (sum_pending) begin
        sum_settled <= 1'b1;
        if (sum_settled & ~write_valid) begin
          sum_pending <= 1'b0;
        end
      end
      prefix_valid <= sum_pending & sum_settled & ~write_valid;
      if (prefix_complete) begin
        prefix_open <= 1'b0;
      end
      if (pop) begin
        step <= '0;
      end else if (beat_valid & action_done) begin
        step <= action + 2'd1;
      end
      if (pop & beat_last) begin
        finishing <= 1'b1;
      end else if (finishing & ~write_valid) begin
        finishing <= 1'b0;
        busy <= 1'b0;
      end
      if (pop & beat_last) begin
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
      decode(16'(first ? 14'd0 :
                 (continuation ? (14'(literal_count) < prefix_length ? 14'(literal_count) : prefix_length) :
                  (prefix_length > 14'd4096 ? 14'd4096 : prefix_length))),
             16'(prefix_length), 16'(packet_length),
             16'(first ? prefix_length : (continuation ? 14'(literal_count) : 14'd4096)));
      prefix_count <= first ? 14'd0 :
                      (continuation ? (prefix_length > 14'(literal_count) ? prefix_length - 14'(literal_count) : 14'd0) :
                       (prefix_length > 14'd4096 ? prefix_length - 14'd4096 : 14'd0));
      prefix_sum <= '0;
      quads_held <= '{default: '0};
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
        decode(prefix_until - 16'sd16, body_from - 16'sd16, packet_until - 16'sd16, record_from - 16'sd16);
        carry_data <= rotated;
        carry_mask <= tail_mask;
        for (int k = 0; k < 16; k++) begin
          if (record_mask[k] & first_record[k]) begin
            prefix_byte0 <= beat_data[8*k +: 8];
          end
          if (record_mask[k] & second_record[k]) begin
            prefix_byte1 <= beat_data[8*k +: 8];
          end
        end
      end
      for (int k = 0; k < 4; k++) begin
        quads_held[k] <= pop ? beat_quads[k] : 10'd0;
      end
      beat_sum_held <= beat_sum;
      prefix_sum <= prefix_sum + 24'(beat_sum_held);
      if (pop & beat_last) begin
        short_packet <= packet_until > $signed({11'd0, keep_count});
        received <= beat_offset + 14'(keep_count);
      end
      if (finishing & ~write_valid & short_packet) begin
        body_end <= staged ? 15'(base) + 15'(received) : 15'(received);
      end
      if (write_valid & write_ready & write_body) begin
        staged_lines <= 9'(write_line) + 9'd1;
      end
    end
  end

endmodule
