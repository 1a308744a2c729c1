// Lane testbench: runs each stream of a test case through one lane, segment after segment,
// with a behavioural resolver that fills heads and replays listed copies from the expected
// data, and a drain that checks every resolved segment against it.
`timescale 1ns/1ps
module lane_tb;
  import dcmp_pkg::*;

  localparam int INPUT_WORDS = 65536;
  localparam int EXPECT_WORDS = 65536;
  localparam int SEGMENTS = 512;

  logic clk = 1'b0;
  logic rst = 1'b1;
  real  half_period_ns = 0.5;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period_ns = period_ns / 2.0;
    end
  end

  always #(half_period_ns) clk = ~clk;

  // lane ports
  logic         seg_cmd_valid = 1'b0;
  logic         seg_cmd_ready;
  logic         seg_cmd_bank;
  logic [12:0]  seg_cmd_head;
  logic [12:0]  seg_cmd_length;
  logic [13:0]  seg_cmd_prefix;
  logic [13:0]  seg_cmd_packet;
  logic         seg_cmd_snappy;
  logic         seg_cmd_first;
  logic         seg_cmd_staged;
  logic         seg_cmd_continue;
  logic [12:0]  seg_cmd_literal;
  logic         seg_pfx_valid;
  logic         seg_pfx_bank;
  logic [13:0]  seg_pfx_count;
  logic [7:0]   seg_pfx_byte0;
  logic [7:0]   seg_pfx_byte1;
  logic [23:0]  seg_pfx_sum;
  logic         seg_done_valid;
  logic         seg_done_bank;
  logic         seg_done_error;
  logic [1:0]   seg_done_carry;
  logic [23:0]  seg_done_carry_run;
  logic [12:0]  seg_done_carry_offset;
  logic [3:0]   seg_done_carry_nibble;
  logic         seg_stall;
  logic         stg_valid = 1'b0;
  logic         stg_ready;
  logic [127:0] stg_data;
  logic [15:0]  stg_keep;
  logic         stg_last;
  logic         rsv_req_valid = 1'b0;
  logic         rsv_req_ready;
  logic [1:0]   rsv_req_kind;
  logic         rsv_req_bank;
  logic [7:0]   rsv_req_line;
  logic [127:0] rsv_req_data;
  logic [15:0]  rsv_req_mask;
  logic         rsv_rd_valid;
  logic [127:0] rsv_rd_data;
  logic         rsv_entry_valid;
  logic         rsv_entry_end;
  logic         rsv_entry_bank;
  logic [12:0]  rsv_entry_dst;
  logic [12:0]  rsv_entry_offset;
  logic [12:0]  rsv_entry_length;
  logic         rsv_entry_credit = 1'b0;
  logic         drn_req_valid = 1'b0;
  logic         drn_req_ready;
  logic         drn_req_bank;
  logic [7:0]   drn_req_line;
  logic         drn_rd_valid;
  logic [127:0] drn_rd_data;
  logic [3:0]   scan_out;

  dcmp_lane dut (
    .clk (clk), .rst (rst), .scan_en (1'b0), .test_mode (1'b0), .scan_in (4'd0), .scan_out (scan_out),
    .seg_cmd_valid (seg_cmd_valid), .seg_cmd_ready (seg_cmd_ready), .seg_cmd_bank (seg_cmd_bank),
    .seg_cmd_head (seg_cmd_head), .seg_cmd_length (seg_cmd_length), .seg_cmd_prefix (seg_cmd_prefix),
    .seg_cmd_packet (seg_cmd_packet), .seg_cmd_snappy (seg_cmd_snappy), .seg_cmd_first (seg_cmd_first),
    .seg_cmd_staged (seg_cmd_staged), .seg_cmd_continue (seg_cmd_continue), .seg_cmd_literal (seg_cmd_literal),
    .seg_cmd_held (1'b0),
    .seg_pfx_valid (seg_pfx_valid), .seg_pfx_bank (seg_pfx_bank), .seg_pfx_count (seg_pfx_count),
    .seg_pfx_byte0 (seg_pfx_byte0), .seg_pfx_byte1 (seg_pfx_byte1), .seg_pfx_sum (seg_pfx_sum),
    .seg_done_valid (seg_done_valid), .seg_done_bank (seg_done_bank), .seg_done_error (seg_done_error),
    .seg_done_carry (seg_done_carry), .seg_done_carry_run (seg_done_carry_run),
    .seg_done_carry_offset (seg_done_carry_offset), .seg_done_carry_nibble (seg_done_carry_nibble),
    .seg_stall (seg_stall),
    .stg_valid (stg_valid), .stg_ready (stg_ready), .stg_data (stg_data), .stg_keep (stg_keep), .stg_last (stg_last),
    .rsv_req_valid (rsv_req_valid), .rsv_req_ready (rsv_req_ready), .rsv_req_kind (rsv_req_kind),
    .rsv_req_retires (2'd0),
    .rsv_req_bank (rsv_req_bank), .rsv_req_line (rsv_req_line), .rsv_req_data (rsv_req_data),
    .rsv_req_mask (rsv_req_mask), .rsv_rd_valid (rsv_rd_valid), .rsv_rd_data (rsv_rd_data),
    .rsv_entry_valid (rsv_entry_valid), .rsv_entry_end (rsv_entry_end),
    .rsv_entry_bank (rsv_entry_bank), .rsv_entry_dst (rsv_entry_dst), .rsv_entry_offset (rsv_entry_offset),
    .rsv_entry_length (rsv_entry_length), .rsv_entry_credit (rsv_entry_credit),
    .drn_req_valid (drn_req_valid), .drn_req_ready (drn_req_ready), .drn_req_bank (drn_req_bank),
    .drn_req_line (drn_req_line), .drn_rd_valid (drn_rd_valid), .drn_rd_data (drn_rd_data)
  );

  // test case
  logic [219:0] input_words [INPUT_WORDS];
  logic [303:0] expect_words [EXPECT_WORDS];

  typedef struct {
    int          first_beat;
    int          beats;
    logic [63:0] descriptor;
  } packet_t;

  typedef struct {
    int   first_beat;
    int   beats;
    bit   flagged;
    int   length;
  } output_t;

  packet_t packets [16][$];
  output_t outputs [16][$];

  // run options
  int  only_tid = -1;
  bit  previous_flagged;
  bit  previous_covered;
  bit  stream_configured [16];
  logic [27:0] ring_words [64];
  bit  stream_snappy [16];
  bit  force_stream = 0;
  bit  continue_mode = 0;
  int  resolver_delay = 0;
  int  gap_percent = 0;
  bit  verbose = 0;
  bit  check_offer = 1;
  int  short_reset = 0;
  int  short_reset_at = 300;
  int  filler_percent = 0;
  bit  resolver_sending = 0;
  bit  filler_sending = 0;
  longint fillers = 0;
  int  failures = 0;
  int  checked_segments = 0;
  longint decoded_bytes = 0;
  longint decode_cycles = 0;
  longint stall_cycles = 0;
  longint listed = 0;
  longint cycle = 0;

  // The bench drives and samples on the falling edge, so a transfer is seen after the
  // rising edge that made it.
  task automatic handshake_cmd();
    bit ready;
    do begin
      ready = seg_cmd_ready;
      @(negedge clk);
    end while (!ready);
  endtask

  task automatic handshake_stg();
    bit ready;
    do begin
      ready = stg_ready;
      @(negedge clk);
    end while (!ready);
  endtask

  // The lane takes every request sent, so a request goes out for one cycle once the
  // ready shows room for it.
  task automatic handshake_rsv();
    @(negedge clk);
  endtask

  task automatic handshake_drn();
    bit ready;
    do begin
      ready = drn_req_ready;
      @(negedge clk);
    end while (!ready);
  endtask

  bit prefix_seen;

  // Pushed items wait here as in the resolver's queue. The lane may have at most
  // OFFER_CREDITS items pushed and not yet started.
  typedef struct {
    logic marker;
    logic bank;
    int   destination;
    int   offset;
    int   length;
  } item_t;

  item_t pushed [$];
  int    outstanding = 0;

  always @(negedge clk) begin
    if (rst) begin
      pushed.delete();
      outstanding = 0;
    end else if (rsv_entry_valid) begin
      item_t item;
      item.marker = rsv_entry_end;
      item.bank = rsv_entry_bank;
      item.destination = int'(rsv_entry_dst);
      item.offset = int'(rsv_entry_offset);
      item.length = int'(rsv_entry_length);
      pushed.push_back(item);
      outstanding++;
      if (outstanding > OFFER_CREDITS) begin
        fail($sformatf("%0d items pushed without credit", outstanding));
      end
    end
  end

  always @(posedge clk) begin
    if (seg_pfx_valid) begin
      prefix_seen <= 1'b1;
    end
    cycle <= cycle + 1;
    if (seg_stall) begin
      stall_cycles <= stall_cycles + 1;
    end
  end

  // expected bytes of the current and previous segment
  logic [7:0] expected [2][4096];
  int         expected_length [2];

  // state shared between the processes
  logic [1:0]  done_carry;
  logic [23:0] done_run;
  logic        done_error;
  bit          done_seen;
  int          seg_cycles;

  task automatic fail(input string text);
    $display("BENCH FAIL %s", text);
    failures++;
  endtask

  function automatic logic [7:0] expect_byte(input int word, input int index);
    return expect_words[word][8*index +: 8];
  endfunction

  task automatic load_expected(input int slot, input output_t segment);
    int position;
    position = 0;
    for (int w = 0; w < segment.beats; w++) begin
      for (int b = 0; b < 32; b++) begin
        if (expect_words[segment.first_beat + w][256 + b] && position < 4096) begin
          expected[slot][position] = expect_byte(segment.first_beat + w, b);
          position++;
        end
      end
    end
    expected_length[slot] = position;
  endtask

  // resolver port
  task automatic resolver_request(input logic [1:0] kind, input logic bank, input int line,
                                  input logic [127:0] data, input logic [15:0] mask);
    resolver_sending = 1'b1;
    while (!rsv_req_ready || filler_sending) @(negedge clk);
    rsv_req_valid <= 1'b1;
    rsv_req_kind <= kind;
    rsv_req_bank <= bank;
    rsv_req_line <= 8'(line);
    rsv_req_data <= data;
    rsv_req_mask <= mask;
    handshake_rsv();
    rsv_req_valid <= 1'b0;
    resolver_sending = 1'b0;
  endtask

  // Fillers keep the banks' resolver port busy, so the decoder's writes wait and its window
  // fills. A filler is a write with no byte enabled, a read-modify-write of two port cycles
  // that changes nothing. It goes out a quarter period after the rising edge, away from the
  // bench's own requests on the falling edge.
  always @(posedge clk) begin
    if (filler_percent > 0 && !rst) begin
      #(half_period_ns / 2.0);
      if (filler_sending) begin
        rsv_req_valid <= 1'b0;
        filler_sending = 1'b0;
      end else if (!resolver_sending && rsv_req_ready && $urandom_range(99) < filler_percent) begin
        filler_sending = 1'b1;
        fillers++;
        rsv_req_valid <= 1'b1;
        rsv_req_kind <= RSV_WRITE;
        rsv_req_bank <= 1'($urandom_range(1));
        rsv_req_line <= 8'($urandom_range(255));
        rsv_req_data <= '0;
        rsv_req_mask <= '0;
      end
    end
  end

  task automatic resolver_read(input logic bank, input int line, output logic [127:0] data);
    resolver_request(RSV_READ, bank, line, '0, '0);
    while (!rsv_rd_valid) @(negedge clk);
    data = rsv_rd_data;
  endtask

  // writes expected bytes [from, to) of the current segment, retiring with the last chunk
  task automatic resolver_fill(input logic bank, input int from, input int to, input bit retire);
    int line;
    line = from / 16;
    while (16 * line < to) begin
      logic [127:0] data;
      logic [15:0]  mask;
      bit           final_chunk;
      data = '0;
      mask = '0;
      for (int b = 0; b < 16; b++) begin
        int position;
        position = 16 * line + b;
        if (position >= from && position < to) begin
          data[8*b +: 8] = expected[1][position];
          mask[b] = 1'b1;
        end
      end
      final_chunk = 16 * (line + 1) >= to;
      resolver_request(final_chunk && retire ? RSV_WRITE_RETIRE : RSV_WRITE, bank, line, data, mask);
      line++;
    end
  endtask

  // one segment's head fill and listed copies
  task automatic resolve(input int k, input logic bank, input int head, input int literal_run,
                         input bit first, input bit continuation, input bit flagged);
    bit finished;
    logic [127:0] line_data;
    repeat (resolver_delay) @(negedge clk);
    while (!prefix_seen) @(negedge clk);
    if (!first && head > literal_run) begin
      resolver_fill(bank, literal_run, head, 0);
    end
    resolver_request(RSV_HEAD_DONE, bank, 0, '0, '0);
    finished = 0;
    while (!finished) begin
      item_t       item;
      logic        marker;
      logic        entry_bank;
      int          destination;
      int          offset;
      int          length;
      @(negedge clk);
      if (pushed.size() == 0) continue;
      item = pushed.pop_front();
      marker = item.marker;
      entry_bank = item.bank;
      destination = item.destination;
      offset = item.offset;
      length = item.length;
      rsv_entry_credit <= 1'b1;
      @(negedge clk);
      outstanding--;
      rsv_entry_credit <= 1'b0;
      if (entry_bank != bank) begin
        fail($sformatf("entry of bank %0d while resolving bank %0d", entry_bank, bank));
        continue;
      end
      if (marker) begin
        finished = 1;
        continue;
      end
      listed++;
      if (continuation) begin
        fail($sformatf("segment %0d: copy listed in continuation", k));
      end
      if (!flagged && (destination < head || length == 0 || destination + length > expected_length[1])) begin
        fail($sformatf("segment %0d: entry dst %0d length %0d outside [%0d, %0d)", k, destination,
                       length, head, expected_length[1]));
      end
      for (int i = 0; i < length && destination + i < 4096; i++) begin
        int source;
        logic [7:0] value;
        source = destination + i - offset;
        value = source >= 0 ? expected[1][source] : expected[0][source + 4096];
        if (value !== expected[1][destination + i] && !first && !flagged) begin
          fail($sformatf("segment %0d: entry dst %0d offset %0d does not reproduce byte %0d", k,
                         destination, offset, destination + i));
          break;
        end
      end
      // every decoded byte before the destination must be in the bank
      if (check_offer && destination > head && destination % 16 != 0) begin
        resolver_read(bank, destination / 16, line_data);
        for (int p = (destination / 16) * 16; p < destination; p++) begin
          if (p >= head && line_data[8*(p % 16) +: 8] !== expected[1][p] && !flagged) begin
            fail($sformatf("segment %0d: entry dst %0d offered before byte %0d was written", k,
                           destination, p));
            break;
          end
        end
      end
      resolver_fill(bank, destination, destination + length, 1);
    end
  endtask

  // drain and compare
  task automatic drain(input int k, input logic bank, input output_t segment);
    int lines;
    int received;
    int mismatches;
    lines = (segment.length + 15) / 16;
    received = 0;
    mismatches = 0;
    fork
      begin
        for (int line = 0; line < lines; line++) begin
          drn_req_valid <= 1'b1;
          drn_req_bank <= bank;
          drn_req_line <= 8'(line);
          handshake_drn();
        end
        drn_req_valid <= 1'b0;
      end
      begin
        while (received < lines) begin
          @(negedge clk);
          if (drn_rd_valid) begin
            for (int b = 0; b < 16; b++) begin
              int position;
              position = 16 * received + b;
              if (position < segment.length && drn_rd_data[8*b +: 8] !== expected[1][position]) begin
                if (mismatches < 4) begin
                  fail($sformatf("segment %0d byte %0d: got %02x expected %02x", k, position,
                                 drn_rd_data[8*b +: 8], expected[1][position]));
                end
                mismatches++;
              end
            end
            received++;
          end
        end
      end
    join
  endtask

  // send the command and the packet's beats
  task automatic send(input packet_t packet, input logic bank, input bit snappy, input bit first,
                      input bit continuation, input int literal_run);
    logic [63:0] descriptor;
    descriptor = packet.descriptor;
    seg_cmd_valid <= 1'b1;
    seg_cmd_bank <= bank;
    seg_cmd_head <= descriptor[12:0];
    seg_cmd_length <= descriptor[25:13];
    seg_cmd_prefix <= descriptor[39:26];
    seg_cmd_packet <= descriptor[53:40];
    seg_cmd_snappy <= snappy;
    seg_cmd_first <= first;
    seg_cmd_staged <= descriptor[56] && !force_stream && !continuation;
    seg_cmd_continue <= continuation;
    seg_cmd_literal <= 13'(literal_run);
    handshake_cmd();
    seg_cmd_valid <= 1'b0;
    for (int w = 0; w < packet.beats; w++) begin
      logic [219:0] word;
      word = input_words[packet.first_beat + w];
      while ($urandom_range(99) < gap_percent) begin
        stg_valid <= 1'b0;
        @(negedge clk);
      end
      stg_valid <= 1'b1;
      stg_data <= word[127:0];
      stg_keep <= word[143:128];
      stg_last <= word[144];
      handshake_stg();
    end
    stg_valid <= 1'b0;
  endtask

  task automatic wait_done(output int cycles);
    cycles = 0;
    while (!seg_done_valid) begin
      @(negedge clk);
      cycles++;
      if (cycles > 30000) begin
        fail("segment never finished");
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
    done_carry = seg_done_carry;
    done_run = seg_done_carry_run;
    done_error = seg_done_error;
  endtask

  // one stream, segment after segment
  task automatic run_stream(input int tid, input bit snappy);
    int literal_run;
    int previous_head_check;
    logic [1:0] previous_carry;
    int previous_run;
    bit have_previous;
    literal_run = 0;
    have_previous = 0;
    previous_covered = 0;
    previous_flagged = 0;
    for (int k = 0; k < packets[tid].size(); k++) begin
      packet_t packet;
      output_t segment;
      logic    bank;
      bit      first;
      bit      continuation;
      int      head;
      int      cycles;
      packet = packets[tid][k];
      segment = outputs[tid][k];
      first = packet.descriptor[54] || !have_previous;
      continuation = continue_mode && !first;
      bank = continue_mode ? 1'b0 : 1'(k % 2);
      head = int'(packet.descriptor[12:0]);
      if (head > segment.length) head = segment.length;
      // carried state of the predecessor against this descriptor
      if (!first && !previous_flagged && !previous_covered && !segment.flagged) begin
        if (previous_carry == CARRY_MATCH && head != (previous_run < segment.length ? previous_run : segment.length)) begin
          fail($sformatf("tid %0d segment %0d: head %0d but match carry of %0d", tid, k, head, previous_run));
        end
        if (previous_carry == CARRY_NONE && head != 0) begin
          fail($sformatf("tid %0d segment %0d: head %0d but no carry", tid, k, head));
        end
        if (previous_carry == CARRY_LITERAL && literal_run < head && literal_run > int'(packet.descriptor[39:26])) begin
          fail($sformatf("tid %0d segment %0d: literal carry %0d against head %0d", tid, k, literal_run, head));
        end
      end
      if (literal_run > head || previous_covered || previous_flagged) literal_run = 0;
      expected[0] = expected[1];
      expected_length[0] = expected_length[1];
      load_expected(1, segment);
      prefix_seen = 1'b0;
      fork
        send(packet, bank, snappy, first, continuation, literal_run);
        wait_done(cycles);
        resolve(k, bank, head, first ? 0 : literal_run, first, continuation, segment.flagged);
      join
      if (verbose) begin
        $display("tid %0d segment %0d bank %0d H %0d L %0d F %0d P %0d inplace %0d first %0d: %0d cycles, carry %0d run %0d error %0d",
                 tid, k, bank, packet.descriptor[12:0], packet.descriptor[25:13], packet.descriptor[39:26],
                 packet.descriptor[53:40], packet.descriptor[56], first, cycles, done_carry, done_run, done_error);
      end
      // The dispatcher flags every orphan itself, while the lane flags one only for its own
      // faults (a reference before position 0, say), which the expected output does not show.
      // An orphan's flag is therefore not compared.
      if (done_error != segment.flagged && stream_configured[tid] && !(first && !packet.descriptor[54])) begin
        fail($sformatf("tid %0d segment %0d: error flag %0d, expected %0d", tid, k, done_error, segment.flagged));
      end
      if (!segment.flagged) begin
        drain(k, bank, segment);
        checked_segments++;
      end
      decoded_bytes += segment.length;
      decode_cycles += cycles;
      previous_carry = done_carry;
      previous_run = int'(done_run);
      previous_flagged = segment.flagged;
      previous_covered = head >= segment.length;
      literal_run = done_carry == CARRY_LITERAL ? int'(done_run) : 0;
      have_previous = 1;
    end
  endtask

  // A lane reset of a few cycles, in the middle of a first segment's decode. One cycle is
  // enough to reset the lane, so whatever the lane held then must not reach the next segment.
  task automatic interrupt(input int length);
    int t;
    t = 0;
    while (t < 16 && (packets[t].size() == 0 || (only_tid >= 0 && t != only_tid))) begin
      t++;
    end
    if (t == 16) begin
      return;
    end
    fork
      send(packets[t][0], 1'b0, stream_snappy[t], 1'b1, 1'b0, 0);
    join_none
    repeat (short_reset_at) @(negedge clk);
    disable fork;
    seg_cmd_valid <= 1'b0;
    stg_valid <= 1'b0;
    rsv_req_valid <= 1'b0;
    drn_req_valid <= 1'b0;
    rst <= 1'b1;
    repeat (length) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    $display("lane reset for %0d cycles, %0d cycles into the first segment of tid %0d", length, short_reset_at, t);
  endtask

  initial begin
    string case_path;
    int    tid;
    int    beat;
    if (!$value$plusargs("case=%s", case_path)) case_path = "tests/cases/workload";
    void'($value$plusargs("tid=%d", only_tid));
    void'($value$plusargs("streamed=%d", force_stream));
    void'($value$plusargs("continue=%d", continue_mode));
    void'($value$plusargs("delay=%d", resolver_delay));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("check_offer=%d", check_offer));
    void'($value$plusargs("short_reset=%d", short_reset));
    void'($value$plusargs("short_reset_at=%d", short_reset_at));
    void'($value$plusargs("fillers=%d", filler_percent));
    for (int i = 0; i < INPUT_WORDS; i++) input_words[i] = '0;
    for (int i = 0; i < EXPECT_WORDS; i++) expect_words[i] = '0;
    $readmemh({case_path, "/input.hex"}, input_words);
    $readmemh({case_path, "/expect.hex"}, expect_words);
    for (int i = 0; i < 64; i++) ring_words[i] = '0;
    $readmemh({case_path, "/ring.hex"}, ring_words);
    for (int i = 0; i < 64 && ring_words[i][27:24] == 4'h1; i++) begin
      if (ring_words[i][23:20] == 4'h2) begin
        stream_snappy[ring_words[i][19:16]] = ring_words[i][1];
        stream_configured[ring_words[i][19:16]] = ring_words[i][0];
      end
    end

    // packets per stream
    beat = 0;
    while (input_words[beat][219:216] == 4'h1) begin
      packet_t packet;
      tid = int'(input_words[beat][215:212]);
      packet.first_beat = beat;
      packet.descriptor = input_words[beat][211:148];
      packet.beats = 0;
      while (1) begin
        packet.beats++;
        beat++;
        if (input_words[beat - 1][144]) break;
      end
      packets[tid].push_back(packet);
    end
    beat = 0;
    while (expect_words[beat][303:300] == 4'h1 || expect_words[beat][303:300] == 4'h2) begin
      output_t segment;
      tid = int'(expect_words[beat][299:296]);
      segment.first_beat = beat;
      segment.flagged = expect_words[beat][303:300] == 4'h2;
      segment.beats = 0;
      segment.length = 0;
      while (1) begin
        segment.beats++;
        segment.length += $countones(expect_words[beat][287:256]);
        beat++;
        if (expect_words[beat - 1][288]) break;
      end
      outputs[tid].push_back(segment);
    end

    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (2) @(negedge clk);
    if (short_reset > 0) begin
      interrupt(short_reset);
    end

    for (int t = 0; t < 16; t++) begin
        if (only_tid >= 0 && t != only_tid) continue;
      if (packets[t].size() == 0) continue;
      if (packets[t].size() != outputs[t].size()) begin
        $display("note: tid %0d has %0d packets and %0d output segments, skipped", t,
                 packets[t].size(), outputs[t].size());
        continue;
      end
      run_stream(t, stream_snappy[t]);
    end

    $display("FIGURE lane_segments %0d", checked_segments);
    $display("FIGURE lane_listed %0d", listed);
    $display("FIGURE lane_stall_cycles %0d", stall_cycles);
    if (filler_percent > 0) begin
      $display("FIGURE lane_resolver_fillers %0d", fillers);
    end
    if (decode_cycles > 0) begin
      $display("FIGURE lane_decode_bytes_per_cycle %0.3f", real'(decoded_bytes) / real'(decode_cycles));
      $display("FIGURE lane_unstalled_bytes_per_cycle %0.3f", real'(decoded_bytes) / real'(decode_cycles - stall_cycles));
    end
    if (failures == 0 && checked_segments > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
