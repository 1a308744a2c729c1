// Decode lane. A segment command and its packet's beats go through the staging unit into
// the bank (prefix, staged body) or the read-ahead (streamed body). The parser turns the body
// into commands, which are placed, classified and copied into the bank a line at a time;
// copies the lane cannot finish are listed for the resolver. The resolver and the drain reach
// both banks through their own ports.
module dcmp_lane
  import dcmp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         seg_cmd_valid,
  output logic         seg_cmd_ready,
  input  logic         seg_cmd_bank,
  input  logic [12:0]  seg_cmd_head,
  input  logic [12:0]  seg_cmd_length,
  input  logic [13:0]  seg_cmd_prefix,
  input  logic [13:0]  seg_cmd_packet,
  input  logic         seg_cmd_snappy,
  input  logic         seg_cmd_first,
  input  logic         seg_cmd_staged,
  input  logic         seg_cmd_continue,
  input  logic [12:0]  seg_cmd_literal,
  input  logic         seg_cmd_held,

  output logic         seg_pfx_valid,
  output logic         seg_pfx_bank,
  output logic [13:0]  seg_pfx_count,
  output logic [7:0]   seg_pfx_byte0,
  output logic [7:0]   seg_pfx_byte1,
  output logic [23:0]  seg_pfx_sum,

  output logic         seg_done_valid,
  output logic         seg_done_bank,
  output logic         seg_done_error,
  output logic [1:0]   seg_done_carry,
  output logic [23:0]  seg_done_carry_run,
  output logic [12:0]  seg_done_carry_offset,
  output logic [3:0]   seg_done_carry_nibble,
  output logic         seg_done_before,
  output logic         seg_stall,

  input  logic         stg_valid,
  output logic         stg_ready,
  input  logic [127:0] stg_data,
  input  logic [15:0]  stg_keep,
  input  logic         stg_last,

  input  logic         rsv_req_valid,
  output logic         rsv_req_ready,
  input  logic [1:0]   rsv_req_kind,
  input  logic [1:0]   rsv_req_retires,
  input  logic         rsv_req_bank,
  input  logic [7:0]   rsv_req_line,
  input  logic [127:0] rsv_req_data,
  input  logic [15:0]  rsv_req_mask,
  output logic         rsv_rd_valid,
  output logic [127:0] rsv_rd_data,

  output logic         rsv_entry_valid,
  output logic         rsv_entry_end,
  output logic         rsv_entry_bank,
  output logic [12:0]  rsv_entry_dst,
  output logic [12:0]  rsv_entry_offset,
  output logic [12:0]  rsv_entry_length,
  input  logic         rsv_entry_credit,

  input  logic         drn_req_valid,
  output logic         drn_req_ready,
  input  logic         drn_req_bank,
  input  logic [7:0]   drn_req_line,
  output logic         drn_rd_valid,
  output logic [127:0] drn_rd_data
);


  localparam logic [1:0] SOURCE_LOAD = 2'd1;
  localparam logic [1:0] SOURCE_COPY = 2'd2;
  localparam logic [1:0] SOURCE_AHEAD = 2'd3;

  assign scan_out = '0;

  // segment command
  logic        accept;
  logic        start;
  logic        active;
  logic        finished_seen;
  logic        bank;
  logic [12:0] head_length;
  logic [12:0] segment_length;
  logic [13:0] prefix_length;
  logic [13:0] packet_length;
  logic        snappy;
  logic        first;
  logic        staged;
  logic        held;
  logic        continuation;
  logic [12:0] literal_count;
  logic [12:0] head_clipped;
  logic [14:0] body_start;
  logic [1:0]  head_done;
  logic        segment_head_done;

  assign accept = seg_cmd_valid & seg_cmd_ready;
  assign segment_head_done = head_done[bank];

  // The command is captured as it comes, and the values derived from it are formed in the
  // next cycle, before the units start.
  logic        prepare;
  logic        staged_asked;
  logic        held_asked;
  logic        zero_head;
  logic [12:0] start_position;

  logic command_clk;

  // The gate opens on the registered ready alone and the command loads on accept, so the
  // valid port, which arrives late through its hold buffers, reaches only the data select.
  dcmp_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (seg_cmd_ready),
    .test_mode (test_mode),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (accept) begin
      bank <= seg_cmd_bank;
      head_length <= seg_cmd_head;
      segment_length <= seg_cmd_length;
      prefix_length <= seg_cmd_prefix;
      packet_length <= seg_cmd_packet;
      snappy <= seg_cmd_snappy;
      first <= seg_cmd_first;
      staged_asked <= seg_cmd_staged;
      held_asked <= seg_cmd_held;
      continuation <= seg_cmd_continue;
      literal_count <= seg_cmd_literal;
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      logic [12:0] clipped;
      logic        in_place;
      clipped = head_length > segment_length ? segment_length : head_length;
      in_place = (staged_asked | held_asked) & ~continuation & (packet_length <= 14'd4096);
      head_clipped <= clipped;
      staged <= in_place;
      held <= held_asked & in_place;
      body_start <= in_place ? 15'(14'd4096 - packet_length + prefix_length) : {1'b0, prefix_length};
      zero_head <= first & (clipped != 13'd0);
      start_position <= first ? 13'd0 : clipped;
    end
  end

  // input queues
  logic         stg_out_valid;
  logic         stg_out_ready;
  logic [127:0] stg_out_data;
  logic [15:0]  stg_out_keep;
  logic         stg_out_last;

  dcmp_lane_fifo #(.WIDTH(145), .LATE_READY(1'b1)) u_stg_fifo (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .in_valid  (stg_valid),
    .in_ready  (stg_ready),
    .in_data   ({stg_last, stg_keep, stg_data}),
    .out_valid (stg_out_valid),
    .out_ready (stg_out_ready),
    .out_data  ({stg_out_last, stg_out_keep, stg_out_data})
  );

  logic         rsv_out_valid;
  logic         rsv_out_ready;
  logic [1:0]   rsv_out_kind;
  logic [1:0]   rsv_out_retires;
  logic         rsv_out_bank;
  logic [7:0]   rsv_out_line;
  logic [127:0] rsv_out_data;
  logic [15:0]  rsv_out_mask;

  // Four entries, with the ready high while at most one is full, so the resolver may send
  // a request every cycle on a copy of the ready a cycle old.
  dcmp_lane_fifo #(.WIDTH(157), .DEPTH(4), .ROOM(3)) u_rsv_fifo (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .in_valid  (rsv_req_valid),
    .in_ready  (rsv_req_ready),
    .in_data   ({rsv_req_kind, rsv_req_retires, rsv_req_bank, rsv_req_line, rsv_req_mask, rsv_req_data}),
    .out_valid (rsv_out_valid),
    .out_ready (rsv_out_ready),
    .out_data  ({rsv_out_kind, rsv_out_retires, rsv_out_bank, rsv_out_line, rsv_out_mask, rsv_out_data})
  );

  logic         drn_out_valid;
  logic         drn_out_ready;
  logic         drn_out_bank;
  logic [7:0]   drn_out_line;

  dcmp_lane_fifo #(.WIDTH(9)) u_drn_fifo (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .in_valid  (drn_req_valid),
    .in_ready  (drn_req_ready),
    .in_data   ({drn_req_bank, drn_req_line}),
    .out_valid (drn_out_valid),
    .out_ready (drn_out_ready),
    .out_data  ({drn_out_bank, drn_out_line})
  );

  logic entry_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_credit <= 1'b0;
    end else begin
      entry_credit <= rsv_entry_credit;
    end
  end

  // resolver requests in order; a head-done marker needs no bank access
  logic       rsv_access;
  logic [1:0] rsv_bank_ready;
  logic [2:0] retire_count;

  assign rsv_access = rsv_out_valid & (rsv_out_kind != RSV_HEAD_DONE);
  assign rsv_out_ready = (rsv_out_kind == RSV_HEAD_DONE) | rsv_bank_ready[rsv_out_bank];
  assign retire_count = (rsv_out_valid & (rsv_out_kind == RSV_WRITE_RETIRE) & rsv_bank_ready[rsv_out_bank]) ?
                        3'(rsv_out_retires) + 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_done <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (rsv_out_valid & (rsv_out_kind == RSV_HEAD_DONE) & (rsv_out_bank == 1'(b))) begin
          head_done[b] <= 1'b1;
        end else if (accept & (seg_cmd_bank == 1'(b))) begin
          head_done[b] <= 1'b0;
        end
      end
    end
  end

  // staging
  logic         stage_write_valid;
  logic [7:0]   stage_write_line;
  logic [127:0] stage_write_data;
  logic [15:0]  stage_write_mask;
  logic         stage_write_ready;
  logic         stage_write_body;
  logic         stage_bank;
  logic         body_valid;
  logic         body_ready;
  logic [127:0] body_data;
  logic [14:0]  body_end;
  logic [8:0]   staged_lines;
  logic         stage_busy;
  logic         stage_error;
  logic         prefix_valid;

  dcmp_lane_stage u_stage (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .first         (first),
    .staged        (staged),
    .continuation  (continuation),
    .literal_count (literal_count),
    .prefix_length (prefix_length),
    .packet_length (packet_length),
    .beat_valid    (stg_out_valid & active & ~prepare & ~start),
    .beat_ready    (stg_out_ready),
    .beat_data     (stg_out_data),
    .beat_keep     (stg_out_keep),
    .beat_last     (stg_out_last),
    .write_valid   (stage_write_valid),
    .write_line    (stage_write_line),
    .write_data    (stage_write_data),
    .write_mask    (stage_write_mask),
    .write_ready   (stage_write_ready),
    .write_body    (stage_write_body),
    .body_valid    (body_valid),
    .body_ready    (body_ready),
    .body_data     (body_data),
    .body_end      (body_end),
    .staged_lines  (staged_lines),
    .busy          (stage_busy),
    .error         (stage_error),
    .prefix_valid  (prefix_valid),
    .prefix_count  (seg_pfx_count),
    .prefix_byte0  (seg_pfx_byte0),
    .prefix_byte1  (seg_pfx_byte1),
    .prefix_sum    (seg_pfx_sum)
  );

  // read-ahead
  logic         ahead_read_valid;
  logic [7:0]   ahead_read_line;
  logic         ahead_read_ready;
  logic         ahead_return;
  logic [14:0]  parse_pointer;
  logic [3:0]   parse_slot;
  logic [63:0]  parse_window;
  logic [3:0]   parse_available;
  logic         parse_more;
  logic [14:0]  literal_pointer;
  logic [3:0]   literal_slot;
  logic [63:0]  literal_window;
  logic [9:0]   loaded_line;
  logic [14:0]  free_pointer;
  logic [14:0]  copy_free_pointer;
  logic         ahead_full;
  logic         parse_holding;
  logic [127:0] decoder_read_data;
  logic [127:0] ahead_read_data;

  dcmp_lane_readahead u_readahead (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .start             (start),
    .staged            (staged),
    .start_pointer     (body_start[13:0]),
    .body_end          (body_end),
    .staged_lines      (staged_lines),
    .read_valid        (ahead_read_valid),
    .read_line         (ahead_read_line),
    .read_ready        (ahead_read_ready),
    .read_return       (ahead_return),
    .read_data         (ahead_read_data),
    .beat_valid        (body_valid),
    .beat_ready        (body_ready),
    .beat_data         (body_data),
    .parse_pointer     (parse_pointer),
    .parse_slot        (parse_slot),
    .parse_window      (parse_window),
    .parse_available   (parse_available),
    .parse_more        (parse_more),
    .literal_pointer   (literal_pointer),
    .literal_slot      (literal_slot),
    .literal_window    (literal_window),
    .loaded_line       (loaded_line),
    .free_pointer      (free_pointer),
    .full              (ahead_full)
  );

  // parser
  logic        parsed_valid;
  logic        parsed_ready;
  logic        parsed_zero;
  logic [13:0] parsed_literal_start;
  logic [23:0] parsed_literal_total;
  logic [13:0] parsed_literal_present;
  logic        parsed_literal_cut;
  logic        parsed_tail;
  logic [3:0]  parsed_nibble;
  logic        parsed_match;
  logic [12:0] parsed_offset;
  logic        parsed_offset_big;
  logic [23:0] parsed_match_length;
  logic        parsed_last;
  logic        parsed_error;

  dcmp_lane_parse u_parse (
    .clk                 (clk),
    .rst                 (rst),
    .start               (start),
    .snappy              (snappy),
    .zero_head           (zero_head),
    .start_pointer       (body_start),
    .body_end            (body_end),
    .pointer             (parse_pointer),
    .slot                (parse_slot),
    .window              (parse_window),
    .loaded              (parse_available),
    .more                (parse_more),
    .full                (ahead_full),
    .holding             (parse_holding),
    .cmd_valid           (parsed_valid),
    .cmd_ready           (parsed_ready),
    .cmd_zero            (parsed_zero),
    .cmd_literal_start   (parsed_literal_start),
    .cmd_literal_total   (parsed_literal_total),
    .cmd_literal_present (parsed_literal_present),
    .cmd_literal_cut     (parsed_literal_cut),
    .cmd_tail            (parsed_tail),
    .cmd_nibble          (parsed_nibble),
    .cmd_match           (parsed_match),
    .cmd_offset          (parsed_offset),
    .cmd_offset_big      (parsed_offset_big),
    .cmd_match_length    (parsed_match_length),
    .cmd_last            (parsed_last),
    .cmd_error           (parsed_error)
  );

  // placement
  logic        placed_valid;
  logic        placed_ready;
  logic [13:0] placed_literal_start;
  logic [12:0] placed_literal_length;
  logic        placed_match;
  logic        placed_zero;
  logic [12:0] placed_destination;
  logic [12:0] placed_match_length;
  logic [12:0] placed_offset;
  logic [13:0] placed_source;
  logic [12:0] placed_source_end;
  logic        placed_last;
  logic        place_busy;
  logic        place_error;
  logic [1:0]  carry;
  logic [23:0] carry_run;
  logic [12:0] carry_offset;
  logic [3:0]  carry_nibble;

  dcmp_lane_place u_place (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .start              (start),
    .first              (first),
    .head_length        (head_length),
    .segment_length     (segment_length),
    .in_valid           (parsed_valid),
    .in_ready           (parsed_ready),
    .in_zero            (parsed_zero),
    .in_literal_start   (parsed_literal_start),
    .in_literal_total   (parsed_literal_total),
    .in_literal_present (parsed_literal_present),
    .in_literal_cut     (parsed_literal_cut),
    .in_tail            (parsed_tail),
    .in_nibble          (parsed_nibble),
    .in_match           (parsed_match),
    .in_offset          (parsed_offset),
    .in_offset_big      (parsed_offset_big),
    .in_match_length    (parsed_match_length),
    .in_last            (parsed_last),
    .in_error           (parsed_error),
    .out_valid          (placed_valid),
    .out_ready          (placed_ready),
    .out_literal_start  (placed_literal_start),
    .out_literal_length (placed_literal_length),
    .out_match          (placed_match),
    .out_zero           (placed_zero),
    .out_destination    (placed_destination),
    .out_match_length   (placed_match_length),
    .out_offset         (placed_offset),
    .out_source         (placed_source),
    .out_source_end     (placed_source_end),
    .out_last           (placed_last),
    .busy               (place_busy),
    .error              (place_error),
    .carry              (carry),
    .carry_run          (carry_run),
    .carry_offset       (carry_offset),
    .carry_nibble       (carry_nibble)
  );

  // classification and the listed-copy table
  logic        classed_valid;
  logic        classed_ready;
  logic [13:0] classed_literal_start;
  logic [12:0] classed_literal_length;
  logic [2:0]  classed_kind;
  logic [12:0] classed_match_length;
  logic [13:0] classed_source;
  logic [2:0]  classed_period;
  logic        classed_last;
  logic        classify_error;
  logic        classify_negative;
  logic        classify_stall;
  logic [13:0] check_source;
  logic [12:0] check_source_end;
  logic        check_hit;
  logic        table_full;
  logic        list;
  logic [12:0] list_end;
  logic        marker;
  logic        marker_stall;
  logic        decoding;
  logic [12:0] written;
  logic        offer_waiting;

  // queue with a registered ready, so classification does not reach back into placement
  logic        queued_valid;
  logic        queued_ready;
  logic [13:0] queued_literal_start;
  logic [12:0] queued_literal_length;
  logic        queued_match;
  logic        queued_zero;
  logic [12:0] queued_destination;
  logic [12:0] queued_match_length;
  logic [12:0] queued_offset;
  logic [13:0] queued_source;
  logic [12:0] queued_source_end;
  logic        queued_last;

  dcmp_lane_fifo #(.WIDTH(109)) u_place_fifo (
    .clk       (clk),
    .rst       (rst | start),
    .test_mode (test_mode),
    .in_valid  (placed_valid),
    .in_ready  (placed_ready),
    .in_data   ({placed_literal_start, placed_literal_length, placed_match, placed_zero, placed_destination,
                 placed_match_length, placed_offset, placed_source, placed_source_end, placed_last}),
    .out_valid (queued_valid),
    .out_ready (queued_ready),
    .out_data  ({queued_literal_start, queued_literal_length, queued_match, queued_zero, queued_destination,
                 queued_match_length, queued_offset, queued_source, queued_source_end, queued_last})
  );

  dcmp_lane_classify u_classify (
    .clk                (clk),
    .rst                (rst),
    .start              (start),
    .first              (first),
    .continuation       (continuation),
    .head_length        (head_clipped),
    .head_done          (segment_head_done),
    .in_valid           (queued_valid),
    .in_ready           (queued_ready),
    .in_literal_start   (queued_literal_start),
    .in_literal_length  (queued_literal_length),
    .in_match           (queued_match),
    .in_zero            (queued_zero),
    .in_destination     (queued_destination),
    .in_match_length    (queued_match_length),
    .in_offset          (queued_offset),
    .in_source          (queued_source),
    .in_source_end      (queued_source_end),
    .in_last            (queued_last),
    .check_source       (check_source),
    .check_source_end   (check_source_end),
    .check_hit          (check_hit),
    .table_full         (table_full),
    .list               (list),
    .list_end           (list_end),
    .out_valid          (classed_valid),
    .out_ready          (classed_ready),
    .out_literal_start  (classed_literal_start),
    .out_literal_length (classed_literal_length),
    .out_kind           (classed_kind),
    .out_match_length   (classed_match_length),
    .out_source         (classed_source),
    .out_period         (classed_period),
    .out_last           (classed_last),
    .error              (classify_error),
    .negative_seen      (classify_negative),
    .stall              (classify_stall)
  );

  dcmp_lane_table u_table (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .insert             (list | marker),
    .insert_marker      (marker),
    .insert_bank        (bank),
    .insert_destination (queued_destination),
    .insert_end         (list_end),
    .insert_offset      (queued_offset),
    .insert_length      (queued_match_length),
    .full               (table_full),
    .check_bank         (bank),
    .check_source       (check_source),
    .check_source_end   (check_source_end),
    .check_hit          (check_hit),
    .decoding           (decoding),
    .decoding_bank      (bank),
    .written            (written),
    .credit             (entry_credit),
    .retire_count       (retire_count),
    .waiting            (offer_waiting),
    .offer_valid        (rsv_entry_valid),
    .offer_end          (rsv_entry_end),
    .offer_bank         (rsv_entry_bank),
    .offer_destination  (rsv_entry_dst),
    .offer_offset       (rsv_entry_offset),
    .offer_length       (rsv_entry_length)
  );

  // match copy and source lines
  logic [2:0]   queue_count;
  logic [11:0]  queue_kind;
  logic [55:0]  queue_source;
  logic [51:0]  queue_length;
  logic         queue_pop;
  logic         source_begin;
  logic [3:0]   source_begin_offset;
  logic [3:0]   source_consume;
  logic         source_finish;
  logic [63:0]  source_window;
  logic [3:0]   source_available;
  logic         copy_write_valid;
  logic [7:0]   copy_write_line;
  logic [127:0] copy_write_data;
  logic [15:0]  copy_write_mask;
  logic         copy_write_ready;
  logic         load_valid;
  logic [7:0]   load_line;
  logic         load_ready;
  logic         load_return;
  logic         source_read_valid;
  logic [7:0]   source_read_line;
  logic         source_read_ready;
  logic         source_return;
  logic         head_filled;
  logic         finished;

  dcmp_lane_copy u_copy (
    .clk                 (clk),
    .rst                 (rst),
    .test_mode           (test_mode),
    .start               (start),
    .continuation        (continuation),
    .start_position      (start_position),
    .head_length         (head_clipped),
    .start_pointer       (body_start[13:0]),
    .head_done           (segment_head_done),
    .in_valid            (classed_valid),
    .in_ready            (classed_ready),
    .in_literal_start    (classed_literal_start),
    .in_literal_length   (classed_literal_length),
    .in_kind             (classed_kind),
    .in_match_length     (classed_match_length),
    .in_source           (classed_source),
    .in_period           (classed_period),
    .in_last             (classed_last),
    .literal_pointer     (literal_pointer),
    .literal_slot        (literal_slot),
    .literal_window      (literal_window),
    .loaded_line         (loaded_line),
    .loaded_all          (~parse_more),
    .free_pointer        (copy_free_pointer),
    .queue_count         (queue_count),
    .queue_kind          (queue_kind),
    .queue_source        (queue_source),
    .queue_length        (queue_length),
    .queue_pop           (queue_pop),
    .source_begin        (source_begin),
    .source_begin_offset (source_begin_offset),
    .source_consume      (source_consume),
    .source_finish       (source_finish),
    .source_window       (source_window),
    .source_available    (source_available),
    .write_valid         (copy_write_valid),
    .write_line          (copy_write_line),
    .write_data          (copy_write_data),
    .write_mask          (copy_write_mask),
    .write_ready         (copy_write_ready),
    .load_valid          (load_valid),
    .load_line           (load_line),
    .load_ready          (load_ready),
    .load_return         (load_return),
    .load_data           (decoder_read_data),
    .offer_waiting       (offer_waiting),
    .table_full          (table_full),
    .marker              (marker),
    .marker_stall        (marker_stall),
    .decoding            (decoding),
    .written             (written),
    .finished            (finished)
  );

  // In a continuation the head lines are the predecessor's until the head fill is done.
  // A registered copy keeps the head-done select off the source unit's read path.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_filled <= 1'b0;
    end else begin
      head_filled <= ~continuation | segment_head_done;
    end
  end

  dcmp_lane_source u_source (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .start              (start),
    .written            (written),
    .head_filled        (head_filled),
    .queue_count        (queue_count),
    .queue_kind         (queue_kind),
    .queue_source       (queue_source),
    .queue_length       (queue_length),
    .queue_pop          (queue_pop),
    .match_begin        (source_begin),
    .match_begin_offset (source_begin_offset),
    .consume            (source_consume),
    .finish             (source_finish),
    .window             (source_window),
    .available          (source_available),
    .read_valid         (source_read_valid),
    .read_line          (source_read_line),
    .read_ready         (source_read_ready),
    .read_return        (source_return),
    .read_data          (decoder_read_data)
  );

  // Bytes below the parser are released once no command holds literals in them.
  assign free_pointer = (parsed_valid | place_busy | queued_valid | classed_valid | (queue_count != 3'd0) |
                         parse_holding) ?
                        copy_free_pointer : parse_pointer;

  // decoder port: line writes first, then reads
  logic [127:0] bank_data [2];
  logic [1:0]   bank_rsv;
  logic [1:0]   bank_drn;
  logic [1:0]   bank_dec;
  logic [1:0]   bank_stg_ready;
  logic [1:0]   bank_drn_ready;
  logic [1:0]   bank_dec_ready;
  logic [1:0]   bank_dec_grant;

  logic         decoder_valid;
  logic         decoder_write;
  logic [7:0]   decoder_line;
  logic [1:0]   decoder_source;
  logic         decoder_ready;
  logic [1:0]   decoder_tag;
  logic         decoder_grant;
  logic         decoder_return;

  always_comb begin
    decoder_valid = 1'b1;
    decoder_write = 1'b0;
    decoder_source = SOURCE_AHEAD;
    decoder_line = ahead_read_line;
    if (copy_write_valid) begin
      decoder_write = 1'b1;
      decoder_source = 2'd0;
      decoder_line = copy_write_line;
    end else if (load_valid) begin
      decoder_source = SOURCE_LOAD;
      decoder_line = load_line;
    end else if (source_read_valid) begin
      decoder_source = SOURCE_COPY;
      decoder_line = source_read_line;
    end else begin
      decoder_valid = ahead_read_valid & ~held;
    end
  end

  // A held body is read through the other bank's decoder port, beside the decoder's own
  // accesses, because that bank holds nothing else.
  assign copy_write_ready = decoder_ready & copy_write_valid;
  assign load_ready = decoder_grant & active & ~copy_write_valid & load_valid;
  assign source_read_ready = decoder_grant & active & ~copy_write_valid & ~load_valid & source_read_valid;
  assign ahead_read_ready = held ? (bank_dec_grant[~bank] & active & ahead_read_valid) :
                            (decoder_grant & active & ~copy_write_valid & ~load_valid & ~source_read_valid &
                             ahead_read_valid);

  always_ff @(posedge clk) begin
    if (load_ready | source_read_ready | (ahead_read_ready & ~held)) begin
      decoder_tag <= decoder_source;
    end
  end

  assign load_return = decoder_return & (decoder_tag == SOURCE_LOAD);
  assign source_return = decoder_return & (decoder_tag == SOURCE_COPY);
  assign ahead_return = held ? bank_dec[~bank] : (decoder_return & (decoder_tag == SOURCE_AHEAD));

  // banks

  for (genvar b = 0; b < 2; b++) begin : g_bank
    dcmp_sram_256x128 u_sram (
      .clk       (clk),
      .rst       (rst),
      .rsv_valid (rsv_access & (rsv_out_bank == 1'(b))),
      .rsv_write (rsv_out_kind != RSV_READ),
      .rsv_line  (rsv_out_line),
      .rsv_data  (rsv_out_data),
      .rsv_mask  (rsv_out_mask),
      .rsv_ready (rsv_bank_ready[b]),
      .stg_valid (stage_write_valid & (stage_bank == 1'(b))),
      .stg_line  (stage_write_line),
      .stg_data  (stage_write_data),
      .stg_mask  (stage_write_mask),
      .stg_ready (bank_stg_ready[b]),
      .drn_valid (drn_out_valid & (drn_out_bank == 1'(b))),
      .drn_line  (drn_out_line),
      .drn_ready (bank_drn_ready[b]),
      .dec_valid (bank == 1'(b) ? (decoder_valid & active) : (held & active & ahead_read_valid)),
      .dec_write (bank == 1'(b) ? decoder_write : 1'b0),
      .dec_line  (bank == 1'(b) ? decoder_line : ahead_read_line),
      .dec_data  (copy_write_data),
      .dec_mask  (copy_write_mask),
      .dec_ready (bank_dec_ready[b]),
      .dec_grant (bank_dec_grant[b]),
      .rd_data   (bank_data[b]),
      .rd_rsv    (bank_rsv[b]),
      .rd_drn    (bank_drn[b]),
      .rd_dec    (bank_dec[b])
    );
  end

  assign stage_bank = bank ^ (held & stage_write_body);
  assign stage_write_ready = bank_stg_ready[stage_bank];
  assign drn_out_ready = bank_drn_ready[drn_out_bank];
  assign decoder_ready = bank_dec_ready[bank];
  assign decoder_grant = bank_dec_grant[bank];
  assign decoder_return = bank_dec[bank];
  assign decoder_read_data = bank_data[bank];
  assign ahead_read_data = bank_data[bank ^ held];

  // read data out
  always_ff @(posedge clk) begin
    if (rst) begin
      rsv_rd_valid <= 1'b0;
      drn_rd_valid <= 1'b0;
    end else begin
      rsv_rd_valid <= |bank_rsv;
      drn_rd_valid <= |bank_drn;
    end
  end

  always_ff @(posedge clk) begin
    if (|bank_rsv) begin
      rsv_rd_data <= bank_rsv[1] ? bank_data[1] : bank_data[0];
    end
    if (|bank_drn) begin
      drn_rd_data <= bank_drn[1] ? bank_data[1] : bank_data[0];
    end
  end

  // segment life
  always_ff @(posedge clk) begin
    if (rst) begin
      seg_cmd_ready <= 1'b0;
      prepare <= 1'b0;
      start <= 1'b0;
      active <= 1'b0;
      finished_seen <= 1'b0;
      seg_done_valid <= 1'b0;
      seg_pfx_valid <= 1'b0;
      seg_stall <= 1'b0;
    end else begin
      prepare <= accept;
      start <= prepare;
      seg_pfx_valid <= prefix_valid;
      seg_stall <= classify_stall | marker_stall;
      seg_done_valid <= 1'b0;
      if (accept) begin
        active <= 1'b1;
        finished_seen <= 1'b0;
      end else if (finished) begin
        finished_seen <= 1'b1;
      end
      if (active & ~prepare & ~start & (finished | finished_seen) & ~stage_busy) begin
        active <= 1'b0;
        finished_seen <= 1'b0;
        seg_done_valid <= 1'b1;
      end
      seg_cmd_ready <= ~accept & ~active & ~prepare & ~start;
    end
  end

  always_ff @(posedge clk) begin
    if (active & ~prepare & ~start & (finished | finished_seen) & ~stage_busy) begin
      seg_done_bank <= bank;
      seg_done_error <= place_error | classify_error | stage_error;
      seg_done_carry <= carry;
      seg_done_carry_run <= carry_run;
      seg_done_carry_offset <= carry_offset;
      seg_done_carry_nibble <= carry_nibble;
      seg_done_before <= classify_negative;
    end
    if (start) begin
      seg_pfx_bank <= bank;
    end
  end

endmodule
