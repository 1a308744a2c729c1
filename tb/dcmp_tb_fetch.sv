// Fetch stream source: plays a case's input beats onto fs_*
module dcmp_tb_fetch (
  input  logic         clk,
  input  logic         rst_n,
  output logic         fs_tvalid,
  input  logic         fs_tready,
  output logic [127:0] fs_tdata,
  output logic [15:0]  fs_tkeep,
  output logic         fs_tlast,
  output logic [3:0]   fs_tid,
  output logic [63:0]  fs_tuser
);

  localparam int DEPTH = 1 << 17;
  localparam int PAUSE_CYCLES = 2000;
  localparam int STREAMS = 16;

  // word layout: {mark, tid, tuser, 3'b000, tlast, tkeep, tdata}
  localparam int MARK_LSB = 216;
  localparam int TID_LSB = 212;
  localparam int TUSER_LSB = 148;
  localparam int TLAST_BIT = 144;
  localparam int TKEEP_LSB = 128;

  logic [223:0] beats [DEPTH];
  int count = 0;
  int packets = 0;
  int pause_beat = 0;
  int pause_cycles = PAUSE_CYCLES;
  int open_streams = 0;
  int next = 0;
  int accepted = 0;
  int gap_percent = 0;
  bit running = 0;
  bit noise = 0;
  bit ready_allowed = 0;
  bit reset_checks = 0;
  bit holding = 0;
  int pause_left = 0;
  longint cycle = 0;
  longint first_cycle = 0;
  longint last_cycle = 0;
  int errors = 0;
  int error_prints = 0;

  function automatic void fail(string text);
    errors++;
    if (error_prints < 30) begin
      error_prints++;
      $display("BENCH ERROR fetch @%0t: %s", $realtime, text);
    end
  endfunction

  function automatic logic [3:0] mark_of(int index);
    return beats[index][MARK_LSB +: 4];
  endfunction

  // load a case's input.hex; returns 0 when the file is missing or malformed
  function automatic bit load(string path);
    int file;
    bit first_beat;
    bit open [STREAMS];
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(file);
    for (int i = 0; i < DEPTH; i++) begin
      beats[i] = '0;
    end
    $readmemh(path, beats);
    count = -1;
    packets = 0;
    first_beat = 1'b1;
    foreach (open[stream]) begin
      open[stream] = 1'b0;
    end
    for (int i = 0; i < DEPTH && count < 0; i++) begin
      if (mark_of(i) == 4'hE) begin
        count = i;
      end else if (mark_of(i) != 4'h1) begin
        fail($sformatf("%s word %0d: leading digit %h, expected 1 or E", path, i, mark_of(i)));
        return 1'b0;
      end else begin
        if (first_beat) begin
          open[beats[i][TID_LSB +: 4]] = !beats[i][TUSER_LSB + 55];
        end
        first_beat = beats[i][TLAST_BIT];
        if (beats[i][TLAST_BIT]) begin
          packets++;
        end
      end
    end
    open_streams = 0;
    foreach (open[stream]) begin
      open_streams += int'(open[stream]);
    end
    if (count < 0) begin
      fail($sformatf("%s has no end word", path));
      return 1'b0;
    end
    next = 0;
    accepted = 0;
    first_cycle = -1;
    last_cycle = -1;
    holding = 1'b0;
    pause_left = 0;
    pause_beat = -1;
    return 1'b1;
  endfunction

  // streams whose first packet has gone in and whose last has not
  function automatic logic [15:0] open_now();
    logic [15:0] open;
    bit first_beat;
    logic [3:0] tid;
    open = '0;
    first_beat = 1'b1;
    for (int i = 0; i < next; i++) begin
      if (first_beat) begin
        tid = beats[i][TID_LSB +: 4];
        open[tid] = !beats[i][TUSER_LSB + 55];
      end
      first_beat = beats[i][TLAST_BIT];
    end
    return open;
  endfunction

  function automatic bit done();
    return next >= count;
  endfunction

  task automatic present(int index);
    fs_tvalid <= 1'b1;
    fs_tdata <= beats[index][127:0];
    fs_tkeep <= beats[index][TKEEP_LSB +: 16];
    fs_tlast <= beats[index][TLAST_BIT];
    fs_tid <= beats[index][TID_LSB +: 4];
    fs_tuser <= beats[index][TUSER_LSB +: 64];
  endtask

  always @(posedge clk) begin
    cycle++;

    // no transfer while in reset or disabled
    if (reset_checks && !rst_n && fs_tready) begin
      fail("fs_tready high while rst_n is low");
    end else if (reset_checks && rst_n && !ready_allowed && fs_tready && !noise) begin
      fail("fs_tready high while CONTROL.enable is clear");
    end

    // beat taken
    if (fs_tvalid && fs_tready && rst_n && running && holding) begin
      holding = 1'b0;
      next++;
      accepted++;
      if (first_cycle < 0) begin
        first_cycle = cycle;
      end
      last_cycle = cycle;
    end

    // next beat, with gaps and pauses only between beats
    if (noise) begin
      fs_tvalid <= 1'($urandom_range(1));
      fs_tdata <= {$urandom, $urandom, $urandom, $urandom};
      fs_tkeep <= 16'($urandom);
      fs_tlast <= 1'($urandom_range(1));
      fs_tid <= 4'($urandom);
      fs_tuser <= {$urandom, $urandom};
    end else if (running && !done()) begin
      if (!holding) begin
        if (next == pause_beat) begin
          pause_left = pause_cycles;
          pause_beat = -1;
        end
        if (pause_left > 0) begin
          pause_left--;
          fs_tvalid <= 1'b0;
        end else if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
          fs_tvalid <= 1'b0;
        end else begin
          present(next);
          holding = 1'b1;
        end
      end
    end else if (!holding) begin
      fs_tvalid <= 1'b0;
    end
  end

  // restart at a packet boundary of a new case; what was presented is dropped
  task automatic restart();
    holding = 1'b0;
    fs_tvalid <= 1'b0;
  endtask

  initial begin
    fs_tvalid = 1'b0;
    fs_tdata = '0;
    fs_tkeep = '0;
    fs_tlast = 1'b0;
    fs_tid = '0;
    fs_tuser = '0;
  end

endmodule
