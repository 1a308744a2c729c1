// In-order merger: two drain engines feed the 256-bit output.
// An idle engine locks onto a bank whose segment is resolved and is next in its
// stream, reads its lines at up to one a cycle while it holds room for the data,
// and packs them into 32-byte beats of that stream. Banks are released here, when
// the segment is drained and its successor resolved, or after drain for the last.
module dcmp_merge
  import dcmp_pkg::*;
#(
  parameter int LANES = 8,
  parameter int BANKS = 2 * LANES,
  parameter int BANK_WIDTH = $clog2(BANKS),
  parameter int LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_mode,

  input  logic                       place_valid,
  input  logic [BANK_WIDTH-1:0]      place_bank,
  input  logic [3:0]                 place_tid,
  input  logic [12:0]                place_length,
  input  logic                       place_last,
  input  logic                       place_error,
  input  logic                       place_pred_valid,
  input  logic [BANK_WIDTH-1:0]      place_pred,
  input  logic                       seal_valid,
  input  logic [BANK_WIDTH-1:0]      seal_bank,
  input  logic                       seal_last,
  input  logic                       resolved_valid,
  input  logic [BANK_WIDTH-1:0]      resolved_bank,
  input  logic                       resolved_error,

  output logic [1:0]                 drain_active,
  output logic [1:0]                 drain_valid,
  input  logic [1:0]                 drain_ready,
  output logic [1:0][LANE_WIDTH-1:0] drain_lane,
  output logic [1:0]                 drain_bank,
  output logic [1:0][7:0]            drain_line,
  input  logic [1:0]                 drain_return_valid,
  input  logic [1:0][127:0]          drain_return_data,

  output logic                       sf_tvalid,
  input  logic                       sf_tready,
  output logic [255:0]               sf_tdata,
  output logic [31:0]                sf_tkeep,
  output logic                       sf_tlast,
  output logic [3:0]                 sf_tid,
  output logic [1:0]                 sf_tuser,

  output logic [BANKS-1:0]           drained,
  output logic [BANKS-1:0]           released,
  output logic                       count_segment,
  output logic                       count_flagged,
  output logic                       idle
);

  // The merger stands at the east end, far from the top's reset flop, so it takes
  // the reset through a flop of its own and leaves reset a cycle after the rest.
  logic merge_reset;

  always_ff @(posedge clk) begin
    merge_reset <= rst;
  end

  // Six beat slots keep an engine at one line a cycle from lanes 0 and 1, whose lines return
  // eight cycles after the request and free their room two cycles later.
  localparam int SLOTS = 6;
  localparam int HALVES = 2 * SLOTS;
  localparam int SLOT_WIDTH = $clog2(SLOTS);

  // bank records
  logic [BANKS-1:0]      busy;
  logic [BANKS-1:0]      resolved;
  logic [BANKS-1:0]      sealed;
  logic [BANKS-1:0]      last;
  logic [BANKS-1:0]      error;
  logic [BANKS-1:0]      done;
  logic [BANKS-1:0]      pred_drained;
  logic [BANKS-1:0]      locked;
  logic [BANKS-1:0]      succ_valid;
  logic [BANK_WIDTH-1:0] succ [BANKS];
  logic [3:0]            bank_tid [BANKS];
  logic [12:0]           bank_length [BANKS];

  logic [BANKS-1:0]      eligible;
  logic [BANKS-1:0]      drain_finish;
  logic [BANKS-1:0]      finish_held;
  logic [BANKS-1:0]      release_now;
  logic [BANK_WIDTH-1:0] rotate;
  logic                  pick;
  logic [BANK_WIDTH-1:0] pick_bank;
  logic                  pick_engine;
  logic                  start;
  logic [BANK_WIDTH-1:0] start_bank;
  logic                  start_engine;

  // engines
  logic [1:0]            engine_active;
  logic [BANK_WIDTH-1:0] engine_bank [2];
  logic [8:0]            engine_lines [2];
  logic [8:0]            engine_requested [2];
  logic [8:0]            engine_returned [2];
  logic [3:0]            engine_reserved [2];
  logic [3:0]            engine_tid [2];
  logic [1:0]            engine_user [2];
  logic [5:0]            engine_tail [2];
  logic                  engine_finish [2];
  logic                  engine_request [2];
  logic [1:0]            engine_cost [2];

  // beat slots
  logic [127:0]          slot_low [2][SLOTS];
  logic [127:0]          slot_high [2][SLOTS];
  logic [5:0]            slot_count [2][SLOTS];
  logic                  slot_last [2][SLOTS];
  logic [3:0]            slot_tid [2][SLOTS];
  logic [1:0]            slot_user [2][SLOTS];
  logic [SLOTS-1:0]      slot_full [2];
  logic [SLOT_WIDTH-1:0] slot_write [2];
  logic [SLOT_WIDTH-1:0] slot_read [2];
  logic [15:0]           held;
  logic [1:0]            head_ready;
  logic                  output_free;
  logic                  output_pick;
  logic                  output_engine;
  logic                  output_turn;

  function automatic logic [LANE_WIDTH-1:0] bank_lane(input logic [BANK_WIDTH-1:0] bank);
    return LANE_WIDTH'(bank >> 1);
  endfunction

  // streams with beats in an engine
  // An engine goes idle when its last line returns and may then take another stream's
  // segment while its slots still hold the last beats, so every full slot holds its stream
  // as well as every active engine, whose lines may be in flight.
  always_comb begin
    held = '0;
    for (int e = 0; e < 2; e++) begin
      if (engine_active[e]) begin
        held[engine_tid[e]] = 1'b1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_full[e][s]) begin
          held[slot_tid[e][s]] = 1'b1;
        end
      end
    end
  end

  // drain choice
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [LANE_WIDTH-1:0] lane;
      lane = LANE_WIDTH'(b >> 1);
      eligible[b] = busy[b] && resolved[b] && sealed[b] && !done[b] && pred_drained[b] && !locked[b] &&
                    !held[bank_tid[b]];
      for (int e = 0; e < 2; e++) begin
        if (engine_active[e] && bank_lane(engine_bank[e]) == lane) begin
          eligible[b] = 1'b0;
        end
      end
      if (start && bank_lane(start_bank) == lane) begin
        eligible[b] = 1'b0;
      end
    end
    pick = 1'b0;
    pick_bank = '0;
    for (int i = 0; i < BANKS; i++) begin
      logic [BANK_WIDTH-1:0] b;
      b = BANK_WIDTH'((int'(rotate) + i) % BANKS);
      if (!pick && eligible[b]) begin
        pick = 1'b1;
        pick_bank = b;
      end
    end
    // The choice is registered and the engine starts a cycle later, so a
    // second choice waits for that start.
    pick_engine = engine_active[0];
    if ((engine_active[0] && engine_active[1]) || start) begin
      pick = 1'b0;
    end
  end

  // release rule
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      release_now[b] = busy[b] && done[b] && (last[b] || (succ_valid[b] && resolved[succ[b]]));
    end
  end

  always_ff @(posedge clk) begin
    if (merge_reset) begin
      busy <= '0;
      resolved <= '0;
      sealed <= '0;
      last <= '0;
      error <= '0;
      done <= '0;
      pred_drained <= '0;
      locked <= '0;
      succ_valid <= '0;
      rotate <= '0;
      start <= 1'b0;
      finish_held <= '0;
      drained <= '0;
      released <= '0;
    end else begin
      // The drained flags travel to the dispatcher at the west end, so they leave
      // from a register fed by a register beside the engines. They still arrive no
      // later than the release of the same bank.
      finish_held <= drain_finish;
      drained <= finish_held;
      released <= release_now;
      busy <= busy & ~release_now;
      done <= done | drain_finish;
      locked <= locked & ~drain_finish;
      for (int b = 0; b < BANKS; b++) begin
        if (drain_finish[b] && succ_valid[b]) begin
          pred_drained[succ[b]] <= 1'b1;
        end
      end
      if (resolved_valid) begin
        resolved[resolved_bank] <= 1'b1;
        if (resolved_error) begin
          error[resolved_bank] <= 1'b1;
        end
      end
      if (seal_valid) begin
        sealed[seal_bank] <= 1'b1;
        last[seal_bank] <= seal_last;
      end
      start <= pick;
      if (pick) begin
        locked[pick_bank] <= 1'b1;
        rotate <= pick_bank + 1'b1;
      end
      if (place_valid) begin
        if (place_pred_valid) begin
          succ_valid[place_pred] <= 1'b1;
        end
        busy[place_bank] <= 1'b1;
        resolved[place_bank] <= 1'b0;
        sealed[place_bank] <= place_last;
        last[place_bank] <= place_last;
        error[place_bank] <= place_error;
        done[place_bank] <= 1'b0;
        pred_drained[place_bank] <= !place_pred_valid || done[place_pred] || drain_finish[place_pred];
        locked[place_bank] <= 1'b0;
        succ_valid[place_bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      start_bank <= pick_bank;
      start_engine <= pick_engine;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (place_valid && place_pred_valid && place_pred == BANK_WIDTH'(b)) begin
        succ[b] <= place_bank;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_record
    logic        record_clk;
    logic [3:0]  tid;
    logic [12:0] length;

    dcmp_clock_gate u_gate (
      .clk(clk),
      .enable(place_valid && place_bank == BANK_WIDTH'(b)),
      .test_mode(test_mode),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      tid <= place_tid;
      length <= place_length;
    end

    assign bank_tid[b] = tid;
    assign bank_length[b] = length;
  end

  // engines
  for (genvar e = 0; e < 2; e++) begin : g_engine
    logic [8:0] lines_needed;
    logic       odd_tail;
    logic       room;
    logic       returned_last;
    logic [1:0] freed;
    logic       return_here;

    assign return_here = drain_return_valid[e] && engine_active[e];

    assign lines_needed = 9'((13'(bank_length[start_bank]) + 13'd15) >> 4);
    assign odd_tail = engine_requested[e] + 1'b1 == engine_lines[e] && engine_lines[e][0];
    assign engine_cost[e] = odd_tail ? 2'd2 : 2'd1;
    assign room = 5'(engine_reserved[e]) + 5'(engine_cost[e]) <= 5'(HALVES);
    assign engine_request[e] = engine_active[e] && engine_requested[e] != engine_lines[e] && room;
    assign drain_active[e] = engine_active[e];
    assign drain_valid[e] = engine_request[e];
    assign drain_lane[e] = bank_lane(engine_bank[e]);
    assign drain_bank[e] = engine_bank[e][0];
    assign drain_line[e] = engine_requested[e][7:0];
    assign returned_last = return_here && engine_returned[e] + 1'b1 == engine_lines[e];
    assign engine_finish[e] = engine_active[e] && returned_last;
    assign freed = (output_pick && output_engine == 1'(e)) ? 2'd2 : 2'd0;

    logic                  active;
    logic [3:0]            reserved;
    logic [BANK_WIDTH-1:0] bank;
    logic [8:0]            lines;
    logic [8:0]            requested;
    logic [8:0]            returned;
    logic [3:0]            tid;
    logic [1:0]            user;
    logic [5:0]            tail;
    logic [SLOTS-1:0]      full;
    logic [SLOT_WIDTH-1:0] write_slot;
    logic [SLOT_WIDTH-1:0] read_slot;

    assign engine_active[e] = active;
    assign engine_reserved[e] = reserved;
    assign engine_bank[e] = bank;
    assign engine_lines[e] = lines;
    assign engine_requested[e] = requested;
    assign engine_returned[e] = returned;
    assign engine_tid[e] = tid;
    assign engine_user[e] = user;
    assign engine_tail[e] = tail;
    assign slot_full[e] = full;
    assign slot_write[e] = write_slot;
    assign slot_read[e] = read_slot;

    always_ff @(posedge clk) begin
      if (merge_reset) begin
        active <= 1'b0;
        reserved <= '0;
      end else begin
        if (returned_last) begin
          active <= 1'b0;
        end else if (start && start_engine == 1'(e)) begin
          active <= 1'b1;
        end
        reserved <= reserved + ((engine_request[e] && drain_ready[e]) ? 4'(engine_cost[e]) : 4'd0) - 4'(freed);
      end
    end

    always_ff @(posedge clk) begin
      if (start && start_engine == 1'(e)) begin
        bank <= start_bank;
        lines <= lines_needed;
        requested <= '0;
        returned <= '0;
        tid <= bank_tid[start_bank];
        user <= {last[start_bank], error[start_bank]};
        tail <= 6'(((bank_length[start_bank] - 13'd1) & 13'd31) + 13'd1);
      end else begin
        if (engine_request[e] && drain_ready[e]) begin
          requested <= requested + 1'b1;
        end
        if (return_here) begin
          returned <= returned + 1'b1;
        end
      end
    end

    // beat slots: even lines fill the low half, odd lines the high half
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic low_clk;
      logic high_clk;
      logic low_write;
      logic [127:0] low;
      logic [127:0] high;

      logic low_open;
      logic high_open;

      assign low_write = return_here && !engine_returned[e][0] && slot_write[e] == SLOT_WIDTH'(s);

      // A half at the write slot may load before its line returns, because
      // nothing reads it until the slot is full, and a full slot is closed.
      assign low_open = engine_active[e] && !engine_returned[e][0] && slot_write[e] == SLOT_WIDTH'(s) && !slot_full[e][s];
      assign high_open = engine_active[e] && engine_returned[e][0] && slot_write[e] == SLOT_WIDTH'(s) && !slot_full[e][s];

      dcmp_clock_gate u_low_gate (
        .clk(clk),
        .enable(low_open),
        .test_mode(test_mode),
        .gated_clk(low_clk)
      );

      dcmp_clock_gate u_high_gate (
        .clk(clk),
        .enable(high_open),
        .test_mode(test_mode),
        .gated_clk(high_clk)
      );

      always_ff @(posedge low_clk) begin
        low <= drain_return_data[e];
      end

      always_ff @(posedge high_clk) begin
        high <= drain_return_data[e];
      end

      assign slot_low[e][s] = low;
      assign slot_high[e][s] = high;

      logic       final_beat;
      logic [5:0] count;
      logic [3:0] beat_tid;
      logic [1:0] beat_user;

      always_ff @(posedge clk) begin
        if (low_write) begin
          final_beat <= engine_returned[e] + 9'd2 >= engine_lines[e];
          count <= (engine_returned[e] + 9'd2 >= engine_lines[e]) ? engine_tail[e] : 6'd32;
          beat_tid <= engine_tid[e];
          beat_user <= engine_user[e];
        end
      end

      assign slot_last[e][s] = final_beat;
      assign slot_count[e][s] = count;
      assign slot_tid[e][s] = beat_tid;
      assign slot_user[e][s] = beat_user;
    end

    // a slot is complete after its high half, or after the segment's last line
    always_ff @(posedge clk) begin
      if (merge_reset) begin
        full <= '0;
        write_slot <= '0;
        read_slot <= '0;
      end else begin
        if (return_here && (returned[0] || returned_last)) begin
          full[write_slot] <= 1'b1;
          write_slot <= (write_slot == SLOT_WIDTH'(SLOTS - 1)) ? '0 : write_slot + 1'b1;
        end
        if (output_pick && output_engine == 1'(e)) begin
          full[read_slot] <= 1'b0;
          read_slot <= (read_slot == SLOT_WIDTH'(SLOTS - 1)) ? '0 : read_slot + 1'b1;
        end
      end
    end

    assign head_ready[e] = slot_full[e][slot_read[e]];
  end

  always_comb begin
    drain_finish = '0;
    for (int e = 0; e < 2; e++) begin
      if (engine_finish[e]) begin
        drain_finish[engine_bank[e]] = 1'b1;
      end
    end
  end

  // Output slice. The port shows one of two beat registers by the east edge, and
  // sf_tready lands only in ready_seen, so the port loads one register. The beat taken in
  // the last cycle is known from ready_seen and shown, and the select at the port steps
  // past it. A new beat enters only while a register is free without the shown beat
  // leaving, which still keeps the port at one beat a cycle.
  logic       ready_seen;
  logic       shown;
  logic       shown_last;
  logic       shown_flagged;
  logic       taken;
  logic       out_pointer;
  logic       out_head;
  logic [1:0] out_full;
  logic [1:0] out_live;
  logic       out_write;
  logic       last_taken;
  logic       flagged_taken;
  logic [1:0] next_full;
  logic       valid_stay;
  logic       valid_step;

  logic [255:0] out_data [2];
  logic [31:0]  out_keep [2];
  logic         out_last [2];
  logic [3:0]   out_tid [2];
  logic [1:0]   out_user [2];

  assign taken = ready_seen && shown;
  assign out_head = out_pointer ^ taken;

  always_comb begin
    out_live = out_full;
    if (taken) begin
      out_live[out_pointer] = 1'b0;
    end
  end

  assign output_free = !(out_live[0] && out_live[1]);
  assign out_write = out_live[out_head] ? !out_head : out_head;
  assign output_engine = (head_ready[0] && head_ready[1]) ? output_turn : head_ready[1];
  assign output_pick = output_free && head_ready != '0;

  // The port's valid is read from two registers, the valid of the beat at the pointer
  // and that of the other beat, which the port shows once the pointer's beat is taken.
  // That keeps it two cells from the registers.
  always_comb begin
    next_full = out_live;
    if (output_pick) begin
      next_full[out_write] = 1'b1;
    end
  end

  assign sf_tvalid = taken ? valid_step : valid_stay;
  // Each 32 bits of sf_tdata share a copy of the pointer and of the shown flag with their
  // four bits of sf_tkeep, and sf_tlast, sf_tid and sf_tuser share one more copy, so that no
  // select net reaches all the multiplexers by the port.
  localparam int SELECT_GROUPS = 8;
  localparam int SELECT_COPIES = SELECT_GROUPS + 1;

  logic [SELECT_COPIES-1:0] pointer_copy;
  logic [SELECT_COPIES-1:0] shown_copy;

  for (genvar g = 0; g < SELECT_COPIES; g++) begin : g_select
    logic head;

    (* keep *)
    always_ff @(posedge clk) begin
      if (merge_reset) begin
        pointer_copy[g] <= 1'b0;
        shown_copy[g] <= 1'b0;
      end else begin
        pointer_copy[g] <= out_head;
        shown_copy[g] <= sf_tvalid;
      end
    end

    assign head = pointer_copy[g] ^ (ready_seen && shown_copy[g]);

    if (g < SELECT_GROUPS) begin : g_data
      assign sf_tdata[32*g +: 32] = out_data[head][32*g +: 32];
      assign sf_tkeep[4*g +: 4] = out_keep[head][4*g +: 4];
    end else begin : g_side
      // The beat registers have no reset, so the last flag is known only with the valid.
      assign sf_tlast = sf_tvalid && out_last[head];
      assign sf_tid = out_tid[head];
      assign sf_tuser = out_user[head];
    end
  end

  // The checks below hold from the first reset on, since a random power-up state breaks
  // them before it.
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (merge_reset) begin
      checks_armed <= 1'b1;
    end
  end

  // select copies against the pointer and the shown flag
  always_ff @(posedge clk) begin
    if (!merge_reset && checks_armed) begin
      for (int c = 0; c < SELECT_COPIES; c++) begin
        assert (pointer_copy[c] === out_pointer);
        assert (shown_copy[c] === shown);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_reset) begin
      ready_seen <= 1'b0;
      shown <= 1'b0;
      out_pointer <= 1'b0;
      out_full <= '0;
      valid_stay <= 1'b0;
      valid_step <= 1'b0;
      output_turn <= 1'b0;
      last_taken <= 1'b0;
      flagged_taken <= 1'b0;
      count_segment <= 1'b0;
      count_flagged <= 1'b0;
    end else begin
      ready_seen <= sf_tready;
      shown <= sf_tvalid;
      out_pointer <= out_head;
      out_full <= next_full;
      valid_stay <= next_full[out_head];
      valid_step <= next_full[!out_head];
      if (output_pick) begin
        output_turn <= !output_engine;
      end
      // The beats taken are counted beside the port before the counts travel to the
      // ring at the west end.
      last_taken <= taken && shown_last;
      flagged_taken <= taken && shown_flagged;
      count_segment <= last_taken;
      count_flagged <= flagged_taken;
    end
  end

  always_ff @(posedge clk) begin
    shown_last <= sf_tlast;
    shown_flagged <= sf_tlast && sf_tuser[0];
  end

  for (genvar r = 0; r < 2; r++) begin : g_out
    logic         beat_clk;
    logic [255:0] data;
    logic [31:0]  keep;
    logic         beat_last;
    logic [3:0]   beat_tid;
    logic [1:0]   beat_user;

    dcmp_clock_gate u_gate (
      .clk(clk),
      .enable(output_pick && out_write == 1'(r)),
      .test_mode(test_mode),
      .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data <= {slot_high[output_engine][slot_read[output_engine]], slot_low[output_engine][slot_read[output_engine]]};
      for (int j = 0; j < 32; j++) begin
        keep[j] <= 6'(j) < slot_count[output_engine][slot_read[output_engine]];
      end
      beat_last <= slot_last[output_engine][slot_read[output_engine]];
      beat_tid <= slot_tid[output_engine][slot_read[output_engine]];
      beat_user <= slot_user[output_engine][slot_read[output_engine]];
    end

    assign out_data[r] = data;
    assign out_keep[r] = keep;
    assign out_last[r] = beat_last;
    assign out_tid[r] = beat_tid;
    assign out_user[r] = beat_user;
  end

  assign idle = busy == '0 && engine_active == '0 && slot_full[0] == '0 && slot_full[1] == '0 && out_live == '0 &&
                !(taken && shown_last) && !last_taken;

endmodule
