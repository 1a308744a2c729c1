// Staging queue in front of the lanes: commands and packet beats in order
module dcmp_spine_stg #(
  parameter int LANES = 6,
  parameter int DEPTH = 4,
  parameter int WIDTH = 138
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_entry,
  output logic             credit,

  output logic [WIDTH-1:0] head_entry,
  output logic [15:0]      head_keep,
  output logic [LANES-1:0] cmd_valid,
  input  logic [LANES-1:0] cmd_ready,
  output logic [LANES-1:0] stg_valid,
  input  logic [LANES-1:0] stg_ready
);

  localparam int STORE = DEPTH - 1;
  localparam int INDEX_WIDTH = WIDTH - 135;

  logic [WIDTH-1:0] slot [STORE];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0]       stored;
  logic             pop;
  logic             head_free;
  logic             load_head;
  logic             store_push;
  logic [WIDTH-1:0] next_head;
  logic             head_clk;

  // The head entry and its per-lane valids are flops, so each lane input is
  // driven straight from a register across its leg.
  assign pop = (cmd_valid & cmd_ready) != '0 || (stg_valid & stg_ready) != '0;
  assign head_free = (cmd_valid == '0 && stg_valid == '0) || pop;
  assign load_head = head_free && (stored != '0 || push_valid);
  assign store_push = push_valid && !(head_free && stored == '0);
  assign next_head = (stored != '0) ? slot[read_pointer] : push_entry;

  // storage behind the head
  for (genvar s = 0; s < STORE; s++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] entry;

    // A push that goes straight to the head may also load the slot at the
    // write pointer, because the queue is then empty and that slot is unread.
    dcmp_clock_gate u_gate (
      .clk(clk),
      .enable(push_valid && write_pointer == 2'(s)),
      .test_mode(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= push_entry;
    end

    assign slot[s] = entry;
  end

  // head register
  // The head opens whenever an entry waits and keeps head_free, with the
  // lanes' late ready, on the select at D.
  dcmp_clock_gate u_head_gate (
    .clk(clk),
    .enable(stored != '0 || push_valid),
    .test_mode(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_free) begin
      head_entry <= next_head;
      head_keep <= 16'((17'd1 << next_head[132:128]) - 17'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= '0;
      stg_valid <= '0;
    end else if (head_free) begin
      for (int i = 0; i < LANES; i++) begin
        cmd_valid[i] <= load_head && next_head[134] && next_head[WIDTH-1:135] == INDEX_WIDTH'(i);
        stg_valid[i] <= load_head && !next_head[134] && next_head[WIDTH-1:135] == INDEX_WIDTH'(i);
      end
    end
  end

  // pointers and credit return
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      credit <= 1'b0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == 2'(STORE - 1)) ? 2'd0 : write_pointer + 1'b1;
      end
      if (head_free && stored != '0) begin
        read_pointer <= (read_pointer == 2'(STORE - 1)) ? 2'd0 : read_pointer + 1'b1;
      end
      stored <= stored + 2'(store_push) - 2'(head_free && stored != '0);
      credit <= pop;
    end
  end

endmodule
