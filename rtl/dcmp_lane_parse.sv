// Token parser for LZ4 block and Snappy raw bodies. It reads an 8-byte window at its own
// pointer and skips over literal runs without reading them, so it stays ahead of the
// copy. Each command carries one literal run and the match that follows it; an LZ4
// offset is parsed together with the next token byte to give one token a cycle. Extended
// lengths are counted as runs of 255 bytes and summed in a following cycle, so that no
// cycle holds more than one wide addition.
module dcmp_lane_parse (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        snappy,
  input  logic        zero_head,
  input  logic [14:0] start_pointer,
  input  logic [14:0] body_end,

  output logic [14:0] pointer,
  output logic [3:0]  slot,
  input  logic [63:0] window,
  input  logic [3:0]  loaded,
  input  logic        more,
  input  logic        full,
  output logic        holding,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_zero,
  output logic [13:0] cmd_literal_start,
  output logic [23:0] cmd_literal_total,
  output logic [13:0] cmd_literal_present,
  output logic        cmd_literal_cut,
  output logic        cmd_tail,
  output logic [3:0]  cmd_nibble,
  output logic        cmd_match,
  output logic [12:0] cmd_offset,
  output logic        cmd_offset_big,
  output logic [23:0] cmd_match_length,
  output logic        cmd_last,
  output logic        cmd_error
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_ZERO,
    S_TOKEN,
    S_LITERAL_EXT,
    S_LITERAL_SUM,
    S_LITERAL_SKIP,
    S_OFFSET,
    S_MATCH_EXT,
    S_MATCH_SUM,
    S_TAG,
    S_TAG_SKIP
  } state_t;

  localparam logic [23:0] RUN_MAX = 24'hFFFFFF;
  localparam logic [14:0] POINTER_MAX = 15'h7FFF;

  state_t      state;
  state_t      state_next;
  logic [14:0] pointer_now;
  logic [14:0] pointer_next;
  logic [13:0] literal_start;
  logic [13:0] literal_start_next;
  logic [23:0] literal_total;
  logic [23:0] literal_total_next;
  logic [3:0]  nibble;
  logic [3:0]  nibble_next;
  logic [15:0] offset;
  logic [15:0] offset_next;
  logic [13:0] run_count;
  logic [13:0] run_count_next;
  logic [7:0]  run_final;
  logic [7:0]  run_final_next;
  logic        pending;
  logic        pending_next;

  logic        out_free;
  logic        emit;
  logic [13:0] emit_literal_start;
  logic        emit_zero;
  logic        emit_literal;
  logic        emit_cut;
  logic        emit_tail;
  logic        emit_match;
  logic [31:0] emit_offset;
  logic [23:0] emit_match_length;
  logic        emit_last;
  logic        emit_error;

  logic [7:0]  byte0;
  logic [7:0]  byte1;
  logic [7:0]  byte2;
  logic [7:0]  byte3;
  logic [7:0]  byte4;
  logic [7:0]  run_first;
  logic        run_found;
  logic [15:0] left;
  logic        at_end;
  logic        past_end;
  logic [13:0] present_at_end;
  logic [23:0] run_total;
  logic [3:0]  available;

  assign byte0 = window[7:0];
  assign byte1 = window[15:8];
  assign byte2 = window[23:16];
  assign byte3 = window[31:24];
  assign byte4 = window[39:32];
  assign pointer = pointer_now;

  // bytes left in the body
  assign left = {1'b0, body_end} - {1'b0, pointer_now};
  assign past_end = left[15];
  assign at_end = left == 16'd0;
  assign available = past_end ? 4'd0 : ((left < 16'(loaded)) ? left[3:0] : loaded);
  assign present_at_end = 14'(body_end - 15'(literal_start));
  assign out_free = ~cmd_valid | cmd_ready;
  assign holding = (((state == S_OFFSET) | (state == S_MATCH_EXT) | (state == S_MATCH_SUM)) &
                    (literal_total != 24'd0)) | pending;

  function automatic logic [14:0] advance(input logic [14:0] base, input logic [23:0] step);
    logic [24:0] sum;
    sum = 25'(base) + 25'(step);
    return sum > 25'(POINTER_MAX) ? POINTER_MAX : sum[14:0];
  endfunction

  // pointer plus a short step, with the upper part a precomputed +1
  function automatic logic [14:0] forward(input logic [14:0] base, input logic [5:0] step);
    logic [6:0] low;
    low = {1'b0, base[5:0]} + {1'b0, step};
    return {low[6] ? base[14:6] + 9'd1 : base[14:6], low[5:0]};
  endfunction

  // First byte that is not 255. A full window is scanned whole; near the body's end or a
  // missing line the scan takes one byte a cycle, which keeps the byte count out of it.
  logic        full_window;
  logic [3:0]  run_step;

  assign full_window = (loaded == 4'd8) & ~past_end & (left[15:3] != 13'd0);

  always_comb begin
    logic all_runs;
    all_runs = 1'b1;
    for (int k = 0; k < 8; k++) begin
      run_first[k] = all_runs & (window[8*k +: 8] != 8'hFF);
      all_runs = all_runs & (window[8*k +: 8] == 8'hFF);
    end
    if (~full_window) begin
      run_first = {7'd0, (available != 4'd0) & (byte0 != 8'hFF)};
    end
    run_found = run_first != 8'd0;
    run_step = full_window ? 4'd8 : ((available != 4'd0) ? 4'd1 : 4'd0);
  end

  // Pointers and run counts for every place the scan can stop are formed from registers,
  // and the scan picks one, so no adder follows the window.
  logic [14:0] found_pointer;
  logic [13:0] found_count;
  logic [7:0]  found_final;

  always_comb begin
    found_pointer = '0;
    found_count = '0;
    found_final = '0;
    for (int k = 0; k < 8; k++) begin
      found_pointer = found_pointer | ({15{run_first[k]}} & forward(pointer_now, 6'(k + 1)));
      found_count = found_count | ({14{run_first[k]}} & (run_count + 14'(k)));
      found_final = found_final | ({8{run_first[k]}} & window[8*k +: 8]);
    end
  end

  // base + 255 x runs + final byte
  assign run_total = 24'({run_count, 8'd0}) - 24'(run_count) + 24'(run_final);

  always_comb begin
    state_next = state;
    pointer_next = pointer_now;
    literal_start_next = literal_start;
    literal_total_next = literal_total;
    nibble_next = nibble;
    offset_next = offset;
    run_count_next = run_count;
    run_final_next = run_final;
    pending_next = pending;
    emit = 1'b0;
    emit_literal_start = literal_start;
    emit_zero = 1'b0;
    emit_literal = 1'b0;
    emit_cut = 1'b0;
    emit_tail = 1'b0;
    emit_match = 1'b0;
    emit_offset = 32'(offset);
    emit_match_length = '0;
    emit_last = 1'b0;
    emit_error = 1'b0;

    case (state)
      S_ZERO: begin
        if (out_free) begin
          emit = 1'b1;
          emit_zero = 1'b1;
          emit_match = 1'b1;
          state_next = snappy ? S_TAG : S_TOKEN;
        end
      end

      S_TOKEN: begin
        if (past_end | at_end) begin
          if (out_free) begin
            emit = 1'b1;
            emit_last = 1'b1;
            state_next = S_IDLE;
          end
        end else if (available == 4'd0) begin
          if (~more & out_free) begin
            emit = 1'b1;
            emit_last = 1'b1;
            emit_error = 1'b1;
            state_next = S_IDLE;
          end
        end else begin
          nibble_next = byte0[3:0];
          if (byte0[7:4] == 4'd15) begin
            run_count_next = '0;
            pointer_next = forward(pointer_now, 6'd1);
            state_next = S_LITERAL_EXT;
          end else begin
            literal_start_next = 14'(forward(pointer_now, 6'd1));
            literal_total_next = 24'(byte0[7:4]);
            pointer_next = forward(pointer_now, 6'd1 + 6'(byte0[7:4]));
            state_next = S_OFFSET;
          end
        end
      end

      S_LITERAL_EXT: begin
        if (run_found) begin
          run_count_next = found_count;
          run_final_next = found_final;
          pointer_next = found_pointer;
          state_next = S_LITERAL_SUM;
        end else if (run_step != 4'd0) begin
          run_count_next = run_count + 14'(run_step);
          pointer_next = forward(pointer_now, 6'(run_step));
        end else if (~more & out_free) begin
          emit = 1'b1;
          emit_last = 1'b1;
          emit_error = 1'b1;
          state_next = S_IDLE;
        end
      end

      S_LITERAL_SUM: begin
        literal_total_next = run_total + 24'd15;
        literal_start_next = 14'(pointer_now);
        state_next = S_LITERAL_SKIP;
      end

      S_LITERAL_SKIP: begin
        pointer_next = advance(pointer_now, literal_total);
        state_next = S_OFFSET;
      end

      S_OFFSET: begin
        if (past_end | at_end) begin
          if (out_free) begin
            emit = 1'b1;
            emit_literal = 1'b1;
            emit_cut = past_end;
            emit_tail = at_end;
            emit_last = 1'b1;
            state_next = S_IDLE;
          end
        end else if (available < 4'd2) begin
          if (~more & out_free) begin
            emit = 1'b1;
            emit_last = 1'b1;
            emit_error = 1'b1;
            state_next = S_IDLE;
          end else if (full & (literal_total != 24'd0) & out_free) begin
            emit = 1'b1;
            emit_literal = 1'b1;
            literal_total_next = '0;
            literal_start_next = 14'(pointer_now);
          end
        end else if (nibble == 4'd15) begin
          offset_next = {byte1, byte0};
          run_count_next = '0;
          pointer_next = forward(pointer_now, 6'd2);
          state_next = S_MATCH_EXT;
        end else if (out_free) begin
          emit = 1'b1;
          emit_literal = 1'b1;
          emit_match = 1'b1;
          emit_offset = {16'd0, byte1, byte0};
          emit_match_length = 24'(nibble) + 24'd4;
          emit_last = left <= 16'd2;
          pointer_next = forward(pointer_now, 6'd2);
          if (emit_last) begin
            state_next = S_IDLE;
          end else if (available < 4'd3) begin
            state_next = S_TOKEN;
          end else begin
            nibble_next = byte2[3:0];
            if (byte2[7:4] == 4'd15) begin
              run_count_next = '0;
              pointer_next = forward(pointer_now, 6'd3);
              state_next = S_LITERAL_EXT;
            end else begin
              literal_start_next = 14'(forward(pointer_now, 6'd3));
              literal_total_next = 24'(byte2[7:4]);
              pointer_next = forward(pointer_now, 6'd3 + 6'(byte2[7:4]));
              state_next = S_OFFSET;
            end
          end
        end
      end

      S_MATCH_EXT: begin
        if (run_found) begin
          run_count_next = found_count;
          run_final_next = found_final;
          pointer_next = found_pointer;
          state_next = S_MATCH_SUM;
        end else if (run_step != 4'd0) begin
          run_count_next = run_count + 14'(run_step);
          pointer_next = forward(pointer_now, 6'(run_step));
        end else if (more & full & (literal_total != 24'd0) & out_free) begin
          emit = 1'b1;
          emit_literal = 1'b1;
          literal_total_next = '0;
          literal_start_next = 14'(pointer_now);
        end else if (~more & out_free) begin
          emit = 1'b1;
          emit_last = 1'b1;
          emit_error = 1'b1;
          state_next = S_IDLE;
        end
      end

      S_MATCH_SUM: begin
        if (out_free) begin
          emit = 1'b1;
          emit_literal = 1'b1;
          emit_match = 1'b1;
          emit_match_length = run_total + 24'd19;
          emit_last = past_end | at_end;
          state_next = emit_last ? S_IDLE : S_TOKEN;
        end
      end

      S_TAG: begin
        if (past_end | at_end) begin
          if (out_free) begin
            emit = 1'b1;
            emit_literal = pending;
            emit_cut = pending & past_end;
            emit_last = 1'b1;
            pending_next = 1'b0;
            state_next = S_IDLE;
          end
        end else if (pending & full & (available < 4'd5) & out_free) begin
          emit = 1'b1;
          emit_literal = 1'b1;
          pending_next = 1'b0;
          literal_start_next = 14'(pointer_now);
        end else if (available == 4'd0) begin
          if (~more & out_free) begin
            emit = 1'b1;
            emit_literal = pending;
            emit_last = 1'b1;
            emit_error = 1'b1;
            pending_next = 1'b0;
            state_next = S_IDLE;
          end
        end else if (byte0[1:0] == 2'b00) begin
          logic [3:0]  header;
          logic [31:0] length_field;
          header = byte0[7:2] < 6'd60 ? 4'd1 : 4'(byte0[7:2] - 6'd58);
          case (byte0[7:2])
            6'd60: length_field = {24'd0, byte1};
            6'd61: length_field = {16'd0, byte2, byte1};
            6'd62: length_field = {8'd0, byte3, byte2, byte1};
            default: length_field = {byte4, byte3, byte2, byte1};
          endcase
          if (available < header) begin
            if (~more & out_free) begin
              emit = 1'b1;
              emit_literal = pending;
              emit_last = 1'b1;
              emit_error = 1'b1;
              pending_next = 1'b0;
              state_next = S_IDLE;
            end
          end else if (~pending | out_free) begin
            emit = pending;
            emit_literal = pending;
            literal_start_next = 14'(forward(pointer_now, 6'(header)));
            if (byte0[7:2] < 6'd60) begin
              pending_next = 1'b1;
              literal_total_next = 24'(byte0[7:2]) + 24'd1;
              pointer_next = forward(pointer_now, 6'(byte0[7:2]) + 6'd2);
            end else begin
              pending_next = 1'b0;
              literal_total_next = length_field >= 32'(RUN_MAX) ? RUN_MAX : length_field[23:0] + 24'd1;
              pointer_next = forward(pointer_now, 6'(header));
              state_next = S_TAG_SKIP;
            end
          end
        end else begin
          logic [3:0] header;
          header = byte0[1:0] == 2'b01 ? 4'd2 : (byte0[1:0] == 2'b10 ? 4'd3 : 4'd5);
          if (available < header) begin
            if (~more & out_free) begin
              emit = 1'b1;
              emit_literal = pending;
              emit_last = 1'b1;
              emit_error = 1'b1;
              pending_next = 1'b0;
              state_next = S_IDLE;
            end
          end else if (out_free) begin
            emit = 1'b1;
            emit_literal = pending;
            emit_match = 1'b1;
            case (byte0[1:0])
              2'b01: begin
                emit_offset = {21'd0, byte0[7:5], byte1};
                emit_match_length = 24'(byte0[4:2]) + 24'd4;
              end
              2'b10: begin
                emit_offset = {16'd0, byte2, byte1};
                emit_match_length = 24'(byte0[7:2]) + 24'd1;
              end
              default: begin
                emit_offset = {byte4, byte3, byte2, byte1};
                emit_match_length = 24'(byte0[7:2]) + 24'd1;
              end
            endcase
            pointer_next = forward(pointer_now, 6'(header));
            emit_last = left <= 16'(header);
            if (~pending) begin
              emit_literal_start = 14'(pointer_next);
            end
            pending_next = 1'b0;
            state_next = emit_last ? S_IDLE : S_TAG;
          end
        end
      end

      S_TAG_SKIP: begin
        pending_next = 1'b1;
        pointer_next = advance(pointer_now, literal_total);
        state_next = S_TAG;
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      pending <= 1'b0;
      cmd_valid <= 1'b0;
    end else if (start) begin
      state <= zero_head ? S_ZERO : (snappy ? S_TAG : S_TOKEN);
      pending <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      state <= state_next;
      pending <= pending_next;
      cmd_valid <= emit | (cmd_valid & ~cmd_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pointer_now <= start_pointer;
      slot <= 4'd1 << start_pointer[5:4];
      literal_start <= start_pointer[13:0];
      literal_total <= '0;
    end else begin
      pointer_now <= pointer_next;
      slot <= 4'd1 << pointer_next[5:4];
      literal_start <= literal_start_next;
      literal_total <= literal_total_next;
    end
    nibble <= nibble_next;
    offset <= offset_next;
    run_count <= run_count_next;
    run_final <= run_final_next;
  end

  // command register
  always_ff @(posedge clk) begin
    if (emit) begin
      cmd_zero <= emit_zero;
      cmd_literal_start <= emit_literal_start;
      cmd_literal_total <= emit_literal ? literal_total : 24'd0;
      cmd_literal_present <= emit_literal ? (emit_cut ? present_at_end : literal_total[13:0]) : 14'd0;
      cmd_literal_cut <= emit_cut;
      cmd_tail <= emit_tail;
      cmd_nibble <= nibble;
      cmd_match <= emit_match;
      cmd_offset <= emit_offset[12:0];
      cmd_offset_big <= |emit_offset[31:13];
      cmd_match_length <= emit_match_length;
      cmd_last <= emit_last;
      cmd_error <= emit_error;
    end
  end

endmodule
