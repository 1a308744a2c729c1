// Top-level rate probe, bound into dcmp_top by tb/lane/rate.sh only. For every lane cycle
// stalled on a full table it records why the table does not drain, as the resolver sees
// the lane's queue, and for every cycle of the input it records what the dispatcher waits
// on. It prints its counts when the simulation ends.
module top_probe #(
  parameter int LANES = 6,
  parameter int BANKS = 2 * LANES
) (
  input logic             clk,
  input logic             rst,
  input logic [LANES-1:0] stall,
  input logic [LANES-1:0] lane_busy,
  input logic [2:0]       queue_count [LANES],
  input logic [40:0]      queue_head [LANES],
  input logic [BANKS-1:0] active,
  input logic [BANKS-1:0] done_seen,
  input logic [BANKS-1:0] pred_resolved,
  input logic [BANKS-1:0] head_started,
  input logic [BANKS-1:0] head_done,
  input logic [BANKS-1:0] head_ready,
  input logic [3:0]       job_state,
  input logic             job_head,
  input logic [3:0]       job_bank,
  input logic             watch_usable,
  input logic             issue_valid,
  input logic             fence_held,
  input logic             fence_begin,
  input logic [4:0]       in_flight,
  input logic             head_held,
  input logic             head_begin,
  input logic [2:0]       dispatch_state,
  input logic             dispatch_found,
  input logic             dispatch_stream_wait,
  input logic             dispatch_place,
  input logic             dispatch_staged,
  input logic             dispatch_held,
  input logic             dispatch_beat,
  input logic             dispatch_head_valid,
  input logic [2:0]       dispatch_credits
);

  // job states of dcmp_resolve
  localparam logic [3:0] J_IDLE = 4'd0;
  localparam logic [3:0] J_COPY = 4'd12;

  // dispatcher states of dcmp_dispatch
  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_WAIT = 3'd2;
  localparam logic [2:0] S_ALLOC = 3'd3;
  localparam logic [2:0] S_BEATS = 3'd4;

  longint stalled, queue_empty_copying, queue_empty_other;
  longint own_predecessor, own_head_job, other_predecessor, other_head_job;
  longint usable_this_lane, usable_head_job, usable_other_lane, usable_idle;
  longint heads_waiting, heads_behind_entries;
  longint fence_waiting, fence_busy, fence_in_flight, fence_other, head_held_waiting, head_held_busy;
  longint lanes_idle, idle_alloc_pair, idle_alloc_lane, idle_beats_streamed, idle_beats_staged;
  longint idle_no_packet, idle_other;
  longint input_cycles, input_beats, input_streamed_beats, input_streamed_blocked, input_staged_blocked;
  longint input_pair_wait, input_lane_wait, input_wait_old;
  logic   streamed;

  always @(posedge clk) begin
    if (rst) begin
      streamed <= 1'b0;
    end else if (dispatch_place) begin
      streamed <= !dispatch_staged && !dispatch_held;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < LANES; l++) begin
        logic [3:0] head_bank;
        logic [3:0] decoding;
        head_bank = 4'({l[2:0], queue_head[l][39]});
        decoding = done_seen[2*l] || !active[2*l] ? 4'(2*l + 1) : 4'(2*l);

        // why a stalled lane's table does not drain
        if (stall[l]) begin
          stalled++;
          if (queue_count[l] == '0) begin
            if (job_state == J_COPY && !job_head && job_bank[3:1] == l[2:0]) queue_empty_copying++;
            else queue_empty_other++;
          end else if (!head_done[head_bank]) begin
            if (head_bank == decoding) begin
              if (!pred_resolved[head_bank]) own_predecessor++;
              else own_head_job++;
            end else begin
              if (!pred_resolved[head_bank]) other_predecessor++;
              else other_head_job++;
            end
          end else if (job_state == J_COPY && !job_head && job_bank[3:1] == l[2:0]) usable_this_lane++;
          else if (job_state != J_IDLE && job_head) usable_head_job++;
          else if (job_state != J_IDLE) usable_other_lane++;
          else usable_idle++;
        end

        // what an idle lane waits for
        if (!lane_busy[l]) begin
          lanes_idle++;
          if (dispatch_state == S_ALLOC && dispatch_stream_wait) idle_alloc_pair++;
          else if (dispatch_state == S_ALLOC) idle_alloc_lane++;
          else if (dispatch_state == S_BEATS && streamed) idle_beats_streamed++;
          else if (dispatch_state == S_BEATS) idle_beats_staged++;
          else if (dispatch_state == S_IDLE && !dispatch_head_valid) idle_no_packet++;
          else idle_other++;
        end
      end

      // head jobs ready while the resolver runs entries
      if (head_ready != '0) begin
        heads_waiting++;
        if (job_state != J_IDLE && !job_head || watch_usable) heads_behind_entries++;
      end

      // closing reads and head jobs picked and not yet started
      if (fence_held && !fence_begin) begin
        fence_waiting++;
        if (job_state != J_IDLE) fence_busy++;
        else if (in_flight != '0) fence_in_flight++;
        else fence_other++;
      end
      if (head_held && !head_begin) begin
        head_held_waiting++;
        if (job_state != J_IDLE || watch_usable) head_held_busy++;
      end

      // the input
      input_cycles++;
      if (dispatch_beat) input_beats++;
      if (dispatch_beat && streamed) input_streamed_beats++;
      if (dispatch_state == S_BEATS && dispatch_head_valid && dispatch_credits == '0) begin
        if (streamed) input_streamed_blocked++;
        else input_staged_blocked++;
      end
      if (dispatch_state == S_ALLOC && !dispatch_place) begin
        if (dispatch_stream_wait) input_pair_wait++;
        else input_lane_wait++;
      end
      if (dispatch_state == S_WAIT) input_wait_old++;
    end
  end

  final begin
    $display("TOPPROBE stall %0d queue_empty_copying %0d queue_empty_other %0d own_predecessor %0d own_head_job %0d other_predecessor %0d other_head_job %0d usable_this_lane %0d usable_head_job %0d usable_other_lane %0d usable_idle %0d",
             stalled, queue_empty_copying, queue_empty_other, own_predecessor, own_head_job, other_predecessor,
             other_head_job, usable_this_lane, usable_head_job, usable_other_lane, usable_idle);
    $display("TOPPROBE heads_waiting %0d heads_behind_entries %0d head_held %0d head_held_busy %0d",
             heads_waiting, heads_behind_entries, head_held_waiting, head_held_busy);
    $display("TOPPROBE fence_waiting %0d busy %0d in_flight %0d other %0d",
             fence_waiting, fence_busy, fence_in_flight, fence_other);
    $display("TOPPROBE lanes_idle %0d alloc_pair %0d alloc_lane %0d beats_streamed %0d beats_staged %0d no_packet %0d other %0d",
             lanes_idle, idle_alloc_pair, idle_alloc_lane, idle_beats_streamed, idle_beats_staged, idle_no_packet, idle_other);
    $display("TOPPROBE input cycles %0d beats %0d streamed_beats %0d streamed_blocked %0d staged_blocked %0d pair_wait %0d lane_wait %0d old_stream_wait %0d",
             input_cycles, input_beats, input_streamed_beats, input_streamed_blocked, input_staged_blocked,
             input_pair_wait, input_lane_wait, input_wait_old);
  end

endmodule
