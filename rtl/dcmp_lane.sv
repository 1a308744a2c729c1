// Decode lane: token parser, match copy, listed-copy table and two bank slots
module dcmp_lane
  import dcmp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         seg_cmd_valid,
  output logic         seg_cmd_ready,
  input  logic         seg_cmd_bank,
  input  logic [12:0]  seg_cmd_head,
  input  logic [12:0]  seg_cmd_length,
  input  logic [13:0]  seg_cmd_prefix,
  input  logic [13:0]  seg_cmd_packet,
  input  logic         seg_cmd_snappy,
  input  logic         seg_cmd_first,
  input  logic         seg_cmd_staged,
  input  logic         seg_cmd_continue,
  input  logic [12:0]  seg_cmd_literal,

  output logic         seg_pfx_valid,
  output logic         seg_pfx_bank,
  output logic [13:0]  seg_pfx_count,
  output logic [7:0]   seg_pfx_byte0,
  output logic [7:0]   seg_pfx_byte1,
  output logic [23:0]  seg_pfx_sum,

  output logic         seg_done_valid,
  output logic         seg_done_bank,
  output logic         seg_done_error,
  output logic [1:0]   seg_done_carry,
  output logic [23:0]  seg_done_carry_run,
  output logic [12:0]  seg_done_carry_offset,
  output logic [3:0]   seg_done_carry_nibble,
  output logic         seg_stall,

  input  logic         stg_valid,
  output logic         stg_ready,
  input  logic [127:0] stg_data,
  input  logic [15:0]  stg_keep,
  input  logic         stg_last,

  input  logic         rsv_req_valid,
  output logic         rsv_req_ready,
  input  logic [1:0]   rsv_req_kind,
  input  logic         rsv_req_bank,
  input  logic [7:0]   rsv_req_line,
  input  logic [127:0] rsv_req_data,
  input  logic [15:0]  rsv_req_mask,
  output logic         rsv_rd_valid,
  output logic [127:0] rsv_rd_data,

  output logic         rsv_entry_valid,
  output logic         rsv_entry_end,
  output logic         rsv_entry_seq,
  output logic         rsv_entry_bank,
  output logic [12:0]  rsv_entry_dst,
  output logic [12:0]  rsv_entry_offset,
  output logic [12:0]  rsv_entry_length,
  input  logic         rsv_entry_take,
  input  logic         rsv_entry_take_seq,

  input  logic         drn_req_valid,
  output logic         drn_req_ready,
  input  logic         drn_req_bank,
  input  logic [7:0]   drn_req_line,
  output logic         drn_rd_valid,
  output logic [127:0] drn_rd_data
);

  assign scan_out = '0;
  assign seg_cmd_ready = 1'b0;
  assign seg_pfx_valid = 1'b0;
  assign seg_pfx_bank = 1'b0;
  assign seg_pfx_count = '0;
  assign seg_pfx_byte0 = '0;
  assign seg_pfx_byte1 = '0;
  assign seg_pfx_sum = '0;
  assign seg_done_valid = 1'b0;
  assign seg_done_bank = 1'b0;
  assign seg_done_error = 1'b0;
  assign seg_done_carry = CARRY_NONE;
  assign seg_done_carry_run = '0;
  assign seg_done_carry_offset = '0;
  assign seg_done_carry_nibble = '0;
  assign seg_stall = 1'b0;
  assign stg_ready = 1'b0;
  assign rsv_req_ready = 1'b0;
  assign rsv_rd_valid = 1'b0;
  assign rsv_rd_data = '0;
  assign rsv_entry_valid = 1'b0;
  assign rsv_entry_end = 1'b0;
  assign rsv_entry_seq = 1'b0;
  assign rsv_entry_bank = 1'b0;
  assign rsv_entry_dst = '0;
  assign rsv_entry_offset = '0;
  assign rsv_entry_length = '0;
  assign drn_req_ready = 1'b0;
  assign drn_rd_valid = 1'b0;
  assign drn_rd_data = '0;

endmodule
