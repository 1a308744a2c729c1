// Match copy and line assembly. Commands wait in a four-deep queue; each cycle the head
// produces up to 8 bytes: literals from the read-ahead, or match bytes from the history,
// the source lines read from the bank, or zeros. When a match ends inside the cycle, the
// next command's literals fill the rest of it. Bytes land in a 32-byte ring indexed by
// position, which is both the history for offsets up to 32 and the assembly of the two
// lines being written. A history byte is picked by a per-slot index set at match start and
// advanced by the byte count, so the forward path is one 32-to-1 select per output byte.
// Lines are written whole once complete, and with a byte mask when they hold head or
// listed bytes or are flushed early.
module dcmp_lane_copy (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         start,
  input  logic         continuation,
  input  logic [12:0]  start_position,
  input  logic [12:0]  head_length,
  input  logic [13:0]  start_pointer,
  input  logic         head_done,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [13:0]  in_literal_start,
  input  logic [12:0]  in_literal_length,
  input  logic [2:0]   in_kind,
  input  logic [12:0]  in_match_length,
  input  logic [13:0]  in_source,
  input  logic [2:0]   in_period,
  input  logic         in_last,

  output logic [14:0]  literal_pointer,
  output logic [3:0]   literal_slot,
  input  logic [63:0]  literal_window,
  input  logic [9:0]   loaded_line,
  input  logic         loaded_all,
  output logic [14:0]  free_pointer,

  output logic [2:0]   queue_count,
  output logic [11:0]  queue_kind,
  output logic [55:0]  queue_source,
  output logic [51:0]  queue_length,
  output logic         queue_pop,
  output logic         source_begin,
  output logic [3:0]   source_begin_offset,
  output logic [3:0]   source_consume,
  output logic         source_finish,
  input  logic [63:0]  source_window,
  input  logic [3:0]   source_available,

  output logic         write_valid,
  output logic [7:0]   write_line,
  output logic [127:0] write_data,
  output logic [15:0]  write_mask,
  input  logic         write_ready,

  output logic         load_valid,
  output logic [7:0]   load_line,
  input  logic         load_ready,
  input  logic         load_return,
  input  logic [127:0] load_data,

  input  logic         offer_waiting,
  input  logic         table_full,
  output logic         marker,
  output logic         marker_stall,
  output logic         decoding,
  output logic [12:0]  written,
  output logic         finished
);

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_HISTORY = 3'd1;
  localparam logic [2:0] KIND_BANK = 3'd2;
  localparam logic [2:0] KIND_ZERO = 3'd3;
  localparam logic [2:0] KIND_LIST = 3'd4;
  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    S_IDLE,
    S_LOAD,
    S_RUN,
    S_FINISH
  } state_t;

  typedef struct packed {
    logic [13:0] literal_start;
    logic [12:0] literal_length;
    logic [3:0]  literal_small;
    logic [2:0]  kind;
    logic [12:0] match_length;
    logic [3:0]  match_small;
    logic [13:0] source;
    logic [2:0]  period;
    logic        last;
  } command_t;

  state_t      state;
  command_t    queue [DEPTH];
  logic [2:0]  count;
  command_t    incoming;
  command_t    head;
  command_t    second;
  logic        push;
  logic        pop;

  logic [12:0] position;
  logic        loaded;
  logic        literal_phase;
  logic [14:0] literal_next;
  logic [12:0] literal_left;
  logic [3:0]  literal_small;
  logic [12:0] match_left;
  logic [3:0]  match_small;
  logic [4:0]  index [8];
  logic        progress;

  logic [7:0]  ring [32];
  logic [31:0] ring_clk;
  logic [7:0]  tag [2];
  logic [8:0]  tag_below [2];
  logic [15:0] dirty [2];
  logic [1:0]  clean;
  logic [1:0]  touched;
  logic        write_half;
  logic        write_next_valid;
  logic        write_next_half;
  logic        flush;
  logic        progress_last;

  logic [8:0]  current_line;
  logic        current_half;
  logic        current_open;
  logic        following_open;
  logic [3:0]  match_count;
  logic [3:0]  literal_count;
  logic [3:0]  total_count;
  logic        match_active;
  logic        match_done;
  logic        literals_done;
  logic        combine;
  logic [3:0]  combined_count;
  logic        skip;
  logic [63:0] match_bytes;
  logic [7:0]  new_byte [32];
  logic [31:0] new_write;
  logic [7:0]  write_code;
  logic        running;
  logic [31:0] running_window;

  logic [1:0]  load_issued;
  logic [1:0]  load_returned;
  logic [9:0]  load_first;

  // small increment split at bit 4, so the upper part is a precomputed +1
  function automatic logic [12:0] step_up(input logic [12:0] value, input logic [3:0] step);
    logic [4:0] low;
    low = {1'b0, value[3:0]} + {1'b0, step};
    return {low[4] ? value[12:4] + 9'd1 : value[12:4], low[3:0]};
  endfunction

  function automatic logic [14:0] pointer_up(input logic [14:0] value, input logic [3:0] step);
    logic [4:0] low;
    low = {1'b0, value[3:0]} + {1'b0, step};
    return {low[4] ? value[14:4] + 11'd1 : value[14:4], low[3:0]};
  endfunction

  function automatic logic [12:0] step_down(input logic [12:0] value, input logic [3:0] step);
    logic [4:0] low;
    low = {1'b0, value[3:0]} - {1'b0, step};
    return {low[4] ? value[12:4] - 9'd1 : value[12:4], low[3:0]};
  endfunction

  function automatic logic [3:0] smallest(input logic [3:0] a, input logic [3:0] b);
    return a < b ? a : b;
  endfunction

  // remaining lengths are also kept as min(length, 15), so the byte counts of a cycle
  // come from 4-bit compares only
  function automatic logic [3:0] saturate(input logic [12:0] length);
    return length > 13'd15 ? 4'd15 : length[3:0];
  endfunction

  function automatic logic [3:0] saturate_step(input logic [12:0] length, input logic [3:0] step);
    logic [4:0] low;
    low = length[4:0] - 5'(step);
    if (length[12:5] != 8'd0) begin
      return 4'd15;
    end else if (low > 5'd15) begin
      return 4'd15;
    end else begin
      return low[3:0];
    end
  endfunction

  function automatic logic [4:0] period_index(input int slot, input logic [2:0] period);
    if (period == 3'd0) begin
      return 5'(slot);
    end else begin
      return 5'(slot % int'(period));
    end
  endfunction

  // command queue
  assign incoming = '{in_literal_start, in_literal_length, saturate(in_literal_length), in_kind,
                      in_match_length, saturate(in_match_length), in_source, in_period, in_last};
  assign head = queue[0];
  assign second = queue[1];
  assign in_ready = (state != S_IDLE) & (count < 3'(DEPTH));
  assign push = in_valid & in_ready;

  // The entries are on the core clock and hold on their own load conditions. The pop is
  // known too late for a clock gate, and a gated branch of an entry's 69 flops came out of
  // the tree some 30 ps behind the registers that its fields reach through the source unit,
  // the bank arbiter and the staging unit.
  for (genvar e = 0; e < DEPTH; e++) begin : g_queue
    logic     here;
    logic     shift;
    command_t stored;

    assign here = push & (3'(e) == count - 3'(pop));
    assign shift = pop & (3'(e) + 3'd1 < count);

    always_ff @(posedge clk) begin
      if (here) begin
        stored <= incoming;
      end else if (shift) begin
        stored <= queue[(e + 1) % DEPTH];
      end
    end

    assign queue[e] = stored;
    assign queue_kind[3*e +: 3] = stored.kind;
    assign queue_source[14*e +: 14] = stored.source;
    assign queue_length[13*e +: 13] = stored.match_length;
  end

  assign queue_count = count;

  // Room in the ring: a half can take a new line only once its old line is written. The
  // following line is compared as tag - 1 against the current line, which was registered
  // with the tag, so that no increment sits in front of the byte counts.
  logic [1:0]  holds_current;
  logic [1:0]  holds_following;

  assign current_line = position[12:4];
  assign current_half = position[4];
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign holds_current[h] = clean[h] | ({1'b0, tag[h]} == current_line);
    assign holds_following[h] = clean[h] | (tag_below[h] == current_line);
  end
  assign current_open = current_half ? holds_current[1] : holds_current[0];
  assign following_open = current_half ? holds_following[0] : holds_following[1];

  // Byte counts of this cycle. Every count is at most 8, so they are formed as 8-bit
  // thermometer codes, where a minimum is a bitwise AND.
  function automatic logic [7:0] thermometer(input logic [3:0] value);
    logic [7:0] code;
    for (int i = 0; i < 8; i++) begin
      code[i] = value > 4'(i);
    end
    return code;
  endfunction

  // Length of a thermometer code, read from where its ones end. An adder tree would be
  // three levels deeper, and every code here is a thermometer.
  function automatic logic [3:0] count_of(input logic [7:0] code);
    return {code[7],
            code[3] & ~code[7],
            (code[1] & ~code[3]) | (code[5] & ~code[7]),
            (code[0] & ~code[1]) | (code[2] & ~code[3]) | (code[4] & ~code[5]) | (code[6] & ~code[7])};
  endfunction

  logic [7:0] space_code;
  logic [7:0] literal_code;
  logic [7:0] source_code;
  logic [7:0] match_small_code;
  logic [7:0] literal_small_code;
  logic [7:0] second_small_code;
  logic [7:0] room_code;
  logic [7:0] literal_take;
  logic [7:0] match_take;
  logic [7:0] combine_take;

  assign literal_pointer = literal_phase ? literal_next : {1'b0, second.literal_start};
  // the window's slot, decoded from each candidate before the select
  assign literal_slot = literal_phase ? 4'd1 << literal_next[5:4] : 4'd1 << second.literal_start[5:4];
  assign space_code = ~current_open ? 8'd0 :
                      ((following_open | (position[3:0] <= 4'd8)) ? 8'hFF : thermometer(4'(5'd16 - 5'(position[3:0]))));
  // Literal bytes loaded at a pointer, for the literal run under way and for the next
  // command's, both from registers; literals never lie past the body end.
  function automatic logic [3:0] loaded_at(input logic [14:0] pointer, input logic [9:0] tail, input logic all);
    if (all | (pointer[13:4] + 10'd1 < tail)) begin
      return 4'd8;
    end else if (pointer[13:4] < tail) begin
      return pointer[3:0] <= 4'd8 ? 4'd8 : 4'(5'd16 - 5'(pointer[3:0]));
    end else begin
      return 4'd0;
    end
  endfunction

  logic [7:0] second_code;

  assign literal_code = thermometer(loaded_at(literal_next, loaded_line, loaded_all));
  assign second_code = thermometer(loaded_at({1'b0, second.literal_start}, loaded_line, loaded_all));
  assign source_code = (head.kind == KIND_BANK) ? thermometer(source_available) : 8'hFF;
  assign match_small_code = thermometer(match_small);
  assign literal_small_code = thermometer(literal_small);
  assign second_small_code = thermometer(second.literal_small);
  assign room_code = space_code >> match_small;
  assign literal_take = literal_small_code & literal_code & space_code;
  assign match_take = match_small_code & source_code & space_code;
  assign combine_take = second_small_code & second_code & room_code;

  always_comb begin
    match_count = 4'd0;
    literal_count = 4'd0;
    match_done = 1'b0;
    literals_done = 1'b0;
    combine = 1'b0;
    skip = 1'b0;
    match_active = 1'b0;
    write_code = 8'd0;
    if ((state == S_RUN) & loaded & (count != 3'd0)) begin
      if (literal_phase) begin
        literal_count = count_of(literal_take);
        write_code = literal_take;
        literals_done = (literal_small <= 4'd8) & ((literal_small_code & ~(literal_code & space_code)) == 8'd0);
      end else if (head.kind == KIND_LIST) begin
        skip = 1'b1;
        match_done = 1'b1;
      end else if (head.kind == KIND_NONE) begin
        match_done = 1'b1;
      end else begin
        match_active = 1'b1;
        match_count = count_of(match_take);
        match_done = (match_small <= 4'd8) & ((match_small_code & ~(source_code & space_code)) == 8'd0);
        write_code = match_take;
        if (match_done & (count >= 3'd2) & (second.literal_length != 13'd0)) begin
          combine = 1'b1;
          literal_count = count_of(combine_take);
          write_code = match_take | 8'(combine_take << match_small);
        end
      end
    end
    total_count = match_count + literal_count;
    combined_count = combine ? literal_count : 4'd0;
  end

  assign running = (state == S_RUN) & loaded & (count != 3'd0);

  // a listed copy right after its literals is passed over in the same cycle
  logic jump;

  assign jump = literals_done & (head.kind == KIND_LIST);
  assign pop = match_done | (literals_done & ((head.kind == KIND_NONE) | (head.kind == KIND_LIST)));
  assign progress = (total_count != 4'd0) | pop;
  assign queue_pop = pop;

  // source line interface
  assign source_consume = (head.kind == KIND_BANK) & match_active ? match_count : 4'd0;
  assign source_finish = (head.kind == KIND_BANK) & match_active & match_done;

  // match bytes of this cycle
  for (genvar k = 0; k < 8; k++) begin : g_match
    always_comb begin
      case (head.kind)
        KIND_HISTORY: match_bytes[8*k +: 8] = ring[index[k]];
        KIND_BANK: match_bytes[8*k +: 8] = source_window[8*k +: 8];
        default: match_bytes[8*k +: 8] = 8'd0;
      endcase
    end
  end

  // placement in the ring
  for (genvar r = 0; r < 32; r++) begin : g_ring
    logic [4:0] match_slot;
    logic [4:0] literal_slot;
    logic       from_match;
    logic       from_load;
    logic [9:0] load_line_index;
    logic [13:0] load_position;

    // A byte's source is chosen from registers alone. Literals of a cycle either fill a
    // literal run or follow a match that ends in the cycle, whose length is then
    // match_small, and a byte past the cycle's count is not written anyway.
    assign match_slot = 5'(r) - position[4:0];
    assign from_match = ~literal_phase & (match_slot < 5'(match_small));
    assign literal_slot = match_slot - (literal_phase ? 5'd0 : 5'(match_small));
    // Every byte written in a cycle lies within 8 of the position, so its write is a bit of
    // the cycle's thermometer code, and the clock gate does not wait for the counts' sum.
    assign new_write[r] = (match_slot < 5'd8) & write_code[match_slot[2:0]];
    assign running_window[r] = running & (match_slot < 5'd8);

    assign load_line_index = load_first + 10'(load_returned);
    assign load_position = {load_line_index, r[3:0]};
    assign from_load = (state == S_LOAD) & load_return & (load_line_index[0] == r[4]) &
                       ($signed(load_position) >= $signed({1'b0, head_length} - 14'sd32)) &
                       ($signed(load_position) < $signed({1'b0, head_length}));

    always_comb begin
      if (from_load) begin
        new_byte[r] = load_data[8*(r % 16) +: 8];
      end else if (from_match) begin
        new_byte[r] = match_bytes[8*match_slot[2:0] +: 8];
      end else begin
        new_byte[r] = literal_window[8*literal_slot[2:0] +: 8];
      end
    end

    // The gate opens on every byte within 8 of the position while the head runs, from
    // registers alone, and a byte in that window that the cycle does not write holds,
    // because it can still be read as history.
    dcmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (running_window[r] | from_load),
      .test_mode (test_mode),
      .gated_clk (ring_clk[r])
    );

    logic [7:0] stored;

    always_ff @(posedge ring_clk[r]) begin
      if (new_write[r] | from_load) begin
        stored <= new_byte[r];
      end
    end

    assign ring[r] = stored;
  end

  // A listed copy that starts or ends inside the current line leaves its bytes marked for
  // the line write, so the line can go out whole; its entry is offered only after that
  // write, so the resolver's bytes are never written over.
  logic        skip_marks;
  logic [15:0] skip_mask;
  logic [13:0] skip_end;

  assign skip_end = {1'b0, position} + {1'b0, match_left};
  assign skip_marks = skip & current_open & ((position[3:0] != 4'd0) | (skip_end < {1'b0, current_line, 4'd0} + 14'd16));
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      skip_mask[b] = (4'(b) >= position[3:0]) & ({1'b0, current_line, 4'(b)} < skip_end);
    end
  end

  // the bytes of a cycle reach the other half when they pass the end of the line
  logic [4:0] line_room;

  assign line_room = 5'd16 - 5'(position[3:0]);
  always_comb begin
    logic here;
    logic beyond;
    here = (match_count != 4'd0) | (literal_count != 4'd0) | skip_marks;
    beyond = 5'(total_count) > line_room;
    touched = current_half ? {here, beyond} : {beyond, here};
  end

  // line writes
  always_comb begin
    logic [1:0] candidate;
    logic       other;
    for (int h = 0; h < 2; h++) begin
      candidate[h] = (dirty[h] != 16'd0) & (({1'b0, tag[h]} != current_line) | flush);
    end
    if (write_valid & write_ready) begin
      candidate[write_half] = 1'b0;
    end
    other = candidate[1] & (~candidate[0] | (tag[1] < tag[0]));
    write_next_valid = |candidate;
    write_next_half = other;
  end

  assign flush = (state == S_FINISH) | (offer_waiting & ~progress_last);

  assign write_line = tag[write_half];
  assign write_mask = dirty[write_half];
  for (genvar b = 0; b < 16; b++) begin : g_write_data
    assign write_data[8*b +: 8] = ring[{write_half, 4'(b)}];
  end

  // written position: the first byte still dirty, registered (a value one cycle old is
  // only more cautious, since it never decreases within a segment)
  logic [12:0] written_now;

  always_ff @(posedge clk) begin
    if (start) begin
      written <= '0;
    end else begin
      written <= written_now;
    end
  end

  always_comb begin
    logic [12:0] first_dirty [2];
    for (int h = 0; h < 2; h++) begin
      first_dirty[h] = {1'b0, tag[h], 4'd15};
      for (int b = 15; b >= 0; b--) begin
        if (dirty[h][b]) begin
          first_dirty[h] = {1'b0, tag[h], 4'(b)};
        end
      end
    end
    if ((dirty[0] != 16'd0) & ((dirty[1] == 16'd0) | (tag[0] < tag[1]))) begin
      written_now = first_dirty[0];
    end else if (dirty[1] != 16'd0) begin
      written_now = first_dirty[1];
    end else begin
      written_now = position;
    end
  end

  // history load for a continuation
  assign load_valid = (state == S_LOAD) & head_done & (load_issued != 2'd3);
  assign load_line = 8'(load_first + 10'(load_issued));

  assign decoding = state != S_IDLE;
  assign marker = (state == S_FINISH) & ~write_valid & (dirty[0] == 16'd0) & (dirty[1] == 16'd0) &
                  ~table_full;
  assign marker_stall = (state == S_FINISH) & ~write_valid & (dirty[0] == 16'd0) & (dirty[1] == 16'd0) &
                        table_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      count <= '0;
      loaded <= 1'b0;
      write_valid <= 1'b0;
      dirty[0] <= '0;
      dirty[1] <= '0;
      clean <= 2'b11;
      finished <= 1'b0;
      progress_last <= 1'b0;
    end else begin
      finished <= marker;
      progress_last <= progress;
      count <= count + 3'(push) - 3'(pop);
      if (write_valid & write_ready) begin
        write_valid <= write_next_valid;
      end else if (~write_valid) begin
        write_valid <= write_next_valid;
      end
      // a half stays clean unless this cycle writes or marks a byte in it
      for (int h = 0; h < 2; h++) begin
        if (write_valid & write_ready & (write_half == 1'(h))) begin
          clean[h] <= ~touched[h];
        end else begin
          clean[h] <= clean[h] & ~touched[h];
        end
      end
      for (int h = 0; h < 2; h++) begin
        logic [15:0] added;
        added = new_write[16*h +: 16];
        if ((h == int'(current_half)) & skip_marks) begin
          added = added | skip_mask;
        end
        if (write_valid & write_ready & (write_half == 1'(h))) begin
          dirty[h] <= added;
        end else begin
          dirty[h] <= dirty[h] | added;
        end
      end
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= continuation ? S_LOAD : S_RUN;
            count <= '0;
            loaded <= 1'b0;
          end
        end
        S_LOAD: begin
          if (load_returned == 2'd3) begin
            state <= S_RUN;
          end
        end
        S_RUN: begin
          if (pop & head.last) begin
            state <= S_FINISH;
          end
          if (pop) begin
            loaded <= count >= 3'd2;
          end else if (count != 3'd0) begin
            loaded <= 1'b1;
          end
        end
        default: begin
          if (marker) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (~write_valid | write_ready) begin
      write_half <= write_next_half;
    end
    for (int h = 0; h < 2; h++) begin
      if (touched[h]) begin
        tag[h] <= (h == int'(current_half)) ? current_line[7:0] : 8'(current_line + 9'd1);
        tag_below[h] <= (h == int'(current_half)) ? {1'b0, current_line[7:0]} - 9'd1 :
                                                     {1'b0, 8'(current_line + 9'd1)} - 9'd1;
      end
    end
  end

  // copy state of the head command
  always_ff @(posedge clk) begin
    if (start) begin
      position <= start_position;
      free_pointer <= {1'b0, start_pointer};
      load_first <= 10'(({1'b0, head_length} - 14'd32) >> 4);
      load_issued <= '0;
      load_returned <= '0;
    end else begin
      if (load_valid & load_ready) begin
        load_issued <= load_issued + 2'd1;
      end
      if (load_return & (state == S_LOAD)) begin
        load_returned <= load_returned + 2'd1;
      end
      if (skip) begin
        position <= position + match_left;
      end else if (jump) begin
        position <= step_up(position + match_left, total_count);
      end else begin
        position <= step_up(position, total_count);
      end

      if (state != S_RUN) begin
        literal_phase <= 1'b0;
      end else if (~loaded & (count != 3'd0)) begin
        literal_phase <= head.literal_length != 13'd0;
        literal_next <= {1'b0, head.literal_start};
        literal_left <= head.literal_length;
        literal_small <= head.literal_small;
        free_pointer <= {1'b0, head.literal_start};
        match_left <= head.match_length;
        match_small <= head.match_small;
        for (int k = 0; k < 8; k++) begin
          index[k] <= head.source[4:0] + period_index(k, head.period);
        end
      end else if (pop & (count >= 3'd2)) begin
        literal_phase <= second.literal_small != combined_count;
        literal_next <= pointer_up({1'b0, second.literal_start}, combined_count);
        literal_left <= step_down(second.literal_length, combined_count);
        literal_small <= saturate_step(second.literal_length, combined_count);
        free_pointer <= pointer_up({1'b0, second.literal_start}, combined_count);
        match_left <= second.match_length;
        match_small <= second.match_small;
        for (int k = 0; k < 8; k++) begin
          index[k] <= second.source[4:0] + period_index(k, second.period);
        end
      end else if (pop) begin
      end else if (literal_phase) begin
        literal_next <= pointer_up(literal_next, literal_count);
        literal_left <= step_down(literal_left, literal_count);
        literal_small <= saturate_step(literal_left, literal_count);
        free_pointer <= pointer_up(literal_next, literal_count);
        if (literals_done) begin
          literal_phase <= 1'b0;
        end
      end else begin
        match_left <= step_down(match_left, match_count);
        match_small <= saturate_step(match_left, match_count);
        for (int k = 0; k < 8; k++) begin
          index[k] <= index[k] + 5'(match_count);
        end
      end
    end
  end

  // source lines of a bank match start at the match's first byte
  assign source_begin = ((state == S_RUN) & ~loaded & (count != 3'd0) & ~pop &
                         (head.literal_length == 13'd0) & (head.kind == KIND_BANK)) |
                        (pop & (count >= 3'd2) & (second.literal_small == combined_count) &
                         (second.kind == KIND_BANK)) |
                        (literal_phase & literals_done & (head.kind == KIND_BANK));
  assign source_begin_offset = pop ? second.source[3:0] : head.source[3:0];

endmodule
