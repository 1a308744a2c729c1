// Scan shift bench: every chain shifts a pseudo-random stream at 10 ns in shift mode
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int CYCLES = `CYCLES;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] state [CHAINS];

  // Functional inputs are left open: with scan_en high every flop takes SI, and with
  // test_mode high every clock gate is open, so they cannot reach a chain.
`ifdef RING_CLOCK
  `DUT dut (
    .clk(clk),
    .ring_clk(clk),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  `DUT dut (
    .clk(clk),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #5 clk = ~clk;

  // one xorshift stream for each chain
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'h0100_0193 * (chain + 1));
    end

    // Sample each scan_out before the next bit goes in, so the line for cycle k holds the
    // output after k clock edges and the input for edge k.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
      end
      scan_in = pack_inputs();
      $display("SHIFT %0d %b %b", cycle, scan_out, scan_in);
    end
    $display("SHIFT DONE");
    $finish;
  end

  function automatic logic [CHAINS-1:0] pack_inputs();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = state[chain][0];
    end
    return bits;
  endfunction

endmodule
