// Match copy and line assembly. Commands wait in an eight-deep queue, and the head command
// writes up to 16 bytes a cycle: its literals and, in the same cycle, its match. Bytes land
// in a window of the last LINES lines, indexed by position, which is both the history for
// matches with offsets up to 16 x (LINES - 2) and the store of lines waiting for the bank. A byte keeps
// its position's low four bits as its column, so a match byte is picked from two window
// lines at the column its offset gives and is never shifted after the pick. A match whose
// offset is below 16 takes its own bytes of earlier cycles, doubling its reach each cycle.
module dcmp_lane_copy #(
  parameter int DEPTH = 8,
  parameter int LINES = 16
) (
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
  input  logic [3:0]   in_period,
  input  logic         in_last,

  output logic [3:0]   literal_slot,
  input  logic [255:0] literal_pair,
  input  logic [9:0]   loaded_line,
  input  logic [10:0]  loaded_before,
  input  logic         loaded_all,
  output logic [14:0]  free_pointer,

  output logic [3:0]   queue_count,
  output logic [3*DEPTH-1:0]  queue_kind,
  output logic [14*DEPTH-1:0] queue_source,
  output logic [14*DEPTH-1:0] queue_final,
  output logic         queue_pop,
  output logic         source_begin,
  output logic [3:0]   source_begin_offset,
  output logic [4:0]   source_consume,
  output logic         source_finish,
  input  logic [255:0] source_pair,
  input  logic [3:0]   source_pointer,
  input  logic [4:0]   source_available,
  input  logic         source_waiting,

  output logic         write_valid,
  output logic         write_urgent,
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
  localparam logic [2:0] KIND_WINDOW = 3'd1;
  localparam logic [2:0] KIND_BANK = 3'd2;
  localparam logic [2:0] KIND_ZERO = 3'd3;
  localparam logic [2:0] KIND_LIST = 3'd4;
  localparam int SLOT_BITS = $clog2(LINES);
  localparam int LOW_BITS = SLOT_BITS + 4;

  typedef enum logic [1:0] {
    S_IDLE,
    S_LOAD,
    S_RUN,
    S_FINISH
  } state_t;

  typedef struct packed {
    logic [13:0] literal_start;
    logic [12:0] literal_length;
    logic [4:0]  literal_small;
    logic [2:0]  kind;
    logic [12:0] match_length;
    logic [4:0]  match_small;
    logic [13:0] source;
    logic [13:0] source_final;
    logic [LOW_BITS-1:0] source_low;
    logic [3:0]  period;
    logic        last;
  } command_t;

  state_t      state;
  command_t    queue [DEPTH];
  logic [3:0]  count;
  command_t    incoming;
  command_t    head;
  command_t    second;
  command_t    next_command;
  logic        push;
  logic        pop;
  logic        loaded;
  logic        load_second;
  logic        load_head;
  logic        load_incoming;
  logic        load_command;

  // head command in progress
  logic [12:0] position;
  logic [14:0] literal_next;
  logic [12:0] literal_left;
  logic [4:0]  literal_small;
  logic [12:0] match_left;
  logic [4:0]  match_small;
  logic [LOW_BITS-1:0] source_low;
  logic [4:0]  reach;

  // window and write-back
  logic [7:0]  window [LINES][16];
  logic [15:0] dirty [LINES];
  logic [LINES-1:0] slot_clk;
  logic [9:0]  write_cursor;
  logic        flush;
  logic        progress;
  logic        progress_last;

  logic [1:0]  load_issued;
  logic [1:0]  load_returned;
  logic [9:0]  load_first;

  // small increments split at bit 4, so the upper part is a precomputed +1
  function automatic logic [12:0] step_up(input logic [12:0] value, input logic [4:0] step);
    logic [4:0] low;
    low = {1'b0, value[3:0]} + {1'b0, step[3:0]};
    return {value[12:4] + 9'(step[4]) + 9'(low[4]), low[3:0]};
  endfunction

  function automatic logic [14:0] pointer_up(input logic [14:0] value, input logic [4:0] step);
    logic [4:0] low;
    low = {1'b0, value[3:0]} + {1'b0, step[3:0]};
    return {value[14:4] + 11'(step[4]) + 11'(low[4]), low[3:0]};
  endfunction

  // Remaining lengths are also kept as min(length, 17), where 17 means more than a cycle
  // can take, so the byte counts of a cycle come from 5-bit compares only.
  function automatic logic [4:0] saturate(input logic [12:0] length);
    return length > 13'd16 ? 5'd17 : length[4:0];
  endfunction

  function automatic logic [4:0] saturate_step(input logic [12:0] length, input logic [4:0] step);
    logic [6:0] low;
    low = {1'b0, length[5:0]} - {2'b00, step};
    if ((length[12:6] != 7'd0) | (low > 7'd16)) begin
      return 5'd17;
    end else begin
      return low[4:0];
    end
  endfunction

  // Byte counts are 16-bit thermometer codes, where a minimum is a bitwise AND and a
  // count is read from where the ones end.
  function automatic logic [15:0] thermometer(input logic [4:0] value);
    logic [15:0] code;
    for (int i = 0; i < 16; i++) begin
      code[i] = value > 5'(i);
    end
    return code;
  endfunction

  function automatic logic [4:0] count_of(input logic [15:0] code);
    logic [4:0] value;
    value[4] = code[15];
    value[3] = code[7] & ~code[15];
    value[2] = (code[3] & ~code[7]) | (code[11] & ~code[15]);
    value[1] = 1'b0;
    value[0] = 1'b0;
    for (int i = 1; i < 16; i += 4) begin
      value[1] = value[1] | (code[i] & ~code[i + 2]);
    end
    for (int i = 0; i < 16; i += 2) begin
      value[0] = value[0] | (code[i] & ~code[i + 1]);
    end
    return value;
  endfunction

  // command queue
  assign incoming = '{in_literal_start, in_literal_length, saturate(in_literal_length), in_kind,
                      in_match_length, saturate(in_match_length), in_source,
                      14'(in_source + {1'b0, in_match_length} - 14'd1),
                      LOW_BITS'(in_source - {1'b0, in_literal_length}), in_period, in_last};
  assign head = queue[0];
  assign second = queue[1];
  assign in_ready = (state != S_IDLE) & (count < 4'(DEPTH));
  assign push = in_valid & in_ready;

  // The entries are on the core clock and hold on their own load conditions, since the
  // pop is known too late for a clock gate.
  for (genvar e = 0; e < DEPTH; e++) begin : g_queue
    logic     here;
    logic     shift;
    command_t stored;

    assign here = push & (4'(e) == count - 4'(pop));
    assign shift = pop & (4'(e) + 4'd1 < count);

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
    assign queue_final[14*e +: 14] = stored.source_final;
  end

  assign queue_count = count;

  // Room in the window: the lines from the write cursor on are held, so line l may be
  // written only while l - 16 is behind the cursor.
  logic [8:0]  current_line;
  logic [9:0]  lag;
  logic        current_open;
  logic        following_open;
  logic [15:0] space_code;

  assign current_line = position[12:4];
  assign lag = {1'b0, current_line} - write_cursor;
  assign current_open = lag < 10'(LINES);
  assign following_open = lag < 10'(LINES - 1);
  assign space_code = ~current_open ? 16'd0 :
                      (following_open ? 16'hFFFF : thermometer(5'd16 - 5'(position[3:0])));

  // literal bytes loaded at the literal pointer
  logic [4:0] literal_loaded;

  always_comb begin
    if (loaded_all | ($signed({1'b0, literal_next[13:4]}) < $signed(loaded_before))) begin
      literal_loaded = 5'd16;
    end else if (literal_next[13:4] < loaded_line) begin
      literal_loaded = 5'd16 - 5'(literal_next[3:0]);
    end else begin
      literal_loaded = 5'd0;
    end
  end

  // byte counts of this cycle
  logic        running;
  logic        overlap;
  logic        match_kind;
  logic [15:0] literal_small_code;
  logic [15:0] literal_ready_code;
  logic [15:0] literal_take;
  logic        literals_done;
  logic        match_go;
  logic [15:0] source_code;
  logic [15:0] room_code;
  logic [15:0] match_small_code;
  logic [15:0] match_take;
  logic        match_done;
  logic [15:0] write_code;
  logic [4:0]  literal_count;
  logic [4:0]  match_count;
  logic [4:0]  total_count;
  logic        skip;
  logic        double;

  assign running = (state == S_RUN) & loaded;
  assign overlap = (head.kind == KIND_WINDOW) & (head.period != 4'd0);
  assign match_kind = (head.kind == KIND_WINDOW) | (head.kind == KIND_BANK) | (head.kind == KIND_ZERO);
  assign literal_small_code = thermometer(literal_small);
  assign literal_ready_code = thermometer(literal_loaded) & space_code;
  assign literal_take = running ? literal_small_code & literal_ready_code : 16'd0;
  assign literals_done = running & (literal_small <= 5'd16) & ((literal_small_code & ~literal_ready_code) == 16'd0);

  // A match shares a cycle with its literals. One that reads its own bytes takes only the
  // bytes whose source was in the window before the cycle, those less than its reach
  // past the position.
  assign match_go = literals_done & match_kind;
  assign source_code = (head.kind == KIND_BANK) ? thermometer(source_available) :
                       (overlap ? thermometer(reach) >> literal_small : 16'hFFFF);
  assign room_code = space_code >> literal_small;
  assign match_small_code = thermometer(match_small);
  assign match_take = match_go ? match_small_code & source_code & room_code : 16'd0;
  assign match_done = match_go & (match_small <= 5'd16) & ((match_small_code & ~(source_code & room_code)) == 16'd0);
  assign write_code = literal_take | (match_take << literal_small);
  assign literal_count = count_of(literal_take);
  assign match_count = count_of(match_take);
  assign total_count = count_of(write_code);
  assign skip = literals_done & (head.kind == KIND_LIST);
  assign pop = literals_done & ((head.kind == KIND_NONE) | (head.kind == KIND_LIST) | match_done);
  assign double = overlap & ~reach[4] & match_take[reach[3:0] - 4'd1];
  assign progress = (total_count != 5'd0) | pop;
  assign queue_pop = pop;

  // next head command, taken without a bubble from the queue or straight from the input
  assign load_second = pop & (count >= 4'd2);
  assign load_head = (state == S_RUN) & ~loaded & (count != 4'd0);
  assign load_incoming = (state == S_RUN) & push & ((pop & (count == 4'd1)) | (~loaded & (count == 4'd0)));
  assign load_command = load_second | load_head | load_incoming;
  assign next_command = load_second ? second : (load_head ? head : incoming);

  // source line interface
  assign source_consume = (head.kind == KIND_BANK) ? match_count : 5'd0;
  assign source_finish = (head.kind == KIND_BANK) & match_done;
  assign source_begin = load_command & (next_command.kind == KIND_BANK);
  assign source_begin_offset = next_command.source[3:0];

  // the two window lines that a window match reads this cycle
  // The lines are picked by one-hot copies of the source's line, registered beside it, so
  // that no decode or increment sits in front of the window's one-cycle forward path.
  logic [LINES-1:0] source_select;
  logic [127:0]     source_line [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      source_line[half] = '0;
      for (int s = 0; s < LINES; s++) begin
        if (source_select[(s + LINES - half) % LINES]) begin
          for (int c = 0; c < 16; c++) begin
            source_line[half][8*c +: 8] = source_line[half][8*c +: 8] | window[s][c];
          end
        end
      end
    end
  end

  // Bytes of a cycle by column. A column's byte lies at position + step, where step is its
  // column less the position's; the step picks the literal, the window byte or the bank
  // byte from registers alone.
  logic [7:0]  column_byte [16];
  logic [15:0] column_write;
  logic [15:0] column_mark;
  logic [15:0] mark_code;
  logic [4:0]  mark_end;

  // a listed copy's bytes in the two lines are marked, so those lines can go out whole
  assign mark_end = (match_left > 13'd16 - 13'(literal_small)) ? 5'd16 : 5'(literal_small + 5'(match_left));
  assign mark_code = skip ? thermometer(mark_end) & ~literal_small_code & space_code : 16'd0;

  // A cycle's match reads either two window lines or two bank lines, so the pair is
  // chosen once and each column selects from it.
  logic [255:0] match_pair;
  logic         match_window;
  logic         match_bank;

  assign match_window = head.kind == KIND_WINDOW;
  assign match_bank = head.kind == KIND_BANK;
  assign match_pair = match_window ? {source_line[1], source_line[0]} : source_pair;

  for (genvar k = 0; k < 16; k++) begin : g_column
    logic [3:0] step;
    logic [4:0] literal_index;
    logic [4:0] window_index;
    logic [3:0] bank_step;
    logic [4:0] bank_index;
    logic [4:0] match_index;
    logic [7:0] literal_byte;
    logic [7:0] match_byte;

    assign step = 4'(k) - position[3:0];
    assign literal_index = {1'b0, literal_next[3:0]} + {1'b0, step};
    assign window_index = {1'b0, source_low[3:0]} + {1'b0, step};
    assign bank_step = step - literal_small[3:0];
    assign bank_index = {1'b0, source_pointer} + {1'b0, bank_step};
    assign match_index = match_window ? window_index : bank_index;
    assign literal_byte = literal_pair[8*literal_index +: 8];
    assign match_byte = {8{match_window | match_bank}} & match_pair[8*match_index +: 8];

    assign column_byte[k] = ({1'b0, step} < literal_small) ? literal_byte : match_byte;
    assign column_write[k] = write_code[step];
    assign column_mark[k] = mark_code[step];
  end

  // window lines
  logic [SLOT_BITS-1:0] current_slot;
  logic [SLOT_BITS-1:0] following_slot;
  logic [SLOT_BITS-1:0] load_slot;
  logic       load_fill;

  assign current_slot = position[LOW_BITS-1:4];
  assign following_slot = position[LOW_BITS-1:4] + SLOT_BITS'(1);
  assign load_fill = (state == S_LOAD) & load_return;
  assign load_slot = SLOT_BITS'(load_first + 10'(load_returned));

  for (genvar s = 0; s < LINES; s++) begin : g_slot
    logic        here;
    logic        open;
    logic [15:0] take;

    // The gate opens on the two lines at the position while the head runs, from registers
    // alone; a byte that the cycle does not write holds.
    assign open = (running & ((current_slot == SLOT_BITS'(s)) | (following_slot == SLOT_BITS'(s)))) |
                  (load_fill & (load_slot == SLOT_BITS'(s)));

    dcmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (open),
      .test_mode (test_mode),
      .gated_clk (slot_clk[s])
    );

    for (genvar c = 0; c < 16; c++) begin : g_byte
      assign take[c] = ((current_slot == SLOT_BITS'(s)) & (4'(c) >= position[3:0]) & column_write[c]) |
                       ((following_slot == SLOT_BITS'(s)) & (4'(c) < position[3:0]) & column_write[c]);

      logic [7:0] stored;

      always_ff @(posedge slot_clk[s]) begin
        if (load_fill & (load_slot == SLOT_BITS'(s))) begin
          stored <= load_data[8*c +: 8];
        end else if (take[c]) begin
          stored <= column_byte[c];
        end
      end

      assign window[s][c] = stored;
    end
  end

  // bytes added to each line this cycle, written or marked
  logic [15:0] added [LINES];

  always_comb begin
    for (int s = 0; s < LINES; s++) begin
      for (int c = 0; c < 16; c++) begin
        added[s][c] = (((current_slot == SLOT_BITS'(s)) & (4'(c) >= position[3:0])) |
                       ((following_slot == SLOT_BITS'(s)) & (4'(c) < position[3:0]))) &
                      (column_write[c] | column_mark[c]);
      end
    end
  end

  // Write-back. The cursor walks the lines in order; a line behind the position is
  // written once it holds bytes, whole when every byte is the decoder's, and the current
  // line is written early, masked, when an entry waits on it or the segment ends.
  logic [SLOT_BITS-1:0] cursor_slot;
  logic [15:0] cursor_dirty;
  logic        cursor_behind;
  logic        all_clean;
  logic        write_done;

  assign cursor_slot = write_cursor[SLOT_BITS-1:0];
  assign cursor_dirty = dirty[cursor_slot];
  assign cursor_behind = write_cursor < {1'b0, current_line};
  always_comb begin
    all_clean = 1'b1;
    for (int s = 0; s < LINES; s++) begin
      all_clean = all_clean & (dirty[s] == 16'd0);
    end
  end

  // A write is held until it is done, because the bank's arbiter keeps the port for the
  // second half of a masked write and would take a read in its place. The current line
  // goes out early only when the table is full and an entry waits on it, when a bank
  // source waits on it, or at the segment's end: a flush on every idle cycle would spend
  // two port cycles on a line that is soon whole.
  logic write_held;

  assign flush = (state == S_FINISH) | (offer_waiting & table_full) | source_waiting;
  assign write_valid = (cursor_dirty != 16'd0) & (cursor_behind | flush | write_held);
  assign write_done = write_valid & write_ready;

  // A line behind the position can wait while the window has room, so a bank source read
  // goes first; a write in progress, an early one, or one that holds up the window cannot.
  assign write_urgent = write_held | flush | (lag >= 10'(LINES - 6));
  assign write_line = write_cursor[7:0];
  assign write_mask = cursor_dirty;
  for (genvar c = 0; c < 16; c++) begin : g_write_data
    assign write_data[8*c +: 8] = window[cursor_slot][c];
  end

  // written position: the first byte still dirty, registered (a value one cycle old is
  // only more cautious, since it never decreases within a segment)
  logic [12:0] written_now;

  always_comb begin
    written_now = {write_cursor[8:0], 4'd0};
    for (int c = 15; c >= 0; c--) begin
      if (cursor_dirty[c]) begin
        written_now = {write_cursor[8:0], 4'(c)};
      end
    end
    if (all_clean) begin
      written_now = position;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      written <= '0;
    end else begin
      written <= written_now;
    end
  end

  // history load for a continuation
  assign load_valid = (state == S_LOAD) & head_done & (load_issued != 2'd3);
  assign load_line = 8'(load_first + 10'(load_issued));

  assign decoding = state != S_IDLE;
  assign marker = (state == S_FINISH) & all_clean & ~table_full;
  assign marker_stall = (state == S_FINISH) & all_clean & table_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      count <= '0;
      loaded <= 1'b0;
      finished <= 1'b0;
      write_held <= 1'b0;
      progress_last <= 1'b0;
      for (int s = 0; s < LINES; s++) begin
        dirty[s] <= '0;
      end
    end else begin
      finished <= marker;
      progress_last <= progress;
      write_held <= write_valid & ~write_ready;
      count <= count + 4'(push) - 4'(pop);
      for (int s = 0; s < LINES; s++) begin
        if (write_done & (cursor_slot == SLOT_BITS'(s))) begin
          dirty[s] <= added[s];
        end else begin
          dirty[s] <= dirty[s] | added[s];
        end
      end
      if (state != S_RUN) begin
        loaded <= 1'b0;
      end else begin
        loaded <= load_command | (loaded & ~pop);
      end
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= continuation ? S_LOAD : S_RUN;
            count <= '0;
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
        end
        default: begin
          if (marker) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // cursor
  always_ff @(posedge clk) begin
    if (start) begin
      write_cursor <= {1'b0, start_position[12:4]};
    end else if (all_clean) begin
      write_cursor <= {1'b0, current_line};
    end else if (cursor_behind & ((cursor_dirty == 16'd0) | write_done)) begin
      write_cursor <= write_cursor + 10'd1;
    end
  end

  // copy state of the head command
  logic [12:0] position_base;

  assign position_base = skip ? position + match_left : position;

  logic [LOW_BITS-1:0] source_low_next;

  always_comb begin
    source_low_next = source_low;
    if (load_command) begin
      source_low_next = next_command.source_low;
    end else if (running & ~double) begin
      source_low_next = source_low + LOW_BITS'(total_count);
    end
  end

  always_ff @(posedge clk) begin
    source_low <= source_low_next;
    source_select <= LINES'(1) << source_low_next[LOW_BITS-1:4];
  end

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
      if (load_fill) begin
        load_returned <= load_returned + 2'd1;
      end
      position <= step_up(position_base, total_count);

      if (load_command) begin
        literal_next <= {1'b0, next_command.literal_start};
        literal_left <= next_command.literal_length;
        literal_small <= next_command.literal_small;
        free_pointer <= {1'b0, next_command.literal_start};
        match_left <= next_command.match_length;
        match_small <= next_command.match_small;
        reach <= ((next_command.kind == KIND_WINDOW) & (next_command.period != 4'd0)) ?
                 {1'b0, next_command.period} : 5'd16;
      end else if (running) begin
        literal_next <= pointer_up(literal_next, literal_count);
        literal_left <= literal_left - 13'(literal_count);
        literal_small <= saturate_step(literal_left, literal_count);
        free_pointer <= pointer_up(literal_next, literal_count);
        match_left <= match_left - 13'(match_count);
        match_small <= saturate_step(match_left, match_count);
        if (double) begin
          reach <= {reach[3:0], 1'b0};
        end
      end
    end
  end

  assign literal_slot = 4'd1 << literal_next[5:4];

endmodule
