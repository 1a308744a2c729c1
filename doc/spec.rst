======================================
chickadee-dcmp design specification
======================================

.. This file is being filled in. The sections below are the contract between the units.

Lane port contract
==================

Every lane output comes straight from a flop. Every lane input reaches its first flop
through at most about 150 ps of logic, so that the spine has the rest of the cycle. All
valid/ready pairs follow AXI rules: a transfer happens in a cycle where both are high,
valid never waits for ready, and the lane's ready comes from a flop. The top puts a skid
buffer in front of each lane input channel.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst``
     - in
     - 1
     - core clock; synchronous reset, active high, from the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable; test mode (clock gates' ``SE``)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four chains, stitched in layout; ``scan_out`` is tied low in the RTL
   * - ``seg_cmd_valid``, ``seg_cmd_ready``
     - in, out
     - 1
     - segment command; ready only while the decoder is idle and the previous packet has been received
   * - ``seg_cmd_bank``
     - in
     - 1
     - bank that holds the segment
   * - ``seg_cmd_head``, ``seg_cmd_length``
     - in
     - 13
     - H and L
   * - ``seg_cmd_prefix``, ``seg_cmd_packet``
     - in
     - 14
     - F and P
   * - ``seg_cmd_snappy``
     - in
     - 1
     - format: 1 Snappy raw, 0 LZ4 block
   * - ``seg_cmd_first``
     - in
     - 1
     - no predecessor: prefix bytes are dropped, the head [0, H) is written as zeros, references before position 0 read zeros, nothing is listed for lack of a head
   * - ``seg_cmd_staged``
     - in
     - 1
     - 1: prefix to [0, F), body to [4096 - (P - F), 4096), decoder reads the body from the bank; 0: prefix to [0, F), body streamed into the read-ahead
   * - ``seg_cmd_continue``
     - in
     - 1
     - continuation in the predecessor's bank (below)
   * - ``seg_cmd_literal``
     - in
     - 13
     - in continuation, the predecessor's carried literal count R, at most H
   * - ``seg_pfx_valid``
     - out
     - 1
     - one-cycle pulse once the whole prefix has arrived, one for every segment
   * - ``seg_pfx_bank``
     - out
     - 1
     - its bank
   * - ``seg_pfx_count``
     - out
     - 14
     - prefix bytes kept in the record: bytes [4096, F) normally, [R, F) in continuation
   * - ``seg_pfx_byte0``, ``seg_pfx_byte1``
     - out
     - 8
     - the first two of those bytes, raw
   * - ``seg_pfx_sum``
     - out
     - 24
     - sum of the rest of those bytes
   * - ``seg_done_valid``
     - out
     - 1
     - one-cycle pulse when the decoder reaches the packet's end; the top always takes it
   * - ``seg_done_bank``, ``seg_done_error``
     - out
     - 1
     - bank; the segment is malformed
   * - ``seg_done_carry``
     - out
     - 2
     - carried state for the successor: ``CARRY_NONE``, ``CARRY_LITERAL``, ``CARRY_MATCH``
   * - ``seg_done_carry_run``
     - out
     - 24
     - literals still to come (literal carry) or match bytes still to come (match carry)
   * - ``seg_done_carry_offset``
     - out
     - 13
     - match offset, 1 to 4096 (match carry)
   * - ``seg_done_carry_nibble``
     - out
     - 4
     - LZ4 literal carry: the match-length field of the token's first byte
   * - ``stg_valid``, ``stg_ready``
     - in, out
     - 1
     - packet beats, exactly as on the fetch stream, after the command
   * - ``stg_data``, ``stg_keep``, ``stg_last``
     - in
     - 128, 16, 1
     - beat bytes, byte enables, packet end
   * - ``rsv_req_valid``, ``rsv_req_ready``
     - in, out
     - 1
     - resolver request; requests are performed in order
   * - ``rsv_req_kind``
     - in
     - 2
     - ``RSV_READ``, ``RSV_WRITE``, ``RSV_WRITE_RETIRE`` (write, then retire the oldest taken entry), ``RSV_HEAD_DONE`` (no access: the head of ``rsv_req_bank`` is filled)
   * - ``rsv_req_bank``, ``rsv_req_line``
     - in
     - 1, 8
     - bank and line
   * - ``rsv_req_data``, ``rsv_req_mask``
     - in
     - 128, 16
     - write data and byte mask; a full mask skips the read of the read-modify-write
   * - ``rsv_rd_valid``, ``rsv_rd_data``
     - out
     - 1, 128
     - read data, in request order
   * - ``rsv_entry_valid``
     - out
     - 1
     - the oldest listed entry not yet taken is offered
   * - ``rsv_entry_end``
     - out
     - 1
     - the offered item is the end-of-segment marker of its bank, after that segment's last entry
   * - ``rsv_entry_seq``
     - out
     - 1
     - toggles with every new offered item
   * - ``rsv_entry_bank``
     - out
     - 1
     - the segment's bank
   * - ``rsv_entry_dst``, ``rsv_entry_offset``, ``rsv_entry_length``
     - out
     - 13
     - destination position, offset (1 to 4096) and length of the listed copy, clipped to L
   * - ``rsv_entry_take``, ``rsv_entry_take_seq``
     - in
     - 1
     - take the offered item whose ``rsv_entry_seq`` equals ``rsv_entry_take_seq``; a take with another sequence bit is ignored
   * - ``drn_req_valid``, ``drn_req_ready``
     - in, out
     - 1
     - drain read request
   * - ``drn_req_bank``, ``drn_req_line``
     - in
     - 1, 8
     - bank and line
   * - ``drn_rd_valid``, ``drn_rd_data``
     - out
     - 1, 128
     - drain read data, in request order

Lane rules
----------

The decoder writes positions [H, L) of its segment. It lists a copy, and leaves its
destination unwritten, when any of its source bytes lies before position 0 (not in
continuation or first mode), in [0, H) before ``RSV_HEAD_DONE`` for that bank, or in the
destination of a live entry. A conservative test (for example at line granularity) is
allowed, since a listed copy is only slower. An entry is live from listing until its
``RSV_WRITE_RETIRE`` has been performed. An entry is offered only when every decoded byte
before its destination is in the bank. The decoder stalls while the table holds 32 entries
and markers together. Entries and markers of both banks leave in the order they were made.

In continuation the bank holds the predecessor, which has been resolved and drained. The
lane writes the prefix's first R bytes to [0, R), keeps [R, F) in the prefix record, and
waits for ``RSV_HEAD_DONE`` before decoding. Source positions below 0 read bank position
p + 4096, and nothing is listed.

Each bank is one ``dcmp_sram_256x128`` around one ``fakeram_256x128``. Its port serves, in
this order: the write half of a read-modify-write in progress, the resolver, staging, the
drain, the decoder.
