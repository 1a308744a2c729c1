// Black box for the bank macro in the scan shift bench: no flop of a chain reads it in shift
module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);

  assign rd_out = 128'd0;

endmodule
