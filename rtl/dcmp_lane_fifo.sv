// Input queue with a registered ready, so a port takes one transfer a cycle. The ready
// is high while at least ROOM entries were free after the last cycle's transfers.
module dcmp_lane_fifo #(
  parameter int WIDTH = 8,
  parameter bit LATE_READY = 1'b0,
  parameter int DEPTH = 2,
  parameter int ROOM = 1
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

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic                   push;
  logic                   pop;

  // A deep queue takes every transfer while it has room, since its sender goes by a ready
  // seen a cycle late, which leaves room for the transfers in flight.
  assign push = in_valid & ((DEPTH > 2) ? (count != COUNT_WIDTH'(DEPTH)) : in_ready);
  assign pop = out_valid & out_ready;
  assign out_valid = count != '0;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 1'b1;
    end else if (pop & ~push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next <= COUNT_WIDTH'(DEPTH - ROOM);
    end
  end

  if (DEPTH > 2) begin : g_deep
    // Deeper queue for a sender that sees the ready late. An entry's gate opens whenever
    // it is the free entry at the write pointer, pushed or not, since nothing reads a free
    // entry, so the late valid reaches no gate.
    localparam int POINTER_WIDTH = $clog2(DEPTH);

    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [DEPTH-1:0]         entry_clk;
    logic [DEPTH-1:0][WIDTH-1:0] entry;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (push) begin
          write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      dcmp_clock_gate u_gate (
        .clk       (clk),
        .enable    ((count != COUNT_WIDTH'(DEPTH)) & (write_pointer == POINTER_WIDTH'(e))),
        .test_mode (test_mode),
        .gated_clk (entry_clk[e])
      );

      always_ff @(posedge entry_clk[e]) begin
        entry[e] <= in_data;
      end
    end

    assign out_data = entry[read_pointer];
  end else if (LATE_READY) begin : g_ring
    // The consumer's ready moves only the read pointer. An entry's gate opens whenever it
    // is the free entry at the write pointer, pushed or not, since nothing reads a free entry.
    logic             write_pointer;
    logic             read_pointer;
    logic [1:0]       entry_clk;
    logic [1:0][WIDTH-1:0] entry;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end else begin
        write_pointer <= write_pointer ^ push;
        read_pointer <= read_pointer ^ pop;
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      dcmp_clock_gate u_gate (
        .clk       (clk),
        .enable    (in_ready & (write_pointer == 1'(e))),
        .test_mode (test_mode),
        .gated_clk (entry_clk[e])
      );

      always_ff @(posedge entry_clk[e]) begin
        entry[e] <= in_data;
      end
    end

    assign out_data = read_pointer ? entry[1] : entry[0];
  end else begin : g_head
    // The head stays the output register, for a consumer with deep logic behind it. Both
    // gates open from the count alone: the tail is read only at a count of two, and the
    // head holds on its own load condition, so the consumer's ready reaches only the head's
    // data select and not its clock gate.
    logic             load_head;
    logic             head_clk;
    logic             tail_clk;
    logic [WIDTH-1:0] head;
    logic [WIDTH-1:0] tail;

    assign load_head = (pop & (count == 2'd2)) | (push & ((count == 2'd0) | ((count == 2'd1) & pop)));

    dcmp_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (in_valid | (count != 2'd0)),
      .test_mode (test_mode),
      .gated_clk (head_clk)
    );

    dcmp_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (count == 2'd1),
      .test_mode (test_mode),
      .gated_clk (tail_clk)
    );

    // a full queue takes no push, so a full queue's head reloads from the tail
    always_ff @(posedge head_clk) begin
      if (load_head) begin
        head <= (count == 2'd2) ? tail : in_data;
      end
    end

    always_ff @(posedge tail_clk) begin
      tail <= in_data;
    end

    assign out_data = head;
  end

endmodule
