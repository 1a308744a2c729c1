// Split-stream LZ4/Snappy decompression engine
module dcmp_top
  import dcmp_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fs_tvalid,
  output logic         fs_tready,
  input  logic [127:0] fs_tdata,
  input  logic [15:0]  fs_tkeep,
  input  logic         fs_tlast,
  input  logic [3:0]   fs_tid,
  input  logic [63:0]  fs_tuser,

  output logic         sf_tvalid,
  input  logic         sf_tready,
  output logic [255:0] sf_tdata,
  output logic [31:0]  sf_tkeep,
  output logic         sf_tlast,
  output logic [3:0]   sf_tid,
  output logic [1:0]   sf_tuser,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  rg_in,
  input  logic         rg_in_vld,
  output logic [15:0]  rg_out,
  output logic         rg_out_vld,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  localparam int BANKS = 2 * LANES;
  localparam int BANK_WIDTH = $clog2(BANKS);
  localparam int LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int WEST_LANES = (LANES + 1) / 2;
  localparam int STG_WIDTH = 135 + LANE_WIDTH;
  localparam int STALL_WIDTH = $clog2(LANES + 1);
  localparam int DRAIN_WIDTH = LANE_WIDTH + 9;
  localparam int STG_DEPTH = 8;
  localparam int FAR_LANES = WEST_LANES - 1;

  // Resets

  logic core_reset;
  logic west_reset;
  logic west_leg_reset;
  logic resolve_reset;
  logic offer_reset;
  logic return_reset;
  logic staging_reset;
  logic [LANES-1:0] staging_leg_reset;
  logic east_leg_reset;
  logic east_reset;
  logic [LANES-1:0] lane_reset;
  logic ring_reset;

  dcmp_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(core_reset)
  );

  // The ring node leaves reset two ring_clk edges after the pin rises.
  logic ring_released;

  dcmp_sync u_ring_reset (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_released)
  );

  assign ring_reset = !ring_released;

  // The lanes take the reset one spine leg later, and the top's logic is held
  // for the same cycle so that both leave reset together. Each lane and each region of
  // the spine has a register of its own, placed among the logic that it resets, so no
  // reset net runs the length of the row. They are kept, since synthesis merges equal
  // registers into one.
  (* keep *)
  always_ff @(posedge clk) begin
    west_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    west_leg_reset <= core_reset;
  end

  // The middle has a copy for each group of logic that it resets, so that no copy
  // drives the whole middle region. Each lane's staging leg has its own as well.
  (* keep *)
  always_ff @(posedge clk) begin
    resolve_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    offer_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    return_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    staging_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    east_leg_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    east_reset <= core_reset;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge clk) begin
      lane_reset[l] <= core_reset;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      staging_leg_reset[l] <= core_reset;
    end
  end

  // Lane ports

  logic [LANES-1:0]         lane_cmd_valid;
  logic [LANES-1:0]         lane_cmd_ready;
  logic [LANES-1:0]         lane_stg_valid;
  logic [LANES-1:0]         lane_stg_ready;

  logic [LANES-1:0]         pfx_valid;
  logic [LANES-1:0]         pfx_bank;
  logic [LANES-1:0][13:0]   pfx_count;
  logic [LANES-1:0][7:0]    pfx_byte0;
  logic [LANES-1:0][7:0]    pfx_byte1;
  logic [LANES-1:0][23:0]   pfx_sum;
  logic [LANES-1:0]         done_valid;
  logic [LANES-1:0]         done_bank;
  logic [LANES-1:0]         done_error;
  logic [LANES-1:0][1:0]    done_carry;
  logic [LANES-1:0][23:0]   done_carry_run;
  logic [LANES-1:0][12:0]   done_carry_offset;
  logic [LANES-1:0][3:0]    done_carry_nibble;
  logic [LANES-1:0]         done_before;
  logic [LANES-1:0]         stall;

  logic [LANES-1:0]         rsv_valid;
  logic [LANES-1:0]         rsv_ready;
  logic [LANES-1:0][1:0]    rsv_kind;
  logic [LANES-1:0][1:0]    rsv_retires;
  logic [LANES-1:0]         rsv_bank;
  logic [LANES-1:0][7:0]    rsv_line;
  logic [LANES-1:0][127:0]  rsv_data;
  logic [LANES-1:0][15:0]   rsv_mask;
  logic [LANES-1:0]         rsv_rd_valid;
  logic [LANES-1:0][127:0]  rsv_rd_data;

  logic [LANES-1:0]         entry_valid;
  logic [LANES-1:0]         entry_end;
  logic [LANES-1:0]         entry_bank;
  logic [LANES-1:0][12:0]   entry_dst;
  logic [LANES-1:0][12:0]   entry_offset;
  logic [LANES-1:0][12:0]   entry_length;
  logic [LANES-1:0]         entry_credit;

  logic [LANES-1:0]         drn_valid;
  logic [LANES-1:0]         drn_ready;
  logic [LANES-1:0]         drn_bank;
  logic [LANES-1:0][7:0]    drn_line;
  logic [LANES-1:0]         drn_rd_valid;
  logic [LANES-1:0][127:0]  drn_rd_data;

  logic                  stg_push_valid;
  logic [STG_WIDTH-1:0]  stg_push_entry;
  logic                  stg_credit;
  logic                  centre_push_valid;
  logic [STG_WIDTH-1:0]  centre_push_entry;
  logic                  centre_credit;
  logic [LANES-1:0][133:0] leg_entry;
  logic [LANES-1:0][15:0]  leg_keep;

  logic [3:0]               chain [LANES+1];

  assign chain[0] = scan_in[3:0];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [133:0] entry;

    assign entry = leg_entry[l];

    dcmp_lane u_lane (
      .clk(clk),
      .rst(lane_reset[l]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(chain[l]),
      .scan_out(chain[l+1]),
      .seg_cmd_valid(lane_cmd_valid[l]),
      .seg_cmd_ready(lane_cmd_ready[l]),
      .seg_cmd_bank(entry[0]),
      .seg_cmd_head(entry[13:1]),
      .seg_cmd_length(entry[26:14]),
      .seg_cmd_prefix(entry[40:27]),
      .seg_cmd_packet(entry[54:41]),
      .seg_cmd_snappy(entry[55]),
      .seg_cmd_first(entry[56]),
      .seg_cmd_staged(entry[57]),
      .seg_cmd_continue(entry[58]),
      .seg_cmd_literal(entry[71:59]),
      .seg_cmd_held(entry[72]),
      .seg_pfx_valid(pfx_valid[l]),
      .seg_pfx_bank(pfx_bank[l]),
      .seg_pfx_count(pfx_count[l]),
      .seg_pfx_byte0(pfx_byte0[l]),
      .seg_pfx_byte1(pfx_byte1[l]),
      .seg_pfx_sum(pfx_sum[l]),
      .seg_done_valid(done_valid[l]),
      .seg_done_bank(done_bank[l]),
      .seg_done_error(done_error[l]),
      .seg_done_carry(done_carry[l]),
      .seg_done_carry_run(done_carry_run[l]),
      .seg_done_carry_offset(done_carry_offset[l]),
      .seg_done_carry_nibble(done_carry_nibble[l]),
      .seg_done_before(done_before[l]),
      .seg_stall(stall[l]),
      .stg_valid(lane_stg_valid[l]),
      .stg_ready(lane_stg_ready[l]),
      .stg_data(entry[127:0]),
      .stg_keep(leg_keep[l]),
      .stg_last(entry[133]),
      .rsv_req_valid(rsv_valid[l]),
      .rsv_req_ready(rsv_ready[l]),
      .rsv_req_kind(rsv_kind[l]),
      .rsv_req_retires(rsv_retires[l]),
      .rsv_req_bank(rsv_bank[l]),
      .rsv_req_line(rsv_line[l]),
      .rsv_req_data(rsv_data[l]),
      .rsv_req_mask(rsv_mask[l]),
      .rsv_rd_valid(rsv_rd_valid[l]),
      .rsv_rd_data(rsv_rd_data[l]),
      .rsv_entry_valid(entry_valid[l]),
      .rsv_entry_end(entry_end[l]),
      .rsv_entry_bank(entry_bank[l]),
      .rsv_entry_dst(entry_dst[l]),
      .rsv_entry_offset(entry_offset[l]),
      .rsv_entry_length(entry_length[l]),
      .rsv_entry_credit(entry_credit[l]),
      .drn_req_valid(drn_valid[l]),
      .drn_req_ready(drn_ready[l]),
      .drn_req_bank(drn_bank[l]),
      .drn_req_line(drn_line[l]),
      .drn_rd_valid(drn_rd_valid[l]),
      .drn_rd_data(drn_rd_data[l])
    );
  end

  // The flow stitches the chains through the top's registers and the lanes.
  assign scan_out = '0;

  // Configuration and counters

  logic                   cfg_enable;
  logic [STREAMS-1:0]     cfg_configured;
  logic [STREAMS-1:0]     cfg_snappy;
  logic                   dispatch_idle;
  logic                   resolve_idle;
  logic                   merge_idle;
  logic [4:0]             open_streams;
  logic                   count_drop;
  logic                   count_continue;
  logic                   count_staged;
  logic                   count_reopen;
  logic [4:0]             count_bytes;
  logic                   count_listed;
  logic                   count_segment;
  logic                   count_flagged;
  logic [STALL_WIDTH-1:0] stall_count;
  logic                   node_out_vld;

  // Segment reports and stall flags land in registers at the end of their legs,
  // before any logic of the resolver or the counters.
  logic [LANES-1:0]         pfx_land_valid;
  logic [LANES-1:0]         pfx_land_bank;
  logic [LANES-1:0][13:0]   pfx_land_count;
  logic [LANES-1:0][7:0]    pfx_land_byte0;
  logic [LANES-1:0][7:0]    pfx_land_byte1;
  logic [LANES-1:0][23:0]   pfx_land_sum;
  logic [LANES-1:0]         done_land_valid;
  logic [LANES-1:0]         done_land_bank;
  logic [LANES-1:0]         done_land_error;
  logic [LANES-1:0][1:0]    done_land_carry;
  logic [LANES-1:0][23:0]   done_land_run;
  logic [LANES-1:0][12:0]   done_land_offset;
  logic [LANES-1:0][3:0]    done_land_nibble;
  logic [LANES-1:0]         done_land_before;
  logic [LANES-1:0]         stall_land;

  always_ff @(posedge clk) begin
    if (offer_reset) begin
      pfx_land_valid <= '0;
      done_land_valid <= '0;
      stall_land <= '0;
    end else begin
      pfx_land_valid <= pfx_valid;
      done_land_valid <= done_valid;
      stall_land <= stall;
    end
  end

  always_ff @(posedge clk) begin
    pfx_land_bank <= pfx_bank;
    pfx_land_count <= pfx_count;
    pfx_land_byte0 <= pfx_byte0;
    pfx_land_byte1 <= pfx_byte1;
    pfx_land_sum <= pfx_sum;
    done_land_bank <= done_bank;
    done_land_error <= done_error;
    done_land_before <= done_before;
    done_land_carry <= done_carry;
    done_land_run <= done_carry_run;
    done_land_offset <= done_carry_offset;
    done_land_nibble <= done_carry_nibble;
  end

  always_ff @(posedge clk) begin
    logic [STALL_WIDTH-1:0] count;
    count = '0;
    for (int l = 0; l < LANES; l++) begin
      count = count + STALL_WIDTH'(stall_land[l]);
    end
    stall_count <= count;
  end

  // The ring stands at the west end. The merger's counts and idle cross a register in the
  // middle and one above lane 1 on their way, and the resolver's the one above lane 1, so
  // that none of them reaches the ring's counters in the same cycle across the row. A count
  // that arrives a few cycles late is still counted once.
  logic                   ring_middle_segment;
  logic                   ring_middle_flagged;
  logic                   ring_middle_idle;
  logic [3:0]             ring_middle_sent_tid;
  logic                   ring_west_leg_segment;
  logic [3:0]             ring_west_leg_sent_tid;
  logic                   ring_west_leg_flagged;
  logic                   ring_west_leg_merge_idle;
  logic                   ring_west_leg_resolve_idle;
  logic [4:0]             ring_west_leg_bytes;
  logic                   ring_west_leg_listed;
  logic [STALL_WIDTH-1:0] ring_west_leg_stalls;

  always_ff @(posedge clk) begin
    if (offer_reset) begin
      ring_middle_segment <= 1'b0;
      ring_middle_flagged <= 1'b0;
      ring_middle_idle <= 1'b1;
    end else begin
      ring_middle_segment <= count_segment;
      ring_middle_flagged <= count_flagged;
      ring_middle_idle <= merge_idle;
    end
  end

  // The dispatcher holds a first packet until its stream's older segments have left, so the
  // segment count carries the stream number of the segment sent. The merger counts a
  // segment three cycles after its last beat is taken, and sf_tid is delayed to match.
  logic [3:0] sent_tid_taken;
  logic [3:0] sent_tid_seen;
  logic [3:0] sent_tid_counted;

  always_ff @(posedge clk) begin
    sent_tid_taken <= sf_tid;
    sent_tid_seen <= sent_tid_taken;
    sent_tid_counted <= sent_tid_seen;
    ring_middle_sent_tid <= sent_tid_counted;
    ring_west_leg_sent_tid <= ring_middle_sent_tid;
  end

  always_ff @(posedge clk) begin
    if (west_leg_reset) begin
      ring_west_leg_segment <= 1'b0;
      ring_west_leg_flagged <= 1'b0;
      ring_west_leg_merge_idle <= 1'b1;
      ring_west_leg_resolve_idle <= 1'b1;
      ring_west_leg_bytes <= '0;
      ring_west_leg_listed <= 1'b0;
      ring_west_leg_stalls <= '0;
    end else begin
      ring_west_leg_segment <= ring_middle_segment;
      ring_west_leg_flagged <= ring_middle_flagged;
      ring_west_leg_merge_idle <= ring_middle_idle;
      ring_west_leg_resolve_idle <= resolve_idle;
      ring_west_leg_bytes <= count_bytes;
      ring_west_leg_listed <= count_listed;
      ring_west_leg_stalls <= stall_count;
    end
  end

  dcmp_ring #(
    .LANES(LANES)
  ) u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_reset),
    .core_reset_seen(!rst_n),
    .rg_in(rg_in),
    .rg_in_vld(rg_in_vld),
    .rg_out(rg_out),
    .rg_out_vld(node_out_vld),
    .clk(clk),
    .rst(west_reset),
    .cfg_enable(cfg_enable),
    .cfg_configured(cfg_configured),
    .cfg_snappy(cfg_snappy),
    .status_idle(dispatch_idle && ring_west_leg_resolve_idle && ring_west_leg_merge_idle),
    .status_open(open_streams),
    .inc_errors(2'(ring_west_leg_flagged) + 2'(count_reopen)),
    .inc_drops(count_drop),
    .inc_continuations(count_continue),
    .inc_staged(count_staged),
    .inc_segments(ring_west_leg_segment),
    .inc_stalls(ring_west_leg_stalls),
    .inc_bytes(ring_west_leg_bytes),
    .inc_listed(ring_west_leg_listed)
  );

  // No port takes a transfer while the logic behind it is in reset, including
  // the cycles before the synchronized reset has arrived.
  assign rg_out_vld = node_out_vld && ring_rst_n;

  // Dispatcher and staging queue

  logic                  dispatch_tready;

  logic                  place_valid;
  logic [BANK_WIDTH-1:0] place_bank;
  logic [3:0]            place_tid;
  logic [12:0]           place_head;
  logic [12:0]           place_length;
  logic [13:0]           place_prefix;
  logic                  place_first;
  logic                  place_last;
  logic                  place_snappy;
  logic                  place_continue;
  logic                  place_error;
  logic                  place_pred_valid;
  logic [BANK_WIDTH-1:0] place_pred;
  logic                  seal_valid;
  logic [BANK_WIDTH-1:0] seal_bank;
  logic                  seal_last;
  logic                  seal_centre_last;
  logic                  seal_east_last;
  logic                  fault_valid;
  logic [BANK_WIDTH-1:0] fault_bank;

  logic                  resolved_valid;
  logic [BANK_WIDTH-1:0] resolved_bank;
  logic                  resolved_error;
  logic [12:0]           resolved_literal;
  logic [BANKS-1:0]      drained;
  logic [BANKS-1:0]      released;

  logic [LANES-1:0]      lane_done_west;
  logic                  resolved_west_valid;
  logic [BANK_WIDTH-1:0] resolved_west_bank;
  logic [12:0]           resolved_west_literal;
  logic [BANKS-1:0]      drained_middle;
  logic [BANKS-1:0]      released_middle;
  logic [BANKS-1:0]      drained_west;
  logic [BANKS-1:0]      released_west;

  logic                  place_centre_valid;
  logic [BANK_WIDTH-1:0] place_centre_bank;
  logic [3:0]            place_centre_tid;
  logic [12:0]           place_centre_head;
  logic [12:0]           place_centre_length;
  logic [13:0]           place_centre_prefix;
  logic                  place_centre_first;
  logic                  place_centre_last;
  logic                  place_centre_snappy;
  logic                  place_centre_continue;
  logic                  place_centre_error;
  logic                  place_centre_pred_valid;
  logic [BANK_WIDTH-1:0] place_centre_pred;
  logic                  seal_centre_valid;
  logic [BANK_WIDTH-1:0] seal_centre_bank;
  logic                  fault_centre_valid;
  logic [BANK_WIDTH-1:0] fault_centre_bank;

  logic                  place_east_valid;
  logic [BANK_WIDTH-1:0] place_east_bank;
  logic [3:0]            place_east_tid;
  logic [12:0]           place_east_length;
  logic                  place_east_last;
  logic                  place_east_error;
  logic                  place_east_pred_valid;
  logic [BANK_WIDTH-1:0] place_east_pred;
  logic                  seal_east_valid;
  logic [BANK_WIDTH-1:0] seal_east_bank;
  logic                  resolved_east_valid;
  logic [BANK_WIDTH-1:0] resolved_east_bank;
  logic                  resolved_east_error;

  dcmp_dispatch #(
    .LANES(LANES),
    .STG_DEPTH(STG_DEPTH)
  ) u_dispatch (
    .clk(clk),
    .rst(west_reset),
    .test_mode(test_mode),
    .fs_tvalid(fs_tvalid),
    .fs_tready(dispatch_tready),
    .fs_tdata(fs_tdata),
    .fs_tkeep(fs_tkeep),
    .fs_tlast(fs_tlast),
    .fs_tid(fs_tid),
    .fs_tuser(fs_tuser),
    .cfg_enable(cfg_enable),
    .cfg_configured(cfg_configured),
    .cfg_snappy(cfg_snappy),
    .stg_push_valid(stg_push_valid),
    .stg_push_entry(stg_push_entry),
    .stg_credit(stg_credit),
    .lane_done(lane_done_west),
    .resolved_valid(resolved_west_valid),
    .resolved_bank(resolved_west_bank),
    .resolved_literal(resolved_west_literal),
    .drained(drained_west),
    .released(released_west),
    .sent_valid(ring_west_leg_segment),
    .sent_tid(ring_west_leg_sent_tid),
    .place_valid(place_valid),
    .place_bank(place_bank),
    .place_tid(place_tid),
    .place_head(place_head),
    .place_length(place_length),
    .place_prefix(place_prefix),
    .place_first(place_first),
    .place_last(place_last),
    .place_snappy(place_snappy),
    .place_continue(place_continue),
    .place_error(place_error),
    .place_pred_valid(place_pred_valid),
    .place_pred(place_pred),
    .seal_valid(seal_valid),
    .seal_bank(seal_bank),
    .seal_last(seal_last),
    .fault_valid(fault_valid),
    .fault_bank(fault_bank),
    .count_drop(count_drop),
    .count_continue(count_continue),
    .count_staged(count_staged),
    .count_reopen(count_reopen),
    .idle(dispatch_idle),
    .open_streams(open_streams)
  );

  assign fs_tready = dispatch_tready && rst_n;

  // The staging queue sits at the middle of the row, two legs from the dispatcher
  // and one leg from every lane. The push crosses a register above lane 1.
  logic                 west_leg_push_valid;
  logic [STG_WIDTH-1:0] west_leg_push_entry;

  dcmp_spine_pipe #(
    .WIDTH(STG_WIDTH)
  ) u_west_leg_push (
    .clk(clk),
    .rst(west_leg_reset),
    .in_valid(stg_push_valid),
    .in_data(stg_push_entry),
    .out_valid(west_leg_push_valid),
    .out_data(west_leg_push_entry)
  );

  dcmp_spine_pipe #(
    .WIDTH(STG_WIDTH)
  ) u_stg_leg (
    .clk(clk),
    .rst(staging_reset),
    .in_valid(west_leg_push_valid),
    .in_data(west_leg_push_entry),
    .out_valid(centre_push_valid),
    .out_data(centre_push_entry)
  );

  dcmp_spine_stg #(
    .LANES(LANES),
    .DEPTH(STG_DEPTH),
    .WIDTH(STG_WIDTH)
  ) u_stg (
    .clk(clk),
    .rst(staging_reset),
    .leg_rst(staging_leg_reset),
    .test_mode(test_mode),
    .push_valid(centre_push_valid),
    .push_entry(centre_push_entry),
    .credit(centre_credit),
    .leg_entry(leg_entry),
    .leg_keep(leg_keep),
    .cmd_valid(lane_cmd_valid),
    .cmd_ready(lane_cmd_ready),
    .stg_valid(lane_stg_valid),
    .stg_ready(lane_stg_ready)
  );

  always_ff @(posedge clk) begin
    if (staging_reset) begin
      stg_credit <= 1'b0;
    end else begin
      stg_credit <= centre_credit;
    end
  end

  // Events between the units, one register for each spine leg

  // The dispatcher's events land in the middle before the resolver's logic, and cross
  // one more register by the merger.
  always_ff @(posedge clk) begin
    if (offer_reset) begin
      place_centre_valid <= 1'b0;
      fault_centre_valid <= 1'b0;
    end else begin
      place_centre_valid <= place_valid;
      fault_centre_valid <= fault_valid;
    end
  end

  always_ff @(posedge clk) begin
    place_centre_bank <= place_bank;
    place_centre_tid <= place_tid;
    place_centre_head <= place_head;
    place_centre_length <= place_length;
    place_centre_prefix <= place_prefix;
    place_centre_first <= place_first;
    place_centre_last <= place_last;
    place_centre_snappy <= place_snappy;
    place_centre_continue <= place_continue;
    place_centre_error <= place_error;
    place_centre_pred_valid <= place_pred_valid;
    place_centre_pred <= place_pred;
    fault_centre_bank <= fault_bank;
  end

  dcmp_spine_pipe #(
    .WIDTH(2 * BANK_WIDTH + 20)
  ) u_place_east (
    .clk(clk),
    .rst(east_reset),
    .in_valid(place_centre_valid),
    .in_data({place_centre_bank, place_centre_tid, place_centre_length, place_centre_last, place_centre_error, place_centre_pred_valid, place_centre_pred}),
    .out_valid(place_east_valid),
    .out_data({place_east_bank, place_east_tid, place_east_length, place_east_last, place_east_error, place_east_pred_valid, place_east_pred})
  );

  always_ff @(posedge clk) begin
    if (west_reset) begin
      resolved_west_valid <= 1'b0;
      drained_west <= '0;
      released_west <= '0;
      lane_done_west <= '0;
    end else begin
      resolved_west_valid <= resolved_valid;
      drained_west <= drained_middle;
      released_west <= released_middle;
      lane_done_west <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_reset) begin
      seal_centre_valid <= 1'b0;
      drained_middle <= '0;
      released_middle <= '0;
    end else begin
      seal_centre_valid <= seal_valid;
      drained_middle <= drained;
      released_middle <= released;
    end
  end

  always_ff @(posedge clk) begin
    if (east_reset) begin
      seal_east_valid <= 1'b0;
      resolved_east_valid <= 1'b0;
    end else begin
      seal_east_valid <= seal_centre_valid;
      resolved_east_valid <= resolved_valid;
    end
  end

  always_ff @(posedge clk) begin
    seal_centre_bank <= seal_bank;
    seal_centre_last <= seal_last;
    seal_east_bank <= seal_centre_bank;
    seal_east_last <= seal_centre_last;
    resolved_west_bank <= resolved_bank;
    resolved_west_literal <= resolved_literal;
    resolved_east_bank <= resolved_bank;
    resolved_east_error <= resolved_error;
  end

  // Copy resolver

  // Listed items pushed by the lanes land in registers beside the resolver, which
  // queues them for each lane.
  logic [LANES-1:0]       offer_valid;
  logic [LANES-1:0]       offer_end;
  logic [LANES-1:0]       offer_bank;
  logic [LANES-1:0][12:0] offer_dst;
  logic [LANES-1:0][12:0] offer_offset;
  logic [LANES-1:0][12:0] offer_length;

  always_ff @(posedge clk) begin
    if (offer_reset) begin
      offer_valid <= '0;
    end else begin
      offer_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    offer_end <= entry_end;
    offer_bank <= entry_bank;
    offer_dst <= entry_dst;
    offer_offset <= entry_offset;
    offer_length <= entry_length;
  end

  // Requests to the lanes and read data from them

  logic [LANES-1:0]       request_valid;
  logic [LANES-1:0][1:0]  request_kind;
  logic [LANES-1:0][1:0]  request_retires;
  logic [LANES-1:0]       request_bank;
  logic [LANES-1:0][7:0]  request_line;
  logic [127:0]           request_data;
  logic [15:0]            request_mask;
  logic [LANES-1:0]       return_land_valid;
  logic [LANES-1:0][127:0] return_land_data;

  dcmp_resolve #(
    .LANES(LANES),
    .REQUEST_STAGES(1)
  ) u_resolve (
    .clk(clk),
    .rst(resolve_reset),
    .test_mode(test_mode),
    .place_valid(place_centre_valid),
    .place_bank(place_centre_bank),
    .place_head(place_centre_head),
    .place_length(place_centre_length),
    .place_prefix(place_centre_prefix),
    .place_first(place_centre_first),
    .place_snappy(place_centre_snappy),
    .place_continue(place_centre_continue),
    .place_error(place_centre_error),
    .place_pred_valid(place_centre_pred_valid),
    .place_pred(place_centre_pred),
    .fault_valid(fault_centre_valid),
    .fault_bank(fault_centre_bank),
    .pfx_valid(pfx_land_valid),
    .pfx_bank(pfx_land_bank),
    .pfx_count(pfx_land_count),
    .pfx_byte0(pfx_land_byte0),
    .pfx_byte1(pfx_land_byte1),
    .pfx_sum(pfx_land_sum),
    .done_valid(done_land_valid),
    .done_bank(done_land_bank),
    .done_error(done_land_error),
    .done_before(done_land_before),
    .done_carry(done_land_carry),
    .done_carry_run(done_land_run),
    .done_carry_offset(done_land_offset),
    .done_carry_nibble(done_land_nibble),
    .entry_valid(offer_valid),
    .entry_end(offer_end),
    .entry_bank(offer_bank),
    .entry_dst(offer_dst),
    .entry_offset(offer_offset),
    .entry_length(offer_length),
    .entry_credit(entry_credit),
    .req_valid(request_valid),
    .req_ready(rsv_ready),
    .req_kind(request_kind),
    .req_retires(request_retires),
    .req_bank(request_bank),
    .req_line(request_line),
    .req_data(request_data),
    .req_mask(request_mask),
    .read_valid(return_land_valid),
    .read_data(return_land_data),
    .resolved_valid(resolved_valid),
    .resolved_bank(resolved_bank),
    .resolved_error(resolved_error),
    .resolved_literal(resolved_literal),
    .count_bytes(count_bytes),
    .count_listed(count_listed),
    .idle(resolve_idle)
  );

  // A request crosses one register on its way out, in a copy for each half of the row
  // above lane 1 or lane 4, so no leg into a lane is longer than about 300 um. The
  // resolver sends on a ready that cannot see the extra request in flight, so it takes
  // REQUEST_STAGES into account.
  logic [127:0] west_leg_request_data;
  logic [15:0]  west_leg_request_mask;
  logic [127:0] east_leg_request_data;
  logic [15:0]  east_leg_request_mask;

  // The two copies are kept, since synthesis would merge them into one.
  (* keep *)
  always_ff @(posedge clk) begin
    west_leg_request_data <= request_data;
    west_leg_request_mask <= request_mask;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    east_leg_request_data <= request_data;
    east_leg_request_mask <= request_mask;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_request
    logic       valid;
    logic [1:0] kind;
    logic [1:0] retires;
    logic       bank;
    logic [7:0] line;

    logic reset;

    assign reset = (l < WEST_LANES) ? west_leg_reset : east_leg_reset;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else begin
        valid <= request_valid[l];
      end
    end

    always_ff @(posedge clk) begin
      kind <= request_kind[l];
      retires <= request_retires[l];
      bank <= request_bank[l];
      line <= request_line[l];
    end

    assign rsv_valid[l] = valid;
    assign rsv_kind[l] = kind;
    assign rsv_retires[l] = retires;
    assign rsv_bank[l] = bank;
    assign rsv_line[l] = line;
    assign rsv_data[l] = (l < WEST_LANES) ? west_leg_request_data : east_leg_request_data;
    assign rsv_mask[l] = (l < WEST_LANES) ? west_leg_request_mask : east_leg_request_mask;
  end

  // Read data lands in registers beside the resolver before any of its logic.
  always_ff @(posedge clk) begin
    if (return_reset) begin
      return_land_valid <= '0;
    end else begin
      return_land_valid <= rsv_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_land_data <= rsv_rd_data;
  end

  // Merger and drain buses

  logic [1:0]                 drain_active;
  logic [1:0]                 drain_valid;
  logic [1:0]                 drain_ready;
  logic [1:0][LANE_WIDTH-1:0] drain_lane;
  logic [1:0]                 drain_bank;
  logic [1:0][7:0]            drain_line;
  logic [1:0]                 drain_return_valid;
  logic [1:0][127:0]          drain_return_data;
  logic                       merge_tvalid;

  dcmp_merge #(
    .LANES(LANES)
  ) u_merge (
    .clk(clk),
    .rst(east_reset),
    .test_mode(test_mode),
    .place_valid(place_east_valid),
    .place_bank(place_east_bank),
    .place_tid(place_east_tid),
    .place_length(place_east_length),
    .place_last(place_east_last),
    .place_error(place_east_error),
    .place_pred_valid(place_east_pred_valid),
    .place_pred(place_east_pred),
    .seal_valid(seal_east_valid),
    .seal_bank(seal_east_bank),
    .seal_last(seal_east_last),
    .resolved_valid(resolved_east_valid),
    .resolved_bank(resolved_east_bank),
    .resolved_error(resolved_east_error),
    .drain_active(drain_active),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_lane(drain_lane),
    .drain_bank(drain_bank),
    .drain_line(drain_line),
    .drain_return_valid(drain_return_valid),
    .drain_return_data(drain_return_data),
    .sf_tvalid(merge_tvalid),
    .sf_tready(sf_tready),
    .sf_tdata(sf_tdata),
    .sf_tkeep(sf_tkeep),
    .sf_tlast(sf_tlast),
    .sf_tid(sf_tid),
    .sf_tuser(sf_tuser),
    .drained(drained),
    .released(released),
    .count_segment(count_segment),
    .count_flagged(count_flagged),
    .idle(merge_idle)
  );

  assign sf_tvalid = merge_tvalid && rst_n;

  // Each engine's requests leave the merger through one stage and reach the
  // west half through a second one. An engine drains one lane at a time, and the
  // merger never gives one lane to both engines.
  logic [1:0]                  east_valid;
  logic [1:0]                  east_ready;
  logic [1:0][DRAIN_WIDTH-1:0] east_request;
  logic [1:0]                  west_in_valid;
  logic [1:0]                  west_in_ready;
  logic [1:0]                  west_valid;
  logic [1:0]                  west_ready;
  logic [1:0][DRAIN_WIDTH-1:0] west_request;
  logic [1:0]                  west_return_valid;
  logic [1:0][127:0]           west_return_data;

  for (genvar e = 0; e < 2; e++) begin : g_drain
    logic [LANE_WIDTH-1:0] east_lane;
    logic [LANE_WIDTH-1:0] west_lane;
    logic                  east_here;
    logic                  east_lane_ready;
    logic                  west_lane_ready;

    dcmp_spine_skid #(
      .WIDTH(DRAIN_WIDTH)
    ) u_east_stage (
      .clk(clk),
      .rst(east_leg_reset),
      .in_valid(drain_valid[e]),
      .in_ready(drain_ready[e]),
      .in_data({drain_lane[e], drain_bank[e], drain_line[e]}),
      .out_valid(east_valid[e]),
      .out_ready(east_ready[e]),
      .out_data(east_request[e])
    );

    assign east_lane = east_request[e][DRAIN_WIDTH-1:9];
    assign east_here = int'(east_lane) >= WEST_LANES;
    assign west_in_valid[e] = east_valid[e] && !east_here;
    assign east_ready[e] = east_here ? east_lane_ready : west_in_ready[e];

    dcmp_spine_skid #(
      .WIDTH(DRAIN_WIDTH)
    ) u_west_stage (
      .clk(clk),
      .rst(west_leg_reset),
      .in_valid(west_in_valid[e]),
      .in_ready(west_in_ready[e]),
      .in_data(east_request[e]),
      .out_valid(west_valid[e]),
      .out_ready(west_ready[e]),
      .out_data(west_request[e])
    );

    assign west_lane = west_request[e][DRAIN_WIDTH-1:9];
    assign west_ready[e] = west_lane_ready;

    // Each stage's ready selects among its own half's lanes only, since a stage holds
    // only requests for its half. The stage's control then reads no ready pin of the
    // other half.
    always_comb begin
      west_lane_ready = 1'b0;
      east_lane_ready = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (l < WEST_LANES && west_lane == LANE_WIDTH'(l)) begin
          west_lane_ready = drn_ready[l];
        end
        if (l >= WEST_LANES && east_lane == LANE_WIDTH'(l)) begin
          east_lane_ready = drn_ready[l];
        end
      end
    end

    // Each half's returns pass only its own lanes. The west half's returns land in a
    // register near the middle, and those of the lanes west of lane 2 first cross a
    // register above lane 1. An idle engine's lane select is stale and may point at the
    // other engine's lane, so it takes nothing.
    logic         east_valid_here;
    logic [127:0] east_data_here;

    // The west half selects with copies of the engine's lane and activity, one cycle old
    // near the middle and two cycles old above lane 1, so no select crosses to the west
    // lanes and back in one cycle. An engine changes lane only after its last return, and
    // a new lane's first return comes five cycles or more after the change, so copies up
    // to four cycles old pick the right returns.
    logic [LANE_WIDTH-1:0] west_select;
    logic                  west_near_select;
    logic                  west_active;
    logic [LANE_WIDTH-1:0] west_leg_select;
    logic                  west_leg_active;
    logic                  west_leg_valid_here;
    logic [127:0]          west_leg_data_here;
    logic                  west_leg_return_valid;
    logic [127:0]          west_leg_return_data;

    always_ff @(posedge clk) begin
      if (return_reset) begin
        west_active <= 1'b0;
      end else begin
        west_active <= drain_active[e];
      end
    end

    always_ff @(posedge clk) begin
      if (west_leg_reset) begin
        west_leg_active <= 1'b0;
      end else begin
        west_leg_active <= west_active;
      end
    end

    always_ff @(posedge clk) begin
      west_select <= drain_lane[e];
      west_leg_select <= west_select;
    end

    // The return register's select is decoded ahead and kept apart from west_select,
    // which also feeds the leg register above lane 1, so that it stands beside the 128
    // multiplexers it drives.
    always_ff @(posedge clk) begin
      west_near_select <= drain_lane[e] == LANE_WIDTH'(FAR_LANES);
    end

    always_comb begin
      west_leg_valid_here = 1'b0;
      west_leg_data_here = '0;
      east_valid_here = 1'b0;
      east_data_here = '0;
      for (int l = 0; l < LANES; l++) begin
        if (l < FAR_LANES && west_leg_select == LANE_WIDTH'(l)) begin
          west_leg_valid_here = drn_rd_valid[l];
          west_leg_data_here = drn_rd_data[l];
        end
        if (l >= WEST_LANES && drain_lane[e] == LANE_WIDTH'(l)) begin
          east_valid_here = drn_rd_valid[l];
          east_data_here = drn_rd_data[l];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (west_leg_reset) begin
        west_leg_return_valid <= 1'b0;
      end else begin
        west_leg_return_valid <= west_leg_active && west_leg_valid_here;
      end
    end

    always_ff @(posedge clk) begin
      west_leg_return_data <= west_leg_data_here;
    end

    // An engine drains one lane at a time, so a return from above lane 1 and one from
    // lane 2 never meet.
    always_ff @(posedge clk) begin
      if (return_reset) begin
        west_return_valid[e] <= 1'b0;
      end else begin
        west_return_valid[e] <= west_leg_return_valid || (west_active && west_near_select && drn_rd_valid[FAR_LANES]);
      end
    end

    // The data select uses the middle's own decoded lane copy, since the leg register's
    // valid would cross 250 um to 128 multiplexers. A return from above lane 1 comes while
    // the copy still says that the engine drains a lane west of lane 2.
    always_ff @(posedge clk) begin
      west_return_data[e] <= west_near_select ? drn_rd_data[FAR_LANES] : west_leg_return_data;
    end

    // The west half's returns land once more beside the merger before its logic.
    logic         merge_land_valid;
    logic [127:0] merge_land_data;

    always_ff @(posedge clk) begin
      if (east_reset) begin
        merge_land_valid <= 1'b0;
      end else begin
        merge_land_valid <= west_return_valid[e];
      end
    end

    always_ff @(posedge clk) begin
      merge_land_data <= west_return_data[e];
    end

    // The east half's returns land in a register of their own, selected with the
    // engine's current lane, so the merger's counters see only registers. An engine
    // changes lane only after its last return has landed.
    logic         east_return_valid;
    logic [127:0] east_return_data;

    always_ff @(posedge clk) begin
      if (east_reset) begin
        east_return_valid <= 1'b0;
      end else begin
        east_return_valid <= drain_active[e] && east_valid_here;
      end
    end

    always_ff @(posedge clk) begin
      east_return_data <= east_data_here;
    end

    assign drain_return_valid[e] = merge_land_valid || east_return_valid;
    assign drain_return_data[e] = merge_land_valid ? merge_land_data : east_return_data;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      drn_valid[l] = 1'b0;
      drn_bank[l] = 1'b0;
      drn_line[l] = '0;
      for (int e = 0; e < 2; e++) begin
        logic [DRAIN_WIDTH-1:0] request;
        logic                   valid;
        request = (l < WEST_LANES) ? west_request[e] : east_request[e];
        valid = (l < WEST_LANES) ? west_valid[e] : east_valid[e];
        if (valid && int'(request[DRAIN_WIDTH-1:9]) == l) begin
          drn_valid[l] = 1'b1;
          drn_bank[l] = request[8];
          drn_line[l] = request[7:0];
        end
      end
    end
  end

endmodule
