// Scan filter sink: drives sf_tready and checks every output beat
module dcmp_tb_filter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sf_tvalid,
  output logic         sf_tready,
  input  logic [255:0] sf_tdata,
  input  logic [31:0]  sf_tkeep,
  input  logic         sf_tlast,
  input  logic [3:0]   sf_tid,
  input  logic [1:0]   sf_tuser
);

  localparam int DEPTH = 1 << 17;
  localparam int STREAMS = 16;

  // ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  // word layout: {kind, tid, 2'b00, tuser, 3'b000, tlast, tkeep, tdata}
  localparam int KIND_LSB = 300;
  localparam int TID_LSB = 296;
  localparam int TUSER_LSB = 292;
  localparam int TLAST_BIT = 288;
  localparam int TKEEP_LSB = 256;

  logic [303:0] expected [DEPTH];
  int count = 0;
  int position [STREAMS];
  int segment [STREAMS];
  int beat [STREAMS];
  int remaining = 0;
  bit armed = 0;
  bit checking = 1'b1;
  bit reset_checks = 0;
  string case_name;

  int ready_mode = 0;
  int ready_percent = 0;
  int stall_left = 0;
  int run_left = 0;

  longint cycle = 0;
  longint transfers = 0;
  longint case_bytes = 0;
  int case_segments = 0;
  longint last_cycle = 0;
  int errors = 0;
  int error_prints = 0;
  int mismatch_prints = 0;

  // previous cycle, for the hold rules
  bit previous_valid = 0;
  bit previous_ready = 0;
  bit previous_reset = 1;
  logic [255:0] previous_data;
  logic [31:0] previous_keep;
  logic previous_last;
  logic [3:0] previous_tid;
  logic [1:0] previous_user;

  // segment in progress per stream, for the per-segment rules
  bit open_segment [STREAMS];
  logic [1:0] segment_user [STREAMS];

  int print_limit = 40;

  initial begin
    void'($value$plusargs("print_limit=%d", print_limit));
  end

  function automatic void fail(string text);
    errors++;
    if (error_prints < print_limit) begin
      error_prints++;
      $display("BENCH ERROR filter @%0t: %s", $realtime, text);
    end
  endfunction

  function automatic logic [3:0] kind_of(int index);
    return expected[index][KIND_LSB +: 4];
  endfunction

  function automatic logic [3:0] tid_of(int index);
    return expected[index][TID_LSB +: 4];
  endfunction

  // next expected word of a stream, from a position on
  function automatic int seek(int stream, int from);
    int index;
    index = from;
    while (index < count && tid_of(index) != 4'(stream)) begin
      index++;
    end
    return index;
  endfunction

  // load a case's expect.hex; returns 0 when the file is missing or malformed
  function automatic bit load(string name, string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(file);
    for (int i = 0; i < DEPTH; i++) begin
      expected[i] = '0;
    end
    $readmemh(path, expected);
    count = -1;
    for (int i = 0; i < DEPTH && count < 0; i++) begin
      if (kind_of(i) == 4'hE) begin
        count = i;
      end else if (kind_of(i) != 4'h1 && kind_of(i) != 4'h2) begin
        fail($sformatf("%s word %0d: leading digit %h, expected 1, 2 or E", path, i, kind_of(i)));
        return 1'b0;
      end
    end
    if (count < 0) begin
      fail($sformatf("%s has no end word", path));
      return 1'b0;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      position[stream] = seek(stream, 0);
      segment[stream] = 0;
      beat[stream] = 0;
      open_segment[stream] = 1'b0;
    end
    remaining = count;
    case_name = name;
    case_bytes = 0;
    case_segments = 0;
    mismatch_prints = 0;
    return 1'b1;
  endfunction

  // the streams whose beats are still missing
  function automatic string missing();
    string text;
    text = "";
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (position[stream] < count) begin
        text = {text, $sformatf(" stream %0d at segment %0d beat %0d (word %0d);", stream,
                                segment[stream], beat[stream], position[stream])};
      end
    end
    return text;
  endfunction

  function automatic int keep_bytes(logic [31:0] keep);
    int bytes;
    bytes = 0;
    for (int i = 0; i < 32; i++) begin
      bytes += int'(keep[i]);
    end
    return bytes;
  endfunction

  // a beat of the scan filter stream against the stream's next expected word
  task automatic compare_beat();
    int stream;
    int index;
    logic [303:0] word;
    string where;
    stream = int'(sf_tid);
    index = position[stream];
    where = $sformatf("case %s stream %0d segment %0d beat %0d", case_name, stream,
                      segment[stream], beat[stream]);
    if (index >= count) begin
      fail($sformatf("%s: beat beyond the expected output (tkeep %h tlast %b tuser %b)", where,
                     sf_tkeep, sf_tlast, sf_tuser));
      return;
    end
    word = expected[index];
    if (sf_tkeep != word[TKEEP_LSB +: 32] || sf_tlast != word[TLAST_BIT]
        || sf_tuser != word[TUSER_LSB +: 2]) begin
      fail($sformatf("%s: expected tkeep %h tlast %b tuser %b, got tkeep %h tlast %b tuser %b",
                     where, word[TKEEP_LSB +: 32], word[TLAST_BIT], word[TUSER_LSB +: 2],
                     sf_tkeep, sf_tlast, sf_tuser));
    end else if (kind_of(index) == 4'h1) begin
      for (int i = 0; i < 32; i++) begin
        if (word[TKEEP_LSB + i] && sf_tdata[8 * i +: 8] != word[8 * i +: 8]) begin
          errors++;
          if (mismatch_prints < 12) begin
            mismatch_prints++;
            $display("BENCH ERROR filter @%0t: %s byte %0d (decoded position %0d): expected %h got %h",
                     $realtime, where, i, 32 * beat[stream] + i, word[8 * i +: 8],
                     sf_tdata[8 * i +: 8]);
          end
        end
      end
    end
    remaining--;
    if (sf_tlast) begin
      case_segments++;
    end
    if (word[TLAST_BIT]) begin
      segment[stream]++;
      beat[stream] = 0;
    end else begin
      beat[stream]++;
    end
    position[stream] = seek(stream, index + 1);
  endtask

  // rules every beat keeps
  task automatic check_rules();
    int stream;
    int bytes;
    stream = int'(sf_tid);
    bytes = keep_bytes(sf_tkeep);
    if (bytes == 0 || sf_tkeep != 32'((64'd1 << bytes) - 1)) begin
      fail($sformatf("stream %0d: tkeep %h is not contiguous from byte 0", stream, sf_tkeep));
    end
    if (!sf_tlast && sf_tkeep != '1) begin
      fail($sformatf("stream %0d: beat before the segment's last is not full (tkeep %h)", stream,
                     sf_tkeep));
    end
    if (open_segment[stream] && sf_tuser != segment_user[stream]) begin
      fail($sformatf("stream %0d: tuser changed within a segment (%b then %b)", stream,
                     segment_user[stream], sf_tuser));
    end
    open_segment[stream] = !sf_tlast;
    segment_user[stream] = sf_tuser;
  endtask

  always @(posedge clk) begin
    cycle++;

    // no beat while in reset
    if (!rst_n) begin
      if (reset_checks && sf_tvalid) begin
        fail("sf_tvalid high while rst_n is low");
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        open_segment[stream] = 1'b0;
      end
    end else if (checking) begin

      // valid and the beat held while stalled
      if (previous_valid && !previous_ready && !previous_reset) begin
        if (!sf_tvalid) begin
          fail("sf_tvalid dropped before sf_tready");
        end else if (sf_tdata != previous_data || sf_tkeep != previous_keep
                     || sf_tlast != previous_last || sf_tid != previous_tid
                     || sf_tuser != previous_user) begin
          fail($sformatf("stream %0d: beat changed while stalled", previous_tid));
        end
      end

      if (sf_tvalid && sf_tready) begin
        transfers++;
        last_cycle = cycle;
        case_bytes += keep_bytes(sf_tkeep);
        check_rules();
        if (armed) begin
          compare_beat();
        end else begin
          fail($sformatf("beat of stream %0d with no case running", sf_tid));
        end
      end
    end

    previous_valid = sf_tvalid;
    previous_ready = sf_tready;
    previous_reset = !rst_n;
    previous_data = sf_tdata;
    previous_keep = sf_tkeep;
    previous_last = sf_tlast;
    previous_tid = sf_tid;
    previous_user = sf_tuser;

    // ready pattern for the next cycle
    case (ready_mode)
      READY_RANDOM: begin
        sf_tready <= $urandom_range(99) < ready_percent;
      end
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          sf_tready <= 1'b0;
        end else if (run_left > 0) begin
          run_left--;
          sf_tready <= $urandom_range(99) < 90;
        end else begin
          stall_left = $urandom_range(3000, 300);
          run_left = $urandom_range(600, 50);
          sf_tready <= 1'b0;
        end
      end
      default: begin
        sf_tready <= 1'b1;
      end
    endcase
  end

  initial begin
    sf_tready = 1'b0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      position[stream] = 0;
      segment[stream] = 0;
      beat[stream] = 0;
      open_segment[stream] = 1'b0;
    end
  end

endmodule
