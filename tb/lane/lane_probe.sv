// Decode-rate probe, bound into every dcmp_lane by tb/lane/rate.sh only. It counts each
// lane's decoding cycles, stalls and decoded bytes, what the copy waited on, and every
// bank port cycle by its use, and prints them when the simulation ends.
module lane_probe (
  input logic        clk,
  input logic        rst,
  input logic        accept,
  input logic [12:0] command_length,
  input logic        active,
  input logic        stall,
  input logic        running,
  input logic [4:0]  bytes,
  input logic        copy_busy,
  input logic        copy_queue_empty,
  input logic [1:0]  merge_busy,
  input logic [1:0]  access,
  input logic [1:0]  write_enable,
  input logic [1:0]  to_resolver,
  input logic        resolver_write,
  input logic [1:0]  to_staging,
  input logic [1:0]  to_drain,
  input logic [1:0]  to_decoder,
  input logic        decoder_write,
  input logic [1:0]  decoder_source,
  input logic        decoding_bank,
  input logic        head_loaded,
  input logic [4:0]  literal_small,
  input logic [4:0]  literal_loaded,
  input logic [2:0]  head_kind,
  input logic [4:0]  source_available,
  input logic [15:0] space_code,
  input logic        pop,
  input logic        streaming,
  input logic        beat_offered,
  input logic        beat_taken,
  input logic        body_waiting,
  input logic        prefix_waiting,
  input logic        ahead_full,
  input logic        parse_holding
);

  longint segments, length_sum, active_cycles, stall_cycles, run_cycles, byte_sum;
  longint idle_queue, copy_cycles;
  longint port_total, port_merge, port_resolver_read, port_resolver_write, port_staging, port_drain;
  longint port_decoder_write, port_decoder_load, port_decoder_copy, port_decoder_ahead;
  longint decoding_bank_busy;
  longint stream_cycles, stream_taken, stream_starved, stream_prefix, stream_other;
  longint stream_full_stall, stream_full_running, stream_full_source, stream_full_parse, stream_full_other;
  longint stream_room;
  longint wait_empty, wait_literal, wait_source, wait_space, cycles_pop, cycles_partial;

  always @(posedge clk) begin
    if (!rst) begin
      if (accept) begin
        segments++;
        length_sum += longint'(command_length);
      end
      if (active) active_cycles++;
      if (active & stall) stall_cycles++;
      if (running) run_cycles++;
      if (copy_busy) copy_cycles++;
      if (copy_busy & copy_queue_empty) idle_queue++;
      byte_sum += longint'(bytes);
      if (copy_busy & ~head_loaded) wait_empty++;
      if (running & (bytes == 5'd0) & ~pop) begin
        if (space_code == 16'd0) wait_space++;
        else if ((literal_small != 5'd0) & (literal_loaded == 5'd0)) wait_literal++;
        else if ((head_kind == 3'd2) & (source_available == 5'd0)) wait_source++;
      end
      if (running & pop) cycles_pop++;

      // streamed packet on the input, by what its next beat waits for
      if (streaming) begin
        stream_cycles++;
        if (beat_taken) stream_taken++;
        else if (!beat_offered) stream_starved++;
        else if (prefix_waiting) stream_prefix++;
        else if (body_waiting & ahead_full) begin
          if (stall) stream_full_stall++;
          else if (running & (bytes != 5'd0)) stream_full_running++;
          else if (running & (head_kind == 3'd2)) stream_full_source++;
          else if (parse_holding) stream_full_parse++;
          else stream_full_other++;
        end
        else if (body_waiting) stream_room++;
        else stream_other++;
      end
      if (running & ~pop & (bytes != 5'd0)) cycles_partial++;
      for (int b = 0; b < 2; b++) begin
        if (access[b]) begin
          port_total++;
          if (active & (decoding_bank == 1'(b))) decoding_bank_busy++;
          if (merge_busy[b]) port_merge++;
          else if (to_resolver[b]) begin
            if (resolver_write) port_resolver_write++;
            else port_resolver_read++;
          end
          else if (to_staging[b]) port_staging++;
          else if (to_drain[b]) port_drain++;
          else if (to_decoder[b]) begin
            if (decoder_write) port_decoder_write++;
            else case (decoder_source)
              2'd1: port_decoder_load++;
              2'd2: port_decoder_copy++;
              default: port_decoder_ahead++;
            endcase
          end
        end
      end
    end
  end

  final begin
    $display("PROBE %m stream cycles %0d taken %0d starved %0d prefix_write %0d full_stall %0d full_copying %0d full_source %0d full_parse %0d full_other %0d room %0d other %0d",
             stream_cycles, stream_taken, stream_starved, stream_prefix, stream_full_stall, stream_full_running,
             stream_full_source, stream_full_parse, stream_full_other, stream_room, stream_other);
    $display("PROBE %m segments %0d bytes %0d active %0d stalled %0d copy_busy %0d copy_queue_empty %0d run %0d copied %0d",
             segments, length_sum, active_cycles, stall_cycles, copy_cycles, idle_queue, run_cycles, byte_sum);
    $display("PROBE %m copy not_loaded %0d wait_space %0d wait_literal %0d wait_source %0d pop_cycles %0d partial_cycles %0d",
             wait_empty, wait_space, wait_literal, wait_source, cycles_pop, cycles_partial);
    $display("PROBE %m ports total %0d merge %0d rsv_read %0d rsv_write %0d staging %0d drain %0d dec_write %0d dec_load %0d dec_copy %0d dec_ahead %0d decoding_bank %0d",
             port_total, port_merge, port_resolver_read, port_resolver_write, port_staging, port_drain,
             port_decoder_write, port_decoder_load, port_decoder_copy, port_decoder_ahead, decoding_bank_busy);
  end

endmodule
