// Copy resolver: finishes each segment once its predecessor is resolved.
// A job is the head of one open segment (prefix parse, head fill, head done), one
// listed entry, or the closing fence read, and jobs of different streams follow
// each other as their lanes offer work. A copy runs in 16-byte destination chunks
// through read, spine return, byte alignment and a masked write, and the last 144
// bytes written are forwarded to chunks whose source is still in flight.
module dcmp_resolve
  import dcmp_pkg::*;
#(
  parameter int LANES = 8,
  parameter int BANKS = 2 * LANES,
  parameter int BANK_WIDTH = $clog2(BANKS),
  parameter int LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1,
  parameter int REQUEST_STAGES = 0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,

  input  logic                        place_valid,
  input  logic [BANK_WIDTH-1:0]       place_bank,
  input  logic [12:0]                 place_head,
  input  logic [12:0]                 place_length,
  input  logic [13:0]                 place_prefix,
  input  logic                        place_first,
  input  logic                        place_snappy,
  input  logic                        place_continue,
  input  logic                        place_error,
  input  logic                        place_pred_valid,
  input  logic [BANK_WIDTH-1:0]       place_pred,
  input  logic                        fault_valid,
  input  logic [BANK_WIDTH-1:0]       fault_bank,

  input  logic [LANES-1:0]            pfx_valid,
  input  logic [LANES-1:0]            pfx_bank,
  input  logic [LANES-1:0][13:0]      pfx_count,
  input  logic [LANES-1:0][7:0]       pfx_byte0,
  input  logic [LANES-1:0][7:0]       pfx_byte1,
  input  logic [LANES-1:0][23:0]      pfx_sum,

  input  logic [LANES-1:0]            done_valid,
  input  logic [LANES-1:0]            done_bank,
  input  logic [LANES-1:0]            done_error,
  input  logic [LANES-1:0]            done_before,
  input  logic [LANES-1:0][1:0]       done_carry,
  input  logic [LANES-1:0][23:0]      done_carry_run,
  input  logic [LANES-1:0][12:0]      done_carry_offset,
  input  logic [LANES-1:0][3:0]       done_carry_nibble,

  input  logic [LANES-1:0]            entry_valid,
  input  logic [LANES-1:0]            entry_end,
  input  logic [LANES-1:0]            entry_bank,
  input  logic [LANES-1:0][12:0]      entry_dst,
  input  logic [LANES-1:0][12:0]      entry_offset,
  input  logic [LANES-1:0][12:0]      entry_length,
  output logic [LANES-1:0]            entry_credit,

  output logic [LANES-1:0]            req_valid,
  input  logic [LANES-1:0]            req_ready,
  output logic [LANES-1:0][1:0]       req_kind,
  output logic [LANES-1:0][1:0]       req_retires,
  output logic [LANES-1:0]            req_bank,
  output logic [LANES-1:0][7:0]       req_line,
  output logic [127:0]                req_data,
  output logic [15:0]                 req_mask,

  input  logic [LANES-1:0]            read_valid,
  input  logic [LANES-1:0][127:0]     read_data,

  output logic                        resolved_valid,
  output logic [BANK_WIDTH-1:0]       resolved_bank,
  output logic                        resolved_error,
  output logic [12:0]                 resolved_literal,
  output logic [4:0]                  count_bytes,
  output logic                        count_listed,
  output logic                        idle
);

  localparam int OP_DEPTH = 16;
  localparam int OP_POINTER = $clog2(OP_DEPTH);
  localparam int RETURN_SLOTS = 16;
  localparam int RETURN_POINTER = $clog2(RETURN_SLOTS);
  localparam int FORWARD_DEPTH = OP_DEPTH + 1;

  typedef enum logic [2:0] {
    OP_DATA,
    OP_PREFETCH,
    OP_PARSE,
    OP_FENCE,
    OP_HEAD_DONE
  } op_kind_t;

  typedef struct packed {
    op_kind_t              kind;
    logic                  read;
    logic                  a_cached;
    logic [BANK_WIDTH-1:0] a_bank;
    logic [7:0]            a_line;
    logic [BANK_WIDTH-1:0] b_bank;
    logic [7:0]            b_line;
    logic [BANK_WIDTH-1:0] dst_bank;
    logic [7:0]            dst_line;
    logic [15:0]           mask;
    logic [3:0]            shift;
    logic                  low_only;
    logic                  retire;
    logic                  lo_valid;
    logic [3:0]            lo_index;
    logic                  hi_valid;
    logic [3:0]            hi_index;
    logic                  parse_last;
  } op_t;

  typedef struct packed {
    logic [LANE_WIDTH-1:0] lane;
    logic [1:0]            kind;
    logic [1:0]            retires;
    logic                  bank;
    logic [7:0]            line;
    logic [15:0]           mask;
    logic [127:0]          data;
  } write_t;

  typedef struct packed {
    logic [LANE_WIDTH-1:0] lane;
    logic                  bank;
    logic [7:0]            line;
  } read_t;

  typedef enum logic [3:0] {
    J_IDLE,
    J_HEAD_LOAD,
    J_HEAD_CARRY,
    J_HEAD_PLAN,
    J_PARSE_PREP,
    J_PARSE_ISSUE,
    J_PARSE_WAIT,
    J_HEAD_EXTEND,
    J_HEAD_OFFSET,
    J_HEAD_END,
    J_HEAD_RANGE,
    J_HEAD_START,
    J_COPY,
    J_HEAD_DONE
  } job_state_t;

  function automatic logic [LANE_WIDTH-1:0] bank_lane(input logic [BANK_WIDTH-1:0] bank);
    return LANE_WIDTH'(bank >> 1);
  endfunction

  // Per-bank records

  logic [BANKS-1:0]      active;
  logic [BANKS-1:0]      resolved;
  logic [BANKS-1:0]      pred_resolved;
  logic [BANKS-1:0]      pfx_seen;
  logic [BANKS-1:0]      done_seen;
  logic [BANKS-1:0]      head_started;
  logic [BANKS-1:0]      head_done;
  logic [BANKS-1:0]      marker;
  logic [BANKS-1:0]      fenced;
  logic [BANKS-1:0]      carry_locked;
  logic [BANKS-1:0]      error;
  logic [BANKS-1:0]      pred_error;
  logic [BANKS-1:0]      takes_pred;
  logic [BANKS-1:0]      succ_valid;
  logic [BANK_WIDTH-1:0] succ [BANKS];

  logic [12:0]           rec_head [BANKS];
  logic [12:0]           rec_length [BANKS];
  logic [13:0]           rec_prefix [BANKS];
  logic                  rec_first [BANKS];
  logic                  rec_snappy [BANKS];
  logic                  rec_continue [BANKS];
  logic [BANK_WIDTH-1:0] rec_pred [BANKS];
  logic [13:0]           rec_pfx_count [BANKS];
  logic [7:0]            rec_pfx_byte0 [BANKS];
  logic [7:0]            rec_pfx_byte1 [BANKS];
  logic [23:0]           rec_pfx_sum [BANKS];
  logic [1:0]            rec_carry [BANKS];
  logic [23:0]           rec_carry_run [BANKS];
  logic [12:0]           rec_carry_offset [BANKS];
  logic [3:0]            rec_carry_nibble [BANKS];

  // resolver-side record updates
  logic                  carry_write;
  logic [BANK_WIDTH-1:0] carry_write_bank;
  logic [1:0]            carry_write_kind;
  logic [23:0]           carry_write_run;
  logic [12:0]           carry_write_offset;
  logic [3:0]            carry_write_nibble;
  logic                  head_finish;
  logic                  head_finish_error;
  logic                  entry_before;
  logic [BANK_WIDTH-1:0] entry_before_bank;
  logic                  head_begin;
  logic                  fence_begin;
  logic                  marker_take;
  logic                  fence_done;
  logic [BANK_WIDTH-1:0] fence_done_bank;

  // Job state

  logic [BANKS-1:0]      head_ready;
  logic [BANKS-1:0]      fence_ready;
  logic [LANES-1:0]      offer_usable;
  logic                  pick_head;
  logic [BANK_WIDTH-1:0] pick_head_bank;
  logic                  pick_fence;
  logic [BANK_WIDTH-1:0] pick_fence_bank;
  logic                  fence_held;
  logic [BANK_WIDTH-1:0] fence_held_bank;
  logic                  head_held;
  logic [BANK_WIDTH-1:0] head_held_bank;
  logic                  pick_entry;
  logic [LANE_WIDTH-1:0] pick_entry_lane;
  logic [BANK_WIDTH-1:0] rotate;

  job_state_t            job_state;
  logic [BANKS-1:0]      record_select;
  logic [BANKS-1:0]      carry_select;
  logic [BANK_WIDTH-1:0] job_bank;
  logic [BANK_WIDTH-1:0] job_pred;
  logic                  job_head;

  logic                  head_first;
  logic                  head_continue;
  logic                  head_snappy;
  logic [12:0]           head_length_desc;
  logic [12:0]           head_h;
  logic [13:0]           head_prefix;
  logic [1:0]            head_kind;
  logic [23:0]           head_run;
  logic [12:0]           head_offset_carried;
  logic [3:0]            head_nibble;
  logic [13:0]           head_pcount;
  logic [7:0]            head_pbyte0;
  logic [7:0]            head_pbyte1;
  logic [23:0]           head_psum;

  logic [7:0]            parse_line;
  logic [7:0]            parse_last_line;
  logic [12:0]           parse_bank_end;
  logic [7:0]            parse_lo;
  logic [7:0]            parse_hi;
  logic [23:0]           parse_sum;
  logic                  parse_complete;
  logic                  parse_busy;
  logic [2:0]            parse_step;
  logic                  parse_final;
  logic [127:0]          parse_bytes;
  logic [9:0]            four_bytes;
  logic [9:0]            four_sum;

  logic [23:0]           head_extension;
  logic [9:0]            head_extension_tail;
  logic [15:0]           head_offset;
  logic                  head_parse_fault;
  logic [12:0]           match_offset;
  logic [24:0]           match_length;
  logic                  match_error;
  logic                  head_error;

  // copy generator
  logic [12:0]           copy_pos;
  logic [12:0]           copy_remaining;
  logic [12:0]           copy_eff;
  logic [13:0]           copy_source;
  logic                  copy_retire;
  logic                  mirror_valid;
  logic [BANK_WIDTH-1:0] mirror_bank;
  logic [7:0]            mirror_line;

  // offers
  logic [LANE_WIDTH-1:0] entry_select;
  logic                  field_valid;
  logic [LANE_WIDTH-1:0] field_lane;
  logic [12:0]           field_dst;
  logic [12:0]           field_remaining;
  logic [12:0]           field_eff;
  logic [13:0]           field_source;
  logic [BANK_WIDTH-1:0] field_pred;
  logic                  field_end;
  logic                  field_bank;
  logic [BANK_WIDTH-1:0] watch_bank;
  logic                  watch_usable;
  logic                  start_entry;
  logic                  entry_finishing;

  // Pipeline state

  op_t                   op_slot [OP_DEPTH];
  logic [OP_POINTER-1:0] op_write_pointer;
  logic [OP_DEPTH-1:0]   op_read_select;
  logic [OP_POINTER:0]   op_fill;
  logic [OP_POINTER:0]   in_flight;
  logic [OP_POINTER:0]   bank_in_flight [BANKS];
  logic [BANKS-1:0]      bank_clear;
  logic                  fence_go;
  logic                  closing_ready;
  op_t                   issue_op;
  logic                  issue_valid;
  read_t                 issue_read;
  logic                  op_head_valid;
  op_t                   op_head;
  logic                  op_head_free;
  logic                  op_head_from_slot;
  logic                  op_slot_write;
  op_t                   op_next;
  logic [FORWARD_DEPTH-1:0] head_hit_a;
  logic [FORWARD_DEPTH-1:0] head_hit_b;
  logic [15:0]           head_from_a;

  logic [RETURN_POINTER:0] return_used;
  logic                  return_available;
  logic [127:0]          return_line;
  logic                  return_consume;

  logic                  forward_shift;
  logic                  forward_valid [FORWARD_DEPTH];
  logic [BANK_WIDTH-1:0] forward_bank [FORWARD_DEPTH];
  logic [7:0]            forward_line [FORWARD_DEPTH];
  logic [15:0]           forward_mask [FORWARD_DEPTH];
  logic [127:0]          forward_data [FORWARD_DEPTH];
  logic [127:0]          cache_data;

  write_t                write_main;
  logic                  write_join;
  logic [4:0]            write_main_ops;
  logic [1:0]            joined_kind;
  logic [1:0]            joined_retires;
  logic [127:0]          joined_data;
  logic                  both_retire;
  write_t                write_spare;
  logic                  write_main_valid;
  logic                  write_spare_valid;
  logic                  write_accept;
  logic                  write_sent;
  logic                  write_load;
  write_t                write_candidate;
  logic                  write_next_valid;
  logic [LANE_WIDTH-1:0] write_next_lane;
  write_t                write_aligned;
  write_t                write_new;
  logic                  write_new_valid;
  logic                  write_push;

  read_t                 read_main;
  logic                  read_main_valid;
  logic                  read_queue_full;

  localparam int READ_QUEUE = 4;
  localparam int READ_POINTER = $clog2(READ_QUEUE);

  read_t                   read_slot [READ_QUEUE];  // one register a slot, in g_read
  logic [READ_POINTER-1:0] read_write_pointer;
  logic [READ_POINTER-1:0] read_read_pointer;
  logic [READ_POINTER:0]   read_queued;
  logic                    read_main_free;
  logic                    read_store;
  logic                    read_unload;
  logic                  read_accept;
  logic                  read_sent;
  read_t                 read_candidate;
  logic                  read_candidate_valid;
  logic                  read_push;

  logic                  align;
  logic                  align_write;
  logic [127:0]          a_line;
  logic [127:0]          b_line;
  logic [127:0]          aligned;
  logic                  op_done_no_write;

  // Listed items pushed by each lane, one queue per lane, under the lane's credits

  localparam int QUEUE_POINTER = $clog2(OFFER_CREDITS);

  typedef struct packed {
    logic        end_marker;
    logic        bank;
    logic [12:0] dst;
    logic [12:0] offset;
    logic [12:0] length;
  } queue_item_t;

  queue_item_t            queue_head [LANES];
  queue_item_t            queue_second [LANES];
  logic [QUEUE_POINTER:0] queue_count [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_queue
    // One register a word, each under its own gated clock, read through the mux below.
    // As an array written word by word the front end makes it a memory with a write port
    // a word, each on its own clock, which synthesis cannot map.
    queue_item_t              item [OFFER_CREDITS];
    logic [QUEUE_POINTER-1:0] write_pointer;
    logic [QUEUE_POINTER-1:0] read_pointer;
    logic [QUEUE_POINTER-1:0] read_following;
    logic [QUEUE_POINTER:0]   count;
    logic                     pop;

    assign pop = start_entry && field_lane == LANE_WIDTH'(l);
    assign read_following = (read_pointer == QUEUE_POINTER'(OFFER_CREDITS - 1)) ? '0 : read_pointer + 1'b1;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (entry_valid[l]) begin
          write_pointer <= (write_pointer == QUEUE_POINTER'(OFFER_CREDITS - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= read_following;
        end
        count <= count + (QUEUE_POINTER+1)'(entry_valid[l]) - (QUEUE_POINTER+1)'(pop);
      end
    end

    for (genvar i = 0; i < OFFER_CREDITS; i++) begin : g_item
      logic item_clk;

      dcmp_clock_gate u_gate (
        .clk(clk),
        .enable(entry_valid[l] && write_pointer == QUEUE_POINTER'(i)),
        .test_mode(test_mode),
        .gated_clk(item_clk)
      );

      queue_item_t word;

      always_ff @(posedge item_clk) begin
        word <= '{end_marker: entry_end[l], bank: entry_bank[l], dst: entry_dst[l],
                  offset: entry_offset[l], length: entry_length[l]};
      end

      assign item[i] = word;
    end

    assign queue_head[l] = item[read_pointer];
    assign queue_second[l] = item[read_following];
    assign queue_count[l] = count;
  end

  // Record control flags

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
      resolved <= '0;
      pred_resolved <= '0;
      pfx_seen <= '0;
      done_seen <= '0;
      head_started <= '0;
      head_done <= '0;
      marker <= '0;
      fenced <= '0;
      carry_locked <= '0;
      error <= '0;
      pred_error <= '0;
      takes_pred <= '0;
      succ_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic [LANE_WIDTH-1:0] lane;
        lane = LANE_WIDTH'(b >> 1);
        if (pfx_valid[lane] && pfx_bank[lane] == b[0]) begin
          pfx_seen[b] <= 1'b1;
        end
        if (done_valid[lane] && done_bank[lane] == b[0]) begin
          done_seen[b] <= 1'b1;
          if (done_error[lane]) begin
            error[b] <= 1'b1;
          end
          if (done_before[lane]) begin
            takes_pred[b] <= 1'b1;
          end
        end
        // inherited error, set long before the segment's closing read returns
        if (pred_error[b] && takes_pred[b]) begin
          error[b] <= 1'b1;
        end
      end

      if (entry_before) begin
        takes_pred[entry_before_bank] <= 1'b1;
      end

      if (fault_valid) begin
        error[fault_bank] <= 1'b1;
      end

      if (head_begin) begin
        head_started[job_bank] <= 1'b1;
      end
      if (head_finish) begin
        head_done[job_bank] <= 1'b1;
        if (head_finish_error) begin
          error[job_bank] <= 1'b1;
        end
      end
      if (carry_write) begin
        carry_locked[carry_write_bank] <= 1'b1;
      end
      if (marker_take) begin
        marker[watch_bank] <= 1'b1;
      end
      if (fence_begin) begin
        fenced[fence_held_bank] <= 1'b1;
      end

      if (fence_done) begin
        resolved[fence_done_bank] <= 1'b1;
        active[fence_done_bank] <= 1'b0;
        if (succ_valid[fence_done_bank]) begin
          pred_resolved[succ[fence_done_bank]] <= 1'b1;
          if (error[fence_done_bank]) begin
            pred_error[succ[fence_done_bank]] <= 1'b1;
          end
        end
      end

      // A placement restarts the bank's record. In continuation the bank is
      // its own predecessor and keeps its carried state until the head job.
      // A predecessor that is not resolved yet passes its error on when it is.
      if (place_valid) begin
        if (place_pred_valid) begin
          succ_valid[place_pred] <= 1'b1;
        end
        active[place_bank] <= 1'b1;
        resolved[place_bank] <= 1'b0;
        pred_resolved[place_bank] <= !place_pred_valid || resolved[place_pred] || (fence_done && fence_done_bank == place_pred);
        pfx_seen[place_bank] <= pfx_valid[bank_lane(place_bank)] && pfx_bank[bank_lane(place_bank)] == place_bank[0];
        done_seen[place_bank] <= done_valid[bank_lane(place_bank)] && done_bank[bank_lane(place_bank)] == place_bank[0];
        head_started[place_bank] <= 1'b0;
        head_done[place_bank] <= 1'b0;
        marker[place_bank] <= 1'b0;
        fenced[place_bank] <= 1'b0;
        carry_locked[place_bank] <= 1'b0;
        error[place_bank] <= place_error;
        pred_error[place_bank] <= place_pred_valid && error[place_pred];
        takes_pred[place_bank] <= place_pred_valid && place_head != '0;
        succ_valid[place_bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (place_valid && place_pred_valid) begin
      succ[place_pred] <= place_bank;
    end
  end

  // Record data, each group behind its own clock gate

  for (genvar b = 0; b < BANKS; b++) begin : g_record
    localparam int LANE = b / 2;
    logic                  descriptor_clk;
    logic                  prefix_clk;
    logic                  carry_clk;
    logic                  done_here;
    logic                  resolver_here;

    logic [12:0]           head;
    logic [12:0]           length;
    logic [13:0]           prefix;
    logic                  first;
    logic                  snappy;
    logic                  continuation;
    logic [BANK_WIDTH-1:0] pred;
    logic [13:0]           pfx_count_r;
    logic [7:0]            pfx_byte0_r;
    logic [7:0]            pfx_byte1_r;
    logic [23:0]           pfx_sum_r;
    logic [1:0]            carry;
    logic [23:0]           carry_run;
    logic [12:0]           carry_offset;
    logic [3:0]            carry_nibble;

    assign done_here = done_valid[LANE] && done_bank[LANE] == 1'(b % 2) && !carry_locked[b];
    assign resolver_here = carry_write && carry_write_bank == BANK_WIDTH'(b);

    // A bank is placed only while its record is inactive and read only while
    // it is active, so the descriptor may load in every inactive cycle.
    dcmp_clock_gate u_descriptor_gate (
      .clk(clk),
      .enable(!active[b]),
      .test_mode(test_mode),
      .gated_clk(descriptor_clk)
    );

    // A segment has one prefix pulse and the head job reads the prefix only
    // after it, so the gate may stay open until the pulse is seen.
    dcmp_clock_gate u_prefix_gate (
      .clk(clk),
      .enable(!active[b] || !pfx_seen[b]),
      .test_mode(test_mode),
      .gated_clk(prefix_clk)
    );

    dcmp_clock_gate u_carry_gate (
      .clk(clk),
      .enable(done_here || resolver_here),
      .test_mode(test_mode),
      .gated_clk(carry_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      head <= place_head;
      length <= place_length;
      prefix <= place_prefix;
      first <= place_first;
      snappy <= place_snappy;
      continuation <= place_continue;
      pred <= place_pred;
    end

    always_ff @(posedge prefix_clk) begin
      pfx_count_r <= pfx_count[LANE];
      pfx_byte0_r <= pfx_byte0[LANE];
      pfx_byte1_r <= pfx_byte1[LANE];
      pfx_sum_r <= pfx_sum[LANE];
    end

    // the resolver's own carried state of a covered segment wins
    always_ff @(posedge carry_clk) begin
      if (resolver_here) begin
        carry <= carry_write_kind;
        carry_run <= carry_write_run;
        carry_offset <= carry_write_offset;
        carry_nibble <= carry_write_nibble;
      end else begin
        carry <= done_carry[LANE];
        carry_run <= done_carry_run[LANE];
        carry_offset <= done_carry_offset[LANE];
        carry_nibble <= done_carry_nibble[LANE];
      end
    end

    assign rec_head[b] = head;
    assign rec_length[b] = length;
    assign rec_prefix[b] = prefix;
    assign rec_first[b] = first;
    assign rec_snappy[b] = snappy;
    assign rec_continue[b] = continuation;
    assign rec_pred[b] = pred;
    assign rec_pfx_count[b] = pfx_count_r;
    assign rec_pfx_byte0[b] = pfx_byte0_r;
    assign rec_pfx_byte1[b] = pfx_byte1_r;
    assign rec_pfx_sum[b] = pfx_sum_r;
    assign rec_carry[b] = carry;
    assign rec_carry_run[b] = carry_run;
    assign rec_carry_offset[b] = carry_offset;
    assign rec_carry_nibble[b] = carry_nibble;
  end

  // Job choice


  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      head_ready[b] = active[b] && pred_resolved[b] && pfx_seen[b] && !head_started[b];
      fence_ready[b] = active[b] && marker[b] && done_seen[b] && !fenced[b];
    end
    for (int l = 0; l < LANES; l++) begin
      logic [BANK_WIDTH-1:0] bank;
      bank = BANK_WIDTH'({l[LANE_WIDTH-1:0], queue_head[l].bank});
      offer_usable[l] = queue_count[l] != '0 && active[bank] && head_done[bank] && !marker[bank];
    end
  end

  // Each pick takes the first ready bank at or after the rotation, wrapping, as two
  // lowest-bit searches through trees of pairs: among the banks from the rotation on,
  // and among all of them.
  localparam int PICK_LEAVES = 16;

  function automatic logic [4:0] lowest_set(input logic [PICK_LEAVES-1:0] bits);
    logic [PICK_LEAVES-1:0] found;
    logic [3:0]             index [PICK_LEAVES];
    found = bits;
    for (int e = 0; e < PICK_LEAVES; e++) begin
      index[e] = 4'(e);
    end
    for (int width = PICK_LEAVES / 2; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        index[k] = found[2*k] ? index[2*k] : index[2*k+1];
        found[k] = found[2*k] || found[2*k+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  function automatic logic [4:0] rotating_pick(input logic [PICK_LEAVES-1:0] ready, input logic [3:0] start);
    logic [PICK_LEAVES-1:0] onward;
    logic [4:0]             first_onward;
    for (int e = 0; e < PICK_LEAVES; e++) begin
      onward[e] = ready[e] && 4'(e) >= start;
    end
    first_onward = lowest_set(onward);
    return first_onward[4] ? first_onward : lowest_set(ready);
  endfunction

  logic [3:0] bank_start;
  logic [3:0] lane_start;
  logic [4:0] head_choice;
  logic [4:0] fence_choice;
  logic [4:0] entry_choice;

  assign bank_start = 4'(int'(rotate) % BANKS);
  assign lane_start = 4'(int'(rotate[BANK_WIDTH-1:1]) % LANES);
  assign head_choice = rotating_pick(PICK_LEAVES'(head_ready), bank_start);
  assign fence_choice = rotating_pick(PICK_LEAVES'(fence_ready), bank_start);
  assign entry_choice = rotating_pick(PICK_LEAVES'(offer_usable), lane_start);
  assign pick_head = head_choice[4];
  assign pick_head_bank = BANK_WIDTH'(head_choice[3:0]);
  assign pick_fence = fence_choice[4];
  assign pick_fence_bank = BANK_WIDTH'(fence_choice[3:0]);
  assign pick_entry = entry_choice[4];
  assign pick_entry_lane = LANE_WIDTH'(entry_choice[3:0]);

  // The fence and head picks are held a cycle, so that an issue or a job start
  // follows a pick made from flops. A bank stays ready until it is fenced or its
  // head job starts, and neither can happen again before the pick is made anew.
  always_ff @(posedge clk) begin
    if (rst) begin
      fence_held <= 1'b0;
      head_held <= 1'b0;
    end else begin
      fence_held <= pick_fence && !fence_begin;
      head_held <= pick_head && !(job_state == J_IDLE && !issue_valid && !watch_usable && head_held);
    end
  end

  always_ff @(posedge clk) begin
    fence_held_bank <= pick_fence_bank;
    head_held_bank <= pick_head_bank;
  end

  // Copy chunk arithmetic

  typedef struct packed {
    logic [BANK_WIDTH-1:0] a_bank;
    logic [7:0]            a_line;
    logic [BANK_WIDTH-1:0] b_bank;
    logic [7:0]            b_line;
    logic [7:0]            dst_line;
    logic [15:0]           mask;
    logic [15:0]           need;
    logic [15:0]           a_side;
    logic [3:0]            shift;
    logic                  low_only;
    logic                  crossing;
    logic                  last;
    logic                  retire;
  } chunk_t;

  typedef struct packed {
    logic [12:0] pos;
    logic [12:0] remaining;
    logic [12:0] eff;
    logic [13:0] source;
  } cursor_t;

  // the least of room, remaining and offset, with the three compares side by side
  function automatic logic [4:0] chunk_length_of(input cursor_t c);
    logic [4:0] room;
    room = 5'd16 - 5'(c.pos[3:0]);
    if (c.eff < 13'(room) && c.eff < c.remaining) begin
      return c.eff[4:0];
    end else if (c.remaining < 13'(room)) begin
      return c.remaining[4:0];
    end else begin
      return room;
    end
  endfunction

  function automatic chunk_t chunk_of(input cursor_t c, input logic [BANK_WIDTH-1:0] bank,
                                      input logic [BANK_WIDTH-1:0] pred, input logic retire);
    chunk_t     chunk;
    logic [4:0] length;
    logic [9:0] source_line;
    length = chunk_length_of(c);
    source_line = c.source[13:4];
    chunk.a_bank = source_line[9] ? pred : bank;
    chunk.a_line = source_line[7:0];
    chunk.b_bank = source_line[9] && source_line != 10'h3ff ? pred : bank;
    chunk.b_line = source_line[7:0] + 8'd1;
    chunk.dst_line = c.pos[11:4];
    chunk.shift = c.source[3:0] - c.pos[3:0];
    chunk.low_only = c.source[3:0] < c.pos[3:0];
    chunk.crossing = 6'(c.source[3:0]) + 6'(length) > 6'd16;
    chunk.last = 13'(length) == c.remaining;
    chunk.retire = retire && chunk.last;
    // The source bytes are the destination bytes turned by the shift, so the
    // need is the run [source, source + length) taken modulo the line.
    for (int j = 0; j < 16; j++) begin
      logic [3:0] after_source;
      after_source = 4'(j) - c.source[3:0];
      chunk.mask[j] = 5'(j) >= 5'(c.pos[3:0]) && 5'(j) < 5'(c.pos[3:0]) + length;
      chunk.need[j] = 5'(after_source) < length;
      chunk.a_side[j] = chunk.low_only || 4'(j) >= chunk.shift;
    end
    return chunk;
  endfunction

  // The source stays where it is when the offset doubles, since p + e - 2e is p - e.
  function automatic cursor_t cursor_after(input cursor_t c);
    cursor_t    next;
    logic [4:0] length;
    length = chunk_length_of(c);
    next = c;
    next.pos = c.pos + 13'(length);
    next.remaining = c.remaining - 13'(length);
    if (c.eff < 13'd16 && 13'(length) == c.eff) begin
      next.eff = {c.eff[11:0], 1'b0};
    end else begin
      next.source = c.source + 14'(length);
    end
    return next;
  endfunction

  // The copy runs through two registers before issue. The cursor makes the next
  // chunk's fields into the generated chunk, and the plan stage matches that chunk
  // against the shadows and decides whether it skips its read. The issue cycle
  // then only checks the plan against the in-flight limits, and no match, cover
  // or length is worked out behind the issue decision.
  cursor_t               copy_cursor;
  cursor_t               field_cursor;
  cursor_t               field_after;
  cursor_t               copy_after;
  chunk_t                field_chunk;
  chunk_t                copy_chunk;
  logic                  copy_step;
  logic                  chunk_skip;
  logic                  chunk_a_cached;

  assign copy_cursor = '{pos: copy_pos, remaining: copy_remaining, eff: copy_eff, source: copy_source};
  assign field_cursor = '{pos: field_dst, remaining: field_remaining, eff: field_eff, source: field_source};
  assign field_after = cursor_after(field_cursor);
  assign copy_after = cursor_after(copy_cursor);
  assign field_chunk = chunk_of(field_cursor, watch_bank, field_pred, 1'b1);
  assign copy_chunk = chunk_of(copy_cursor, job_bank, job_pred, copy_retire);

  chunk_t                generated;
  logic                  generated_valid;
  logic                  generated_move;
  logic                  generate_copy;
  logic                  generate_first;

  chunk_t                plan;
  logic                  plan_valid;
  logic                  plan_take;
  logic                  plan_skip;

  // An entry's first chunk is made from the watch's fields in the cycle that starts
  // it, the others from the cursor.
  assign generated_move = generated_valid && (!plan_valid || copy_step);
  assign generate_copy = (job_state == J_COPY || job_state == J_HEAD_START) && copy_remaining != '0 &&
                         (!generated_valid || generated_move);
  assign generate_first = start_entry && !field_end && field_remaining != '0;
  assign plan_take = generated_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      generated_valid <= 1'b0;
      plan_valid <= 1'b0;
    end else begin
      generated_valid <= generate_copy || generate_first || (generated_valid && !generated_move);
      if (plan_take) begin
        plan_valid <= 1'b1;
      end else if (copy_step) begin
        plan_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (generate_first) begin
      generated <= field_chunk;
    end else if (generate_copy) begin
      generated <= copy_chunk;
    end
  end

  // A chunk skips its read when the last chunks written hold every source byte it
  // needs, because those chunks are exactly the forward buffer it will meet.
  logic                  shadow_valid [FORWARD_DEPTH];
  logic [BANK_WIDTH-1:0] shadow_bank [FORWARD_DEPTH];
  logic [7:0]            shadow_line [FORWARD_DEPTH];
  logic [15:0]           shadow_mask [FORWARD_DEPTH];
  logic                  shadow_shift;

  // The shadows move only when the plan issues, so the skip of the chunk that
  // enters the plan is decided against them as they will stand at its own issue:
  // shifted, with the issuing plan in front, when the plan issues in this cycle,
  // and as they are otherwise. A placement clears the decision, since it may take
  // a shadow away, and a chunk that reads instead of skipping gets the same bytes.
  logic [15:0] cover_common_a;
  logic [15:0] cover_common_b;
  logic [15:0] cover_shift_a;
  logic [15:0] cover_shift_b;
  logic [15:0] cover_stay_a;
  logic [15:0] cover_stay_b;
  logic        skip_shift;
  logic        skip_stay;

  always_comb begin
    logic [FORWARD_DEPTH:0] match_a;
    logic [FORWARD_DEPTH:0] match_b;
    logic [15:0]            source_shift;
    logic [15:0]            source_stay;
    match_a[0] = job_bank == generated.a_bank && plan.dst_line == generated.a_line;
    match_b[0] = job_bank == generated.b_bank && plan.dst_line == generated.b_line;
    for (int e = 0; e < FORWARD_DEPTH; e++) begin
      match_a[e+1] = shadow_bank[e] == generated.a_bank && shadow_line[e] == generated.a_line;
      match_b[e+1] = shadow_bank[e] == generated.b_bank && shadow_line[e] == generated.b_line;
    end
    cover_common_a = '0;
    cover_common_b = '0;
    for (int e = 0; e < FORWARD_DEPTH - 1; e++) begin
      cover_common_a = cover_common_a | ({16{shadow_valid[e] && match_a[e+1]}} & shadow_mask[e]);
      cover_common_b = cover_common_b | ({16{shadow_valid[e] && match_b[e+1]}} & shadow_mask[e]);
    end
    cover_shift_a = cover_common_a | ({16{match_a[0]}} & plan.mask);
    cover_shift_b = cover_common_b | ({16{match_b[0]}} & plan.mask);
    cover_stay_a = cover_common_a | ({16{shadow_valid[FORWARD_DEPTH-1] && match_a[FORWARD_DEPTH]}} & shadow_mask[FORWARD_DEPTH-1]);
    cover_stay_b = cover_common_b | ({16{shadow_valid[FORWARD_DEPTH-1] && match_b[FORWARD_DEPTH]}} & shadow_mask[FORWARD_DEPTH-1]);
    for (int i = 0; i < 16; i++) begin
      source_shift[i] = generated.a_side[i] ? cover_shift_a[i] : cover_shift_b[i];
      source_stay[i] = generated.a_side[i] ? cover_stay_a[i] : cover_stay_b[i];
    end
    skip_shift = (generated.need & ~source_shift) == '0;
    skip_stay = (generated.need & ~source_stay) == '0;
  end

  always_ff @(posedge clk) begin
    if (plan_take) begin
      plan <= generated;
    end
  end

  always_ff @(posedge clk) begin
    if (place_valid) begin
      plan_skip <= 1'b0;
    end else if (plan_take) begin
      plan_skip <= copy_step ? skip_shift : skip_stay;
    end
  end

  assign chunk_skip = plan_skip;
  // Only copy steps issue data ops with bytes to write, the same ops that will
  // shift the forward buffer at alignment.
  assign shadow_shift = copy_step;

  logic shadow_clk;

  // The shadows open whenever a planned chunk waits and keep copy_step on the
  // select at D, so they still shift only on a copy step.
  dcmp_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(job_state == J_COPY && plan_valid),
    .test_mode(test_mode),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (shadow_shift) begin
      for (int e = FORWARD_DEPTH - 1; e > 0; e--) begin
        shadow_bank[e] <= shadow_bank[e-1];
        shadow_line[e] <= shadow_line[e-1];
        shadow_mask[e] <= shadow_mask[e-1];
      end
      shadow_bank[0] <= issue_op.dst_bank;
      shadow_line[0] <= issue_op.dst_line;
      shadow_mask[0] <= issue_op.mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < FORWARD_DEPTH; e++) begin
        shadow_valid[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < FORWARD_DEPTH; e++) begin
        logic shifted;
        logic [BANK_WIDTH-1:0] bank;
        shifted = (e == 0) ? 1'b1 : shadow_valid[e-1];
        bank = (e == 0) ? issue_op.dst_bank : shadow_bank[e-1];
        if (shadow_shift) begin
          shadow_valid[e] <= shifted && !(place_valid && place_bank == bank);
        end else if (place_valid && place_bank == shadow_bank[e]) begin
          shadow_valid[e] <= 1'b0;
        end
      end
    end
  end
  // Whether the cached line is the plan's first source line is kept in a flop, worked
  // out for each way the cache and the plan can change in this cycle, so that the issue
  // decision starts from flops alone.
  logic plan_cached;
  logic generated_on_plan_a;
  logic generated_on_plan_b;
  logic generated_on_mirror;

  assign generated_on_plan_a = generated.a_bank == plan.a_bank && generated.a_line == plan.a_line;
  assign generated_on_plan_b = generated.a_bank == plan.b_bank && generated.a_line == plan.b_line;
  assign generated_on_mirror = mirror_valid && generated.a_bank == mirror_bank && generated.a_line == mirror_line;

  always_ff @(posedge clk) begin
    if (job_state != J_COPY) begin
      plan_cached <= 1'b0;
    end else if (issue_valid && !issue_op.read) begin
      plan_cached <= 1'b0;
    end else if (issue_valid && issue_op.kind == OP_PREFETCH) begin
      plan_cached <= 1'b1;
    end else if (issue_valid) begin
      plan_cached <= plan.crossing ? generated_on_plan_b : generated_on_plan_a;
    end else if (plan_take) begin
      plan_cached <= generated_on_mirror;
    end
  end

  assign chunk_a_cached = plan_cached;
  // Issue: one op a cycle from the current job

  logic        op_room;
  logic        copy_empty_retire;
  logic [15:0] parse_sum_mask;
  logic [12:0] parse_base;
  logic [15:0] parse_op_mask;
  logic        parse_op_lo_valid;
  logic [3:0]  parse_op_lo_index;
  logic        parse_op_hi_valid;
  logic [3:0]  parse_op_hi_index;
  logic        parse_op_last;

  assign op_room = in_flight < (OP_POINTER+1)'(OP_DEPTH);

  // A count that an issue raises and an alignment lowers, with both late in the
  // cycle, takes one of three sums worked out beforehand.
  function automatic logic [OP_POINTER:0] flight_step(input logic [OP_POINTER:0] kept, input logic up, input logic down);
    logic [OP_POINTER:0] raised;
    logic [OP_POINTER:0] lowered;
    raised = kept + 1'b1;
    lowered = kept - 1'b1;
    if (up && !down) begin
      return raised;
    end else if (down && !up) begin
      return lowered;
    end else begin
      return kept;
    end
  endfunction
  // Every read takes a return slot at issue, so reads to any number of lanes
  // may be outstanding together.
  function automatic logic read_ok(input logic [LANE_WIDTH-1:0] lane);
    return read_queued < (READ_POINTER+1)'(READ_QUEUE) && return_used < (RETURN_POINTER+1)'(RETURN_SLOTS);
  endfunction

  // A segment's closing read may go once every op of that segment has left: its reads
  // aligned and its writes sent to the lane, which performs them ahead of the read. Ops
  // of other segments do not hold it back.
  assign closing_ready = fence_held && bank_clear[fence_held_bank] && read_ok(bank_lane(fence_held_bank));

  // A closing read that is ready keeps the next entry back, because it lets a waiting
  // successor move, and entries that chain from one another would otherwise keep it
  // back for as long as any lane has one to give. It still waits for room among the
  // ops in flight like any other op, since the op queue has no slot beyond that limit.
  assign fence_go = closing_ready && op_room;

  assign parse_base = {1'b0, parse_line, 4'd0};

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      parse_sum_mask[j] = 13'(parse_base + 13'(j)) >= 13'(head_run[12:0] + 13'd2) && 13'(parse_base + 13'(j)) < parse_bank_end;
    end
  end

  // parse op of the current line, one cycle ahead of its issue
  always_ff @(posedge clk) begin
    if (job_state == J_PARSE_PREP) begin
      parse_op_mask <= parse_sum_mask;
      parse_op_lo_valid <= head_run[12:4] == {1'b0, parse_line};
      parse_op_lo_index <= head_run[3:0];
      parse_op_hi_valid <= 13'(head_run[12:0] + 13'd1) < parse_bank_end && 9'((head_run[12:0] + 13'd1) >> 4) == {1'b0, parse_line};
      parse_op_hi_index <= 4'(head_run[3:0] + 4'd1);
      parse_op_last <= parse_line == parse_last_line;
    end
  end

  always_comb begin
    issue_valid = 1'b0;
    issue_op = '0;
    issue_read = '0;
    copy_step = 1'b0;
    copy_empty_retire = 1'b0;
    issue_op.dst_bank = job_bank;
    issue_op.a_bank = job_bank;
    case (job_state)
      J_IDLE: begin
        if (fence_go) begin
          issue_valid = 1'b1;
          issue_op.kind = OP_FENCE;
          issue_op.read = 1'b1;
          issue_op.dst_bank = fence_held_bank;
          issue_op.a_bank = fence_held_bank;
          issue_read.lane = bank_lane(fence_held_bank);
          issue_read.bank = fence_held_bank[0];
          issue_read.line = '0;
        end
      end
      J_PARSE_ISSUE: begin
        if (op_room && read_ok(bank_lane(job_bank))) begin
          issue_valid = 1'b1;
          issue_op.kind = OP_PARSE;
          issue_op.read = 1'b1;
          issue_op.a_line = parse_line;
          issue_op.mask = parse_op_mask;
          issue_op.lo_valid = parse_op_lo_valid;
          issue_op.lo_index = parse_op_lo_index;
          issue_op.hi_valid = parse_op_hi_valid;
          issue_op.hi_index = parse_op_hi_index;
          issue_op.parse_last = parse_op_last;
          issue_read.lane = bank_lane(job_bank);
          issue_read.bank = job_bank[0];
          issue_read.line = parse_line;
        end
      end
      J_COPY: begin
        issue_op.a_bank = plan.a_bank;
        issue_op.a_line = plan.a_line;
        issue_op.b_bank = plan.b_bank;
        issue_op.b_line = plan.b_line;
        issue_op.dst_line = plan.dst_line;
        issue_op.mask = plan.mask;
        issue_op.shift = plan.shift;
        issue_op.low_only = plan.low_only;
        issue_op.retire = plan.retire;
        if (!plan_valid) begin
          // an entry clipped to nothing still has to be retired
          if (copy_remaining == '0 && !generated_valid && copy_retire && op_room) begin
            issue_valid = 1'b1;
            issue_op.kind = OP_DATA;
            issue_op.a_cached = 1'b1;
            issue_op.a_bank = job_bank;
            issue_op.a_line = '0;
            issue_op.b_bank = '0;
            issue_op.b_line = '0;
            issue_op.dst_line = copy_pos[11:4];
            issue_op.mask = '0;
            issue_op.shift = '0;
            issue_op.low_only = 1'b0;
            issue_op.retire = 1'b1;
            copy_empty_retire = 1'b1;
          end
        end else if (op_room) begin
          if (chunk_skip) begin
            issue_valid = 1'b1;
            issue_op.kind = OP_DATA;
            issue_op.a_cached = 1'b1;
            copy_step = 1'b1;
          end else if (plan.crossing && !chunk_a_cached) begin
            if (read_ok(bank_lane(plan.a_bank))) begin
              issue_valid = 1'b1;
              issue_op.kind = OP_PREFETCH;
              issue_op.read = 1'b1;
              issue_read.lane = bank_lane(plan.a_bank);
              issue_read.bank = plan.a_bank[0];
              issue_read.line = plan.a_line;
            end
          end else if (plan.crossing) begin
            if (read_ok(bank_lane(plan.b_bank))) begin
              issue_valid = 1'b1;
              issue_op.kind = OP_DATA;
              issue_op.read = 1'b1;
              issue_op.a_cached = 1'b1;
              issue_read.lane = bank_lane(plan.b_bank);
              issue_read.bank = plan.b_bank[0];
              issue_read.line = plan.b_line;
              copy_step = 1'b1;
            end
          end else if (chunk_a_cached) begin
            issue_valid = 1'b1;
            issue_op.kind = OP_DATA;
            issue_op.a_cached = 1'b1;
            copy_step = 1'b1;
          end else begin
            if (read_ok(bank_lane(plan.a_bank))) begin
              issue_valid = 1'b1;
              issue_op.kind = OP_DATA;
              issue_op.read = 1'b1;
              issue_read.lane = bank_lane(plan.a_bank);
              issue_read.bank = plan.a_bank[0];
              issue_read.line = plan.a_line;
              copy_step = 1'b1;
            end
          end
        end
      end
      J_HEAD_DONE: begin
        if (op_room) begin
          issue_valid = 1'b1;
          issue_op.kind = OP_HEAD_DONE;
        end
      end
      default: begin
      end
    endcase
  end

  assign read_push = issue_valid && issue_op.read;

  // Head arithmetic

  logic [23:0] extension;
  logic [8:0]  extension_bytes;
  logic [7:0]  offset_low;
  logic [7:0]  offset_high;
  logic        parse_fault;
  logic [12:0] literal_end;
  logic        literal_beyond;
  logic [23:0] literal_left;
  logic        run_beyond;
  logic        prefix_within;
  logic [23:0] run_left;
  logic [12:0] run_room;
  logic        byte_low_taken;
  logic        byte_high_taken;
  logic        prefix_short;
  logic [12:0] fill_start;
  logic [12:0] fill_end;
  logic [12:0] fill_offset;
  logic [12:0] expect_head;
  logic        covered;
  logic [1:0]  carry_out_kind;
  logic [23:0] carry_out_run;
  logic [12:0] carry_out_offset;
  logic        range_fault;
  logic [12:0] bank_end;
  logic        parse_needed;

  assign bank_end = (head_prefix > 14'd4096) ? 13'd4096 : head_prefix[12:0];
  assign parse_needed = !head_first && head_kind == CARRY_LITERAL && !head_snappy && head_run <= 24'(head_length_desc) && 24'(head_prefix) > head_run && !head_continue && head_run[12:0] < bank_end;

  always_comb begin
    extension_bytes = '0;
    if (head_continue) begin
      offset_low = head_pbyte0;
      offset_high = head_pbyte1;
      extension = head_psum;
      parse_fault = head_pcount < 14'd2;
    end else begin
      // offset and length bytes past position 4095 come from the prefix record
      offset_low = (head_run[12:0] < 13'd4096) ? parse_lo : head_pbyte0;
      offset_high = (head_run[12:0] < 13'd4095) ? parse_hi : (head_run[12:0] == 13'd4095) ? head_pbyte0 : head_pbyte1;
      extension = parse_sum + head_psum;
      extension_bytes = (byte_low_taken ? 9'(head_pbyte0) : 9'd0) + (byte_high_taken ? 9'(head_pbyte1) : 9'd0);
      parse_fault = prefix_short;
    end
  end

  // carried token against the segment
  always_comb begin
    fill_start = '0;
    fill_end = '0;
    fill_offset = match_offset;
    expect_head = '0;
    carry_out_kind = CARRY_NONE;
    carry_out_run = '0;
    carry_out_offset = '0;
    range_fault = 1'b0;
    if (head_first || head_kind == CARRY_NONE) begin
      expect_head = '0;
    end else if (head_kind == CARRY_MATCH) begin
      fill_offset = head_offset_carried;
      fill_end = run_beyond ? head_length_desc : head_run[12:0];
      expect_head = fill_end;
      if (run_beyond) begin
        carry_out_kind = CARRY_MATCH;
        carry_out_run = run_left;
        carry_out_offset = head_offset_carried;
      end
      range_fault = head_offset_carried == '0 || head_offset_carried > 13'd4096;
    end else if (run_beyond) begin
      expect_head = head_length_desc;
      carry_out_kind = CARRY_LITERAL;
      carry_out_run = run_left;
    end else if (head_snappy || prefix_within) begin
      // a Snappy literal, or an LZ4 token whose literals end the block
      expect_head = head_run[12:0];
    end else begin
      fill_start = head_run[12:0];
      fill_end = literal_beyond ? head_length_desc : literal_end;
      expect_head = fill_end;
      if (literal_beyond) begin
        carry_out_kind = CARRY_MATCH;
        carry_out_run = literal_left;
        carry_out_offset = match_offset;
      end
      range_fault = match_error;
    end
    covered = expect_head == head_length_desc;
    if (range_fault) begin
      fill_end = fill_start;
    end
  end

  // Job sequencing

  assign head_begin = job_state == J_HEAD_LOAD;
  assign marker_take = start_entry && field_end;
  assign fence_begin = job_state == J_IDLE && issue_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_state <= J_IDLE;
      entry_credit <= '0;
      count_listed <= 1'b0;
      head_finish <= 1'b0;
      carry_write <= 1'b0;
      mirror_valid <= 1'b0;
      rotate <= '0;
    end else begin
      entry_credit <= '0;
      count_listed <= 1'b0;
      head_finish <= 1'b0;
      carry_write <= 1'b0;
      case (job_state)
        J_IDLE: begin
          mirror_valid <= 1'b0;
          if (issue_valid) begin
            rotate <= rotate + 1'b1;
          end else if (!watch_usable && head_held) begin
            job_state <= J_HEAD_LOAD;
            job_bank <= head_held_bank;
            record_select <= BANKS'(1) << head_held_bank;
            rotate <= head_held_bank + 1'b1;
          end
        end
        J_HEAD_LOAD: begin
          job_state <= J_HEAD_CARRY;
        end
        J_HEAD_CARRY: begin
          job_state <= J_HEAD_PLAN;
        end
        J_HEAD_PLAN: begin
          if (parse_needed) begin
            job_state <= J_PARSE_PREP;
          end else begin
            job_state <= J_HEAD_EXTEND;
          end
        end
        J_PARSE_PREP: begin
          job_state <= J_PARSE_ISSUE;
        end
        J_PARSE_ISSUE: begin
          if (issue_valid) begin
            job_state <= parse_op_last ? J_PARSE_WAIT : J_PARSE_PREP;
          end
        end
        J_PARSE_WAIT: begin
          if (parse_complete) begin
            job_state <= J_HEAD_EXTEND;
          end
        end
        J_HEAD_EXTEND: begin
          job_state <= J_HEAD_OFFSET;
        end
        J_HEAD_OFFSET: begin
          job_state <= J_HEAD_END;
        end
        J_HEAD_END: begin
          job_state <= J_HEAD_RANGE;
        end
        J_HEAD_RANGE: begin
          job_state <= J_HEAD_START;
        end
        J_HEAD_START: begin
          job_state <= (copy_remaining != '0) ? J_COPY : J_HEAD_DONE;
        end
        J_COPY: begin
          if (copy_empty_retire || (copy_step && plan.last)) begin
            job_state <= job_head ? J_HEAD_DONE : J_IDLE;
            rotate <= rotate + BANK_WIDTH'(2);
          end
        end
        J_HEAD_DONE: begin
          if (issue_valid) begin
            job_state <= J_IDLE;
            head_finish <= 1'b1;
            carry_write <= covered;
            rotate <= job_bank + 1'b1;
          end
        end
        default: begin
          job_state <= J_IDLE;
        end
      endcase

      // the next entry starts in the cycle that ends the previous copy
      if (start_entry) begin
        entry_credit[field_lane] <= 1'b1;
        job_state <= field_end ? J_IDLE : J_COPY;
        job_bank <= watch_bank;
        count_listed <= !field_end;
      end

      // The cached line serves only the op right after its read, so that
      // every write since the read is still in the forward buffer.
      if (job_state != J_COPY) begin
        mirror_valid <= 1'b0;
      end else if (issue_valid) begin
        mirror_valid <= issue_op.read;
      end
    end
  end

  // The watch follows one lane's queue and moves to another lane with work when the
  // watched one has nothing to give.
  typedef struct packed {
    logic                  end_marker;
    logic                  bank;
    logic [12:0]           dst;
    logic [12:0]           remaining;
    logic [12:0]           eff;
    logic [13:0]           source;
    logic [BANK_WIDTH-1:0] pred;
  } field_t;

  function automatic field_t field_of(input queue_item_t item, input logic [BANK_WIDTH-1:0] pred);
    field_t      field;
    logic [13:0] distance;
    distance = (item.offset == '0 || item.offset > 13'd4096) ? 14'd4096 : {1'b0, item.offset};
    field.end_marker = item.end_marker;
    field.bank = item.bank;
    field.dst = item.dst;
    field.remaining = (14'(item.dst) + 14'(item.length) > 14'd4096) ? 13'd4096 - item.dst : item.length;
    field.eff = distance[12:0];
    field.source = {1'b0, item.dst} - distance;
    field.pred = pred;
    return field;
  endfunction

  // The watch takes two cycles. The queue item is captured first, as it stands after
  // this cycle's start, and its fields are worked out into the field registers in the
  // next cycle. The field registers therefore still hold a started item in the cycle
  // after its start, and are marked empty for that cycle.
  logic                   select_popped;
  logic                   watch_on_select;
  logic [QUEUE_POINTER:0] select_count;
  queue_item_t            watch_item;
  logic                   watch_item_valid;
  logic [LANE_WIDTH-1:0]  watch_item_lane;
  field_t                 field_next;

  assign select_popped = start_entry && watch_on_select;
  assign select_count = queue_count[entry_select] - (QUEUE_POINTER+1)'(select_popped);
  assign field_next = field_of(watch_item, rec_pred[{watch_item_lane, watch_item.bank}]);

  // A flag says whether the field registers hold the selected lane's item, so that
  // a start need not compare the two lane numbers.
  always_ff @(posedge clk) begin
    if (rst) begin
      watch_item_valid <= 1'b0;
      field_valid <= 1'b0;
      entry_select <= '0;
      watch_on_select <= 1'b0;
    end else begin
      watch_item_valid <= select_count != '0;
      field_valid <= watch_item_valid && !start_entry;
      watch_on_select <= watch_item_lane == entry_select;
      if (!watch_usable && pick_entry) begin
        entry_select <= pick_entry_lane;
        watch_on_select <= watch_item_lane == pick_entry_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    watch_item <= select_popped ? queue_second[entry_select] : queue_head[entry_select];
    watch_item_lane <= entry_select;
  end

  always_ff @(posedge clk) begin
    field_lane <= watch_item_lane;
    field_end <= field_next.end_marker;
    field_bank <= field_next.bank;
    field_dst <= field_next.dst;
    field_remaining <= field_next.remaining;
    field_eff <= field_next.eff;
    field_source <= field_next.source;
    field_pred <= field_next.pred;
  end

  // an entry that reads before position 0 takes bytes from its predecessor
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_before <= 1'b0;
    end else begin
      entry_before <= start_entry && !field_end && field_source[13];
    end
  end

  always_ff @(posedge clk) begin
    entry_before_bank <= watch_bank;
  end

  assign watch_bank = BANK_WIDTH'({field_lane, field_bank});
  assign watch_usable = field_valid && active[watch_bank] && head_done[watch_bank] && !marker[watch_bank];
  assign entry_finishing = job_state == J_COPY && !job_head && (copy_empty_retire || (copy_step && plan.last));
  assign start_entry = watch_usable && !closing_ready && ((job_state == J_IDLE && !issue_valid) || entry_finishing);

  always_ff @(posedge clk) begin
    if (issue_valid && issue_op.read) begin
      mirror_bank <= (issue_op.kind == OP_PREFETCH || !plan.crossing) ? issue_op.a_bank : plan.b_bank;
      mirror_line <= (issue_op.kind == OP_PREFETCH || !plan.crossing) ? issue_op.a_line : plan.b_line;
    end
  end

  // The head job reads its bank's record and its predecessor's carried state through
  // one-hot selects held in flops. The records sit by their lanes' ports, up to the
  // ends of the resolver's region, and a bank number decoded in the same cycle would
  // cross that region twice.
  typedef struct packed {
    logic [BANK_WIDTH-1:0] pred;
    logic                  first;
    logic                  continuation;
    logic                  snappy;
    logic [12:0]           length;
    logic [12:0]           head;
    logic [13:0]           prefix;
    logic [13:0]           pfx_count;
    logic [7:0]            pfx_byte0;
    logic [7:0]            pfx_byte1;
    logic [23:0]           pfx_sum;
  } record_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [23:0] run;
    logic [12:0] offset;
    logic [3:0]  nibble;
  } carried_t;

  record_t          record;
  carried_t         carried;

  always_comb begin
    record = '0;
    carried = '0;
    for (int b = 0; b < BANKS; b++) begin
      record_t  own;
      carried_t state;
      own = '{pred: rec_pred[b], first: rec_first[b], continuation: rec_continue[b], snappy: rec_snappy[b],
              length: rec_length[b], head: rec_head[b], prefix: rec_prefix[b], pfx_count: rec_pfx_count[b],
              pfx_byte0: rec_pfx_byte0[b], pfx_byte1: rec_pfx_byte1[b], pfx_sum: rec_pfx_sum[b]};
      state = '{kind: rec_carry[b], run: rec_carry_run[b], offset: rec_carry_offset[b], nibble: rec_carry_nibble[b]};
      record = record | ({$bits(record_t){record_select[b]}} & own);
      carried = carried | ({$bits(carried_t){carry_select[b]}} & state);
    end
  end

  // job registers
  always_ff @(posedge clk) begin
    case (job_state)
      J_HEAD_LOAD: begin
        job_pred <= record.pred;
        carry_select <= BANKS'(1) << record.pred;
        job_head <= 1'b1;
        head_first <= record.first;
        head_continue <= record.continuation;
        head_snappy <= record.snappy;
        head_length_desc <= record.length;
        head_h <= record.head;
        head_prefix <= record.prefix;
        head_pcount <= record.pfx_count;
        head_pbyte0 <= record.pfx_byte0;
        head_pbyte1 <= record.pfx_byte1;
        head_psum <= record.pfx_sum;
      end
      J_HEAD_CARRY: begin
        head_kind <= carried.kind;
        head_run <= carried.run;
        head_offset_carried <= carried.offset;
        head_nibble <= carried.nibble;
      end
      // The wide compares and differences of the carried run are registered here,
      // so that each later state of the head does at most one add or compare.
      J_HEAD_PLAN: begin
        run_beyond <= head_run > 24'(head_length_desc);
        prefix_within <= 24'(head_prefix) <= head_run;
        run_left <= head_run - 24'(head_length_desc);
        run_room <= head_length_desc - head_run[12:0];
        byte_low_taken <= head_run[12:0] <= 13'd4094 && head_pcount >= 14'd1;
        byte_high_taken <= head_run[12:0] <= 13'd4095 && head_pcount >= 14'd2;
        prefix_short <= {1'b0, head_prefix} < 15'(head_run[12:0]) + 15'd2;
        parse_bank_end <= bank_end;
        parse_line <= head_run[11:4];
        parse_last_line <= 8'((bank_end - 13'd1) >> 4);
      end
      J_PARSE_ISSUE: begin
        if (issue_valid) begin
          parse_line <= parse_line + 1'b1;
        end
      end
      J_HEAD_EXTEND: begin
        head_extension <= extension;
        head_extension_tail <= 10'(extension_bytes) + 10'd19;
        head_offset <= {offset_high, offset_low};
        head_parse_fault <= parse_fault;
      end
      J_HEAD_OFFSET: begin
        match_offset <= 13'(head_offset);
        match_length <= (head_nibble == 4'd15) ? 25'(head_extension) + 25'(head_extension_tail) : 25'd4 + 25'(head_nibble);
        match_error <= head_parse_fault || head_offset == 16'd0 || head_offset > 16'd4096;
      end
      J_HEAD_END: begin
        literal_end <= head_run[12:0] + match_length[12:0];
        literal_beyond <= match_length > 25'(run_room);
        literal_left <= 24'(match_length - 25'(run_room));
      end
      J_HEAD_RANGE: begin
        copy_pos <= fill_start;
        copy_remaining <= fill_end - fill_start;
        copy_eff <= fill_offset;
        copy_source <= {1'b0, fill_start} - {1'b0, fill_offset};
        copy_retire <= 1'b0;
        head_error <= range_fault || (head_first ? head_h != '0 : expect_head != head_h);
        carry_write_kind <= carry_out_kind;
        carry_write_run <= carry_out_run;
        carry_write_offset <= carry_out_offset;
        carry_write_nibble <= head_nibble;
      end
      default: begin
      end
    endcase
    // the entry's first chunk leaves for the generated register as it starts
    if (start_entry) begin
      job_pred <= field_pred;
      job_head <= 1'b0;
      copy_pos <= field_after.pos;
      copy_remaining <= field_after.remaining;
      copy_eff <= field_after.eff;
      copy_source <= field_after.source;
      copy_retire <= 1'b1;
    end
    if (generate_copy) begin
      copy_pos <= copy_after.pos;
      copy_remaining <= copy_after.remaining;
      copy_eff <= copy_after.eff;
      copy_source <= copy_after.source;
    end
  end

  assign carry_write_bank = job_bank;
  assign head_finish_error = head_error;

  // Op queue between issue and alignment

  // The head of the queue is a register of its own, loaded from the oldest slot
  // or straight from issue, so alignment starts from flops. Its forward buffer
  // matches are found as it loads, against the buffer as it stands after this
  // cycle's write, since the buffer moves only when the head aligns.
  assign op_head_free = !op_head_valid || align;
  assign op_head_from_slot = op_head_free && op_fill != '0;
  assign op_slot_write = issue_valid && !(op_head_free && op_fill == '0);
  // The oldest slot is read through a one-hot select, an AND-OR rather than a decoded mux.
  always_comb begin
    op_t oldest;
    oldest = '0;
    for (int i = 0; i < OP_DEPTH; i++) begin
      oldest = oldest | ({$bits(op_t){op_read_select[i]}} & op_slot[i]);
    end
    op_next = (op_fill != '0) ? oldest : issue_op;
  end

  for (genvar i = 0; i < OP_DEPTH; i++) begin : g_op
    logic slot_clk;
    op_t  op;

    // The slot at the write pointer of a queue that is not full holds no op,
    // so it may load in any cycle until a stored op moves the pointer.
    dcmp_clock_gate u_gate (
      .clk(clk),
      .enable(op_write_pointer == OP_POINTER'(i) && op_fill != (OP_POINTER+1)'(OP_DEPTH)),
      .test_mode(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      op <= issue_op;
    end

    assign op_slot[i] = op;
  end

  logic head_clk;

  dcmp_clock_gate u_head_gate (
    .clk(clk),
    .enable(op_head_free),
    .test_mode(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    logic [FORWARD_DEPTH:0] match_a;
    logic [FORWARD_DEPTH:0] match_b;
    match_a[0] = op_head.dst_bank == op_next.a_bank && op_head.dst_line == op_next.a_line;
    match_b[0] = op_head.dst_bank == op_next.b_bank && op_head.dst_line == op_next.b_line;
    for (int e = 0; e < FORWARD_DEPTH; e++) begin
      match_a[e+1] = forward_bank[e] == op_next.a_bank && forward_line[e] == op_next.a_line;
      match_b[e+1] = forward_bank[e] == op_next.b_bank && forward_line[e] == op_next.b_line;
    end
    op_head <= op_next;
    for (int i = 0; i < 16; i++) begin
      head_from_a[i] <= op_next.low_only || i >= int'(op_next.shift);
    end
    head_hit_a <= forward_shift ? match_a[FORWARD_DEPTH-1:0] : match_a[FORWARD_DEPTH:1];
    head_hit_b <= forward_shift ? match_b[FORWARD_DEPTH-1:0] : match_b[FORWARD_DEPTH:1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_head_valid <= 1'b0;
      op_write_pointer <= '0;
      op_read_select <= OP_DEPTH'(1);
      op_fill <= '0;
      in_flight <= '0;
    end else begin
      if (op_head_free) begin
        op_head_valid <= op_fill != '0 || issue_valid;
      end
      if (op_slot_write) begin
        op_write_pointer <= op_write_pointer + 1'b1;
      end
      if (op_head_from_slot) begin
        op_read_select <= {op_read_select[OP_DEPTH-2:0], op_read_select[OP_DEPTH-1]};
      end
      op_fill <= op_fill + (OP_POINTER+1)'(op_slot_write) - (OP_POINTER+1)'(op_head_from_slot);
      in_flight <= flight_step(in_flight - (write_accept ? (OP_POINTER+1)'(write_main_ops) : '0), issue_valid, op_done_no_write);
    end
  end

  // ops in flight for each destination bank, with a flag for an empty count that the
  // closing read tests

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_flight
    logic                issued;
    logic                left;
    logic                sent;
    logic [OP_POINTER:0] kept;
    logic [OP_POINTER:0] next;

    assign issued = issue_valid && issue_op.dst_bank == BANK_WIDTH'(b);
    assign left = op_done_no_write && op_head.dst_bank == BANK_WIDTH'(b);
    assign sent = write_accept && {write_main.lane, write_main.bank} == BANK_WIDTH'(b);
    assign kept = bank_in_flight[b] - (sent ? (OP_POINTER+1)'(write_main_ops) : '0);
    assign next = flight_step(kept, issued, left);

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_in_flight[b] <= '0;
        bank_clear[b] <= 1'b1;
      end else begin
        bank_in_flight[b] <= next;
        bank_clear[b] <= (issued && !left) ? kept == '1 : (left && !issued) ? kept == (OP_POINTER+1)'(1) : kept == '0;
      end
    end
  end

  // Read requests, in issue order. A read that cannot go yet, because its lane's ready
  // is low or a write goes to that lane in the same cycle, waits in a short queue behind
  // the request register, so issue goes on meanwhile. A read may pass a waiting write of
  // its lane: its op aligns after the write's, and the write is still in flight when the
  // read goes, so the forward buffer holds the bytes the read missed.

  assign read_candidate_valid = read_queued != '0 || read_push;
  assign read_candidate = (read_queued != '0) ? read_slot[read_read_pointer] : issue_read;
  assign read_accept = read_sent;
  assign read_main_free = !read_main_valid || read_accept;
  assign read_unload = read_main_free && read_queued != '0;
  assign read_store = read_push && !(read_main_free && read_queued == '0);
  assign read_queue_full = read_queued == (READ_POINTER+1)'(READ_QUEUE);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_main_valid <= 1'b0;
      read_write_pointer <= '0;
      read_read_pointer <= '0;
      read_queued <= '0;
    end else begin
      if (read_main_free) begin
        read_main_valid <= read_candidate_valid;
      end
      if (read_store) begin
        read_write_pointer <= read_write_pointer + 1'b1;
      end
      if (read_unload) begin
        read_read_pointer <= read_read_pointer + 1'b1;
      end
      read_queued <= read_queued + (READ_POINTER+1)'(read_store) - (READ_POINTER+1)'(read_unload);
    end
  end

  always_ff @(posedge clk) begin
    if (read_main_free && read_candidate_valid) begin
      read_main <= read_candidate;
    end
  end

  for (genvar i = 0; i < READ_QUEUE; i++) begin : g_read
    logic read_clk;

    // The free slot at the write pointer may load in any cycle, since nothing reads it.
    dcmp_clock_gate u_gate (
      .clk(clk),
      .enable(read_write_pointer == READ_POINTER'(i) && !read_queue_full),
      .test_mode(test_mode),
      .gated_clk(read_clk)
    );

    read_t word;

    always_ff @(posedge read_clk) begin
      word <= issue_read;
    end

    assign read_slot[i] = word;
  end

  // Return slots, one for each read, taken in issue order. A lane performs its
  // reads in order, so each return fills the oldest waiting slot of its lane, and
  // the slots are the registers at the end of the return legs.
  logic [RETURN_SLOTS-1:0]   slot_waiting;
  logic [RETURN_SLOTS-1:0]   slot_filled;
  logic [LANES-1:0]          slot_lane [RETURN_SLOTS];  // one-hot
  logic [127:0]              slot_line [RETURN_SLOTS];  // one register a slot, in g_return
  logic [RETURN_SLOTS-1:0]   slot_land;
  logic [RETURN_SLOTS-1:0]   slot_take;
  logic [LANES-1:0]          issue_lane;
  logic [RETURN_POINTER-1:0] return_write_pointer;
  logic [RETURN_SLOTS-1:0]   return_read_select;

  always_comb begin
    for (int i = 0; i < RETURN_SLOTS; i++) begin
      slot_take[i] = read_push && return_write_pointer == RETURN_POINTER'(i);
    end
    for (int l = 0; l < LANES; l++) begin
      issue_lane[l] = issue_read.lane == LANE_WIDTH'(l);
    end
  end

  // A slot's row marks the slots of its lane that were waiting when it was taken,
  // so a waiting slot lands when no slot of its row still waits. Taking a slot
  // clears its column, because a slot taken again is older than no other.
  logic [RETURN_SLOTS-1:0] slot_behind [RETURN_SLOTS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < RETURN_SLOTS; i++) begin
      for (int j = 0; j < RETURN_SLOTS; j++) begin
        if (slot_take[i]) begin
          slot_behind[i][j] <= slot_waiting[j] && (slot_lane[j] & issue_lane) != '0;
        end else if (slot_take[j]) begin
          slot_behind[i][j] <= 1'b0;
        end
      end
    end
  end

  // Landing heads

  // The matrix decides a slot's turn a cycle ahead, into a head flag, so that a
  // landing valid meets only an AND-OR of flops on its way to a slot. A slot becomes
  // its lane's head when the head in front of it lands, and a slot just taken is the
  // head when nothing else of its lane will still wait.
  logic [RETURN_SLOTS-1:0] slot_head;
  logic [RETURN_SLOTS-1:0] slot_second;
  logic [LANES-1:0]        lane_only_head;
  logic [LANES-1:0]        lane_empty;
  logic [LANES-1:0]        lane_clear;

  always_comb begin
    for (int i = 0; i < RETURN_SLOTS; i++) begin
      slot_second[i] = slot_waiting[i] && !slot_head[i] && (slot_behind[i] & slot_waiting & ~slot_head) == '0;
      slot_land[i] = slot_head[i] && (slot_lane[i] & read_valid) != '0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_only_head[l] = 1'b1;
      lane_empty[l] = 1'b1;
      for (int i = 0; i < RETURN_SLOTS; i++) begin
        if (slot_waiting[i] && slot_lane[i][l]) begin
          lane_empty[l] = 1'b0;
          if (!slot_head[i]) begin
            lane_only_head[l] = 1'b0;
          end
        end
      end
      lane_clear[l] = lane_only_head[l] && (lane_empty[l] || read_valid[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_head <= '0;
    end else begin
      for (int i = 0; i < RETURN_SLOTS; i++) begin
        if (slot_take[i]) begin
          slot_head[i] <= (lane_clear & issue_lane) != '0;
        end else if ((slot_lane[i] & read_valid) != '0) begin
          slot_head[i] <= slot_second[i];
        end
      end
    end
  end

  // The checks below hold from the first reset on. A random power-up state breaks them
  // before it, so they wait for a reset (coverage's random-start runs fired at time 0).
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // head flags against the matrix
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      for (int i = 0; i < RETURN_SLOTS; i++) begin
        assert (slot_head[i] === (slot_waiting[i] && (slot_behind[i] & slot_waiting) == '0));
      end
    end
  end

  // no push into a full queue
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(op_slot_write && op_fill == (OP_POINTER+1)'(OP_DEPTH)));
      assert (!(read_store && read_queue_full));
      for (int l = 0; l < LANES; l++) begin
        assert (!(entry_valid[l] && queue_count[l] == (QUEUE_POINTER+1)'(OFFER_CREDITS)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_waiting <= '0;
      slot_filled <= '0;
      return_write_pointer <= '0;
      return_read_select <= RETURN_SLOTS'(1);
      return_used <= '0;
    end else begin
      for (int i = 0; i < RETURN_SLOTS; i++) begin
        if (slot_take[i]) begin
          slot_waiting[i] <= 1'b1;
        end else if (slot_land[i]) begin
          slot_waiting[i] <= 1'b0;
        end
        if (slot_land[i]) begin
          slot_filled[i] <= 1'b1;
        end else if (return_consume && return_read_select[i]) begin
          slot_filled[i] <= 1'b0;
        end
      end
      if (read_push) begin
        return_write_pointer <= return_write_pointer + 1'b1;
      end
      if (return_consume) begin
        return_read_select <= {return_read_select[RETURN_SLOTS-2:0], return_read_select[RETURN_SLOTS-1]};
      end
      return_used <= return_used + (RETURN_POINTER+1)'(read_push) - (RETURN_POINTER+1)'(return_consume);
    end
  end

  for (genvar i = 0; i < RETURN_SLOTS; i++) begin : g_return
    logic slot_clk;

    always_ff @(posedge clk) begin
      if (slot_take[i]) begin
        slot_lane[i] <= issue_lane;
      end
    end

    // A slot's clock opens only in the cycle that it lands, so the landing valid
    // drives one gate enable instead of the load select of 128 flops.
    dcmp_clock_gate u_gate (
      .clk(clk),
      .enable(slot_land[i]),
      .test_mode(test_mode),
      .gated_clk(slot_clk)
    );

    logic [127:0] line;
    logic [127:0] landing;

    always_comb begin
      landing = '0;
      for (int l = 0; l < LANES; l++) begin
        landing = landing | ({128{slot_lane[i][l]}} & read_data[l]);
      end
    end

    always_ff @(posedge slot_clk) begin
      line <= landing;
    end

    assign slot_line[i] = line;
  end

  // Return head

  // The oldest slot's line is kept in a head register, so that the alignment and the
  // parse start from flops instead of a select over sixteen slots. A return lands in
  // the head in the same cycle as in its slot when its slot is the oldest, or the next
  // oldest while the oldest is used, so the path keeps its cycles. The head loads from
  // a slot only when the next oldest was already waiting there.
  logic [127:0]            return_head_line;
  logic                    return_head_clk;
  logic                    return_head_load;
  logic                    head_filled;
  logic                    next_filled;
  logic [LANES-1:0]        head_lane;
  logic [LANES-1:0]        next_lane;
  logic [RETURN_SLOTS-1:0] return_next_select;
  logic [RETURN_SLOTS-1:0] return_after_select;

  assign return_next_select = {return_read_select[RETURN_SLOTS-2:0], return_read_select[RETURN_SLOTS-1]};
  assign return_after_select = {return_next_select[RETURN_SLOTS-2:0], return_next_select[RETURN_SLOTS-1]};

  // flags and lanes of the two oldest slots, for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      head_filled <= 1'b0;
      next_filled <= 1'b0;
      head_lane <= '0;
      next_lane <= '0;
    end else begin
      logic             head_lands;
      logic             next_lands;
      logic             after_lands;
      logic             after_filled;
      logic [LANES-1:0] head_waits;
      logic [LANES-1:0] next_waits;
      logic [LANES-1:0] after_waits;
      logic [LANES-1:0] after_lane;
      head_waits = '0;
      next_waits = '0;
      after_waits = '0;
      after_lane = '0;
      for (int i = 0; i < RETURN_SLOTS; i++) begin
        head_waits = head_waits | ({LANES{return_read_select[i] && slot_head[i]}} & slot_lane[i]);
        next_waits = next_waits | ({LANES{return_next_select[i] && slot_head[i]}} & slot_lane[i]);
        after_waits = after_waits | ({LANES{return_after_select[i] && slot_head[i]}} & slot_lane[i]);
        after_lane = after_lane | ({LANES{return_after_select[i]}} & slot_lane[i]);
      end

      // the landing valids last
      head_lands = (head_waits & read_valid) != '0;
      next_lands = (next_waits & read_valid) != '0;
      after_lands = (after_waits & read_valid) != '0;
      after_filled = (slot_filled & return_after_select) != '0 || after_lands;
      if ((slot_take & return_after_select) != '0) begin
        after_lane = issue_lane;
      end
      if (return_consume) begin
        head_filled <= next_filled || next_lands;
        next_filled <= after_filled;
        head_lane <= ((slot_take & return_next_select) != '0) ? issue_lane : next_lane;
        next_lane <= after_lane;
      end else begin
        head_filled <= head_filled || head_lands;
        next_filled <= next_filled || next_lands;
        if ((slot_take & return_read_select) != '0) begin
          head_lane <= issue_lane;
        end
        if ((slot_take & return_next_select) != '0) begin
          next_lane <= issue_lane;
        end
      end
    end
  end

  // Copies of the next oldest slot's select, one for each byte of the head, so that no
  // select fans out over all 128 flops of its slot on the way to the head.
  logic [RETURN_SLOTS-1:0] next_pick [16];
  logic                    next_pick_clk;

  dcmp_clock_gate u_next_pick_gate (
    .clk(clk),
    .enable(rst || return_consume),
    .test_mode(test_mode),
    .gated_clk(next_pick_clk)
  );

  (* keep *)
  always_ff @(posedge next_pick_clk) begin
    for (int k = 0; k < 16; k++) begin
      next_pick[k] <= rst ? RETURN_SLOTS'(2) : {next_pick[k][RETURN_SLOTS-2:0], next_pick[k][RETURN_SLOTS-1]};
    end
  end

  // An empty head may load whatever lands, since only the oldest slot's own return
  // makes it full.
  assign return_head_load = return_consume || (!head_filled && read_valid != '0);

  dcmp_clock_gate u_return_head_gate (
    .clk(clk),
    .enable(return_head_load),
    .test_mode(test_mode),
    .gated_clk(return_head_clk)
  );

  always_ff @(posedge return_head_clk) begin
    logic [127:0]     line;
    logic [LANES-1:0] lane;
    line = '0;
    if (head_filled && next_filled) begin
      for (int k = 0; k < 16; k++) begin
        for (int i = 0; i < RETURN_SLOTS; i++) begin
          line[8*k +: 8] = line[8*k +: 8] | ({8{next_pick[k][i]}} & slot_line[i][8*k +: 8]);
        end
      end
    end else begin
      lane = head_filled ? next_lane : head_lane;
      for (int l = 0; l < LANES; l++) begin
        line = line | ({128{lane[l]}} & read_data[l]);
      end
    end
    return_head_line <= line;
  end

  assign return_line = return_head_line;
  assign return_available = head_filled;

  // head register against the slots
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      for (int k = 0; k < 16; k++) begin
        assert (next_pick[k] === return_next_select);
      end
      for (int i = 0; i < RETURN_SLOTS; i++) begin
        if (return_read_select[i]) begin
          assert (head_filled === slot_filled[i]);
          assert (!slot_filled[i] || return_head_line === slot_line[i]);
          assert (!(slot_filled[i] || slot_waiting[i]) || head_lane === slot_lane[i]);
        end
        if (return_next_select[i]) begin
          assert (next_filled === slot_filled[i]);
          assert (!(slot_filled[i] || slot_waiting[i]) || next_lane === slot_lane[i]);
        end
      end
    end
  end

  // Alignment

  assign align_write = op_head.kind == OP_DATA || op_head.kind == OP_HEAD_DONE;
  assign align = op_head_valid && (!op_head.read || return_available) && (!align_write || !(write_new_valid && write_spare_valid)) &&
                 !(op_head.kind == OP_PARSE && parse_busy);
  assign return_consume = align && op_head.read;
  assign op_done_no_write = align && !align_write;

  // Each byte position of a line feeds the output from exactly one of the two
  // source lines, so the two are merged first and only 16 bytes are corrected from
  // the forward buffer before the rotation into the destination's byte lanes.
  logic [127:0] merged;
  logic [15:0]  from_a;

  assign a_line = op_head.a_cached ? cache_data : return_line;
  assign b_line = return_line;

  // The newest forward entry that holds a byte wins. Each byte is picked through a
  // tree of pairs, the newer of a pair winning, so the pick is five muxes deep.
  localparam int FORWARD_LEAVES = 32;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [FORWARD_LEAVES-1:0] take;
      logic [7:0]                byte_of [FORWARD_LEAVES];
      from_a[i] = head_from_a[i];
      for (int e = 0; e < FORWARD_LEAVES; e++) begin
        if (e < FORWARD_DEPTH) begin
          take[e] = forward_valid[e] && forward_mask[e][i] && (from_a[i] ? head_hit_a[e] : head_hit_b[e]);
          byte_of[e] = forward_data[e][8*i +: 8];
        end else begin
          take[e] = 1'b0;
          byte_of[e] = '0;
        end
      end
      for (int width = FORWARD_LEAVES / 2; width >= 1; width = width / 2) begin
        for (int k = 0; k < width; k++) begin
          byte_of[k] = take[2*k] ? byte_of[2*k] : byte_of[2*k+1];
          take[k] = take[2*k] || take[2*k+1];
        end
      end
      merged[8*i +: 8] = take[0] ? byte_of[0] : from_a[i] ? a_line[8*i +: 8] : b_line[8*i +: 8];
    end
    for (int j = 0; j < 16; j++) begin
      aligned[8*j +: 8] = merged[8*((j + int'(op_head.shift)) % 16) +: 8];
    end
  end

  always_comb begin
    write_aligned.lane = bank_lane(op_head.dst_bank);
    write_aligned.bank = op_head.dst_bank[0];
    write_aligned.line = op_head.dst_line;
    write_aligned.mask = (op_head.kind == OP_DATA) ? op_head.mask : 16'd0;
    write_aligned.retires = '0;
    write_aligned.data = aligned;
    if (op_head.kind == OP_HEAD_DONE) begin
      write_aligned.kind = RSV_HEAD_DONE;
    end else if (op_head.retire) begin
      write_aligned.kind = RSV_WRITE_RETIRE;
    end else begin
      write_aligned.kind = RSV_WRITE;
    end
  end

  // An aligned write waits a cycle in its own register before it meets the write
  // buffer, so the join compare and the hold decision start from flops. It leaves
  // whenever the spare is free, by a join, into the main request or into the spare,
  // and alignment of the next write waits only while it cannot leave. It still
  // counts as in flight, so the forward buffer covers it like any unsent write.
  logic write_new_clk;

  dcmp_clock_gate u_write_new_gate (
    .clk(clk),
    .enable(align && align_write),
    .test_mode(test_mode),
    .gated_clk(write_new_clk)
  );

  always_ff @(posedge write_new_clk) begin
    write_new <= write_aligned;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_new_valid <= 1'b0;
    end else begin
      write_new_valid <= (align && align_write) || (write_new_valid && !write_push);
    end
  end

  assign write_push = write_new_valid && !write_spare_valid;

  logic [4:0] written_bytes;

  always_comb begin
    written_bytes = '0;
    for (int j = 0; j < 16; j++) begin
      written_bytes = written_bytes + 5'(op_head.mask[j]);
    end
  end

  // line cache, parse sums and fence completion
  logic cache_clk;

  dcmp_clock_gate u_cache_gate (
    .clk(clk),
    .enable(align && op_head.read),
    .test_mode(test_mode),
    .gated_clk(cache_clk)
  );

  // The cache keeps the line as read. It is corrected again when used, and the
  // forward buffer still holds every write that its read may have missed.
  always_ff @(posedge cache_clk) begin
    cache_data <= return_line;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_complete <= 1'b0;
      parse_busy <= 1'b0;
      fence_done <= 1'b0;
      count_bytes <= '0;
    end else begin
      fence_done <= align && op_head.kind == OP_FENCE;
      count_bytes <= '0;
      if (align && align_write && op_head.kind == OP_DATA) begin
        count_bytes <= written_bytes;
      end
      if (job_state == J_HEAD_PLAN) begin
        parse_complete <= 1'b0;
        parse_busy <= 1'b0;
      end else if (align && op_head.kind == OP_PARSE) begin
        parse_busy <= 1'b1;
        parse_step <= '0;
        parse_final <= op_head.parse_last;
      end else if (parse_busy) begin
        parse_step <= parse_step + 1'b1;
        if (parse_step == 3'd4) begin
          parse_busy <= 1'b0;
          parse_complete <= parse_final;
        end
      end
    end
  end

  // A parsed line is summed four bytes a cycle, since a prefix parse is rare and
  // a whole-line sum in the alignment cycle would be far too deep. Each group of
  // four is registered before it joins the sum, a cycle later.
  logic parse_clk;

  dcmp_clock_gate u_parse_gate (
    .clk(clk),
    .enable((align && op_head.kind == OP_PARSE) || parse_busy),
    .test_mode(test_mode),
    .gated_clk(parse_clk)
  );

  always_ff @(posedge parse_clk) begin
    if (parse_busy) begin
      parse_bytes <= {32'd0, parse_bytes[127:32]};
    end else begin
      for (int j = 0; j < 16; j++) begin
        parse_bytes[8*j +: 8] <= op_head.mask[j] ? return_line[8*j +: 8] : 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (align && op_head.kind == OP_FENCE) begin
      fence_done_bank <= op_head.dst_bank;
    end
    if (job_state == J_HEAD_PLAN) begin
      parse_sum <= '0;
    end else begin
      if (parse_busy) begin
        four_sum <= four_bytes;
      end
      if (parse_busy && parse_step != '0) begin
        parse_sum <= parse_sum + 24'(four_sum);
      end
    end
  end

  // The offset bytes load under clock gates, so the alignment's decision drives two
  // gate enables and not the load select of 16 flops.
  logic parse_lo_clk;
  logic parse_hi_clk;

  dcmp_clock_gate u_parse_lo_gate (
    .clk(clk),
    .enable(job_state == J_HEAD_PLAN || (align && op_head.kind == OP_PARSE && op_head.lo_valid)),
    .test_mode(test_mode),
    .gated_clk(parse_lo_clk)
  );

  dcmp_clock_gate u_parse_hi_gate (
    .clk(clk),
    .enable(job_state == J_HEAD_PLAN || (align && op_head.kind == OP_PARSE && op_head.hi_valid)),
    .test_mode(test_mode),
    .gated_clk(parse_hi_clk)
  );

  always_ff @(posedge parse_lo_clk) begin
    parse_lo <= (job_state == J_HEAD_PLAN) ? 8'd0 : return_line[8*op_head.lo_index +: 8];
  end

  always_ff @(posedge parse_hi_clk) begin
    parse_hi <= (job_state == J_HEAD_PLAN) ? 8'd0 : return_line[8*op_head.hi_index +: 8];
  end

  assign four_bytes = (10'(parse_bytes[7:0]) + 10'(parse_bytes[15:8])) + (10'(parse_bytes[23:16]) + 10'(parse_bytes[31:24]));

  // Forward buffer of the last nine chunks written

  logic forward_clk;

  assign forward_shift = align && op_head.kind == OP_DATA && op_head.mask != '0;

  dcmp_clock_gate u_forward_gate (
    .clk(clk),
    .enable(forward_shift),
    .test_mode(test_mode),
    .gated_clk(forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    for (int e = FORWARD_DEPTH - 1; e > 0; e--) begin
      forward_bank[e] <= forward_bank[e-1];
      forward_line[e] <= forward_line[e-1];
      forward_mask[e] <= forward_mask[e-1];
      forward_data[e] <= forward_data[e-1];
    end
    forward_bank[0] <= op_head.dst_bank;
    forward_line[0] <= op_head.dst_line;
    forward_mask[0] <= op_head.mask;
    forward_data[0] <= aligned;
  end

  // A new segment in a bank must never see the old segment's writes.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < FORWARD_DEPTH; e++) begin
        forward_valid[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < FORWARD_DEPTH; e++) begin
        logic shifted;
        logic [BANK_WIDTH-1:0] bank;
        shifted = (e == 0) ? 1'b1 : forward_valid[e-1];
        bank = (e == 0) ? op_head.dst_bank : forward_bank[e-1];
        if (forward_shift) begin
          forward_valid[e] <= shifted && !(place_valid && place_bank == bank);
        end else if (place_valid && place_bank == forward_bank[e]) begin
          forward_valid[e] <= 1'b0;
        end
      end
    end
  end

  // Write requests: data, retire and head done, in op order

  // A chunk write joins the waiting write of the same line when that write has not
  // been sent, so the destination bank does one read-modify-write for both. Every
  // earlier op has aligned by then, so the reads still to be sent belong to later
  // chunks and should see both. A joined write retires up to four entries, the
  // retires of its chunks in order, after all of its bytes are written.

  assign both_retire = write_new.kind == RSV_WRITE_RETIRE && write_main.kind == RSV_WRITE_RETIRE;
  assign write_join = write_push && write_main_valid && !write_accept && !write_spare_valid &&
                      write_new.lane == write_main.lane && write_new.bank == write_main.bank &&
                      write_new.line == write_main.line && write_new.kind != RSV_HEAD_DONE &&
                      write_main.kind != RSV_HEAD_DONE && !(both_retire && write_main.retires == 2'd3);
  assign joined_kind = (write_new.kind == RSV_WRITE_RETIRE || write_main.kind == RSV_WRITE_RETIRE) ?
                       RSV_WRITE_RETIRE : RSV_WRITE;
  assign joined_retires = both_retire ? write_main.retires + 2'd1 : write_main.retires;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      joined_data[8*j +: 8] = write_new.mask[j] ? write_new.data[8*j +: 8] : write_main.data[8*j +: 8];
    end
  end

  assign write_candidate = write_spare_valid ? write_spare : write_new;
  assign write_accept = write_sent;
  assign write_load = (!write_main_valid || write_accept) && (write_spare_valid || write_push);

  always_comb begin
    if (write_load) begin
      write_next_valid = 1'b1;
      write_next_lane = write_candidate.lane;
    end else begin
      write_next_valid = write_main_valid && !write_accept;
      write_next_lane = write_main.lane;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_main_valid <= 1'b0;
      write_spare_valid <= 1'b0;
    end else begin
      if (write_load) begin
        write_main_valid <= 1'b1;
        write_spare_valid <= write_spare_valid && write_push;
      end else begin
        if (write_accept) begin
          write_main_valid <= 1'b0;
        end
        if (write_push && !write_join) begin
          write_spare_valid <= 1'b1;
        end
      end
    end
  end

  logic write_main_clk;
  logic write_spare_clk;

  // The main request opens whenever a write is on offer and keeps write_load,
  // with the lanes' late ready, on the select at D.
  dcmp_clock_gate u_write_main_gate (
    .clk(clk),
    .enable(write_spare_valid || write_new_valid),
    .test_mode(test_mode),
    .gated_clk(write_main_clk)
  );

  // An empty spare is never read, and alignment never pushes into a full one.
  dcmp_clock_gate u_write_spare_gate (
    .clk(clk),
    .enable(!write_spare_valid),
    .test_mode(test_mode),
    .gated_clk(write_spare_clk)
  );

  always_ff @(posedge write_main_clk) begin
    if (write_load) begin
      write_main <= write_candidate;
      write_main_ops <= 5'd1;
    end else if (write_join) begin
      write_main.kind <= joined_kind;
      write_main.retires <= joined_retires;
      write_main.mask <= write_main.mask | write_new.mask;
      write_main.data <= joined_data;
      write_main_ops <= write_main_ops + 5'd1;
    end
  end

  always_ff @(posedge write_spare_clk) begin
    write_spare <= write_new;
  end

  // Lane ports, decoded into flops of their own so that each lane's request
  // leaves a register and crosses its spine leg with no logic after it.
  logic   read_next_valid;
  read_t  read_next;
  logic [1:0] write_next_kind;
  logic [1:0] write_next_retires;
  logic       write_next_bank;
  logic [7:0] write_next_line;

  always_comb begin
    if (!read_main_valid || read_accept) begin
      read_next_valid = read_candidate_valid;
      read_next = read_candidate;
    end else begin
      read_next_valid = read_main_valid;
      read_next = read_main;
    end
    write_next_kind = write_load ? write_candidate.kind : write_join ? joined_kind : write_main.kind;
    write_next_retires = write_load ? write_candidate.retires : write_join ? joined_retires : write_main.retires;
    write_next_bank = write_load ? write_candidate.bank : write_main.bank;
    write_next_line = write_load ? write_candidate.line : write_main.line;
  end

  // A lane's request queue has four entries and a registered ready that is high while at
  // most one is full. Its ready lands in a register here, a cycle old. A ready seen high
  // leaves room for the requests of the last cycle, this one and the next, so a request is
  // sent in the next cycle only then, and every request sent is taken. The valid to the
  // lane is that decision's register, with no logic after it.
  logic [LANES-1:0] ready_seen;
  logic [LANES-1:0] ready_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= req_ready;
    end
  end

  // Each register on the request leg keeps one more request out of the ready's view.
  // With one, a lane that was sent a request in each of the last three cycles gets none
  // in the next, so its queue of four still takes every request sent.
  if (REQUEST_STAGES == 0) begin : g_ready_direct
    assign ready_next = ready_seen;
  end else begin : g_ready_paced
    logic [LANES-1:0] sent_before;
    logic [LANES-1:0] sent_earlier;

    always_ff @(posedge clk) begin
      if (rst) begin
        sent_before <= '0;
        sent_earlier <= '0;
      end else begin
        sent_before <= req_valid;
        sent_earlier <= sent_before;
      end
    end

    assign ready_next = ready_seen & ~(req_valid & sent_before & sent_earlier);
  end

  // A data write that does not cover its whole line is held back for up to WRITE_HOLD
  // cycles while more ops are in flight that may join it. Reads of its lane pass it
  // meanwhile.
  localparam int WRITE_HOLD = 16;

  logic [4:0] write_age;
  logic       write_hold;
  logic       flight_beyond_one;
  logic       flight_beyond_main;
  logic       flight_beyond_joined;

  // more ops in flight than the write would hold, for each way the request loads
  assign flight_beyond_one = in_flight > (OP_POINTER+1)'(1);
  assign flight_beyond_main = in_flight > (OP_POINTER+1)'(write_main_ops);
  assign flight_beyond_joined = in_flight > (OP_POINTER+1)'(write_main_ops) + (OP_POINTER+1)'(1);
  logic       write_next_whole;

  // a whole line has nothing left to join
  assign write_next_whole = write_load ? &write_candidate.mask :
                            &(write_main.mask | (write_join ? write_new.mask : 16'd0));

  always_ff @(posedge clk) begin
    if (rst || write_load) begin
      write_age <= '0;
    end else if (write_main_valid && write_age != 5'(WRITE_HOLD)) begin
      write_age <= write_age + 5'd1;
    end
  end

  // A write of a segment whose end marker has been taken is never held, since its
  // closing read waits for it and nothing more of the segment comes to join it.
  assign write_hold = write_next_valid && write_next_kind != RSV_HEAD_DONE && !write_next_whole &&
                      !marker[{write_next_lane, write_next_bank}] &&
                      (write_load || write_age != 5'(WRITE_HOLD)) && !write_spare_valid &&
                      !(write_push && !write_join && !write_load) &&
                      (write_load ? flight_beyond_one : write_join ? flight_beyond_joined : flight_beyond_main);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_sent <= 1'b0;
      read_sent <= 1'b0;
    end else begin
      write_sent <= write_next_valid && ready_next[write_next_lane] && !write_hold;
      read_sent <= read_next_valid && ready_next[read_next.lane] && !(write_next_valid && !write_hold && write_next_lane == read_next.lane);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic write_here;
      logic read_here;
      write_here = write_next_valid && !write_hold && write_next_lane == LANE_WIDTH'(l);
      read_here = read_next_valid && read_next.lane == LANE_WIDTH'(l);
      if (rst) begin
        req_valid[l] <= 1'b0;
      end else begin
        req_valid[l] <= (write_here || read_here) && ready_next[l];
      end
      req_retires[l] <= write_next_retires;
      req_kind[l] <= write_here ? write_next_kind : RSV_READ;
      req_bank[l] <= write_here ? write_next_bank : read_next.bank;
      req_line[l] <= write_here ? write_next_line : read_next.line;
    end
  end

  assign req_data = write_main.data;
  assign req_mask = write_main.mask;

  // Resolution reports

  always_ff @(posedge clk) begin
    if (rst) begin
      resolved_valid <= 1'b0;
    end else begin
      resolved_valid <= fence_done;
    end
  end

  always_ff @(posedge clk) begin
    if (fence_done) begin
      resolved_bank <= fence_done_bank;
      resolved_error <= error[fence_done_bank];
      resolved_literal <= (rec_carry[fence_done_bank] != CARRY_LITERAL) ? 13'd0 : (rec_carry_run[fence_done_bank] > 24'd4096) ? 13'd4096 : rec_carry_run[fence_done_bank][12:0];
    end
  end

  assign idle = job_state == J_IDLE && in_flight == '0 && active == '0;

endmodule
