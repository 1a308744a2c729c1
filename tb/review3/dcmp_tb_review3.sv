// Acceptance bench with checks on the lanes' resolver ports, for the third review's rows
//
// The acceptance bench may not reach inside the design, so the rules of the lane port that
// rows 44, 45 and 53 rest on are checked in this wrapper, on every lane's ports.
module dcmp_tb_review3;

  localparam int LANES = 6;
  localparam logic [1:0] RSV_WRITE = 2'd1;
  localparam logic [1:0] RSV_WRITE_RETIRE = 2'd2;
  localparam logic [1:0] RSV_HEAD_DONE = 2'd3;
  localparam int CREDITS = 4;

  dcmp_tb bench ();

  typedef struct {
    int dst;
    int length;
  } entry_t;

  int head_writes_after_done = 0;
  int retire_mismatches = 0;
  int credit_faults = 0;
  longint pushes = 0;
  longint retired = 0;
  longint head_dones = 0;

  // +wrong=probe moves each rule by one (a head one line longer, a retire one line later,
  // one credit fewer), to see the checks fail once
  bit wrong = 1'b0;
  int credits = CREDITS;
  int head_extra = 0;
  int line_extra = 0;

  initial begin
    string row;
    if ($value$plusargs("wrong=%s", row) && row == "probe") begin
      wrong = 1'b1;
      credits = CREDITS - 1;
      head_extra = 16;
      line_extra = 1;
    end
  end

  function automatic void fail(string text);
    bench.fail({"review3 probe: ", text});
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    int head [2];
    bit head_done [2];
    int outstanding;
    entry_t entries [2][$];

    always @(posedge bench.clk) begin
      if (bench.dut.g_lane[l].u_lane.rst) begin
        outstanding = 0;
        for (int b = 0; b < 2; b++) begin
          head[b] = 0;
          head_done[b] = 1'b0;
          entries[b].delete();
        end
      end else begin

        // segment command: the bank's head and its entries start afresh
        if (bench.dut.g_lane[l].u_lane.seg_cmd_valid && bench.dut.g_lane[l].u_lane.seg_cmd_ready) begin
          int b;
          b = int'(bench.dut.g_lane[l].u_lane.seg_cmd_bank);
          head[b] = int'(bench.dut.g_lane[l].u_lane.seg_cmd_head);
          head_done[b] = 1'b0;
          if (entries[b].size() != 0) begin
            fail($sformatf("lane %0d bank %0d: segment command with %0d entries not retired", l, b,
                           entries[b].size()));
            entries[b].delete();
          end
        end

        // row 53: a push only with a credit in hand
        if (bench.dut.g_lane[l].u_lane.rsv_entry_credit) begin
          outstanding--;
        end
        if (bench.dut.g_lane[l].u_lane.rsv_entry_valid) begin
          outstanding++;
          pushes++;
          if (!bench.dut.g_lane[l].u_lane.rsv_entry_end) begin
            entry_t item;
            item.dst = int'(bench.dut.g_lane[l].u_lane.rsv_entry_dst);
            item.length = int'(bench.dut.g_lane[l].u_lane.rsv_entry_length);
            entries[int'(bench.dut.g_lane[l].u_lane.rsv_entry_bank)].push_back(item);
          end
        end
        if (outstanding < 0 || outstanding > credits) begin
          credit_faults++;
          fail($sformatf("lane %0d: %0d items pushed and not started, outside 0 to %0d", l,
                         outstanding, credits));
          outstanding = outstanding < 0 ? 0 : credits;
        end

        if (bench.dut.g_lane[l].u_lane.rsv_req_valid) begin
          int b;
          int line;
          b = int'(bench.dut.g_lane[l].u_lane.rsv_req_bank);
          line = int'(bench.dut.g_lane[l].u_lane.rsv_req_line);

          // row 44: no head byte is written once RSV_HEAD_DONE has been sent
          if (bench.dut.g_lane[l].u_lane.rsv_req_kind == RSV_HEAD_DONE) begin
            head_done[b] = 1'b1;
            head_dones++;
          end else if (head_done[b] && (bench.dut.g_lane[l].u_lane.rsv_req_kind == RSV_WRITE
                                        || bench.dut.g_lane[l].u_lane.rsv_req_kind == RSV_WRITE_RETIRE)) begin
            for (int i = 0; i < 16; i++) begin
              if (bench.dut.g_lane[l].u_lane.rsv_req_mask[i] && 16 * line + i < head[b] + head_extra) begin
                head_writes_after_done++;
                fail($sformatf("lane %0d bank %0d: write to head byte %0d (H = %0d) after RSV_HEAD_DONE",
                               l, b, 16 * line + i, head[b]));
                break;
              end
            end
          end

          // row 45: a retiring write ends the oldest entries of its own bank
          if (bench.dut.g_lane[l].u_lane.rsv_req_kind == RSV_WRITE_RETIRE) begin
            int count;
            count = int'(bench.dut.g_lane[l].u_lane.rsv_req_retires) + 1;
            for (int c = 0; c < count; c++) begin
              if (entries[b].size() == 0) begin
                retire_mismatches++;
                fail($sformatf("lane %0d bank %0d: write to line %0d retires an entry that was never pushed",
                               l, b, line));
                break;
              end else begin
                entry_t item;
                item = entries[b].pop_front();
                retired++;
                if ((item.dst + item.length - 1) / 16 + line_extra != line) begin
                  retire_mismatches++;
                  fail($sformatf("lane %0d bank %0d: write to line %0d retires the entry [%0d, %0d), which ends in line %0d",
                                 l, b, line, item.dst, item.dst + item.length,
                                 (item.dst + item.length - 1) / 16));
                end
              end
            end
          end
        end
      end
    end
  end

  final begin
    $display("review3 probe: %0d items pushed, %0d entries retired, %0d RSV_HEAD_DONE; %0d head writes after RSV_HEAD_DONE, %0d retires of another entry, %0d credit faults",
             pushes, retired, head_dones, head_writes_after_done, retire_mismatches, credit_faults);
  end

endmodule
