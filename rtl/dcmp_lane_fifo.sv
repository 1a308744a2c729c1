// Two-entry input queue with a registered ready, so a port takes one transfer a cycle
module dcmp_lane_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       count;
  logic             push;
  logic             pop;
  logic             load_head;
  logic             load_tail;
  logic             head_from_tail;
  logic             head_clk;
  logic             tail_clk;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] tail;
  logic [1:0]       count_next;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign out_valid = count != 2'd0;
  assign out_data = head;

  assign head_from_tail = pop & (count == 2'd2);
  assign load_head = head_from_tail | (push & ((count == 2'd0) | ((count == 2'd1) & pop)));
  assign load_tail = push & (((count == 2'd1) & ~pop) | ((count == 2'd2) & pop));

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next != 2'd2;
    end
  end

  dcmp_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_head),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  dcmp_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (load_tail),
    .test_mode (test_mode),
    .gated_clk (tail_clk)
  );

  // A full queue takes no push, so a full queue's head reloads from the tail; the select
  // is a register's, which keeps the consumer's ready off the data path.
  always_ff @(posedge head_clk) begin
    head <= (count == 2'd2) ? tail : in_data;
  end

  always_ff @(posedge tail_clk) begin
    tail <= in_data;
  end

endmodule
