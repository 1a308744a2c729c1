// Listed-copy table: 32 slots in order of listing, holding copies left for the resolver and
// the end-of-segment markers. Items are pushed to the resolver's queue for this lane, one a
// cycle while the lane holds a credit, and every item the resolver starts returns one. A slot
// is freed when its entry is retired by the resolver, or at once for a pushed marker. Every
// live entry of the decoding bank is compared with the source range of a new copy, so a copy
// that reads an unresolved destination is listed too.
module dcmp_lane_table
  import dcmp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        insert,
  input  logic        insert_marker,
  input  logic        insert_bank,
  input  logic [12:0] insert_destination,
  input  logic [12:0] insert_end,
  input  logic [12:0] insert_offset,
  input  logic [12:0] insert_length,
  output logic        full,

  input  logic        check_bank,
  input  logic [13:0] check_source,
  input  logic [12:0] check_source_end,
  output logic        check_hit,

  input  logic        decoding,
  input  logic        decoding_bank,
  input  logic [12:0] written,

  input  logic        credit,
  input  logic [2:0]  retire_count,

  output logic        waiting,

  output logic        offer_valid,
  output logic        offer_end,
  output logic        offer_bank,
  output logic [12:0] offer_destination,
  output logic [12:0] offer_offset,
  output logic [12:0] offer_length
);

  localparam int SLOTS = 32;
  localparam int CREDIT_WIDTH = $clog2(OFFER_CREDITS + 1);

  logic [5:0]        write_pointer;
  logic [5:0]        offer_pointer;
  logic [5:0]        retire_pointer;
  logic [5:0]        count;
  logic [5:0]        retire_pending;
  logic [SLOTS-1:0]  slot_valid;
  logic [SLOTS-1:0]  slot_marker;
  logic [SLOTS-1:0]  slot_bank;
  logic [12:0]       slot_destination [SLOTS];
  logic [12:0]       slot_end [SLOTS];
  logic [12:0]       slot_offset [SLOTS];
  logic [12:0]       slot_length [SLOTS];
  logic [SLOTS-1:0]  slot_clk;
  logic [SLOTS-1:0]  hits;

  logic              take_accept;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [CREDIT_WIDTH-1:0] credits_next;
  logic [5:0]        offer_following;
  logic [5:0]        offer_next;
  logic [4:0]        offer_slot;
  logic [4:0]        current_slot;
  logic [4:0]        following_slot;
  logic              current_present;
  logic              following_present;
  logic              current_ready;
  logic              following_ready;
  logic              current_waiting;
  logic              following_waiting;
  logic              free_marker;
  logic              free_entry;
  logic              free_slot;
  logic [4:0]        retire_slot;

  assign count = write_pointer - retire_pointer;
  assign full = count == 6'(SLOTS);

  // source range against live destinations
  for (genvar e = 0; e < SLOTS; e++) begin : g_check
    assign hits[e] = slot_valid[e] & ~slot_marker[e] & (slot_bank[e] == check_bank) &
                     ~check_source[13] & (check_source[12:0] < slot_end[e]) &
                     (slot_destination[e] < check_source_end);
  end

  assign check_hit = |hits;

  // offer
  // An offered item is pushed in the cycle it is offered, and the offer moves to the
  // following item in the next cycle. The following item's pointer has a register of its
  // own, and both candidates are checked side by side, so the push only selects between
  // results and never starts a slot read.
  assign take_accept = offer_valid;
  assign credits_next = credits - CREDIT_WIDTH'(offer_valid) + CREDIT_WIDTH'(credit);
  assign offer_next = take_accept ? offer_following : offer_pointer;
  assign offer_slot = offer_next[4:0];
  assign current_slot = offer_pointer[4:0];
  assign following_slot = offer_following[4:0];

  assign current_present = offer_pointer != write_pointer;
  assign current_ready = slot_marker[current_slot] | ~decoding | (slot_bank[current_slot] != decoding_bank) |
                         (slot_end[current_slot] <= written);
  assign current_waiting = current_present & ~current_ready;

  assign following_present = offer_following != write_pointer;
  assign following_ready = slot_marker[following_slot] | ~decoding | (slot_bank[following_slot] != decoding_bank) |
                           (slot_end[following_slot] <= written);
  assign following_waiting = following_present & ~following_ready;

  // an entry of the decoding bank held back for bytes not yet written
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else begin
      waiting <= take_accept ? following_waiting : current_waiting;
    end
  end

  // free the oldest slot
  assign retire_slot = retire_pointer[4:0];
  assign free_marker = (retire_pointer != offer_pointer) & slot_marker[retire_slot];
  assign free_entry = (retire_pointer != offer_pointer) & ~slot_marker[retire_slot] &
                      ((retire_pending != 6'd0) | (retire_count != 3'd0));
  assign free_slot = free_marker | free_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      offer_pointer <= '0;
      offer_following <= 6'd1;
      retire_pointer <= '0;
      retire_pending <= '0;
      slot_valid <= '0;
      offer_valid <= 1'b0;
      credits <= CREDIT_WIDTH'(OFFER_CREDITS);
    end else begin
      if (insert) begin
        write_pointer <= write_pointer + 6'd1;
      end
      offer_pointer <= offer_next;
      if (take_accept) begin
        offer_following <= offer_following + 6'd1;
      end
      if (free_slot) begin
        retire_pointer <= retire_pointer + 6'd1;
      end
      retire_pending <= retire_pending + 6'(retire_count) - 6'(free_entry);
      for (int e = 0; e < SLOTS; e++) begin
        if (insert & (write_pointer[4:0] == 5'(e))) begin
          slot_valid[e] <= 1'b1;
        end else if (free_slot & (retire_slot == 5'(e))) begin
          slot_valid[e] <= 1'b0;
        end
      end
      credits <= credits_next;
      offer_valid <= (credits_next != '0) &
                     (take_accept ? (following_present & following_ready) : (current_present & current_ready));
    end
  end

  // A slot's registers load in every cycle in which it is the free slot at the write
  // pointer, inserted or not, so the gate's enable comes from the pointers alone and not
  // from the late source check behind insert. Nothing reads a free slot, and a full table
  // has none.
  for (genvar e = 0; e < SLOTS; e++) begin : g_slot
    dcmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (~full & (write_pointer[4:0] == 5'(e))),
      .test_mode (test_mode),
      .gated_clk (slot_clk[e])
    );

    logic        marker;
    logic        bank;
    logic [12:0] destination;
    logic [12:0] end_position;
    logic [12:0] offset;
    logic [12:0] length;

    always_ff @(posedge slot_clk[e]) begin
      length <= insert_length;
      marker <= insert_marker;
      bank <= insert_bank;
      destination <= insert_destination;
      end_position <= insert_end;
      offset <= insert_offset;
    end

    assign slot_marker[e] = marker;
    assign slot_bank[e] = bank;
    assign slot_destination[e] = destination;
    assign slot_end[e] = end_position;
    assign slot_offset[e] = offset;
    assign slot_length[e] = length;
  end

  always_ff @(posedge clk) begin
    offer_end <= slot_marker[offer_slot];
    offer_bank <= slot_bank[offer_slot];
    offer_destination <= slot_destination[offer_slot];
    offer_offset <= slot_offset[offer_slot];
    offer_length <= slot_length[offer_slot];
  end

endmodule
