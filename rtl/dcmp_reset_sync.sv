// Reset synchronizer: active-low pin in, synchronous active-high reset out
module dcmp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic released;

  // The raw pin is treated as data, so every flop behind it can use a
  // synchronous reset. One flop after the synchronizer drives the tree.
  dcmp_sync u_sync (
    .clk(clk),
    .d(rst_n),
    .q(released)
  );

  always_ff @(posedge clk) begin
    rst <= !released;
  end

endmodule
