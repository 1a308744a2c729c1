// Ring master and ring protocol monitor for the testbench
module dcmp_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  output logic [15:0] rg_in,
  output logic        rg_in_vld,
  input  logic [15:0] rg_out,
  input  logic        rg_out_vld
);

  localparam logic [5:0] NODE = 6'd1;
  localparam logic [7:0] RING_STATUS = 8'hFF;
  localparam int RETURN_CYCLES = 200;
  localparam int MAX_ATTEMPTS = 400;

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    int          tag;
    bit          idle;
  } frame_t;

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    longint      arrival;
    int          release_edges;
    bit          must_bounce;
    bit          may_bounce;
    bit          optional;
    string       reason;
  } access_t;

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    bit          answered;
  } returned_t;

  int errors = 0;
  int error_prints = 0;
  bit checking = 1'b1;
  bit reset_checks = 0;
  bit noise = 0;
  int traffic_percent = 0;
  longint ring_edge = 0;
  int ring_resets = 0;
  int core_resets = 0;

  // counts of what the monitor saw
  int passed_frames = 0;
  int dropped_frames = 0;
  int answered_frames = 0;
  int bounced_frames = 0;

  // sender
  frame_t send_queue[$];
  int send_position = 0;
  frame_t sending;
  int sent_tag = 0;
  longint sent_edge = 0;
  int sent_resets = 0;

  // monitor
  access_t pending[$];
  returned_t returns[$];
  int in_position = 0;
  logic [15:0] in_header;
  bit in_pass = 0;
  bit in_optional = 0;
  bit in_must_bounce = 0;
  bit in_may_bounce = 0;
  string in_reason;
  int out_position = 0;
  logic [15:0] out_header;
  bit line_valid[2];
  logic [15:0] line_word[2];
  bit line_optional[2];
  bit line_is_header[2];
  bit dropping = 0;
  int ring_release_edges = 0;
  int core_release_edges = 0;
  bit core_low_last_edge = 0;
  int next_tag = 1;

  function automatic void fail(string text);
    errors++;
    if (error_prints < 30) begin
      error_prints++;
      $display("BENCH ERROR ring @%0t: %s", $realtime, text);
    end
  endfunction

  function automatic bit is_core_register(logic [7:0] address);
    return address != RING_STATUS;
  endfunction

  // sender
  always @(posedge ring_clk) begin
    if (send_position == 1) begin
      rg_in_vld <= 1'b1;
      rg_in <= sending.data;
      send_position = 0;
    end else if (send_queue.size() > 0 && send_queue[0].idle) begin
      sending = send_queue.pop_front();
      rg_in_vld <= 1'b0;
      rg_in <= 16'($urandom);
    end else if (send_queue.size() > 0) begin
      sending = send_queue.pop_front();
      rg_in_vld <= 1'b1;
      rg_in <= sending.header;
      send_position = 1;
      sent_tag = sending.tag;
      sent_edge = ring_edge;
      sent_resets = ring_resets;
    end else if (noise) begin
      rg_in_vld <= 1'($urandom_range(1));
      rg_in <= 16'($urandom);
    end else begin
      rg_in_vld <= 1'b0;
      rg_in <= 16'($urandom);
    end
  end

  // background frames for other nodes and answered frames, which the block passes through
  always @(posedge ring_clk) begin
    if (traffic_percent > 0 && send_queue.size() == 0 && send_position == 0 && !noise
        && ring_rst_n && $urandom_range(99) < traffic_percent) begin
      frame_t frame;
      logic [5:0] node;
      node = 6'($urandom_range(63));
      if (node == NODE) begin
        frame.header = {1'($urandom_range(1)), 1'b1, NODE, 8'($urandom)};
      end else begin
        frame.header = {1'($urandom_range(1)), 1'($urandom_range(1)), node, 8'($urandom)};
      end
      frame.data = 16'($urandom);
      frame.tag = 0;
      repeat ($urandom_range(3, 1)) begin
        send_queue.push_back(frame);
        frame.data = frame.data + 16'd1;
      end
    end
  end

  // core reset assertions seen by the accesses in progress
  always @(negedge rst_n) begin
    core_resets++;
    if (in_position == 1 && !in_pass && is_core_register(in_header[7:0])) begin
      in_may_bounce = 1'b1;
    end
    foreach (pending[i]) begin
      if (is_core_register(pending[i].header[7:0])) begin
        pending[i].may_bounce = 1'b1;
      end
    end
  end

  // monitor
  always @(posedge ring_clk) begin
    ring_edge++;

    if (!rst_n) begin
      core_release_edges = 0;
    end else if (core_release_edges < 1000000) begin
      core_release_edges++;
    end

    if (!ring_rst_n) begin
      if (reset_checks && rg_out_vld) begin
        fail("rg_out_vld high while ring_rst_n is low");
      end
      if (ring_release_edges != 0) begin
        ring_resets++;
      end
      ring_release_edges = 0;
      in_position = 0;
      out_position = 0;
      line_valid[0] = 1'b0;
      line_valid[1] = 1'b0;
      dropping = 1'b0;
      pending.delete();
    end else begin
      if (ring_release_edges < 1000000) begin
        ring_release_edges++;
      end
      if (checking) begin
        check_output();
        take_input();
      end else begin
        in_position = 0;
        out_position = 0;
        line_valid[0] = 1'b0;
        line_valid[1] = 1'b0;
        pending.delete();
      end
    end

    core_low_last_edge = !rst_n;
  end

  // output side: passed words two cycles after arrival, node frames in the free cycles
  task automatic check_output();
    if (line_valid[1]) begin
      if (out_position == 1) begin
        fail($sformatf("frame from the node broken by a passing frame (header %h)", out_header));
        out_position = 0;
      end
      if (rg_out_vld && rg_out == line_word[1] && !(dropping && !line_is_header[1])) begin
        if (line_is_header[1]) begin
          passed_frames++;
        end
      end else if (!rg_out_vld && line_optional[1] && (line_is_header[1] || dropping)) begin
        if (line_is_header[1]) begin
          dropping = 1'b1;
          dropped_frames++;
        end else begin
          dropping = 1'b0;
        end
      end else begin
        fail($sformatf("passing %s word: expected %h two cycles after arrival, got %s",
                       line_is_header[1] ? "header" : "data", line_word[1],
                       rg_out_vld ? $sformatf("%h", rg_out) : "no word"));
        dropping = 1'b0;
      end
    end else if (rg_out_vld) begin
      if (out_position == 0) begin
        out_header = rg_out;
        out_position = 1;
      end else begin
        out_position = 0;
        take_node_frame(out_header, rg_out);
      end
    end else if (out_position == 1) begin
      fail($sformatf("header %h on rg_out without its data word in the next cycle", out_header));
      out_position = 0;
    end

    line_valid[1] = line_valid[0];
    line_word[1] = line_word[0];
    line_optional[1] = line_optional[0];
    line_is_header[1] = line_is_header[0];
    line_valid[0] = 1'b0;
  endtask

  // a frame that the node produced: an answer or an unchanged access
  task automatic take_node_frame(logic [15:0] header, logic [15:0] data);
    int found;
    returned_t item;
    found = -1;
    foreach (pending[i]) begin
      if (found < 0 && pending[i].header == (header & 16'hBFFF)
          && (header[14] || pending[i].data == data)) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("frame %h %h on rg_out matches no access in progress", header, data));
      return;
    end
    if (header[14]) begin
      answered_frames++;
      if (pending[found].must_bounce) begin
        fail($sformatf("access %h %h answered, but it must leave unanswered (%s)",
                       pending[found].header, pending[found].data, pending[found].reason));
      end
      if (header[15] && data != pending[found].data) begin
        fail($sformatf("write %h answered with data %h, sent %h", header, data,
                       pending[found].data));
      end
    end else begin
      bounced_frames++;
      if (!pending[found].must_bounce && !pending[found].may_bounce) begin
        fail($sformatf("access %h %h left unanswered with no cause (arrived %0d ring edges after the core reset ended)",
                       header, data, pending[found].release_edges));
      end
    end
    item.header = header;
    item.data = data;
    item.answered = header[14];
    returns.push_back(item);
    pending.delete(found);
  endtask

  // input side, as the block samples it
  task automatic take_input();
    if (rg_in_vld) begin
      if (in_position == 0) begin
        in_header = rg_in;
        in_position = 1;
        in_pass = rg_in[13:8] != NODE || rg_in[14];
        in_optional = ring_release_edges <= 2;
        in_must_bounce = 1'b0;
        in_may_bounce = 1'b0;
        in_reason = "";
        if (!in_pass) begin
          if (pending.size() > 0) begin
            in_must_bounce = 1'b1;
            in_reason = "another access is being performed";
          end
          if (is_core_register(rg_in[7:0])) begin
            if (!rst_n && core_low_last_edge) begin
              in_must_bounce = 1'b1;
              in_reason = "core in reset";
            end else if (!rst_n) begin
              in_may_bounce = 1'b1;
            end else if (core_release_edges <= 2) begin
              in_must_bounce = 1'b1;
              in_reason = $sformatf("ring edge %0d after the core reset ended", core_release_edges);
            end
          end
          // a frame that may have met the ring reset's release is allowed to vanish
          if (in_optional) begin
            in_may_bounce = 1'b1;
          end
        end
        line_valid[0] = in_pass;
        line_word[0] = rg_in;
        line_optional[0] = in_optional;
        line_is_header[0] = 1'b1;
      end else begin
        in_position = 0;
        if (in_pass) begin
          line_valid[0] = 1'b1;
          line_word[0] = rg_in;
          line_optional[0] = in_optional;
          line_is_header[0] = 1'b0;
        end else begin
          access_t access;
          access.header = in_header;
          access.data = rg_in;
          access.arrival = ring_edge - 1;
          access.release_edges = core_release_edges;
          access.must_bounce = in_must_bounce;
          access.may_bounce = in_may_bounce;
          access.optional = in_optional;
          access.reason = in_reason;
          pending.push_back(access);
        end
      end
    end else if (in_position == 1) begin
      fail("master sent a header without its data word");
      in_position = 0;
    end
  endtask

  // one frame; returns once the sender has driven its header
  task automatic send_frame(input logic [15:0] header, input logic [15:0] data, output int tag);
    frame_t frame;
    frame.header = header;
    frame.data = data;
    frame.tag = next_tag;
    tag = next_tag;
    next_tag++;
    send_queue.push_back(frame);
    while (sent_tag != tag) begin
      @(negedge ring_clk);
    end
  endtask

  // wait for the node to return a frame, or for it to be lost
  task automatic wait_return(input logic [15:0] header, input logic [15:0] data, input int resets,
                             output bit returned, output bit answered, output logic [15:0] value);
    int cycles;
    returned = 1'b0;
    answered = 1'b0;
    value = 16'h0;
    cycles = 0;
    while (!returned && ring_resets == resets && cycles < RETURN_CYCLES) begin
      @(negedge ring_clk);
      cycles++;
      foreach (returns[i]) begin
        if (!returned && (returns[i].header & 16'hBFFF) == header
            && (returns[i].answered || returns[i].data == data)) begin
          returned = 1'b1;
          answered = returns[i].answered;
          value = returns[i].data;
          returns.delete(i);
        end
      end
    end
    if (!returned && ring_resets == resets) begin
      int lost;
      lost = -1;
      foreach (pending[i]) begin
        if (lost < 0 && pending[i].header == header && pending[i].data == data
            && pending[i].optional) begin
          lost = i;
        end
      end
      if (lost >= 0) begin
        pending.delete(lost);
        dropped_frames++;
      end else begin
        fail($sformatf("access %h %h not returned within %0d ring cycles", header, data,
                       RETURN_CYCLES));
      end
    end
  endtask

  // one access to this node, sent again until it is answered
  task automatic access(input bit is_write, input logic [7:0] address, input logic [15:0] data,
                        output logic [15:0] value, output int attempts);
    logic [15:0] header;
    bit returned;
    bit answered;
    int tag;
    int lost;
    header = {is_write, 1'b0, NODE, address};
    attempts = 0;
    answered = 1'b0;
    lost = 0;
    while (!answered && attempts < MAX_ATTEMPTS && lost < 3) begin
      while (attempts > 0 && !ring_rst_n) begin
        @(negedge ring_clk);
      end
      attempts++;
      send_frame(header, data, tag);
      wait_return(header, data, sent_resets, returned, answered, value);
      if (!returned && ring_resets == sent_resets) begin
        lost++;
      end
      if (!answered) begin
        repeat ($urandom_range(3)) @(negedge ring_clk);
      end
    end
    if (!answered) begin
      fail($sformatf("access %h %h unanswered after %0d attempts", header, data, attempts));
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    int attempts;
    access(1'b1, address, data, value, attempts);
  endtask

  task automatic read(input logic [7:0] address, output logic [15:0] value);
    int attempts;
    access(1'b0, address, 16'h0, value, attempts);
  endtask

  // a 32-bit counter, low half first
  task automatic read32(input logic [7:0] address, output logic [31:0] value);
    logic [15:0] low;
    logic [15:0] high;
    read(address, low);
    read(address + 8'd1, high);
    value = {high, low};
  endtask

  // one attempt only, for the cases whose outcome is the point of the test
  task automatic try_once(input bit is_write, input logic [7:0] address, input logic [15:0] data,
                          output bit returned, output bit answered, output logic [15:0] value);
    logic [15:0] header;
    int tag;
    header = {is_write, 1'b0, NODE, address};
    send_frame(header, data, tag);
    wait_return(header, data, sent_resets, returned, answered, value);
  endtask

  // An access followed at once by frames for another node, each with one idle cycle after it,
  // so that no two adjacent output cycles are free until the last of them has left.
  task automatic gapped_access(input logic [7:0] address, input int frames, output bit answered,
                               output logic [15:0] value, output longint last_passing_edge);
    frame_t frame;
    logic [15:0] header;
    bit returned;
    int last_tag;
    header = {1'b0, 1'b0, NODE, address};
    frame.header = header;
    frame.data = 16'h0;
    frame.tag = next_tag;
    frame.idle = 1'b0;
    next_tag++;
    send_queue.push_back(frame);
    for (int i = 0; i < frames; i++) begin
      frame.header = {1'b0, 1'b0, 6'd5, 8'(i)};
      frame.data = 16'(16'hA000 + i);
      frame.tag = next_tag;
      frame.idle = 1'b0;
      last_tag = next_tag;
      next_tag++;
      send_queue.push_back(frame);
      frame.idle = 1'b1;
      frame.tag = 0;
      send_queue.push_back(frame);
    end
    while (sent_tag != last_tag) begin
      @(negedge ring_clk);
    end
    last_passing_edge = sent_edge;
    wait_return(header, 16'h0, sent_resets, returned, answered, value);
  endtask

  // two accesses back to back; the second arrives while the first is performed
  task automatic double_access(input logic [7:0] first_address, input logic [7:0] second_address,
                               output logic [15:0] first_value, output bit second_answered);
    logic [15:0] first_header;
    logic [15:0] second_header;
    frame_t frame;
    bit returned;
    bit answered;
    logic [15:0] value;
    first_header = {1'b0, 1'b0, NODE, first_address};
    second_header = {1'b0, 1'b0, NODE, second_address};
    frame.header = first_header;
    frame.data = 16'h0;
    frame.tag = next_tag;
    next_tag++;
    send_queue.push_back(frame);
    frame.header = second_header;
    frame.data = 16'h5A5A;
    frame.tag = next_tag;
    next_tag++;
    send_queue.push_back(frame);
    while (sent_tag != frame.tag) begin
      @(negedge ring_clk);
    end
    wait_return(first_header, 16'h0, sent_resets, returned, answered, first_value);
    if (!answered) begin
      fail("first of two back-to-back accesses was not answered");
    end
    wait_return(second_header, 16'h5A5A, sent_resets, returned, second_answered, value);
  endtask

  initial begin
    rg_in = '0;
    rg_in_vld = 1'b0;
    line_valid[0] = 1'b0;
    line_valid[1] = 1'b0;
    ring_release_edges = 1000;
    core_release_edges = 1000;
  end

endmodule
