// Staging queue in front of the lanes: commands and packet beats in order
module dcmp_spine_stg #(
  parameter int LANES = 6,
  parameter int DEPTH = 4,
  parameter int WIDTH = 137
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  input  logic                   push_valid,
  input  logic [WIDTH-1:0]       push_entry,
  output logic                   credit,

  output logic [WIDTH-1:0]       head_entry,
  output logic [LANES-1:0] cmd_valid,
  input  logic [LANES-1:0] cmd_ready,
  output logic [LANES-1:0] stg_valid,
  input  logic [LANES-1:0] stg_ready
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int INDEX_WIDTH = WIDTH - 135;

  logic [WIDTH-1:0]         slot [DEPTH];
  logic [DEPTH-1:0]         slot_clk;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   fill;
  logic                     head_valid;
  logic                     head_cmd;
  logic [INDEX_WIDTH-1:0]   head_lane;
  logic                     pop;

  assign head_valid = fill != '0;
  assign head_entry = slot[read_pointer];
  assign head_cmd = head_entry[134];
  assign head_lane = head_entry[WIDTH-1:135];

  // lane handshakes
  always_comb begin
    cmd_valid = '0;
    stg_valid = '0;
    pop = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (head_valid && head_lane == INDEX_WIDTH'(i)) begin
        cmd_valid[i] = head_cmd;
        stg_valid[i] = !head_cmd;
        pop = head_cmd ? cmd_ready[i] : stg_ready[i];
      end
    end
  end

  // storage
  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    dcmp_clock_gate u_gate (
      .clk(clk),
      .enable(push_valid && write_pointer == POINTER_WIDTH'(s)),
      .test_mode(test_mode),
      .gated_clk(slot_clk[s])
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge slot_clk[s]) begin
      entry <= push_entry;
    end

    assign slot[s] = entry;
  end

  // pointers and credit return
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      credit <= 1'b0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + (POINTER_WIDTH+1)'(push_valid) - (POINTER_WIDTH+1)'(pop);
      credit <= pop;
    end
  end

endmodule
