// Four-state reset bench: every flop starts at X, both resets at their minimum length
`timescale 1ns/1ps
module reset_tb;

  localparam real CLK_HALF_NS = 0.4715;
  localparam real RING_HALF_NS = 5.0;
  localparam real RESET_NS = 40.0;
  localparam real WATCH_NS = 300.0;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;

  logic         fs_tready;
  logic         sf_tvalid;
  logic [255:0] sf_tdata;
  logic [31:0]  sf_tkeep;
  logic         sf_tlast;
  logic [3:0]   sf_tid;
  logic [1:0]   sf_tuser;
  logic [15:0]  rg_out;
  logic         rg_out_vld;
  logic [4:0]   scan_out;

  // Inputs stay idle and the sink is not ready, so no output register is flushed by traffic.
  dcmp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fs_tvalid(1'b0),
    .fs_tready(fs_tready),
    .fs_tdata(128'd0),
    .fs_tkeep(16'd0),
    .fs_tlast(1'b0),
    .fs_tid(4'd0),
    .fs_tuser(64'd0),
    .sf_tvalid(sf_tvalid),
    .sf_tready(1'b0),
    .sf_tdata(sf_tdata),
    .sf_tkeep(sf_tkeep),
    .sf_tlast(sf_tlast),
    .sf_tid(sf_tid),
    .sf_tuser(sf_tuser),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rg_in(16'd0),
    .rg_in_vld(1'b0),
    .rg_out(rg_out),
    .rg_out_vld(rg_out_vld),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // first and last time each watched output was seen at X, 0 while it never was
  realtime first_x [`PROBES];
  realtime last_x [`PROBES];
  logic watching = 1'b0;
  string sequence_name;

  task automatic look();
    `include "reset_probes.svh"
  endtask

  always @(posedge clk or negedge clk or posedge ring_clk) begin
    if (watching) begin
      #0.05 look();
    end
  end

  initial begin
    for (int probe = 0; probe < `PROBES; probe++) begin
      first_x[probe] = 0.0;
      last_x[probe] = 0.0;
    end
    if (!$value$plusargs("sequence=%s", sequence_name)) begin
      sequence_name = "together";
    end

    // Together: both resets from power-up. Apart: the ring reset ends before the core reset starts.
    ring_rst_n = 1'b0;
    if (sequence_name == "together") begin
      rst_n = 1'b0;
      #(RESET_NS);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      #(RESET_NS);
      ring_rst_n = 1'b1;
      #(RESET_NS / 2);
      rst_n = 1'b0;
      #(RESET_NS);
      rst_n = 1'b1;
    end
    $display("RESET %s released at %0.3f ns", sequence_name, $realtime);

    watching = 1'b1;
    #(WATCH_NS);
    watching = 1'b0;
    `include "reset_report.svh"
    $display("RESET DONE at %0.3f ns", $realtime);
    $finish;
  end

endmodule
