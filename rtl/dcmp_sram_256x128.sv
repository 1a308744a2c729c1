// One bank slot: a 256x128 macro with byte-masked writes and a four-way port arbiter.
// A write whose mask is not full runs as a read then a merged write on the next cycle,
// and the arbiter holds the port for that write, so no other access lands between the
// two halves. Requests are held until ready, which is given when the access is done.
// Ports are served in this order: the write half in progress, resolver, staging, drain,
// decoder.
module dcmp_sram_256x128 (
  input  logic         clk,
  input  logic         rst,

  input  logic         rsv_valid,
  input  logic         rsv_write,
  input  logic [7:0]   rsv_line,
  input  logic [127:0] rsv_data,
  input  logic [15:0]  rsv_mask,
  output logic         rsv_ready,

  input  logic         stg_valid,
  input  logic [7:0]   stg_line,
  input  logic [127:0] stg_data,
  input  logic [15:0]  stg_mask,
  output logic         stg_ready,

  input  logic         drn_valid,
  input  logic [7:0]   drn_line,
  output logic         drn_ready,

  input  logic         dec_valid,
  input  logic         dec_write,
  input  logic [7:0]   dec_line,
  input  logic [127:0] dec_data,
  input  logic [15:0]  dec_mask,
  output logic         dec_ready,
  output logic         dec_grant,

  output logic [127:0] rd_data,
  output logic         rd_rsv,
  output logic         rd_drn,
  output logic         rd_dec
);

  localparam logic [1:0] PORT_RSV = 2'd0;
  localparam logic [1:0] PORT_STG = 2'd1;
  localparam logic [1:0] PORT_DRN = 2'd2;
  localparam logic [1:0] PORT_DEC = 2'd3;

  logic         merge_busy;
  logic [1:0]   merge_port;
  logic [1:0]   port;
  logic         port_valid;
  logic         port_write;
  logic [7:0]   port_line;
  logic [127:0] port_data;
  logic [15:0]  port_mask;
  logic         full_mask;
  logic         start_merge;
  logic         access;
  logic         write_enable;
  logic [127:0] byte_enable;
  logic [127:0] write_data;
  logic         read_rsv;
  logic         read_drn;
  logic         read_dec;

  // port choice
  always_comb begin
    if (merge_busy) begin
      port = merge_port;
    end else if (rsv_valid) begin
      port = PORT_RSV;
    end else if (stg_valid) begin
      port = PORT_STG;
    end else if (drn_valid) begin
      port = PORT_DRN;
    end else begin
      port = PORT_DEC;
    end
  end

  always_comb begin
    case (port)
      PORT_RSV: begin
        port_valid = rsv_valid;
        port_write = rsv_write;
        port_line = rsv_line;
        port_data = rsv_data;
        port_mask = rsv_mask;
      end
      PORT_STG: begin
        port_valid = stg_valid;
        port_write = 1'b1;
        port_line = stg_line;
        port_data = stg_data;
        port_mask = stg_mask;
      end
      PORT_DRN: begin
        port_valid = drn_valid;
        port_write = 1'b0;
        port_line = drn_line;
        port_data = '0;
        port_mask = '0;
      end
      default: begin
        port_valid = dec_valid;
        port_write = dec_write;
        port_line = dec_line;
        port_data = dec_data;
        port_mask = dec_mask;
      end
    endcase
  end

  // the decoder port is served this cycle if nothing above it asks; the decoder picks
  // its own read from this without waiting for the mux
  assign dec_grant = ~merge_busy & ~rsv_valid & ~stg_valid & ~drn_valid;
  assign full_mask = &port_mask;
  assign start_merge = port_valid & port_write & ~full_mask & ~merge_busy;
  assign access = port_valid | merge_busy;
  assign write_enable = port_valid & port_write & (merge_busy | full_mask);

  // merge of the read line with the masked bytes
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      byte_enable[8*b +: 8] = {8{port_mask[b] | ~merge_busy}};
    end
  end

  assign write_data = (port_data & byte_enable) | (rd_data & ~byte_enable);

  fakeram_256x128 u_ram (
    .rd_out  (rd_data),
    .addr_in (port_line),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (access)
  );

  // done strobes
  always_comb begin
    rsv_ready = 1'b0;
    stg_ready = 1'b0;
    drn_ready = 1'b0;
    dec_ready = 1'b0;
    if (port_valid & ~start_merge) begin
      case (port)
        PORT_RSV: rsv_ready = 1'b1;
        PORT_STG: stg_ready = 1'b1;
        PORT_DRN: drn_ready = 1'b1;
        default: dec_ready = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_busy <= 1'b0;
      read_rsv <= 1'b0;
      read_drn <= 1'b0;
      read_dec <= 1'b0;
    end else begin
      merge_busy <= start_merge;
      read_rsv <= rsv_ready & ~rsv_write;
      read_drn <= drn_ready;
      read_dec <= dec_ready & ~dec_write;
    end
  end

  always_ff @(posedge clk) begin
    if (start_merge) begin
      merge_port <= port;
    end
  end

  assign rd_rsv = read_rsv;
  assign rd_drn = read_drn;
  assign rd_dec = read_dec;

endmodule
