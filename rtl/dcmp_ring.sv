// Ring node and register file.
// The node runs on ring_clk: frames for other nodes pass in two cycles, and a frame
// for this node is taken off the ring, performed, and sent back in the first two
// idle output cycles. Core registers live in the clk domain and are reached through
// a four-phase request and acknowledge handshake. RING_STATUS is answered locally.
module dcmp_ring
  import dcmp_pkg::*;
#(
  parameter int LANES = 8,
  parameter int STALL_WIDTH = $clog2(LANES + 1)
) (
  input  logic                   ring_clk,
  input  logic                   ring_rst,
  input  logic                   core_reset_seen,
  input  logic [15:0]            rg_in,
  input  logic                   rg_in_vld,
  output logic [15:0]            rg_out,
  output logic                   rg_out_vld,

  input  logic                   clk,
  input  logic                   rst,
  output logic                   cfg_enable,
  output logic [STREAMS-1:0]     cfg_configured,
  output logic [STREAMS-1:0]     cfg_snappy,
  input  logic                   status_idle,
  input  logic [4:0]             status_open,
  input  logic [1:0]             inc_errors,
  input  logic                   inc_drops,
  input  logic                   inc_continuations,
  input  logic                   inc_staged,
  input  logic                   inc_segments,
  input  logic [STALL_WIDTH-1:0] inc_stalls,
  input  logic [4:0]             inc_bytes,
  input  logic                   inc_listed
);

  localparam logic [5:0] NODE = 6'd1;
  localparam logic [7:0] RING_STATUS = 8'hFF;

  typedef enum logic [2:0] {
    R_IDLE,
    R_DATA,
    R_REQUEST,
    R_RELEASE,
    R_RESPOND,
    R_RESPOND_DATA
  } ring_state_t;

  // ring domain
  ring_state_t state;
  logic        in_valid;
  logic [15:0] in_word;
  logic        position;
  logic        raw_valid;
  logic        drop;
  logic        header_here;
  logic        for_node;
  logic        accept;
  logic        take;
  logic        pass;
  logic [15:0] frame_header;
  logic [15:0] frame_data;
  logic        answered;
  logic        core_reset_ring;
  logic [1:0]  core_reset_tail;
  logic        core_ready;
  logic        sticky;
  logic        request;
  logic        acknowledge_ring;
  logic [15:0] read_data_ring;

  // core domain
  logic        request_core;
  logic        armed;
  logic        acknowledge;
  logic [15:0] read_data;
  logic [7:0]  address;
  logic        write;
  logic [15:0] write_data;

  dcmp_sync u_core_reset_sync (
    .clk(ring_clk),
    .d(core_reset_seen),
    .q(core_reset_ring)
  );

  dcmp_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_ring)
  );

  dcmp_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_core)
  );

  // Input stage and frame position. A header that arrives on the last edge in
  // reset is lost, and so is its data word on the first edge out of reset.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
      position <= !raw_valid && rg_in_vld;
      drop <= !raw_valid && rg_in_vld;
    end else begin
      in_valid <= rg_in_vld;
      if (in_valid) begin
        position <= !position;
        drop <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    in_word <= rg_in;
    raw_valid <= rg_in_vld;
  end

  assign header_here = in_valid && !position;
  assign for_node = header_here && in_word[13:8] == NODE && !in_word[14];
  assign accept = for_node && state == R_IDLE && (in_word[7:0] == RING_STATUS || (core_ready && !acknowledge_ring));
  assign take = accept || (in_valid && position && (state == R_DATA || drop));
  assign pass = in_valid && !take;

  // core reset as seen from the ring, with one cycle of margin after it ends
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      core_reset_tail <= 2'b11;
      sticky <= 1'b1;
    end else begin
      core_reset_tail <= {core_reset_tail[0], core_reset_ring};
      if (core_reset_ring) begin
        sticky <= 1'b1;
      end else if (state == R_DATA && in_valid && position && frame_header[15] && frame_header[7:0] == RING_STATUS && in_word[0]) begin
        sticky <= 1'b0;
      end
    end
  end

  assign core_ready = !core_reset_ring && !core_reset_tail[0];

  // access sequence
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= R_IDLE;
      request <= 1'b0;
      rg_out_vld <= 1'b0;
    end else begin
      rg_out_vld <= pass;
      case (state)
        R_IDLE: begin
          if (accept) begin
            state <= R_DATA;
          end
        end
        R_DATA: begin
          if (in_valid && position) begin
            if (frame_header[7:0] == RING_STATUS) begin
              state <= R_RESPOND;
            end else begin
              state <= R_REQUEST;
              request <= 1'b1;
            end
          end
        end
        R_REQUEST: begin
          if (core_reset_ring) begin
            state <= R_RESPOND;
            request <= 1'b0;
          end else if (acknowledge_ring) begin
            state <= R_RELEASE;
            request <= 1'b0;
          end
        end
        R_RELEASE: begin
          if (!acknowledge_ring) begin
            state <= R_RESPOND;
          end
        end
        R_RESPOND: begin
          if (!in_valid && !rg_in_vld) begin
            state <= R_RESPOND_DATA;
            rg_out_vld <= 1'b1;
          end
        end
        R_RESPOND_DATA: begin
          state <= R_IDLE;
          rg_out_vld <= 1'b1;
        end
        default: begin
          state <= R_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == R_RESPOND && !in_valid && !rg_in_vld) begin
      rg_out <= {frame_header[15], answered, frame_header[13:0]};
    end else if (state == R_RESPOND_DATA) begin
      rg_out <= frame_data;
    end else begin
      rg_out <= in_word;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      frame_header <= in_word;
    end
    if (state == R_DATA && in_valid && position) begin
      frame_data <= in_word;
      answered <= 1'b1;
      if (frame_header[7:0] == RING_STATUS && !frame_header[15]) begin
        frame_data <= {14'd0, core_reset_ring, sticky};
      end
    end
    if (state == R_REQUEST && core_reset_ring) begin
      answered <= 1'b0;
    end
    if (state == R_REQUEST && acknowledge_ring && !frame_header[15]) begin
      frame_data <= read_data_ring;
    end
  end

  // The core samples these only while the request is high, when they are stable.
  assign address = frame_header[7:0];
  assign write = frame_header[15];
  assign write_data = frame_data;
  assign read_data_ring = read_data;

  // Core registers

  logic        enable;
  logic [1:0]  stream_config [STREAMS];
  logic [15:0] errors;
  logic [15:0] drops;
  logic [15:0] continuations;
  logic [15:0] staged;
  logic [31:0] segments;
  logic [31:0] stalls;
  logic [31:0] resolved_bytes;
  logic [31:0] listed;
  logic [15:0] held_segments;
  logic [15:0] held_stalls;
  logic [15:0] held_bytes;
  logic [15:0] held_listed;
  logic        perform;
  logic [15:0] register_value;

  assign perform = request_core && armed && !acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
      armed <= 1'b1;
    end else if (perform) begin
      acknowledge <= 1'b1;
      armed <= 1'b0;
    end
  end

  function automatic logic [15:0] saturate16(input logic [15:0] value, input logic [4:0] step);
    logic [16:0] sum;
    sum = 17'(value) + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [31:0] saturate32(input logic [31:0] value, input logic [4:0] step);
    logic [32:0] sum;
    sum = 33'(value) + 33'(step);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic logic clears(input logic [7:0] low_address);
    return perform && write && (address == low_address || address == low_address + 8'd1);
  endfunction

  always_comb begin
    register_value = '0;
    case (address)
      8'h00: register_value = 16'hDC00 | 16'(LANES);
      8'h01: register_value = {15'd0, enable};
      8'h02: register_value = {7'd0, status_open, 3'd0, status_idle};
      8'h03: register_value = errors;
      8'h04: register_value = drops;
      8'h05: register_value = continuations;
      8'h06: register_value = staged;
      8'h10: register_value = segments[15:0];
      8'h11: register_value = held_segments;
      8'h12: register_value = stalls[15:0];
      8'h13: register_value = held_stalls;
      8'h14: register_value = resolved_bytes[15:0];
      8'h15: register_value = held_bytes;
      8'h16: register_value = listed[15:0];
      8'h17: register_value = held_listed;
      default: begin
        if (address[7:4] == 4'h2) begin
          register_value = {14'd0, stream_config[address[3:0]]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      read_data <= register_value;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        stream_config[s] <= '0;
      end
    end else if (perform && write) begin
      if (address == 8'h01) begin
        enable <= write_data[0];
      end
      if (address[7:4] == 4'h2) begin
        stream_config[address[3:0]] <= write_data[1:0];
      end
    end
  end

  assign cfg_enable = enable;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      cfg_configured[s] = stream_config[s][0];
      cfg_snappy[s] = stream_config[s][1];
    end
  end

  // counters: a write clears and wins over an increment in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= '0;
      drops <= '0;
      continuations <= '0;
      staged <= '0;
      segments <= '0;
      stalls <= '0;
      resolved_bytes <= '0;
      listed <= '0;
    end else begin
      errors <= (perform && write && address == 8'h03) ? '0 : saturate16(errors, 5'(inc_errors));
      drops <= (perform && write && address == 8'h04) ? '0 : saturate16(drops, 5'(inc_drops));
      continuations <= (perform && write && address == 8'h05) ? '0 : saturate16(continuations, 5'(inc_continuations));
      staged <= (perform && write && address == 8'h06) ? '0 : saturate16(staged, 5'(inc_staged));
      segments <= clears(8'h10) ? '0 : saturate32(segments, 5'(inc_segments));
      stalls <= clears(8'h12) ? '0 : saturate32(stalls, 5'(inc_stalls));
      resolved_bytes <= clears(8'h14) ? '0 : saturate32(resolved_bytes, inc_bytes);
      listed <= clears(8'h16) ? '0 : saturate32(listed, 5'(inc_listed));
    end
  end

  // reading a low half holds the high half for the next read
  always_ff @(posedge clk) begin
    if (rst) begin
      held_segments <= '0;
      held_stalls <= '0;
      held_bytes <= '0;
      held_listed <= '0;
    end else if (perform && !write) begin
      if (address == 8'h10) begin
        held_segments <= segments[31:16];
      end
      if (address == 8'h12) begin
        held_stalls <= stalls[31:16];
      end
      if (address == 8'h14) begin
        held_bytes <= resolved_bytes[31:16];
      end
      if (address == 8'h16) begin
        held_listed <= listed[31:16];
      end
    end
  end

endmodule
