// Packet dispatcher: stream contexts, bank allocation and staging onto the lanes.
// A first packet is held at the port until every older segment of its stream number
// has left the output. Each packet's descriptor is checked against the stream's
// context entry, a lane with an idle decoder and a free bank is chosen (or, with no
// free bank left, the predecessor's own bank once it is resolved and drained), and
// the command and beats are pushed, under credit, into the staging queue in front of
// the lanes.
module dcmp_dispatch
  import dcmp_pkg::*;
#(
  parameter int LANES = 8,
  parameter int BANKS = 2 * LANES,
  parameter int BANK_WIDTH = $clog2(BANKS),
  parameter int LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1,
  parameter int STG_WIDTH = 135 + LANE_WIDTH,
  parameter int STG_DEPTH = 4,
  parameter bit HOLD_ALL = 1'b0,
  parameter int HOLD_WAIT = 256
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  input  logic                  fs_tvalid,
  output logic                  fs_tready,
  input  logic [127:0]          fs_tdata,
  input  logic [15:0]           fs_tkeep,
  input  logic                  fs_tlast,
  input  logic [3:0]            fs_tid,
  input  logic [63:0]           fs_tuser,

  input  logic                  cfg_enable,
  input  logic [STREAMS-1:0]    cfg_configured,
  input  logic [STREAMS-1:0]    cfg_snappy,

  output logic                  stg_push_valid,
  output logic [STG_WIDTH-1:0]  stg_push_entry,
  input  logic                  stg_credit,

  input  logic [LANES-1:0]      lane_done,
  input  logic                  resolved_valid,
  input  logic [BANK_WIDTH-1:0] resolved_bank,
  input  logic [12:0]           resolved_literal,
  input  logic [BANKS-1:0]      drained,
  input  logic [BANKS-1:0]      released,
  input  logic                  sent_valid,
  input  logic [3:0]            sent_tid,

  output logic                  place_valid,
  output logic [BANK_WIDTH-1:0] place_bank,
  output logic [3:0]            place_tid,
  output logic [12:0]           place_head,
  output logic [12:0]           place_length,
  output logic [13:0]           place_prefix,
  output logic                  place_first,
  output logic                  place_last,
  output logic                  place_snappy,
  output logic                  place_continue,
  output logic                  place_error,
  output logic                  place_pred_valid,
  output logic [BANK_WIDTH-1:0] place_pred,
  output logic                  seal_valid,
  output logic [BANK_WIDTH-1:0] seal_bank,
  output logic                  seal_last,
  output logic                  fault_valid,
  output logic [BANK_WIDTH-1:0] fault_bank,

  output logic                  count_drop,
  output logic                  count_continue,
  output logic                  count_staged,
  output logic                  count_reopen,
  output logic                  idle,
  output logic [4:0]            open_streams
);

  localparam int LIMIT = 2 * LANES;
  localparam int CREDIT_WIDTH = $clog2(STG_DEPTH + 1);
  localparam int HOLD_TIMER_WIDTH = $clog2(HOLD_WAIT + 1);

  typedef enum logic [2:0] {
    S_IDLE,
    S_CHECK,
    S_WAIT,
    S_ALLOC,
    S_BEATS,
    S_DROP
  } state_t;

  // input buffer: a head slot and a spare slot behind a registered ready
  typedef struct packed {
    logic [56:0]  user;
    logic [3:0]   tid;
    logic         last;
    logic [15:0]  keep;
    logic [127:0] data;
  } beat_t;

  beat_t       head;
  beat_t       spare;
  beat_t       incoming;
  logic [4:0]  head_count;
  logic        head_valid;
  logic        spare_valid;
  logic        spare_next;
  logic        take_input;
  logic        pop;

  // start rule
  logic                  at_start;
  logic                  start_next;
  logic                  ready;
  logic [STREAMS-1:0]    start_free;
  logic                  beat_free;
  logic                  taken_start;
  logic                  shown_first;
  logic [3:0]            port_tid;
  logic                  drop_now;
  logic                  close_now;

  state_t      state;

  // latched descriptor
  logic [3:0]  tid;
  logic [12:0] desc_head;
  logic [12:0] desc_length;
  logic [13:0] desc_prefix;
  logic [13:0] desc_packet;
  logic        desc_first;
  logic        desc_last;
  logic        desc_inplace;
  logic        desc_in_place;
  logic        desc_error;
  logic [14:0] packet_bytes;

  // stream contexts
  logic [STREAMS-1:0]    stream_open;
  logic                  stream_snappy [STREAMS];
  logic [BANK_WIDTH-1:0] stream_front [STREAMS];
  logic [STREAMS-1:0]    context_clk;

  // banks and lanes
  logic [BANKS-1:0]      bank_busy;
  logic [BANKS-1:0]      bank_held;
  logic [BANKS-1:0]      bank_resolved;
  logic [BANKS-1:0]      bank_drained;
  logic [3:0]            bank_tid [BANKS];
  logic [12:0]           bank_literal [BANKS];
  logic [LANES-1:0]      lane_busy;
  logic [LANE_WIDTH-1:0] lane_pointer;
  logic [CREDIT_WIDTH-1:0] credits;

  // placement decision
  logic                  resident;
  logic                  successor;
  logic [BANK_WIDTH-1:0] front;
  logic [LANE_WIDTH-1:0] front_lane;
  logic [LANES-1:0]      lane_option;
  logic [LANES-1:0]      lane_pair;
  logic                  any_free;
  logic                  found;
  logic [LANE_WIDTH-1:0] found_lane;
  logic                  found_pair;
  logic [LANE_WIDTH-1:0] pair_lane;
  logic                  found_single;
  logic [LANE_WIDTH-1:0] single_lane;
  logic                  hold_wanted;
  logic                  held;
  logic                  stream_wait;
  logic [HOLD_TIMER_WIDTH-1:0] hold_timer;
  logic                  hold_expired;
  logic [LANE_WIDTH-1:0] chosen_lane;
  logic                  continue_option;
  logic                  place_now;
  logic [LANE_WIDTH-1:0] target_lane;
  logic [BANK_WIDTH-1:0] target_bank;
  logic [LANE_WIDTH-1:0] beat_lane;
  logic                  staged;
  logic [12:0]           literal;
  logic [12:0]           clamped_length;
  logic [12:0]           clamped_head;
  logic [13:0]           clamped_prefix;
  logic                  beat_push;
  logic [72:0]           command;

  // The input beat lands as it comes, and its bytes are counted behind the head
  // register, because fs_tkeep arrives late in the cycle.
  assign incoming.data = fs_tdata;
  assign incoming.keep = fs_tkeep;
  assign incoming.last = fs_tlast;
  assign incoming.tid = fs_tid;
  assign incoming.user = fs_tuser[56:0];

  always_comb begin
    head_count = '0;
    for (int i = 0; i < 16; i++) begin
      head_count = head_count + 5'(head.keep[i]);
    end
  end

  // A first packet waits at the port until every older segment of its stream number has
  // left the output. fs_tready comes from a register, so at a packet boundary it rises only
  // for a beat that was presented, and not taken, in the cycle before, and whose stream
  // may start. The first beat of every packet waits at least a cycle for this.
  assign fs_tready = cfg_enable && ready;
  assign take_input = fs_tvalid && fs_tready;
  assign spare_next = head_valid && !pop && (spare_valid || take_input);
  assign start_next = take_input ? fs_tlast : at_start;
  assign beat_free = !fs_tuser[54] || start_free[fs_tid];

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      at_start <= 1'b1;
      taken_start <= 1'b0;
      shown_first <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (!head_valid || pop) begin
        head_valid <= spare_valid || take_input;
      end
      spare_valid <= spare_next;
      at_start <= start_next;
      taken_start <= take_input && at_start;
      shown_first <= cfg_enable && fs_tvalid && at_start && fs_tuser[54] && !fs_tready;
      ready <= !spare_next && (!start_next || (cfg_enable && fs_tvalid && !take_input && beat_free));
    end
  end

  always_ff @(posedge clk) begin
    port_tid <= fs_tid;
  end

  // Packets of each stream number taken and not yet dropped or sent. The count is bounded
  // by the banks, two packets at the input and the few segments in the merger's beats.
  for (genvar s = 0; s < STREAMS; s++) begin : g_unsent
    logic [4:0] unsent;
    logic [4:0] unsent_next;

    assign unsent_next = unsent + 5'(taken_start && port_tid == 4'(s))
                         - 5'(sent_valid && sent_tid == 4'(s)) - 5'(drop_now && tid == 4'(s));
    assign start_free[s] = unsent_next == '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        unsent <= '0;
      end else begin
        unsent <= unsent_next;
      end
    end
  end

  logic head_clk;
  logic spare_clk;

  // A free head may load an idle input beat, because head_valid then falls
  // and nothing reads it.
  dcmp_clock_gate u_head_gate (
    .clk(clk),
    .enable(!head_valid || pop),
    .test_mode(test_mode),
    .gated_clk(head_clk)
  );

  // The spare opens whenever it is empty, and an empty spare is never read.
  dcmp_clock_gate u_spare_gate (
    .clk(clk),
    .enable(!spare_valid),
    .test_mode(test_mode),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= spare_valid ? spare : incoming;
  end

  always_ff @(posedge spare_clk) begin
    spare <= incoming;
  end

  // context lookup
  assign successor = stream_open[tid];
  assign front = stream_front[tid];
  assign front_lane = LANE_WIDTH'(front >> 1);

  always_comb begin
    resident = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_busy[b] && !bank_held[b] && bank_tid[b] == tid) begin
        resident = 1'b1;
      end
    end
  end

  always_comb begin
    open_streams = '0;
    for (int s = 0; s < STREAMS; s++) begin
      open_streams = open_streams + 5'(stream_open[s]);
    end
  end

  // lane and bank choice
  always_comb begin
    any_free = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_option[l] = !lane_busy[l] && !(bank_busy[2*l] && bank_busy[2*l+1]) && credits != '0;
      lane_pair[l] = !lane_busy[l] && !bank_busy[2*l] && !bank_busy[2*l+1] && credits != '0;
      any_free = any_free || !bank_busy[2*l] || !bank_busy[2*l+1];
    end
  end

  // Three searches from the same pointer: any lane, a lane with both banks free, and
  // a lane with one bank free, which an in-place packet takes first to leave the
  // pairs to packets that must be held whole.
  always_comb begin
    found = 1'b0;
    found_lane = '0;
    found_pair = 1'b0;
    pair_lane = '0;
    found_single = 1'b0;
    single_lane = '0;
    for (int i = 0; i < LANES; i++) begin
      logic [LANE_WIDTH-1:0] l;
      l = LANE_WIDTH'((int'(lane_pointer) + i) % LANES);
      if (!found && lane_option[l]) begin
        found = 1'b1;
        found_lane = l;
      end
      if (!found_pair && lane_pair[l]) begin
        found_pair = 1'b1;
        pair_lane = l;
      end
      if (!found_single && lane_option[l] && !lane_pair[l]) begin
        found_single = 1'b1;
        single_lane = l;
      end
    end
  end

  // A packet that is not in place is held whole in the other bank of a lane whose
  // banks are both free. While no such lane exists but a single free bank does, it
  // waits up to HOLD_WAIT cycles for one and is then streamed, and the input runs at
  // that lane's pace. The wait is bounded because free banks spread one to a lane
  // beside frontiers that are kept for successors behind this packet never pair up.
  assign hold_wanted = desc_packet <= 14'd4096 && (HOLD_ALL || !desc_in_place);
  assign held = hold_wanted && found_pair;
  assign chosen_lane = held ? pair_lane : (found_single && !hold_wanted) ? single_lane : found_lane;
  assign stream_wait = hold_wanted && !found_pair && !hold_expired;

  always_ff @(posedge clk) begin
    if (rst || state != S_ALLOC) begin
      hold_timer <= '0;
    end else if (found && !hold_expired) begin
      hold_timer <= hold_timer + 1'b1;
    end
  end

  assign hold_expired = hold_timer == HOLD_TIMER_WIDTH'(HOLD_WAIT);

  assign continue_option = successor && !any_free && bank_resolved[front] && bank_drained[front] && !lane_busy[front_lane] && credits != '0;
  assign place_now = state == S_ALLOC && ((found && !stream_wait) || continue_option);
  assign target_lane = found ? chosen_lane : front_lane;
  assign target_bank = found ? (held ? {chosen_lane, 1'b0} : {chosen_lane, bank_busy[2*chosen_lane]}) : front;
  assign staged = desc_in_place && found && !held;
  assign literal = (!found && bank_literal[front] > clamped_head) ? clamped_head : bank_literal[front];

  // descriptor clamps
  assign clamped_length = (desc_length == '0 || desc_length > 13'd4096) ? 13'd4096 : desc_length;
  assign clamped_head = (desc_head > clamped_length) ? clamped_length : desc_head;
  assign clamped_prefix = (desc_prefix > desc_packet) ? desc_packet : desc_prefix;

  // segment command as carried in the staging queue
  always_comb begin
    command = '0;
    command[0] = target_bank[0];
    command[13:1] = clamped_head;
    command[26:14] = clamped_length;
    command[40:27] = clamped_prefix;
    command[54:41] = desc_packet;
    command[55] = successor ? stream_snappy[tid] : cfg_configured[tid] && cfg_snappy[tid];
    command[56] = !successor;
    command[57] = staged;
    command[58] = !found;
    command[71:59] = found ? 13'd0 : literal;
    command[72] = held;
  end

  // beats
  assign beat_push = state == S_BEATS && head_valid && credits != '0;
  assign pop = beat_push || (state == S_DROP && head_valid);

  // The push leaves from registers of its own, so the placement decision ends here and
  // the leg to the staging queue starts at a register.
  logic push_now;

  assign push_now = place_now || beat_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      stg_push_valid <= 1'b0;
    end else begin
      stg_push_valid <= push_now;
    end
  end

  always_ff @(posedge clk) begin
    if (place_now) begin
      stg_push_entry <= {target_lane, 1'b1, 1'b0, 5'd0, 55'd0, command};
    end else begin
      stg_push_entry <= {beat_lane, 1'b0, head.last, head_count, head.data};
    end
  end

  // packet sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      count_drop <= 1'b0;
      count_reopen <= 1'b0;
      seal_valid <= 1'b0;
      fault_valid <= 1'b0;
    end else begin
      count_drop <= 1'b0;
      count_reopen <= 1'b0;
      seal_valid <= 1'b0;
      fault_valid <= 1'b0;
      case (state)
        S_IDLE: begin
          if (head_valid) begin
            state <= S_CHECK;
          end
          seal_valid <= close_now;
          count_reopen <= close_now;
        end
        S_CHECK: begin
          if (drop_now) begin
            state <= S_DROP;
            count_drop <= 1'b1;
          end else if (!successor && resident) begin
            state <= S_WAIT;
          end else begin
            state <= S_ALLOC;
            seal_valid <= successor;
          end
        end
        S_WAIT: begin
          if (!resident) begin
            state <= S_ALLOC;
          end
        end
        S_ALLOC: begin
          if (place_now) begin
            state <= S_BEATS;
          end
        end
        S_BEATS: begin
          if (beat_push && head.last) begin
            state <= S_IDLE;
            fault_valid <= packet_bytes + 15'(head_count) != 15'(desc_packet);
          end
        end
        S_DROP: begin
          if (pop && head.last) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign drop_now = state == S_CHECK && !successor && open_streams >= 5'(LIMIT);

  // A first packet held at the port ends its open stream while the dispatcher is empty,
  // so the newest segment is closed as the last and can drain. The context is looked up
  // through tid, which follows the held beat while no packet is buffered.
  assign close_now = state == S_IDLE && !head_valid && shown_first && tid == port_tid && successor;

  always_ff @(posedge clk) begin
    if (state == S_IDLE) begin
      tid <= head_valid ? head.tid : port_tid;
      desc_head <= head.user[12:0];
      desc_length <= head.user[25:13];
      desc_prefix <= head.user[39:26];
      desc_packet <= head.user[53:40];
      desc_first <= head.user[54];
      desc_last <= head.user[55];
      desc_inplace <= head.user[56];
      packet_bytes <= '0;
    end else if (beat_push) begin
      packet_bytes <= packet_bytes + 15'(head_count);
    end
    if (place_now) begin
      beat_lane <= target_lane;
      fault_bank <= target_bank;
    end
    // The frontier's segment may be drained once its stream's next packet is seen:
    // a successor proves it is not the last, a new first packet closes it as the last.
    if (state == S_CHECK || close_now) begin
      seal_bank <= front;
      seal_last <= close_now;
    end
    if (state == S_CHECK) begin
      desc_error <= desc_head > clamped_length || desc_prefix > desc_packet || desc_length != clamped_length
                    || (!desc_last && clamped_length != 13'd4096);
      desc_in_place <= desc_inplace && desc_packet <= 14'd4096
                       && 15'(desc_head) + 15'(desc_packet) <= 15'd4096 + 15'(desc_prefix);
    end
  end

  // placement event
  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid <= 1'b0;
      count_continue <= 1'b0;
      count_staged <= 1'b0;
    end else begin
      place_valid <= place_now;
      count_continue <= place_now && !found;
      count_staged <= place_now && staged;
    end
  end

  always_ff @(posedge clk) begin
    if (place_now) begin
      place_bank <= target_bank;
      place_tid <= tid;
      place_head <= clamped_head;
      place_length <= clamped_length;
      place_prefix <= clamped_prefix;
      place_first <= !successor;
      place_last <= desc_last;
      place_snappy <= command[55];
      place_continue <= !found;
      place_error <= desc_error || !cfg_configured[tid] || (!successor && !desc_first);
      place_pred_valid <= successor;
      place_pred <= front;
    end
  end

  // stream contexts
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_open <= '0;
    end else if (close_now) begin
      stream_open[tid] <= 1'b0;
    end else if (place_now) begin
      stream_open[tid] <= !desc_last;
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_context
    // A context opens in every allocation cycle of its stream and loads only
    // on the placement (a select on D), so the lane search stays off the gate.
    dcmp_clock_gate u_gate (
      .clk(clk),
      .enable(state == S_ALLOC && tid == 4'(s)),
      .test_mode(test_mode),
      .gated_clk(context_clk[s])
    );

    logic                  snappy;
    logic [BANK_WIDTH-1:0] front_bank;

    always_ff @(posedge context_clk[s]) begin
      if (place_now) begin
        snappy <= command[55];
        front_bank <= target_bank;
      end
    end

    assign stream_snappy[s] = snappy;
    assign stream_front[s] = front_bank;
  end

  // bank and lane state
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy <= '0;
      bank_held <= '0;
      bank_resolved <= '0;
      bank_drained <= '0;
      lane_busy <= '0;
      lane_pointer <= '0;
    end else begin
      // A held packet's body bank is freed by its lane's done report.
      for (int b = 0; b < BANKS; b++) begin
        if (bank_held[b] && lane_done[b/2]) begin
          bank_busy[b] <= 1'b0;
          bank_held[b] <= 1'b0;
        end else if (released[b]) begin
          bank_busy[b] <= 1'b0;
        end
      end
      bank_drained <= bank_drained | drained;
      if (resolved_valid) begin
        bank_resolved[resolved_bank] <= 1'b1;
      end
      lane_busy <= lane_busy & ~lane_done;
      if (place_now) begin
        bank_busy[target_bank] <= 1'b1;
        if (held) begin
          bank_busy[{target_lane, 1'b1}] <= 1'b1;
          bank_held[{target_lane, 1'b1}] <= 1'b1;
        end
        bank_resolved[target_bank] <= 1'b0;
        bank_drained[target_bank] <= 1'b0;
        lane_busy[target_lane] <= 1'b1;
        lane_pointer <= (int'(target_lane) == LANES - 1) ? '0 : target_lane + 1'b1;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        tid_clk;
    logic        literal_clk;
    logic [3:0]  owner;
    logic [12:0] carried;

    // The owner opens in every allocation cycle and loads only when this bank
    // is placed (a select on D), so the lane search stays off the gate.
    dcmp_clock_gate u_tid_gate (
      .clk(clk),
      .enable(state == S_ALLOC),
      .test_mode(test_mode),
      .gated_clk(tid_clk)
    );

    dcmp_clock_gate u_literal_gate (
      .clk(clk),
      .enable(resolved_valid && resolved_bank == BANK_WIDTH'(b)),
      .test_mode(test_mode),
      .gated_clk(literal_clk)
    );

    always_ff @(posedge tid_clk) begin
      if (place_now && target_bank == BANK_WIDTH'(b)) begin
        owner <= tid;
      end
    end

    always_ff @(posedge literal_clk) begin
      carried <= resolved_literal;
    end

    assign bank_tid[b] = owner;
    assign bank_literal[b] = carried;
  end

  // staging credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_WIDTH'(STG_DEPTH);
    end else begin
      credits <= credits + CREDIT_WIDTH'(stg_credit) - CREDIT_WIDTH'(push_now);
    end
  end

  assign idle = state == S_IDLE && !head_valid && bank_busy == '0;

endmodule
