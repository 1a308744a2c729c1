// Shared sizes and codes
package dcmp_pkg;

  localparam int SEGMENT_BYTES = 4096;
  localparam int LINE_BYTES = 16;
  localparam int BANK_LINES = 256;
  localparam int STREAMS = 16;
  localparam int TABLE_ENTRIES = 32;

  // listed items a lane may push ahead into the resolver's queue for it
  localparam int OFFER_CREDITS = 4;

  // field widths
  localparam int POSITION_WIDTH = 13;
  localparam int PACKET_WIDTH = 14;
  localparam int RUN_WIDTH = 24;
  localparam int OFFSET_WIDTH = 13;

  // carried state of the token that crosses a segment's end
  localparam logic [1:0] CARRY_NONE = 2'd0;
  localparam logic [1:0] CARRY_LITERAL = 2'd1;
  localparam logic [1:0] CARRY_MATCH = 2'd2;

  // resolver requests to a lane
  localparam logic [1:0] RSV_READ = 2'd0;
  localparam logic [1:0] RSV_WRITE = 2'd1;
  localparam logic [1:0] RSV_WRITE_RETIRE = 2'd2;
  localparam logic [1:0] RSV_HEAD_DONE = 2'd3;

endpackage
