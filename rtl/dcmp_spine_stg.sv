// Staging queue in front of the lanes: commands and packet beats in order
//
// The queue holds up to DEPTH entries in the middle of the row and sends one a cycle,
// through a send register, to a leg of LEG_DEPTH entries beside the entry's lane. The
// middle keeps a credit count for each leg and sends only to a leg with room, and a leg
// returns a credit each time its lane takes an entry. Every signal between the middle and
// a leg runs from register to register, and a lane's ready reaches only its own leg's
// pointers and valids.
module dcmp_spine_stg #(
  parameter int LANES = 6,
  parameter int DEPTH = 8,
  parameter int LEG_DEPTH = 3,
  parameter int WIDTH = 138
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [LANES-1:0] leg_rst,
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

  localparam int INDEX_WIDTH = WIDTH - 135;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int LEG_POINTER_WIDTH = (LEG_DEPTH > 1) ? $clog2(LEG_DEPTH) : 1;
  localparam int LEG_COUNT_WIDTH = $clog2(LEG_DEPTH + 1);

  logic [WIDTH-1:0]         slot [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   stored;
  logic                     next_valid;
  logic [WIDTH-1:0]         next_entry;
  logic [INDEX_WIDTH-1:0]   next_lane;
  logic [LANES-1:0]         has_credit;
  logic                     send;
  logic                     store_push;
  logic                     send_clk;
  logic [134:0]             send_entry;
  logic [LANES-1:0][LEG_DEPTH-1:0] send_slot;
  logic [LANES-1:0]         leg_return;

  // next entry, from the oldest slot or straight from the push
  assign next_valid = stored != '0 || push_valid;
  assign next_entry = (stored != '0) ? slot[read_pointer] : push_entry;
  assign next_lane = next_entry[WIDTH-1:135];

  // The entry leaves only when its lane's leg has room. The lane index is in range: the
  // dispatcher writes only lane numbers below LANES.
  assign send = next_valid && has_credit[next_lane];
  assign store_push = push_valid && !(send && stored == '0);

  // storage
  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] entry;

    // A push that goes straight out may also load the slot at the write pointer, because
    // the queue is then empty and that slot is unread.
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

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      credit <= 1'b0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (send && stored != '0) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_WIDTH'(store_push) - COUNT_WIDTH'(send && stored != '0);
      credit <= send;
    end
  end

  // The send register loads whenever an entry waits. The legs take it only in the cycle
  // after a send, through their registered slot selects.
  dcmp_clock_gate u_send_gate (
    .clk(clk),
    .enable(next_valid),
    .test_mode(test_mode),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_entry <= next_entry[134:0];
  end

  // Credits, in the middle
  // A leg's credit count is its free entries as the middle sees them. A returned credit
  // lands in a register here and counts at once, so the loop from a send to its credit's
  // reuse is four cycles, and a leg of three entries passes three entries in four cycles.
  // Four entries would pass one a cycle, but cost about 1,500 cells against the top's
  // ceiling and measured slower on the workload bench.
  for (genvar l = 0; l < LANES; l++) begin : g_credit
    logic [LEG_COUNT_WIDTH-1:0]   count;
    logic                         returned;
    logic [LEG_POINTER_WIDTH-1:0] put_pointer;
    logic                         sent;

    assign sent = send && next_lane == INDEX_WIDTH'(l);
    assign has_credit[l] = count != '0 || returned;

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= LEG_COUNT_WIDTH'(LEG_DEPTH);
        returned <= 1'b0;
        put_pointer <= '0;
        send_slot[l] <= '0;
      end else begin
        count <= count + LEG_COUNT_WIDTH'(returned) - LEG_COUNT_WIDTH'(sent);
        returned <= leg_return[l];
        if (sent) begin
          put_pointer <= (put_pointer == LEG_POINTER_WIDTH'(LEG_DEPTH - 1)) ? '0 : put_pointer + 1'b1;
        end
        for (int k = 0; k < LEG_DEPTH; k++) begin
          send_slot[l][k] <= sent && put_pointer == LEG_POINTER_WIDTH'(k);
        end
      end
    end
  end

  // one leg for each lane, beside the lane
  for (genvar l = 0; l < LANES; l++) begin : g_leg
    logic [LEG_DEPTH-1:0]         full;
    logic [LEG_DEPTH-1:0]         command;
    logic [133:0]                 data [LEG_DEPTH];
    logic [LEG_POINTER_WIDTH-1:0] take_pointer;
    logic                         offer;
    logic                         offer_command;
    logic                         take;
    logic [133:0]                 offer_data;
    logic                         returning;

    // entries, written from the send register
    for (genvar k = 0; k < LEG_DEPTH; k++) begin : g_entry
      logic entry_clk;

      dcmp_clock_gate u_gate (
        .clk(clk),
        .enable(send_slot[l][k]),
        .test_mode(test_mode),
        .gated_clk(entry_clk)
      );

      logic [133:0] value;
      logic         kind;

      always_ff @(posedge entry_clk) begin
        value <= send_entry[133:0];
        kind <= send_entry[134];
      end

      assign data[k] = value;
      assign command[k] = kind;
    end

    // offer to the lane, oldest entry first
    assign offer = full[take_pointer];
    assign offer_command = command[take_pointer];
    assign offer_data = data[take_pointer];
    assign cmd_valid[l] = offer && offer_command;
    assign stg_valid[l] = offer && !offer_command;
    assign take = offer && (offer_command ? cmd_ready[l] : stg_ready[l]);
    assign leg_entry[l] = offer_data;
    assign leg_keep[l] = 16'((17'd1 << offer_data[132:128]) - 17'd1);

    // The middle sends only to a free entry, so a write never meets the take of the
    // same entry.
    always_ff @(posedge clk) begin
      if (leg_rst[l]) begin
        full <= '0;
        take_pointer <= '0;
        returning <= 1'b0;
      end else begin
        for (int k = 0; k < LEG_DEPTH; k++) begin
          if (send_slot[l][k]) begin
            full[k] <= 1'b1;
          end else if (take && take_pointer == LEG_POINTER_WIDTH'(k)) begin
            full[k] <= 1'b0;
          end
        end
        if (take) begin
          take_pointer <= (take_pointer == LEG_POINTER_WIDTH'(LEG_DEPTH - 1)) ? '0 : take_pointer + 1'b1;
        end
        returning <= take;
      end
    end

    assign leg_return[l] = returning;
  end

endmodule
