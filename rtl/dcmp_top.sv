// Split-stream LZ4/Snappy decompression engine
module dcmp_top #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fs_tvalid,
  output logic         fs_tready,
  input  logic [127:0] fs_tdata,
  input  logic [15:0]  fs_tkeep,
  input  logic         fs_tlast,
  input  logic [3:0]   fs_tid,
  input  logic [63:0]  fs_tuser,

  output logic         sf_tvalid,
  input  logic         sf_tready,
  output logic [255:0] sf_tdata,
  output logic [31:0]  sf_tkeep,
  output logic         sf_tlast,
  output logic [3:0]   sf_tid,
  output logic [1:0]   sf_tuser,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  rg_in,
  input  logic         rg_in_vld,
  output logic [15:0]  rg_out,
  output logic         rg_out_vld,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  assign fs_tready = 1'b0;
  assign sf_tvalid = 1'b0;
  assign sf_tdata = '0;
  assign sf_tkeep = '0;
  assign sf_tlast = 1'b0;
  assign sf_tid = '0;
  assign sf_tuser = '0;
  assign rg_out = rg_in;
  assign rg_out_vld = rg_in_vld;
  assign scan_out = '0;

endmodule
