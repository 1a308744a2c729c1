// Acceptance testbench of dcmp_top
module dcmp_tb;

  // register map
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] ERRORS = 8'h03;
  localparam logic [7:0] DROPS = 8'h04;
  localparam logic [7:0] CONTINUATIONS = 8'h05;
  localparam logic [7:0] STAGED = 8'h06;
  localparam logic [7:0] SEGMENTS = 8'h10;
  localparam logic [7:0] STALLS = 8'h12;
  localparam logic [7:0] RESOLVED_BYTES = 8'h14;
  localparam logic [7:0] LISTED = 8'h16;
  localparam logic [7:0] STREAM_BASE = 8'h20;
  localparam logic [7:0] RING_STATUS = 8'hFF;

  localparam int STREAMS = 16;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 40.0;
  localparam int STALL_CYCLES = 20000;
  localparam logic [7:0] REVIEW3_STREAM = 8'h29;
  localparam int REVIEW3_SLOT_STALLS = 400;

  // sf_tready patterns of the sink
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;

  logic         fs_tvalid;
  logic         fs_tready;
  logic [127:0] fs_tdata;
  logic [15:0]  fs_tkeep;
  logic         fs_tlast;
  logic [3:0]   fs_tid;
  logic [63:0]  fs_tuser;

  logic         sf_tvalid;
  logic         sf_tready;
  logic [255:0] sf_tdata;
  logic [31:0]  sf_tkeep;
  logic         sf_tlast;
  logic [3:0]   sf_tid;
  logic [1:0]   sf_tuser;

  logic [15:0]  rg_in;
  logic         rg_in_vld;
  logic [15:0]  rg_out;
  logic         rg_out_vld;
  logic [4:0]   scan_out;

  real period_ns;
  string test;
  string case_name;
  string cases;
  int errors = 0;
  int lanes = 0;
  real deadline_ns;
  int error_limit = 100;
  string wrong_row = "";

  // current case: ring configuration and the model's figures
  logic [27:0] ring_words [256];
  int ring_count = 0;
  longint figures [string];

  dcmp_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fs_tvalid  (fs_tvalid),
    .fs_tready  (fs_tready),
    .fs_tdata   (fs_tdata),
    .fs_tkeep   (fs_tkeep),
    .fs_tlast   (fs_tlast),
    .fs_tid     (fs_tid),
    .fs_tuser   (fs_tuser),
    .sf_tvalid  (sf_tvalid),
    .sf_tready  (sf_tready),
    .sf_tdata   (sf_tdata),
    .sf_tkeep   (sf_tkeep),
    .sf_tlast   (sf_tlast),
    .sf_tid     (sf_tid),
    .sf_tuser   (sf_tuser),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .rg_in      (rg_in),
    .rg_in_vld  (rg_in_vld),
    .rg_out     (rg_out),
    .rg_out_vld (rg_out_vld),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (5'b0),
    .scan_out   (scan_out)
  );

  dcmp_tb_fetch fetch (
    .clk       (clk),
    .rst_n     (rst_n),
    .fs_tvalid (fs_tvalid),
    .fs_tready (fs_tready),
    .fs_tdata  (fs_tdata),
    .fs_tkeep  (fs_tkeep),
    .fs_tlast  (fs_tlast),
    .fs_tid    (fs_tid),
    .fs_tuser  (fs_tuser)
  );

  dcmp_tb_filter filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .sf_tvalid (sf_tvalid),
    .sf_tready (sf_tready),
    .sf_tdata  (sf_tdata),
    .sf_tkeep  (sf_tkeep),
    .sf_tlast  (sf_tlast),
    .sf_tid    (sf_tid),
    .sf_tuser  (sf_tuser)
  );

  dcmp_tb_ring ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .rst_n      (rst_n),
    .rg_in      (rg_in),
    .rg_in_vld  (rg_in_vld),
    .rg_out     (rg_out),
    .rg_out_vld (rg_out_vld)
  );

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR @%0t: %s", $realtime, text);
  endfunction

  function automatic int total_errors();
    return errors + fetch.errors + filter.errors + ring.errors;
  endfunction

  task automatic finish();
    int count;
    count = total_errors();
    $display("ring frames: %0d passed, %0d answered, %0d refused, %0d lost at a ring reset release",
             ring.passed_frames, ring.answered_frames, ring.bounced_frames, ring.dropped_frames);
    $display("test %s: %0d errors (fetch %0d, filter %0d, ring %0d, sequence %0d) at %0.1f us", test, count,
             fetch.errors, filter.errors, ring.errors, errors, $realtime / 1000.0);
    if (count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // clocks
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // ring clock starts at a phase that no core edge repeats
  initial begin
    ring_clk = 1'b0;
    #(3.217);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  // watchdog
  initial begin
    forever begin
      #(1000.0);
      if (total_errors() >= error_limit) begin
        $display("stopping after %0d errors", total_errors());
        finish();
      end
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns;%s", test, $realtime,
                       filter.missing()));
        finish();
      end
    end
  end

  // case files

  function automatic bit load_ring(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(file);
    for (int i = 0; i < 256; i++) begin
      ring_words[i] = '0;
    end
    $readmemh(path, ring_words);
    ring_count = -1;
    for (int i = 0; i < 256 && ring_count < 0; i++) begin
      if (ring_words[i][27:24] == 4'hE) begin
        ring_count = i;
      end else if (ring_words[i][27:24] != 4'h1) begin
        fail($sformatf("%s word %0d: leading digit %h, expected 1 or E", path, i,
                       ring_words[i][27:24]));
        return 1'b0;
      end
    end
    if (ring_count < 0) begin
      fail($sformatf("%s has no end word", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // optional NAME VALUE lines from the model
  function automatic bit load_figures(string path);
    int file;
    string line;
    string name;
    longint value;
    figures.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      return 1'b1;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() > 1) begin
        if ($sscanf(line, "%s %d", name, value) == 2) begin
          figures[name] = value;
        end else begin
          fail($sformatf("%s: cannot read line '%s'", path, line));
          $fclose(file);
          return 1'b0;
        end
      end
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // a case may give its expectation for another lane count beside the one for 8 lanes
  function automatic string lane_file(string folder, string stem, string extension);
    string path;
    int file;
    path = {folder, stem, $sformatf("_lanes%0d", lanes), extension};
    file = $fopen(path, "r");
    if (lanes == 8 || file == 0) begin
      return {folder, stem, extension};
    end
    $fclose(file);
    return path;
  endfunction

  task automatic load_case(string name);
    string folder;
    bit ok;
    folder = {cases, "/", name, "/"};
    ok = fetch.load({folder, "input.hex"});
    ok &= filter.load(name, lane_file(folder, "expect", ".hex"));
    ok &= load_ring({folder, "ring.hex"});
    ok &= load_figures(lane_file(folder, "figures", ".txt"));
    if (figures.exists("pause_beat")) begin
      fetch.pause_beat = int'(figures["pause_beat"]);
    end
    if (!ok) begin
      fail($sformatf("case %s cannot be loaded", name));
      finish();
    end
    case_name = name;
    $display("case %s: %0d input beats in %0d packets, %0d output beats, %0d ring writes", name,
             fetch.count, fetch.packets, filter.count, ring_count);
  endtask

  // resets

  task automatic core_reset(real length_ns);
    #($urandom_range(999) / 1000.0 * period_ns);
    rst_n = 1'b0;
    fetch.ready_allowed = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(real length_ns);
    #($urandom_range(9999) / 1000.0);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  // the start state is random, so the reset rules are judged once the resets have acted
  task automatic reset_checks_on();
    fetch.reset_checks = 1'b1;
    filter.reset_checks = 1'b1;
    ring.reset_checks = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(50.0);
    reset_checks_on();
    #(50.0);
    fork
      core_reset(0.0);
      ring_reset(0.0);
    join
    repeat (4) @(negedge ring_clk);
    read_lanes();
  endtask

  // configuration and traffic

  task automatic configure();
    for (int i = 0; i < ring_count; i++) begin
      if (ring_words[i][23:16] == CONTROL && ring_words[i][0]) begin
        fetch.ready_allowed = 1'b1;
      end
      ring.write(ring_words[i][23:16], ring_words[i][15:0]);
    end
  endtask

  task automatic start_case(string name);
    load_case(name);
    fetch.running = 1'b1;
    filter.armed = 1'b1;
    configure();
  endtask

  // until every beat is in and out, or nothing moves for too long
  // progress watchdog while a case runs
  longint progress_seen = 0;
  int quiet_cycles = 0;

  always @(posedge clk) begin
    if (filter.armed && !(fetch.done() && filter.remaining == 0)) begin
      if (fetch.accepted + filter.transfers != progress_seen) begin
        progress_seen = fetch.accepted + filter.transfers;
        quiet_cycles = 0;
      end else begin
        quiet_cycles++;
      end
      if (quiet_cycles == STALL_CYCLES) begin
        fail($sformatf("case %s: no transfer for %0d cycles; input at beat %0d of %0d;%s",
                       case_name, STALL_CYCLES, fetch.next, fetch.count, filter.missing()));
        finish();
      end
    end else begin
      quiet_cycles = 0;
    end
  end

  task automatic wait_traffic();
    while (!(fetch.done() && filter.remaining == 0)) begin
      @(posedge clk);
    end
  endtask

  task automatic expect_value(string what, logic [15:0] value, logic [15:0] expected);
    if (value !== expected) begin
      fail($sformatf("%s: read %h, expected %h", what, value, expected));
    end
  endtask

  // STATUS once the output is complete
  task automatic check_idle();
    logic [15:0] status;
    int polls;
    longint open;
    open = fetch.open_streams;
    polls = 0;
    ring.read(STATUS, status);
    while ((status[0] != (open == 0) || status[8:4] != 5'(open)) && polls < 20) begin
      repeat (20) @(negedge ring_clk);
      ring.read(STATUS, status);
      polls++;
    end
    if (status[0] != (open == 0) || status[8:4] != 5'(open)) begin
      fail($sformatf("case %s: STATUS %h after the last beat, expected idle %0d with %0d open streams",
                     case_name, status, open == 0, open));
    end
  endtask

  // counters read over the ring
  longint counter_errors = 0;
  longint counter_drops = 0;
  longint counter_continuations = 0;
  longint counter_staged = 0;
  longint counter_segments = 0;
  longint counter_stalls = 0;
  longint counter_resolved = 0;
  longint counter_listed = 0;

  task automatic read_counters();
    logic [15:0] value;
    logic [31:0] wide;
    ring.read(ERRORS, value);
    counter_errors = value;
    ring.read(DROPS, value);
    counter_drops = value;
    ring.read(CONTINUATIONS, value);
    counter_continuations = value;
    ring.read(STAGED, value);
    counter_staged = value;
    ring.read32(SEGMENTS, wide);
    counter_segments = wide;
    ring.read32(STALLS, wide);
    counter_stalls = wide;
    ring.read32(RESOLVED_BYTES, wide);
    counter_resolved = wide;
    ring.read32(LISTED, wide);
    counter_listed = wide;
    $display("case %s counters: ERRORS %0d DROPS %0d CONTINUATIONS %0d STAGED %0d SEGMENTS %0d STALLS %0d RESOLVED_BYTES %0d LISTED %0d",
             case_name, counter_errors, counter_drops, counter_continuations, counter_staged,
             counter_segments, counter_stalls, counter_resolved, counter_listed);
  endtask

  task automatic compare_counter(string figure, string counter, longint value);
    if (figures.exists(figure) && figures[figure] != value) begin
      fail($sformatf("case %s: %s read %0d, the model gives %s %0d", case_name, counter, value,
                     figure, figures[figure]));
    end
  endtask

  // the counters that the specification fixes for a case
  task automatic check_counters();
    read_counters();
    compare_counter("segments", "SEGMENTS", counter_segments);
    compare_counter("errors", "ERRORS", counter_errors);
    compare_counter("drops", "DROPS", counter_drops);
    if (figures.exists("decoded_bytes") && figures["decoded_bytes"] != filter.case_bytes) begin
      fail($sformatf("case %s: %0d bytes sent, the model gives %0d", case_name, filter.case_bytes,
                     figures["decoded_bytes"]));
    end
    // a packet with inplace set against the head condition is not staged, so staged_max is the floor
    if (figures.exists("inplace_packets")
        && (counter_staged > figures["inplace_packets"]
            || counter_staged + counter_continuations
               < (figures.exists("staged_max") ? figures["staged_max"] : figures["inplace_packets"]))) begin
      fail($sformatf("case %s: STAGED read %0d with CONTINUATIONS %0d, but %0d packets may be staged",
                     case_name, counter_staged, counter_continuations, figures["inplace_packets"]));
    end
    if (figures.exists("staged_max") && counter_staged > figures["staged_max"]) begin
      fail($sformatf("case %s: STAGED read %0d, but only %0d packets meet the head condition",
                     case_name, counter_staged, figures["staged_max"]));
    end
    if (figures.exists("stalls_min") && counter_stalls < figures["stalls_min"]) begin
      fail($sformatf("case %s: STALLS read %0d, but a full table must stall a lane at least %0d cycles",
                     case_name, counter_stalls, figures["stalls_min"]));
    end
    if (figures.exists("head_fill_bytes") && counter_resolved < figures["head_fill_bytes"]) begin
      fail($sformatf("case %s: RESOLVED_BYTES read %0d, below the %0d head bytes to fill", case_name,
                     counter_resolved, figures["head_fill_bytes"]));
    end
    if (counter_segments != filter.case_segments) begin
      fail($sformatf("case %s: SEGMENTS read %0d, %0d segments were sent", case_name,
                     counter_segments, filter.case_segments));
    end
  endtask

  task automatic finish_case();
    wait_traffic();
    check_idle();
    check_counters();
    filter.armed = 1'b0;
    fetch.running = 1'b0;
  endtask

  task automatic run_case(string name);
    start_case(name);
    finish_case();
  endtask

  task automatic read_lanes();
    logic [15:0] value;
    ring.read(ID, value);
    if (value[15:4] != 12'hDC0 || value[3:0] < 4'd6 || value[3:0] > 4'd8) begin
      fail($sformatf("ID read %h, expected DC0 with LANES of 6 to 8 in the low bits", value));
    end
    lanes = value[3:0] == 0 ? 1 : int'(value[3:0]);
  endtask

  // rate over the case: decoded bytes from the first input beat to the last output beat
  function automatic real lane_rate();
    longint cycles;
    cycles = filter.last_cycle - fetch.first_cycle + 1;
    if (cycles <= 0 || lanes == 0) begin
      return 0.0;
    end
    return real'(filter.case_bytes) / real'(cycles) / real'(lanes);
  endfunction

  function automatic longint case_cycles();
    return filter.last_cycle - fetch.first_cycle + 1;
  endfunction

  function automatic real fraction(longint numerator, longint denominator);
    return denominator == 0 ? 0.0 : real'(numerator) / real'(denominator);
  endfunction

  // register access rules and reset values
  task automatic check_registers();
    logic [15:0] value;
    read_lanes();
    ring.write(ID, 16'h0000);
    ring.read(ID, value);
    expect_value("ID after a write", value[15:4], 16'h0DC0);
    ring.read(CONTROL, value);
    expect_value("CONTROL after reset", value, 16'h0000);
    ring.read(STATUS, value);
    expect_value("STATUS after reset", value, 16'h0001);
    ring.write(STATUS, 16'h0000);
    ring.read(STATUS, value);
    expect_value("STATUS after a write", value, 16'h0001);
    for (int address = ERRORS; address <= STAGED; address++) begin
      ring.read(8'(address), value);
      expect_value($sformatf("counter %h after reset", address), value, 16'h0000);
    end
    for (int address = SEGMENTS; address <= LISTED + 1; address++) begin
      ring.read(8'(address), value);
      expect_value($sformatf("counter %h after reset", address), value, 16'h0000);
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      ring.read(STREAM_BASE + 8'(stream), value);
      expect_value($sformatf("STREAM[%0d] after reset", stream), value, 16'h0000);
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      ring.write(STREAM_BASE + 8'(stream), 16'(stream % 4));
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      ring.read(STREAM_BASE + 8'(stream), value);
      expect_value($sformatf("STREAM[%0d] after a write", stream), value, 16'(stream % 4));
      ring.write(STREAM_BASE + 8'(stream), 16'h0000);
    end
    ring.write(RING_STATUS, 16'h0001);
    ring.read(RING_STATUS, value);
    expect_value("RING_STATUS after clearing the sticky bit", value, 16'h0000);
  endtask

  // a write clears a counter, whatever it held
  task automatic check_counter_clear();
    logic [15:0] value;
    for (int address = ERRORS; address <= STAGED; address++) begin
      ring.write(8'(address), 16'h1234);
      ring.read(8'(address), value);
      expect_value($sformatf("counter %h after a write", address), value, 16'h0000);
    end
    for (int address = SEGMENTS; address <= LISTED + 1; address += 2) begin
      ring.write(8'(address), 16'h1234);
      ring.read(8'(address), value);
      expect_value($sformatf("counter %h after a write", address), value, 16'h0000);
      ring.read(8'(address + 1), value);
      expect_value($sformatf("counter %h after a write", address + 1), value, 16'h0000);
    end
  endtask

  // tests

  task automatic stop_ring_traffic();
    ring.traffic_percent = 0;
    while (ring.send_queue.size() > 0 || ring.send_position != 0) begin
      @(negedge ring_clk);
    end
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic wait_output_fraction(int percent);
    while (filter.remaining > filter.count - filter.count * percent / 100) begin
      @(posedge clk);
    end
  endtask

  // a core reset between two cases of one run
  task automatic between_cases();
    logic [15:0] value;
    core_reset(100.0);
    repeat (4) @(negedge ring_clk);
    ring.write(RING_STATUS, 16'h0001);
    ring.read(RING_STATUS, value);
    expect_value("RING_STATUS after clearing the sticky bit", value, 16'h0000);
  endtask

  task automatic print_rate_figures(string prefix);
    $display("FIGURE %slane_bytes_per_cycle %0.3f", prefix, lane_rate());
    $display("FIGURE %slane_stall_cycles %0d", prefix, counter_stalls);
    $display("FIGURE %scontinuations %0d", prefix, counter_continuations);
    $display("FIGURE %sresolver_bytes_per_segment %0.1f", prefix,
             fraction(counter_resolved, counter_segments));
    $display("FIGURE %sstaged_fraction %0.3f", prefix, fraction(counter_staged, fetch.packets));
  endtask

  // Performance regression: the workload's cycle count, first input beat to last output
  // beat, against the count of the RTL it was taken on (run top-28's bench). The run is
  // deterministic (its seed comes from the test's name), so any change in how the block
  // schedules its work, faster or slower, moves it. A change beyond the band fails; a
  // deliberate one updates the reference in the same commit, with the reason.
  localparam longint WORKLOAD_CYCLES = 55701;
  localparam real WORKLOAD_BAND = 0.005;

  task automatic test_workload();
    longint cycles;
    power_on();
    fetch.gap_percent = 0;
    filter.ready_mode = READY_ALWAYS;
    run_case("workload");
    cycles = case_cycles();
    $display("FIGURE cycles %0d", cycles);
    print_rate_figures("");
    if (real'(cycles) > real'(WORKLOAD_CYCLES) * (1.0 + WORKLOAD_BAND) ||
        real'(cycles) < real'(WORKLOAD_CYCLES) * (1.0 - WORKLOAD_BAND)) begin
      fail($sformatf("workload: %0d cycles, outside %0.1f%% of the reference %0d", cycles,
                     100.0 * WORKLOAD_BAND, WORKLOAD_CYCLES));
    end
  endtask

  task automatic test_formats();
    power_on();
    check_registers();
    fetch.gap_percent = 10;
    filter.ready_mode = READY_RANDOM;
    filter.ready_percent = 85;
    start_case("formats");
    flip_open_formats();
    finish_case();
    between_cases();
    run_case("encodings");
  endtask

  // a format written to an open stream reaches only its next first packet
  task automatic flip_open_formats();
    logic [15:0] open;
    logic [7:0] address;
    int flipped;
    while (fetch.next < fetch.count / 2) begin
      @(posedge clk);
    end
    open = fetch.open_now();
    flipped = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      address = STREAM_BASE + 8'(stream);
      if (open[stream] && configured(address) != 0) begin
        ring.write(address, configured(address) ^ 16'h0002);
        flipped++;
      end
    end
    if (flipped == 0) begin
      fail($sformatf("case %s: no stream open at the middle of the input", case_name));
    end
    $display("case %s: format flipped on %0d open streams at input beat %0d", case_name, flipped,
             fetch.next);
  endtask

  // a 32-bit counter read low half first while it counts never goes back
  task automatic read_during_traffic(logic [7:0] address);
    logic [31:0] value;
    logic [31:0] last;
    int reads;
    last = 0;
    reads = 0;
    while (!(fetch.done() && filter.remaining == 0)) begin
      ring.read32(address, value);
      reads++;
      if (value < last) begin
        fail($sformatf("counter %h read %h after %h: the halves were not held together", address,
                       value, last));
      end
      last = value;
    end
    $display("counter %h read %0d times during traffic, last %0d", address, reads, last);
  endtask

  task automatic test_review();
    power_on();
    fetch.gap_percent = 5;
    filter.ready_mode = READY_RANDOM;
    filter.ready_percent = 70;
    start_case("review");
    read_during_traffic(RESOLVED_BYTES);
    finish_case();
    check_counter_clear();
  endtask

  task automatic test_continuation();
    power_on();
    fetch.gap_percent = 0;
    filter.ready_mode = READY_ALWAYS;
    run_case("continuation");
    if (counter_continuations == 0) begin
      fail("case continuation: CONTINUATIONS read 0, no packet was decoded in its predecessor's bank");
    end
    between_cases();
    fetch.gap_percent = 10;
    filter.ready_mode = READY_RANDOM;
    filter.ready_percent = 80;
    run_case("limit");
  endtask

  task automatic test_errors();
    power_on();
    fetch.gap_percent = 10;
    filter.ready_mode = READY_RANDOM;
    filter.ready_percent = 85;
    run_case("errors");
    if (!figures.exists("errors") && counter_errors == 0) begin
      fail("case errors: ERRORS read 0");
    end
    between_cases();
    run_case("truncation");
  endtask

  task automatic test_backpressure();
    power_on();
    fetch.gap_percent = 40;
    filter.ready_mode = READY_STALLS;
    start_case("formats");
    wait_output_fraction(40);
    ring.write(CONTROL, 16'h0000);
    fetch.ready_allowed = 1'b0;
    repeat (3000) @(posedge clk);
    fetch.ready_allowed = 1'b1;
    ring.write(CONTROL, 16'h0001);
    finish_case();
  endtask

  // core reset alone in mid-traffic, then a ring read in the first ring cycle after it
  task automatic test_core_reset();
    logic [15:0] value;
    bit returned;
    bit answered;
    int attempts;
    power_on();
    fetch.gap_percent = 0;
    filter.ready_mode = READY_RANDOM;
    filter.ready_percent = 90;
    start_case("review");
    ring.traffic_percent = 20;
    wait_output_fraction(30);
    stop_ring_traffic();

    @(posedge clk);
    #($urandom_range(999) / 1000.0 * period_ns);
    rst_n = 1'b0;
    fetch.ready_allowed = 1'b0;
    fetch.running = 1'b0;
    filter.armed = 1'b0;
    $display("core reset asserted at input beat %0d, %0d output beats missing", fetch.next,
             filter.remaining);

    // during the reset: core registers refused, ring status answered
    repeat (2) @(negedge ring_clk);
    ring.try_once(1'b0, CONTROL, 16'h0, returned, answered, value);
    if (!returned || answered) begin
      fail($sformatf("read of CONTROL during the core reset: returned %b answered %b", returned,
                     answered));
    end
    ring.read(RING_STATUS, value);
    expect_value("RING_STATUS during the core reset", value, 16'h0003);
    ring.traffic_percent = 30;

    // the next case waits at a packet boundary with fs_tvalid high
    load_case("formats");
    fetch.running = 1'b1;
    #(100.0);
    stop_ring_traffic();

    @(negedge ring_clk);
    fork
      begin
        @(posedge ring_clk);
        #(0.1 + $urandom_range(9800) / 1000.0);
        rst_n = 1'b1;
      end
      ring.access(1'b0, CONTROL, 16'h0, value, attempts);
    join
    if (attempts < 2) begin
      fail("read of CONTROL in the first ring cycle after the core reset was answered at once");
    end
    expect_value("CONTROL after the core reset", value, 16'h0000);

    // configuration, counters and sticky bit after the reset
    for (int stream = 0; stream < STREAMS; stream++) begin
      ring.read(STREAM_BASE + 8'(stream), value);
      expect_value($sformatf("STREAM[%0d] after the core reset", stream), value, 16'h0000);
    end
    read_counters();
    if (counter_errors != 0 || counter_drops != 0 || counter_continuations != 0
        || counter_staged != 0 || counter_segments != 0 || counter_stalls != 0
        || counter_resolved != 0 || counter_listed != 0) begin
      fail("counters not cleared by the core reset");
    end
    ring.read(STATUS, value);
    expect_value("STATUS after the core reset", value, 16'h0001);
    ring.read(RING_STATUS, value);
    expect_value("RING_STATUS after the core reset", value, 16'h0001);
    ring.write(RING_STATUS, 16'h0001);
    ring.read(RING_STATUS, value);
    expect_value("RING_STATUS after clearing the sticky bit", value, 16'h0000);

    // the first packet goes in as soon as the block is enabled
    filter.armed = 1'b1;
    configure();
    finish_case();
  endtask

  // the configured value of a register from the case's ring writes
  function automatic logic [15:0] configured(logic [7:0] address);
    logic [15:0] value;
    value = 16'h0;
    for (int i = 0; i < ring_count; i++) begin
      if (ring_words[i][23:16] == address) begin
        value = ring_words[i][15:0];
      end
    end
    return value;
  endfunction

  bit interrupted_done = 0;
  int interrupted_tag = 0;

  // ring reset alone in mid-traffic, with an access in the node when it asserts
  task automatic test_ring_reset();
    logic [15:0] value;
    logic [7:0] address;
    bit returned;
    bit answered;
    bit second_answered;
    int attempts;
    power_on();
    fetch.gap_percent = 5;
    filter.ready_mode = READY_RANDOM;
    filter.ready_percent = 85;
    start_case("limit");
    ring.traffic_percent = 25;
    wait_output_fraction(30);
    stop_ring_traffic();

    // rewrite a configured value, so that either outcome leaves it unchanged
    address = STREAM_BASE;
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      if (configured(STREAM_BASE + 8'(stream)) != 0) begin
        address = STREAM_BASE + 8'(stream);
      end
    end
    interrupted_done = 1'b0;
    interrupted_tag = ring.next_tag;
    ring.traffic_percent = 80;
    repeat (8) @(posedge ring_clk);
    fork
      begin
        ring.try_once(1'b1, address, configured(address), returned, answered, value);
        interrupted_done = 1'b1;
      end
    join_none
    while (ring.sent_tag != interrupted_tag) begin
      @(posedge ring_clk);
    end
    repeat (4) @(posedge ring_clk);
    #(0.1 + $urandom_range(9800) / 1000.0);
    ring_rst_n = 1'b0;
    ring.traffic_percent = 0;
    ring.send_queue.delete();
    ring.noise = 1'b1;
    wait (interrupted_done);
    #(100.0);

    @(negedge ring_clk);
    ring.noise = 1'b0;
    fork
      begin
        @(posedge ring_clk);
        #(0.1 + $urandom_range(9800) / 1000.0);
        ring_rst_n = 1'b1;
      end
      ring.access(1'b0, ID, 16'h0, value, attempts);
    join
    expect_value("ID in the first ring cycle after the ring reset", value[15:4], 16'h0DC0);

    // no core register changed
    ring.read(CONTROL, value);
    expect_value("CONTROL after the ring reset", value, configured(CONTROL));
    for (int stream = 0; stream < STREAMS; stream++) begin
      ring.read(STREAM_BASE + 8'(stream), value);
      expect_value($sformatf("STREAM[%0d] after the ring reset", stream), value,
                   configured(STREAM_BASE + 8'(stream)));
    end
    ring.read(RING_STATUS, value);
    expect_value("RING_STATUS after the ring reset", value, 16'h0001);

    // a second access while one is performed goes round again
    ring.double_access(ID, CONTROL, value, second_answered);
    if (second_answered) begin
      fail("second access sent while the first was performed was answered");
    end

    ring.traffic_percent = 25;
    finish_case();
    stop_ring_traffic();
  endtask

  // random inputs, then resets; the ring goes quiet as its reset asserts, so a header comes first after it
  task automatic resets_from_random(bit core, bit ring_too, real core_delay_ns, real ring_delay_ns);
    if (core) begin
      fetch.noise = 1'b1;
      filter.checking = 1'b0;
      filter.armed = 1'b0;
      filter.ready_mode = READY_RANDOM;
      filter.ready_percent = 50;
    end
    if (ring_too) begin
      ring.checking = 1'b0;
      ring.noise = 1'b1;
    end
    #(200.0);
    fork
      if (core) begin
        #(core_delay_ns);
        rst_n = 1'b0;
        fetch.ready_allowed = 1'b0;
        #(RESET_MIN_NS);
        fetch.noise = 1'b0;
        rst_n = 1'b1;
      end
      if (ring_too) begin
        #(ring_delay_ns);
        ring_rst_n = 1'b0;
        ring.noise = 1'b0;
        ring.checking = 1'b1;
        #(RESET_MIN_NS);
        ring_rst_n = 1'b1;
      end
    join
    reset_checks_on();
    filter.checking = 1'b1;
    filter.ready_mode = READY_RANDOM;
    filter.ready_percent = 80;
    repeat (4) @(negedge ring_clk);
  endtask

  // a write to a core register with a reset at one point of its transfer
  task automatic reset_in_transfer(int step, bit core, bit ring_too);
    logic [15:0] old_value;
    logic [15:0] written;
    logic [15:0] value;
    logic [7:0] address;
    bit returned;
    bit answered;
    real phase;
    address = STREAM_BASE + 8'd5;
    ring.read(address, old_value);
    written = old_value ^ 16'h0003;
    phase = (step * 3.7) - 10.0 * $floor(step * 3.7 / 10.0);
    @(negedge ring_clk);
    fork
      ring.try_once(1'b1, address, written, returned, answered, value);
      begin
        @(posedge ring_clk);
        repeat (step) @(posedge ring_clk);
        #(phase);
        fork
          if (core) begin
            rst_n = 1'b0;
            fetch.ready_allowed = 1'b0;
            #(RESET_MIN_NS);
            rst_n = 1'b1;
          end
          if (ring_too) begin
            ring_rst_n = 1'b0;
            #(RESET_MIN_NS);
            ring_rst_n = 1'b1;
          end
        join
      end
    join
    repeat (4) @(negedge ring_clk);
    ring.read(address, value);
    if (core && value != 16'h0 && value != written) begin
      fail($sformatf("core reset %0d ring cycles into a write of %h: read %h", step, written,
                     value));
    end
    if (!core && value != old_value && value != written) begin
      fail($sformatf("ring reset %0d ring cycles into a write of %h over %h: read %h", step,
                     written, old_value, value));
    end
  endtask

  task automatic test_reset_min();
    logic [15:0] value;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    fetch.ready_allowed = 1'b1;

    // both from a random start state
    resets_from_random(1'b1, 1'b1, 0.0, 0.0);
    read_lanes();
    ring.read(CONTROL, value);
    expect_value("CONTROL after both resets", value, 16'h0000);
    ring.read(STATUS, value);
    expect_value("STATUS after both resets", value, 16'h0001);
    fetch.gap_percent = 5;
    run_case("formats");

    // core reset alone over random input
    resets_from_random(1'b1, 1'b0, 0.0, 0.0);
    ring.read(RING_STATUS, value);
    expect_value("RING_STATUS after a core reset alone", value, 16'h0001);
    ring.write(RING_STATUS, 16'h0001);
    run_case("resolver");

    // ring reset alone over random ring words
    resets_from_random(1'b0, 1'b1, 0.0, 0.0);
    ring.read(RING_STATUS, value);
    expect_value("RING_STATUS after a ring reset alone", value, 16'h0001);

    // both, overlapping in three ways
    resets_from_random(1'b1, 1'b1, 0.0, 20.0);
    resets_from_random(1'b1, 1'b1, 25.0, 0.0);
    resets_from_random(1'b1, 1'b1, 3.3, 3.3);
    ring.read(CONTROL, value);
    expect_value("CONTROL after both resets", value, 16'h0000);

    // at each ring cycle of a transfer into the core
    for (int step = 0; step < 12; step++) begin
      reset_in_transfer(step, 1'b1, 1'b0);
      reset_in_transfer(step, 1'b0, 1'b1);
      reset_in_transfer(step, 1'b1, 1'b1);
    end

    between_cases();
    run_case("errors");
  endtask

  function automatic string reset_name(bit ring_too);
    if (ring_too) begin
      return "core and ring resets";
    end
    return "core reset";
  endfunction

  // A reset of exactly the minimum length that ends just before a ring edge, so that a frame
  // sent now has its header taken on the first ring edge after the release.
  task automatic timed_reset(bit core, bit ring_too, output real delta);
    @(negedge ring_clk);
    delta = 5.1 + $urandom_range(480) / 100.0;
    #(10.0 - delta);
    if (core) begin
      rst_n = 1'b0;
      fetch.ready_allowed = 1'b0;
    end
    if (ring_too) begin
      ring_rst_n = 1'b0;
    end
  endtask

  task automatic timed_release(bit core, bit ring_too);
    #(RESET_MIN_NS);
    if (core) begin
      rst_n = 1'b1;
    end
    if (ring_too) begin
      ring_rst_n = 1'b1;
    end
  endtask

  // core reset of minimum length in mid-traffic: the next packet waits at the input from the
  // first cycle after it, and a ring access arrives on the first ring edge after it
  task automatic core_reset_edge(bit ring_too, string next_case);
    logic [15:0] value;
    real delta;
    int attempts;
    wait_output_fraction(30);
    stop_ring_traffic();
    timed_reset(1'b1, ring_too, delta);
    fetch.running = 1'b0;
    filter.armed = 1'b0;
    $display("%s of %0.0f ns at input beat %0d, %0d output beats missing",
             reset_name(ring_too), RESET_MIN_NS, fetch.next, filter.remaining);
    load_case(next_case);
    fetch.running = 1'b1;
    fork
      timed_release(1'b1, ring_too);
      begin
        #(20.0 + delta);
        ring.access(1'b0, CONTROL, 16'h0, value, attempts);
      end
    join
    if (attempts < 2) begin
      fail("read of CONTROL on the first ring edge after a core reset was answered at once");
    end
    expect_value("CONTROL after a core reset of minimum length", value, 16'h0000);
    if (!ring_too) begin
      ring.read(RING_STATUS, value);
      expect_value("RING_STATUS after a core reset of minimum length", value, 16'h0001);
    end
    ring.write(RING_STATUS, 16'h0001);
    read_counters();
    if (counter_segments != 0 || counter_stalls != 0 || counter_resolved != 0 || counter_listed != 0) begin
      fail("counters not cleared by a core reset of minimum length");
    end
    filter.armed = 1'b1;
    configure();
    finish_case();
  endtask

  // ring reset of minimum length in mid-traffic, with a write in the node as it asserts and an
  // access on the first ring edge after it
  task automatic ring_reset_edge();
    logic [15:0] value;
    logic [7:0] address;
    real delta;
    int attempts;
    bit returned;
    bit answered;
    start_case("limit");
    ring.traffic_percent = 25;
    wait_output_fraction(30);
    stop_ring_traffic();
    address = STREAM_BASE;
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      if (configured(STREAM_BASE + 8'(stream)) != 0) begin
        address = STREAM_BASE + 8'(stream);
      end
    end
    interrupted_done = 1'b0;
    interrupted_tag = ring.next_tag;
    fork
      begin
        ring.try_once(1'b1, address, configured(address), returned, answered, value);
        interrupted_done = 1'b1;
      end
    join_none
    while (ring.sent_tag != interrupted_tag) begin
      @(posedge ring_clk);
    end
    repeat (2) @(posedge ring_clk);
    timed_reset(1'b0, 1'b1, delta);
    fork
      timed_release(1'b0, 1'b1);
      begin
        #(20.0 + delta);
        ring.access(1'b0, ID, 16'h0, value, attempts);
      end
    join
    wait (interrupted_done);
    expect_value("ID on the first ring edge after a ring reset of minimum length", value[15:4], 16'h0DC0);
    ring.read(CONTROL, value);
    expect_value("CONTROL after a ring reset of minimum length", value, configured(CONTROL));
    for (int stream = 0; stream < STREAMS; stream++) begin
      ring.read(STREAM_BASE + 8'(stream), value);
      expect_value($sformatf("STREAM[%0d] after a ring reset of minimum length", stream), value,
                   configured(STREAM_BASE + 8'(stream)));
    end
    finish_case();
  endtask

  task automatic test_reset_edges();
    power_on();
    fetch.gap_percent = 0;
    filter.ready_mode = READY_RANDOM;
    filter.ready_percent = 90;
    start_case("review");
    ring.traffic_percent = 20;
    core_reset_edge(1'b0, "resolver");
    between_cases();
    ring_reset_edge();
    between_cases();
    start_case("records");
    ring.traffic_percent = 20;
    core_reset_edge(1'b1, "truncation");
  endtask

  // A write to a core register with a reset asserted at one point of its transfer. The core
  // register must read its reset value after a core reset, whatever the write had reached.
  logic [15:0] swept_value = 16'h0;

  task automatic reset_at(real offset_ns, bit core, bit ring_too);
    logic [15:0] written;
    logic [15:0] value;
    bit returned;
    bit answered;
    written = swept_value ^ 16'h0003;
    @(negedge ring_clk);
    fork
      ring.try_once(1'b1, STREAM_BASE + 8'd9, written, returned, answered, value);
      begin
        @(posedge ring_clk);
        #(offset_ns);
        if (core) begin
          rst_n = 1'b0;
          fetch.ready_allowed = 1'b0;
        end
        if (ring_too) begin
          ring_rst_n = 1'b0;
        end
        #(RESET_MIN_NS);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
    join
    while (!ring_rst_n || ring.core_release_edges < 6) begin
      @(negedge ring_clk);
    end
    ring.read(STREAM_BASE + 8'd9, value);
    if (core && value != 16'h0) begin
      fail($sformatf("%s %0.3f ns after the header of a write of %h: read %h, expected the reset value 0",
                     reset_name(ring_too), offset_ns, written, value));
    end
    if (!core && value != swept_value && value != written) begin
      fail($sformatf("ring reset %0.3f ns after the header of a write of %h over %h: read %h", offset_ns,
                     written, swept_value, value));
    end
    swept_value = value;
  endtask

  // A core reset in each core cycle of a register write between the clocks, from the ring
  // edge of its header to its answer, and each reset and both together in each ring cycle.
  task automatic test_reset_transfer();
    logic [15:0] value;
    longint first_edge;
    int ring_cycles;
    int core_steps;
    bit returned;
    bit answered;
    power_on();
    @(negedge ring_clk);
    first_edge = ring.ring_edge;
    ring.try_once(1'b1, STREAM_BASE + 8'd9, 16'h0001, returned, answered, value);
    ring_cycles = int'(ring.ring_edge - first_edge);
    swept_value = 16'h0001;
    if (!answered) begin
      fail("write before the reset sweep was not answered");
    end
    core_steps = int'($ceil(ring_cycles * RING_PERIOD_NS / period_ns));
    $display("a register write takes %0d ring cycles from its header to its answer: %0d core cycles swept",
             ring_cycles, core_steps);
    for (int step = 0; step < core_steps; step++) begin
      reset_at(step * period_ns + $urandom_range(99) / 100.0 * period_ns, 1'b1, 1'b0);
    end
    for (int step = 0; step < ring_cycles; step++) begin
      reset_at(step * RING_PERIOD_NS + 0.1 + $urandom_range(9800) / 1000.0, 1'b0, 1'b1);
      reset_at(step * RING_PERIOD_NS + 0.1 + $urandom_range(9800) / 1000.0, 1'b1, 1'b1);
    end
    between_cases();
    read_lanes();
    fetch.gap_percent = 5;
    filter.ready_mode = READY_RANDOM;
    filter.ready_percent = 80;
    run_case("truncation");
  endtask

  // One access on each ring edge from the third to the sixth after a core reset of minimum
  // length ends. Only the first two edges may leave it unanswered.
  task automatic test_core_reset_window();
    logic [15:0] value;
    real delta;
    bit returned;
    bit answered;
    power_on();
    ring.write(STREAM_BASE + 8'd3, 16'h0001);
    for (int edge_number = 3; edge_number <= 6; edge_number++) begin
      timed_reset(1'b1, 1'b0, delta);
      timed_release(1'b1, 1'b0);
      while (ring.core_release_edges < edge_number - 2) begin
        @(negedge ring_clk);
      end
      ring.try_once(1'b0, STREAM_BASE + 8'd3, 16'h0, returned, answered, value);
      if (!answered) begin
        fail($sformatf("read whose header arrived on ring edge %0d after a core reset ended was not answered",
                       edge_number));
      end else begin
        expect_value($sformatf("STREAM[3] on ring edge %0d after a core reset", edge_number), value, 16'h0000);
      end
      ring.write(STREAM_BASE + 8'd3, 16'h0001);
    end
  endtask

  task automatic test_eight_streams();
    power_on();
    fetch.gap_percent = 0;
    filter.ready_mode = READY_ALWAYS;
    run_case("eight_streams");
    $display("FIGURE eight_streams_lane_bytes_per_cycle %0.3f", lane_rate());
    $display("FIGURE eight_streams_continuations %0d", counter_continuations);
  endtask

  task automatic test_resolver();
    power_on();
    fetch.gap_percent = 0;
    filter.ready_mode = READY_ALWAYS;
    run_case("resolver");
    $display("FIGURE resolver_case_bytes_per_segment %0.1f",
             fraction(counter_resolved, counter_segments));
    $display("FIGURE resolver_case_stall_cycles %0d", counter_stalls);

    // lanes are all idle after the reset, which the records case needs
    between_cases();
    run_case("records");
  endtask

  task automatic test_review2();
    power_on();
    fetch.gap_percent = 5;
    filter.ready_mode = READY_RANDOM;
    filter.ready_percent = 80;
    run_case("review2");
  endtask

  // Resolver: flags along a chain, heads read in a continuation, the operation limit

  // At 6 lanes twelve open streams hold every bank, so successors become continuations.
  task automatic expect_continuations();
    if (lanes <= 6 && counter_continuations == 0) begin
      fail($sformatf("case %s: CONTINUATIONS read 0 with twelve streams open", case_name));
    end
  endtask

  task automatic test_error_chain();
    power_on();
    fetch.gap_percent = 5;
    filter.ready_mode = READY_RANDOM;
    filter.ready_percent = 85;
    run_case("error_chain");
    between_cases();
    run_case("error_chain_continued");
    expect_continuations();
  endtask

  task automatic test_continuation_head_copy();
    power_on();
    fetch.gap_percent = 0;
    filter.ready_mode = READY_ALWAYS;
    run_case("continued_head_copies");
    expect_continuations();
  endtask

  task automatic test_op_queue_full();
    power_on();
    fetch.gap_percent = 0;
    filter.ready_mode = READY_RANDOM;
    filter.ready_percent = 80;
    run_case("resolver_load");
  endtask

  // Third review

  // A first packet for a stream number is taken only after every older segment of that number
  // has left, and the held newest segment leaves while that packet is presented.
  bit order_check = 1'b0;
  bit between_packets = 1'b1;
  int packets_taken [STREAMS];
  int order_violations = 0;

  always @(posedge clk) begin
    if (order_check && rst_n && fetch.running && fs_tvalid && fs_tready) begin
      if (between_packets && fs_tuser[54] && packets_taken[fs_tid] > 0
          && (filter.segment[fs_tid] < packets_taken[fs_tid] || wrong_row == "56")) begin
        order_violations++;
        fail($sformatf("review3 row 56: first packet of stream %0d taken with %0d of its %0d older segments sent",
                       fs_tid, filter.segment[fs_tid], packets_taken[fs_tid]));
      end
      if (fs_tlast) begin
        packets_taken[fs_tid]++;
      end
      between_packets = fs_tlast;
    end
  end

  function automatic void review_row(string row, int errors_before, string what);
    $display("review3 row %s: %s: %s", row, what, total_errors() == errors_before ? "pass" : "FAIL");
  endfunction

  // Handshakes fall with their reset pins, also for a beat offered in the cycle the pin falls.
  task automatic pin_fall(string next_case);
    int errors_before;
    errors_before = total_errors();
    wait_output_fraction(30);
    stop_ring_traffic();
    while (!(fs_tvalid && fs_tready)) begin
      @(posedge clk);
    end
    @(posedge clk);
    #(period_ns - 0.020);
    if (!fs_tvalid) begin
      fail("review3 row 60: no beat offered in the cycle chosen for the reset");
    end
    rst_n = 1'b0;
    fetch.ready_allowed = 1'b0;
    #(0.002);
    if ((fs_tready !== 1'b0 || sf_tvalid !== 1'b0) != (wrong_row == "60")) begin
      fail($sformatf("review3 row 60: 2 ps after rst_n fell, fs_tready %b and sf_tvalid %b", fs_tready,
                     sf_tvalid));
    end
    fetch.running = 1'b0;
    fetch.restart();
    filter.armed = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring.write(RING_STATUS, 16'h0001);

    // the ring node's output, cut while it sends an answer
    fork
      begin
        bit returned;
        bit answered;
        logic [15:0] value;
        ring.try_once(1'b0, ID, 16'h0, returned, answered, value);
      end
      begin
        while (!rg_out_vld) begin
          @(posedge ring_clk);
        end
        #(2.0);
        ring_rst_n = 1'b0;
        #(0.002);
        if (rg_out_vld !== 1'b0) begin
          fail("review3 row 60: rg_out_vld high 2 ps after ring_rst_n fell");
        end
        #(RESET_MIN_NS);
        ring_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge ring_clk);
    review_row("60", errors_before, "fs_tready, sf_tvalid and rg_out_vld fall with their pins");
    run_case(next_case);
  endtask

  // An access cut by a core reset comes back unanswered, never lost.
  task automatic core_reset_cuts_access();
    int errors_before;
    int bounced;
    bit returned;
    bit answered;
    logic [15:0] value;
    errors_before = total_errors();
    bounced = 0;
    for (int step = 0; step < 40; step++) begin
      @(negedge ring_clk);
      fork
        ring.try_once(1'b1, REVIEW3_STREAM, 16'(step & 3), returned, answered, value);
        begin
          @(posedge ring_clk);
          #(step * 0.75);
          rst_n = 1'b0;
          fetch.ready_allowed = 1'b0;
          #(RESET_MIN_NS);
          rst_n = 1'b1;
        end
      join
      if (!returned) begin
        fail($sformatf("review3 row 59: write cut by a core reset %0.2f ns after its header was not returned",
                       step * 0.75));
      end else if (!answered) begin
        bounced++;
        if (wrong_row == "59") begin
          fail("review3 row 59: wrong expectation, every cut write answered");
        end
      end
      while (ring.core_release_edges < 6) begin
        @(negedge ring_clk);
      end
    end
    $display("review3 row 59: %0d of 40 writes cut by a core reset came back unanswered", bounced);
    if (bounced == 0) begin
      fail("review3 row 59: no core reset met an access in the core");
    end
    ring.write(RING_STATUS, 16'h0001);
    review_row("59", errors_before, "an access cut by a core reset leaves unanswered and is sent again");
  endtask

  // After a ring reset the master's first header arrives on the third ring edge.
  task automatic ring_reset_first_header();
    int errors_before;
    bit returned;
    bit answered;
    logic [15:0] value;
    errors_before = total_errors();
    stop_ring_traffic();
    for (int trial = 0; trial < 4; trial++) begin
      @(negedge ring_clk);
      #($urandom_range(8000) / 1000.0);
      ring_rst_n = 1'b0;
      #(RESET_MIN_NS + $urandom_range(9000) / 1000.0);
      ring_rst_n = 1'b1;
      while (ring.ring_release_edges < 1) begin
        @(negedge ring_clk);
      end
      @(negedge ring_clk);
      ring.try_once(1'b0, ID, 16'h0, returned, answered, value);
      if (!answered || (value[15:4] != 12'hDC0) != (wrong_row == "61")) begin
        fail($sformatf("review3 row 61: read of ID whose header arrived on ring edge 3 after a ring reset: returned %b answered %b value %h",
                       returned, answered, value));
      end
    end
    review_row("61", errors_before, "a header on the third ring edge after a ring reset is a header");
  endtask

  // A response waits for two adjacent free output cycles.
  task automatic response_between_frames();
    int errors_before;
    bit answered;
    logic [15:0] value;
    longint last_passing;
    errors_before = total_errors();
    stop_ring_traffic();
    ring.gapped_access(ID, 30, answered, value, last_passing);
    if (!answered || (value[15:4] != 12'hDC0) != (wrong_row == "62")) begin
      fail($sformatf("review3 row 62: read of ID among frames one cycle apart: answered %b value %h",
                     answered, value));
    end
    review_row("62", errors_before, "a response among passing frames one cycle apart is sent whole");
  endtask

  task automatic test_review3();
    int errors_before;
    power_on();
    fetch.gap_percent = 0;
    filter.ready_mode = READY_RANDOM;
    filter.ready_percent = 85;
    errors_before = total_errors();
    run_case("review3");
    review_row("42 to 50", errors_before, "case review3");

    between_cases();
    filter.ready_mode = READY_ALWAYS;
    errors_before = total_errors();
    run_case("review3_slots");
    $display("FIGURE review3_slots_stall_cycles %0d", counter_stalls);
    review_row("51", errors_before, "case review3_slots completes in order");

    between_cases();
    filter.ready_mode = READY_RANDOM;
    filter.ready_percent = 90;
    errors_before = total_errors();
    run_case("review3_continue");
    if (counter_continuations == 0) begin
      fail("case review3_continue: CONTINUATIONS read 0");
    end
    review_row("42, 48, 49", errors_before, "case review3_continue");

    between_cases();
    start_case("review3");
    pin_fall("review3_slots");
    core_reset_cuts_access();
    ring_reset_first_header();
    response_between_frames();
  endtask

  // Rows on limits and errors that the first revision of the RTL did not follow
  task automatic test_review3_limits();
    int errors_before;
    logic [15:0] value;
    power_on();
    fetch.gap_percent = 0;
    filter.ready_mode = READY_ALWAYS;

    errors_before = total_errors();
    order_check = 1'b1;
    foreach (packets_taken[i]) begin
      packets_taken[i] = 0;
    end
    run_case("review3_errors");
    order_check = 1'b0;
    review_row("56, 57", errors_before, "case review3_errors");

    between_cases();
    errors_before = total_errors();
    run_case("review3_flags");
    review_row("58, 66", errors_before, "case review3_flags");

    between_cases();
    errors_before = total_errors();
    run_case("review3_slots");
    $display("FIGURE review3_slots_stall_cycles %0d", counter_stalls);
    if (counter_stalls > (wrong_row == "52" ? -1 : REVIEW3_SLOT_STALLS)) begin
      fail($sformatf("review3 row 52: STALLS read %0d on review3_slots, above %0d", counter_stalls,
                     REVIEW3_SLOT_STALLS));
    end
    review_row("52", errors_before, "review3_slots stalls");

    errors_before = total_errors();
    stop_ring_traffic();
    ring.write(RING_STATUS, 16'h0001);
    ring_reset(RESET_MIN_NS);
    repeat (4) @(negedge ring_clk);
    ring.read(RING_STATUS, value);
    expect_value("review3 row 63: RING_STATUS after a ring reset alone", value,
                 wrong_row == "63" ? 16'h0000 : 16'h0001);
    review_row("63", errors_before, "RING_STATUS bit 0 after a ring reset");
  endtask

  // Output order, descriptor checks and drain rate

  longint output_cycle = 0;
  longint output_first [STREAMS];
  longint output_last [STREAMS];
  logic [1:0] output_first_user [STREAMS];

  always @(posedge clk) begin
    output_cycle++;
    if (rst_n && sf_tvalid && sf_tready) begin
      if (output_first[sf_tid] < 0) begin
        output_first[sf_tid] = output_cycle;
        output_first_user[sf_tid] = sf_tuser;
      end
      output_last[sf_tid] = output_cycle;
    end
  end

  task automatic clear_output_times();
    foreach (output_first[i]) begin
      output_first[i] = -1;
      output_last[i] = -1;
      output_first_user[i] = 2'b00;
    end
  endtask

  function automatic void verdict(string what, bit ok);
    if (!ok) begin
      fail({test, ": ", what});
    end
    $display("%s check: %s: %s", test, what, ok ? "pass" : "FAIL");
  endfunction

  task automatic order_check_on();
    order_check = 1'b1;
    between_packets = 1'b1;
    foreach (packets_taken[i]) begin
      packets_taken[i] = 0;
    end
  endtask

  // The first packet of the new stream waits at the input for 2000 cycles of output stall,
  // 3000 cycles after the old stream's only packet went in.
  localparam int HOLD_PAUSE_CYCLES = 3000;
  localparam int HOLD_STALL_CYCLES = 2000;

  task automatic test_first_packet_hold();
    int violations;
    int filter_errors;
    int waiting;
    power_on();
    fetch.gap_percent = 0;
    fetch.pause_cycles = HOLD_PAUSE_CYCLES;
    filter.ready_mode = READY_RANDOM;
    filter.ready_percent = 0;
    order_check_on();
    violations = order_violations;
    filter_errors = filter.errors;
    start_case("first_packet_hold");
    while (fetch.next < int'(figures["pause_beat"]) || !fs_tvalid) begin
      @(posedge clk);
    end
    waiting = 0;
    repeat (HOLD_STALL_CYCLES) begin
      @(negedge clk);
      waiting += int'(fs_tvalid && !fs_tready && fetch.next == int'(figures["pause_beat"]));
    end
    verdict($sformatf("the new packet's first beat presented while no output beat has left (%0d transfers)",
                      filter.transfers), filter.transfers == 0);
    verdict($sformatf("fs_tready low for the new packet's first beat through the output stall (%0d of %0d cycles)",
                      waiting, HOLD_STALL_CYCLES), waiting == HOLD_STALL_CYCLES);
    filter.ready_mode = READY_ALWAYS;
    finish_case();
    order_check = 1'b0;
    verdict("first packet on stream 3 taken only after the old segment's 63 beats have left",
            order_violations == violations);
    verdict("every beat of both segments as the model gives", filter.errors == filter_errors);
  endtask

  // L below 4096 without last, released as the stream's last by a first packet
  task automatic test_short_segment_flag();
    int filter_errors;
    power_on();
    fetch.gap_percent = 0;
    filter.ready_mode = READY_ALWAYS;
    clear_output_times();
    filter_errors = filter.errors;
    run_case("short_segment_flag");
    for (int tid = 6; tid <= 7; tid++) begin
      verdict($sformatf("held segment of stream %0d (L = %0d, last clear) leaves with sf_tuser %b, expected 11",
                        tid, tid == 6 ? 3000 : 4095, output_first_user[tid]),
              output_first_user[tid] == 2'b11);
    end
    verdict($sformatf("ERRORS reads %0d, expected %0d (two flagged segments, two reused numbers)",
                      counter_errors, figures["errors"]), counter_errors == figures["errors"]);
    verdict("every beat as the model gives", filter.errors == filter_errors);
  endtask

  // inplace set against the head condition: streamed or staged whole, never staged in place
  task automatic test_inplace_head();
    int filter_errors;
    power_on();
    fetch.gap_percent = 0;
    filter.ready_mode = READY_ALWAYS;
    filter_errors = filter.errors;
    run_case("inplace_head");
    verdict($sformatf("STAGED reads %0d with CONTINUATIONS %0d, expected the %0d packets with inplace set that meet the head condition",
                      counter_staged, counter_continuations, figures["staged_max"]),
            counter_staged == figures["staged_max"] && counter_continuations == 0);
    verdict("every beat as the model gives", filter.errors == filter_errors);
  endtask

  // Output stalls near the end of stream 3's segments, one a segment. In output_stall the
  // other two streams' packets come in turn with stream 3's. In output_stall_late each short
  // stream between them waits at the input until a stall has begun, so that it resolves
  // while an engine still holds stream 3's last beats and the other engine is idle.
  localparam int STALL_POINTS = 8;
  localparam int STALL_TID = 3;
  localparam int STALL_BEATS [STALL_POINTS] = '{124, 112, 125, 118, 123, 127, 126, 121};
  localparam int STALL_LENGTHS [STALL_POINTS] = '{8000, 50, 3000, 300, 2000, 5000, 1000, 8000};
  localparam int LATE_HOLD_CYCLES = 1000000;

  // input word layout
  localparam int INPUT_TLAST_BIT = 144;
  localparam int INPUT_TID_LSB = 212;

  int late_starts [$];

  task automatic find_late_packets();
    late_starts.delete();
    for (int i = 0; i < fetch.count; i++) begin
      if ((i == 0 || fetch.beats[i - 1][INPUT_TLAST_BIT])
          && fetch.beats[i][INPUT_TID_LSB +: 4] != 4'(STALL_TID)) begin
        late_starts.push_back(i);
      end
    end
  endtask

  task automatic stall_near_end(int point, bit release_late);
    int filter_errors;
    int beat;
    filter_errors = filter.errors;
    @(negedge clk);
    while (!(sf_tvalid && sf_tid == 4'(STALL_TID)
             && (filter.segment[STALL_TID] > point
                 || (filter.segment[STALL_TID] == point
                     && filter.beat[STALL_TID] >= STALL_BEATS[point])))) begin
      @(negedge clk);
    end
    beat = filter.segment[STALL_TID] == point ? filter.beat[STALL_TID] : -1;
    filter.ready_mode = READY_RANDOM;
    filter.ready_percent = 0;
    filter.sf_tready = 1'b0;

    // the held packet goes in, and the input stops again before the next one
    if (release_late) begin
      fetch.pause_beat = point + 1 < late_starts.size() ? late_starts[point + 1] : -1;
      fetch.pause_left = 0;
    end

    repeat (STALL_LENGTHS[point]) @(posedge clk);
    filter.ready_mode = READY_ALWAYS;
    while (filter.segment[STALL_TID] <= point && filter.remaining > 0) begin
      @(posedge clk);
    end
    verdict($sformatf("case %s: stall of %0d cycles at beat %0d of stream 3's segment %0d: its beats once, in order, sf_tlast right",
                      case_name, STALL_LENGTHS[point], beat, point),
            filter.errors == filter_errors && beat == STALL_BEATS[point]);
  endtask

  task automatic test_output_stall_order();
    int filter_errors;
    power_on();
    fetch.gap_percent = 0;
    filter.ready_mode = READY_ALWAYS;
    filter_errors = filter.errors;
    start_case("output_stall");
    for (int point = 0; point < STALL_POINTS; point++) begin
      stall_near_end(point, 1'b0);
    end
    finish_case();
    verdict("case output_stall: every beat as the model gives", filter.errors == filter_errors);

    between_cases();
    filter_errors = filter.errors;
    load_case("output_stall_late");
    find_late_packets();
    fetch.pause_beat = late_starts[0];
    fetch.pause_cycles = LATE_HOLD_CYCLES;
    fetch.running = 1'b1;
    filter.armed = 1'b1;
    configure();
    for (int point = 0; point < STALL_POINTS; point++) begin
      stall_near_end(point, 1'b1);
    end
    finish_case();
    verdict("case output_stall_late: every beat as the model gives", filter.errors == filter_errors);
  endtask

  // one full segment, and one each of two streams, resolved while sf_tready is low
  localparam int DRAIN_STALL_CYCLES = 8000;
  localparam int DRAIN_SEGMENT_CYCLES = 256;

  task automatic drain_after_stall(string name);
    longint transfers;
    clear_output_times();
    transfers = filter.transfers;
    filter.ready_mode = READY_RANDOM;
    filter.ready_percent = 0;
    start_case(name);
    repeat (DRAIN_STALL_CYCLES) @(posedge clk);
    verdict($sformatf("case %s: every packet taken and no beat sent during the stall", name),
            fetch.done() && filter.transfers == transfers);
    filter.ready_mode = READY_ALWAYS;
    finish_case();
  endtask

  function automatic longint drain_cycles(int first_tid, int last_tid);
    longint first;
    longint last;
    first = output_first[first_tid];
    last = output_last[first_tid];
    for (int tid = first_tid; tid <= last_tid; tid++) begin
      first = output_first[tid] < first ? output_first[tid] : first;
      last = output_last[tid] > last ? output_last[tid] : last;
    end
    return last - first + 1;
  endfunction

  task automatic test_drain_rate();
    longint cycles;
    power_on();
    fetch.gap_percent = 0;
    drain_after_stall("drain_single");
    cycles = drain_cycles(0, 0);
    $display("FIGURE drain_single_cycles %0d", cycles);
    verdict($sformatf("one segment's 128 beats in %0d cycles from first to last, at most %0d", cycles,
                      DRAIN_SEGMENT_CYCLES), cycles <= DRAIN_SEGMENT_CYCLES);

    between_cases();
    drain_after_stall("drain_pair");
    for (int tid = 0; tid <= 1; tid++) begin
      cycles = drain_cycles(tid, tid);
      verdict($sformatf("stream %0d's 128 beats in %0d cycles, at most %0d", tid, cycles,
                        DRAIN_SEGMENT_CYCLES), cycles <= DRAIN_SEGMENT_CYCLES);
    end
    cycles = drain_cycles(0, 1);
    $display("FIGURE drain_pair_cycles %0d", cycles);
    verdict($sformatf("both segments' 256 beats in %0d cycles from the first beat to the last, at most %0d",
                      cycles, DRAIN_SEGMENT_CYCLES), cycles <= DRAIN_SEGMENT_CYCLES);
  endtask

  initial begin
    int seed;
    errors = 0;
    lanes = 8;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("wrong=%s", wrong_row));
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test[i]) begin
        seed = seed * 31 + int'(test[i]);
      end
    end
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
    case (test)
      "op_queue_full": deadline_ns = 300000.0;
      "workload", "reset_min", "backpressure", "review2": deadline_ns = 300000.0;
      "review3", "review3_limits": deadline_ns = 400000.0;
      default: deadline_ns = 150000.0;
    endcase

    case (test)
      "error_chain": test_error_chain();
      "continuation_head_copy": test_continuation_head_copy();
      "op_queue_full": test_op_queue_full();
      "workload": test_workload();
      "formats": test_formats();
      "review": test_review();
      "continuation": test_continuation();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "reset_min": test_reset_min();
      "eight_streams": test_eight_streams();
      "resolver": test_resolver();
      "review2": test_review2();
      "reset_edges": test_reset_edges();
      "reset_transfer": test_reset_transfer();
      "core_reset_window": test_core_reset_window();
      "review3": test_review3();
      "review3_limits": test_review3_limits();
      "first_packet_hold": test_first_packet_hold();
      "short_segment_flag": test_short_segment_flag();
      "inplace_head": test_inplace_head();
      "output_stall_order": test_output_stall_order();
      "drain_rate": test_drain_rate();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish();
  end

endmodule
