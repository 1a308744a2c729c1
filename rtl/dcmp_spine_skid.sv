// Spine pipeline stage for a valid/ready bus, with a registered ready
module dcmp_spine_skid #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_take;
  logic             in_take;

  assign in_ready = !spare_valid;
  assign out_take = out_valid && out_ready;
  assign in_take = in_valid && in_ready;

  // main register, refilled from the spare first
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!out_valid || out_take) begin
        out_valid <= spare_valid || in_take;
        spare_valid <= 1'b0;
      end else if (in_take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // The data registers load without looking at in_valid, which comes from the far end of
  // a spine leg: a register loaded with no transfer stays invalid, so its data is never
  // seen. Only the two valids wait for in_valid.
  always_ff @(posedge clk) begin
    if (!out_valid || out_take) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid && out_valid && !out_take) begin
      spare_data <= in_data;
    end
  end

endmodule
