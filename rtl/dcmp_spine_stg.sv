// Staging queue in front of the lanes: commands and packet beats in order
//
// The queue holds up to DEPTH entries in the middle of the row: DEPTH - 1 slots and a
// head. Each lane has a leg of two registers on its side of the row, an offer and a spare.
// The head moves into the leg of its lane while that leg's spare is empty, and the offer
// goes to the lane, so a lane can take a beat every cycle. No handshake crosses the row in
// one cycle: the middle reads only the spares' registered valids, and a lane's ready
// reaches only its own leg.
module dcmp_spine_stg #(
  parameter int LANES = 6,
  parameter int DEPTH = 6,
  parameter int WIDTH = 138
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_entry,
  output logic             credit,

  output logic [LANES-1:0][133:0] leg_entry,
  output logic [LANES-1:0][15:0]  leg_keep,
  output logic [LANES-1:0] cmd_valid,
  input  logic [LANES-1:0] cmd_ready,
  output logic [LANES-1:0] stg_valid,
  input  logic [LANES-1:0] stg_ready
);

  localparam int STORE = DEPTH - 1;
  localparam int INDEX_WIDTH = WIDTH - 135;
  localparam int POINTER_WIDTH = $clog2(STORE);
  localparam int COUNT_WIDTH = $clog2(STORE + 1);

  logic [WIDTH-1:0]         slot [STORE];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   stored;
  logic             head_valid;
  logic [WIDTH-1:0] head_entry;
  logic [15:0]      head_keep;
  logic [LANES-1:0] leg_busy;
  logic [LANES-1:0] spare_valid;
  logic             transfer;
  logic             head_free;
  logic             load_head;
  logic             store_push;
  logic [WIDTH-1:0] next_head;
  logic             head_clk;

  // A leg is busy while its spare holds an entry.
  assign leg_busy = spare_valid;

  // The head moves on when the leg of its lane is empty. The lane index is in range:
  // the dispatcher writes only lane numbers below LANES.
  assign transfer = head_valid && !leg_busy[head_entry[WIDTH-1:135]];
  assign head_free = !head_valid || transfer;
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
      .enable(push_valid && write_pointer == POINTER_WIDTH'(s)),
      .test_mode(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= push_entry;
    end

    assign slot[s] = entry;
  end

  // head register, in the middle of the row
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
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= load_head;
    end
  end

  // one leg for each lane, beside the lane
  for (genvar l = 0; l < LANES; l++) begin : g_leg
    logic         load;
    logic         offer_free;
    logic         offer_clk;
    logic         spare_clk;
    logic         spare_command;
    logic [133:0] spare_entry;
    logic [15:0]  spare_keep;

    assign load = head_valid && head_entry[WIDTH-1:135] == INDEX_WIDTH'(l) && !leg_busy[l];
    assign offer_free = !(cmd_valid[l] || stg_valid[l]) || (cmd_valid[l] && cmd_ready[l]) ||
                        (stg_valid[l] && stg_ready[l]);

    // The offer opens while the spare or the head has something for this lane, and
    // loads only when the lane has taken what it offers (a select on D).
    dcmp_clock_gate u_offer_gate (
      .clk(clk),
      .enable(spare_valid[l] || (head_valid && head_entry[WIDTH-1:135] == INDEX_WIDTH'(l))),
      .test_mode(test_mode),
      .gated_clk(offer_clk)
    );

    dcmp_clock_gate u_spare_gate (
      .clk(clk),
      .enable(load),
      .test_mode(test_mode),
      .gated_clk(spare_clk)
    );

    always_ff @(posedge offer_clk) begin
      if (offer_free) begin
        leg_entry[l] <= spare_valid[l] ? spare_entry : head_entry[133:0];
        leg_keep[l] <= spare_valid[l] ? spare_keep : head_keep;
      end
    end

    always_ff @(posedge spare_clk) begin
      spare_command <= head_entry[134];
      spare_entry <= head_entry[133:0];
      spare_keep <= head_keep;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        cmd_valid[l] <= 1'b0;
        stg_valid[l] <= 1'b0;
        spare_valid[l] <= 1'b0;
      end else if (offer_free) begin
        cmd_valid[l] <= spare_valid[l] ? spare_command : (load && head_entry[134]);
        stg_valid[l] <= spare_valid[l] ? !spare_command : (load && !head_entry[134]);
        spare_valid[l] <= 1'b0;
      end else if (load) begin
        spare_valid[l] <= 1'b1;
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
        write_pointer <= (write_pointer == POINTER_WIDTH'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (head_free && stored != '0) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_WIDTH'(store_push) - COUNT_WIDTH'(head_free && stored != '0);
      credit <= transfer;
    end
  end

endmodule
