// Resolver path bench: the acceptance bench with a probe on every resolver chunk
//
// The acceptance bench may not reach inside the design, so the chunk path is timed in this
// wrapper. The probe reads the lanes' resolver ports and the resolver ports of the banks'
// wrappers, and of the resolver itself only its issue (u_resolve.issue_valid, issue_op.kind,
// issue_op.read, issue_op.mask, issue_read), its write queue (write_push, write_join,
// write_hold) and its reset, since no port shows a chunk issue or which chunks share a
// joined write. A write held for joins is a cause like any other wait.
//
// A chunk issues with its first read (a prefetch of its first source line, if it has one)
// and ends when the destination wrapper writes its line. Every cycle it waits for another
// request is taken off: a read not taken by its lane in the cycle after its issue or not
// served by the bank in the next, a write that reaches its lane later than two cycles after
// its last read data left the source lane (after its issue, if it reads nothing) while a
// cause shows at the ports, and a write the destination bank is not done with in the next
// cycle (the one after, for a masked write). What is left must be at most 9 cycles.
module dcmp_tb_paths;

  localparam int LANES = 6;
  localparam int PATH_LIMIT = 9;
  localparam int KIND_DATA = 0;
  localparam int KIND_PREFETCH = 1;
  localparam int KIND_HEAD_DONE = 4;
  localparam logic [1:0] RSV_READ = 2'd0;
  localparam logic [1:0] RSV_HEAD_DONE = 2'd3;

  dcmp_tb bench ();

  typedef struct {
    int          chunk;
    int          lane;
    logic        bank;
    logic [7:0]  line;
    longint      issued;
    longint      taken;
    longint      served;
    int          late;
  } read_t;

  typedef struct {
    longint      issued;
    bit          bytes;
    bit          head_done;
    int          reads;
    int          first_read;
    int          older_reads;
    longint      last_return;
    int          wait_cycles;
    int          unexplained;
    longint      taken;
    int          lane;
    logic        bank;
    logic [7:0]  line;
    logic [15:0] mask;
  } chunk_t;

  typedef struct {
    bit         is_read;
    int         index;
    logic       bank;
    logic [7:0] line;
    bit         head_done;
    int         count;
  } queued_t;

  longint cycle = 0;
  chunk_t chunks [$];
  int chunk_base = 0;
  read_t reads [$];
  int read_base = 0;
  int next_write = 0;
  int next_read = 0;
  int prefetch_reads [$];
  longint prefetch_issued = -1;
  queued_t lane_queue [LANES][$];

  // chunks in each write that the resolver queued, in order; a chunk that joins the
  // waiting write adds to its count
  int write_chunks [$];
  longint hold_stamp [64];

  // A write is held only to be joined. A chunk that covers its whole line is the last of
  // its segment on that line, since a segment's lines never go backward, so holding it
  // only delays it.
  longint whole_held = 0;
  read_t lane_returns [LANES][$];

  // figures
  int uncontended = 0;
  int contended = 0;
  int longest_uncontended = 0;
  int longest_contended = 0;
  int over_limit = 0;
  int unexplained_chunks = 0;
  int longest_by_reads [3];
  int over_by_reads [3];
  int histogram [3][32];

  // request queues of the lanes: cycles with the ready low, requests sent while it was low,
  // requests taken while two earlier ones were still unfinished. The lane takes every
  // request sent, since the resolver sends on a copy of the ready a cycle old and the queue
  // keeps room for it.
  longint queue_full_cycles = 0;
  longint offers_to_full = 0;
  longint taken_into_full = 0;

  // queues holding all four entries, and requests sent to one, which the queue drops
  localparam int QUEUE_DEPTH = 4;
  longint queue_four_cycles = 0;
  longint queue_four_times = 0;
  longint sent_to_four = 0;
  bit queue_was_four [LANES];
  longint queue_depth_cycles [QUEUE_DEPTH + 1];
  int over_prints = 0;

  function automatic void fail(string text);
    bench.fail({"path probe: ", text});
  endfunction

  // what each lane's request port did in the last 64 cycles, and the last write taken
  longint took_stamp [LANES][64];
  longint low_stamp [LANES][64];
  longint last_write_taken = -1;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < 64; c++) begin
        took_stamp[l][c] = -1;
        low_stamp[l][c] = -1;
      end
    end
    for (int c = 0; c < 64; c++) begin
      hold_stamp[c] = -1;
    end
  end

  // A write that reaches its lane later than its data allows waited for another request in
  // cycle x only if one of these held: its lane took a request, or was full, in the cycle
  // before; the resolver held a write for joins in one of the two cycles before; the write
  // ahead of it in issue order was not yet taken; a read for its lane was still waiting; or
  // an op issued before it still had its read data to come, so that the resolver could not
  // align this chunk yet. Any other cycle counts against the chunk.
  // +ready_two also takes a lane's ready low two cycles before as a cause, since the resolver
  // decides on a registered copy of the ready and sends from a register after that
  bit ready_two = 1'b0;

  function automatic bit explained(int lane, longint x, int older_reads);
    if (took_stamp[lane][(x - 1) % 64] == x - 1 || low_stamp[lane][(x - 1) % 64] == x - 1) begin
      return 1'b1;
    end
    if (ready_two && low_stamp[lane][(x - 2) % 64] == x - 2) begin
      return 1'b1;
    end
    if (hold_stamp[(x - 1) % 64] == x - 1 || hold_stamp[(x - 2) % 64] == x - 2) begin
      return 1'b1;
    end
    if (last_write_taken >= x) begin
      return 1'b1;
    end
    foreach (reads[i]) begin
      if (reads[i].lane == lane && reads[i].issued <= x - 1 && (reads[i].taken < 0 || reads[i].taken >= x)) begin
        return 1'b1;
      end
      if (read_base + i < older_reads && (reads[i].served < 0 || reads[i].served + 2 >= x - 2)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // +trace prints the resolver's write stage, cycle by cycle, for the first one-read chunks
  // that waited a cycle with no cause at the ports
  typedef struct {
    bit          write_next_valid;
    bit          write_hold;
    bit          write_load;
    bit          write_push;
    bit          write_join;
    bit          write_main_valid;
    bit          write_spare_valid;
    bit          write_sent;
    bit          align;
    bit          return_available;
    bit          op_head_valid;
    bit          op_head_read;
    logic [LANES-1:0] ready_seen;
    logic [LANES-1:0] ready;
    logic [LANES-1:0] valid;
    int          write_lane;
    int          read_lane;
    bit          read_next_valid;
  } snapshot_t;

  snapshot_t snapshots [64];
  bit trace = 1'b0;
  int traced = 0;

  initial begin
    trace = $test$plusargs("trace");
    ready_two = $test$plusargs("ready_two");
  end

  always @(posedge bench.clk) begin
    snapshot_t item;
    item.write_next_valid = bench.dut.u_resolve.write_next_valid;
    item.write_hold = bench.dut.u_resolve.write_hold;
    item.write_load = bench.dut.u_resolve.write_load;
    item.write_push = bench.dut.u_resolve.write_push;
    item.write_join = bench.dut.u_resolve.write_join;
    item.write_main_valid = bench.dut.u_resolve.write_main_valid;
    item.write_spare_valid = bench.dut.u_resolve.write_spare_valid;
    item.write_sent = bench.dut.u_resolve.write_sent;
    item.align = bench.dut.u_resolve.align;
    item.return_available = bench.dut.u_resolve.return_available;
    item.op_head_valid = bench.dut.u_resolve.op_head_valid;
    item.op_head_read = bench.dut.u_resolve.op_head.read;
    item.ready_seen = bench.dut.u_resolve.ready_seen;
    item.ready = bench.dut.u_resolve.req_ready;
    item.valid = bench.dut.u_resolve.req_valid;
    item.write_lane = int'(bench.dut.u_resolve.write_next_lane);
    item.read_lane = int'(bench.dut.u_resolve.read_next.lane);
    item.read_next_valid = bench.dut.u_resolve.read_next_valid;
    snapshots[cycle % 64] = item;
  end

  task automatic print_trace(chunk_t item, longint written);
    $display("trace: chunk to lane %0d line %0d, issued %0d, last return %0d, write taken %0d, written %0d, mask %h",
             item.lane, item.line, item.issued, item.last_return, item.taken, written, item.mask);
    for (longint x = item.issued; x <= written && x > written - 60; x++) begin
      snapshot_t t;
      t = snapshots[x % 64];
      $display("trace:  cycle %0d (+%0d): align %b ret %b op %b/%b push %b join %b load %b main %b spare %b next %b lane %0d hold %b sent %b | read next %b lane %0d | ready %b seen %b valid %b",
               x, x - item.issued, t.align, t.return_available, t.op_head_valid, t.op_head_read,
               t.write_push, t.write_join, t.write_load, t.write_main_valid, t.write_spare_valid,
               t.write_next_valid, t.write_lane, t.write_hold, t.write_sent, t.read_next_valid,
               t.read_lane, t.ready, t.ready_seen, t.valid);
    end
  endtask

  // From a random start nothing is judged until the core reset has acted once.
  bit reset_seen = 1'b0;

  function automatic bit in_reset();
    return bench.dut.u_resolve.rst || !reset_seen;
  endfunction

  // A chunk is finished when its write has landed. Every cycle it waited for another request
  // is taken off its path, and what is left must be within the bound.
  task automatic finish_chunk(int index, longint written);
    chunk_t item;
    int path;
    int lane_wait;
    int own;
    item = chunks[index - chunk_base];
    path = int'(written - item.issued + 1);
    lane_wait = int'(written - item.taken) - ((item.mask == 16'hFFFF) ? 1 : 2);
    own = path - item.wait_cycles - lane_wait;
    if (item.wait_cycles == 0 && lane_wait == 0) begin
      uncontended++;
      histogram[item.reads][path < 31 ? path : 31]++;
    end else begin
      contended++;
      if (path > longest_contended) begin
        longest_contended = path;
      end
    end
    if (trace && item.unexplained > 0 && item.reads == 1 && traced < 6) begin
      traced++;
      print_trace(item, written);
    end
    if (item.unexplained > 0) begin
      unexplained_chunks++;
      $display("path probe: chunk %0d to lane %0d waited %0d cycles with no cause at the ports (%0d reads, %0d cycles less contention)",
               index, item.lane, item.unexplained, item.reads, own);
    end
    if (own > longest_uncontended) begin
      longest_uncontended = own;
    end
    if (own > longest_by_reads[item.reads]) begin
      longest_by_reads[item.reads] = own;
    end
    if (own > PATH_LIMIT) begin
      over_limit++;
      over_by_reads[item.reads]++;
      if (over_prints < 10) begin
        over_prints++;
        fail($sformatf("chunk %0d to lane %0d bank %0d line %0d took %0d cycles, %0d of them without contention (%0d reads, %0d cycles waiting with no cause), over %0d",
                       index, item.lane, item.bank, item.line, path, own, item.reads, item.unexplained, PATH_LIMIT));
      end
    end
  endtask

  always @(posedge bench.clk) begin
    cycle <= cycle + 1;
    if (bench.dut.u_resolve.rst) begin
      reset_seen <= 1'b1;
    end
    if (in_reset()) begin
      chunks.delete();
      reads.delete();
      prefetch_reads.delete();
      chunk_base = 0;
      read_base = 0;
      next_write = 0;
      next_read = 0;
      prefetch_issued = -1;
      write_chunks.delete();
      for (int l = 0; l < LANES; l++) begin
        lane_queue[l].delete();
        lane_returns[l].delete();
      end
    end else begin
      issue_step();
      write_step();
    end
  end

  // writes queued in the resolver: a chunk either opens a write or joins the waiting one
  task automatic write_step();
    if (bench.dut.u_resolve.write_hold) begin
      logic [15:0] held;
      hold_stamp[cycle % 64] = cycle;
      held = bench.dut.u_resolve.write_load ? bench.dut.u_resolve.write_candidate.mask :
             bench.dut.u_resolve.write_main.mask | (bench.dut.u_resolve.write_join ? bench.dut.u_resolve.write_new.mask : 16'd0);
      if (held == 16'hFFFF) begin
        whole_held++;
        if (whole_held <= 10) begin
          fail($sformatf("the resolver held a write of line %0d that covers the whole line", bench.dut.u_resolve.write_load ?
                         bench.dut.u_resolve.write_candidate.line : bench.dut.u_resolve.write_main.line));
        end
      end
    end
    if (!bench.dut.u_resolve.write_push) begin
      return;
    end
    if (bench.dut.u_resolve.write_join && write_chunks.size() > 0) begin
      write_chunks[write_chunks.size() - 1]++;
    end else begin
      write_chunks.push_back(1);
    end
  endtask

  // issue: a prefetch opens a chunk that its data op closes
  task automatic issue_step();
    int kind;
    if (!bench.dut.u_resolve.issue_valid) begin
      return;
    end
    kind = int'(bench.dut.u_resolve.issue_op.kind);
    if (bench.dut.u_resolve.issue_op.read) begin
      read_t item;
      item.chunk = -1;
      item.lane = int'(bench.dut.u_resolve.issue_read.lane);
      item.bank = bench.dut.u_resolve.issue_read.bank;
      item.line = bench.dut.u_resolve.issue_read.line;
      item.issued = cycle;
      item.taken = -1;
      item.served = -1;
      item.late = 0;
      if (kind == KIND_DATA) begin
        item.chunk = chunk_base + chunks.size();
      end else if (kind == KIND_PREFETCH) begin
        item.chunk = -2;
        prefetch_reads.push_back(read_base + reads.size());
        if (prefetch_issued < 0) begin
          prefetch_issued = cycle;
        end
      end
      reads.push_back(item);
    end
    if (kind == KIND_DATA || kind == KIND_HEAD_DONE) begin
      chunk_t item;
      item.issued = (kind == KIND_DATA && prefetch_issued >= 0) ? prefetch_issued : cycle;
      item.bytes = kind == KIND_DATA && bench.dut.u_resolve.issue_op.mask != '0;
      item.head_done = kind == KIND_HEAD_DONE;
      item.reads = int'(bench.dut.u_resolve.issue_op.read) + prefetch_reads.size();
      item.first_read = prefetch_reads.size() > 0 ? prefetch_reads[0] : read_base + reads.size() - 1;
      item.older_reads = (item.reads > 0) ? item.first_read : read_base + reads.size();
      item.last_return = -1;
      item.wait_cycles = 0;
      item.unexplained = 0;
      item.taken = -1;
      foreach (prefetch_reads[i]) begin
        reads[prefetch_reads[i] - read_base].chunk = chunk_base + chunks.size();
      end
      prefetch_reads.delete();
      prefetch_issued = -1;
      chunks.push_back(item);
    end
  endtask

  // per lane: requests taken, bank service, read returns
  for (genvar l = 0; l < LANES; l++) begin : g_lane

    always @(posedge bench.clk) begin
      if (!in_reset()) begin
        port_step();
        for (int b = 0; b < 2; b++) begin
          bank_step(b);
        end
        return_step();
      end
    end

    task automatic port_step();
      queued_t entry;
      int waiting;
      bit four;
      four = int'(bench.dut.g_lane[l].u_lane.u_rsv_fifo.count) == QUEUE_DEPTH;
      queue_depth_cycles[int'(bench.dut.g_lane[l].u_lane.u_rsv_fifo.count) % (QUEUE_DEPTH + 1)]++;
      if (four) begin
        queue_four_cycles++;
        if (!queue_was_four[l]) begin
          queue_four_times++;
        end
        if (bench.dut.g_lane[l].u_lane.rsv_req_valid) begin
          sent_to_four++;
          fail($sformatf("lane %0d was sent a request while its request queue held %0d", l, QUEUE_DEPTH));
        end
      end
      queue_was_four[l] = four;
      if (!bench.dut.g_lane[l].u_lane.rsv_req_ready) begin
        low_stamp[l][cycle % 64] = cycle;
        queue_full_cycles++;
        if (bench.dut.g_lane[l].u_lane.rsv_req_valid) begin
          offers_to_full++;
        end
      end
      if (bench.dut.g_lane[l].u_lane.rsv_req_valid) begin
        waiting = 0;
        foreach (lane_queue[l][i]) begin
          if (!lane_queue[l][i].head_done || i > 0) begin
            waiting++;
          end
        end
        if (waiting >= 2) begin
          taken_into_full++;
        end
      end
      if (!bench.dut.g_lane[l].u_lane.rsv_req_valid) begin
        return;
      end
      took_stamp[l][cycle % 64] = cycle;
      entry.bank = bench.dut.g_lane[l].u_lane.rsv_req_bank;
      entry.line = bench.dut.g_lane[l].u_lane.rsv_req_line;
      entry.head_done = bench.dut.g_lane[l].u_lane.rsv_req_kind == RSV_HEAD_DONE;
      if (bench.dut.g_lane[l].u_lane.rsv_req_kind == RSV_READ) begin
        entry.is_read = 1'b1;
        entry.index = next_read;
        if (next_read - read_base >= reads.size()) begin
          fail($sformatf("lane %0d took a read that the resolver never issued", l));
          return;
        end
        if (reads[next_read - read_base].lane != l || reads[next_read - read_base].line != entry.line
            || reads[next_read - read_base].bank != entry.bank) begin
          fail($sformatf("lane %0d took read of bank %0d line %0d out of issue order", l, entry.bank,
                         entry.line));
        end
        reads[next_read - read_base].taken = cycle;
        next_read++;
      end else begin
        int count;
        entry.is_read = 1'b0;
        entry.index = next_write;
        if (write_chunks.size() == 0) begin
          fail($sformatf("lane %0d took a write that the resolver never queued", l));
          return;
        end
        count = write_chunks.pop_front();
        entry.count = count;
        if (next_write + count - chunk_base > chunks.size()) begin
          fail($sformatf("lane %0d took a write that the resolver never issued", l));
          return;
        end
        for (int c = 0; c < count; c++) begin
          chunk_t item;
          item = chunks[next_write + c - chunk_base];
          item.taken = cycle;
          item.lane = l;
          item.bank = entry.bank;
          item.line = entry.line;
          item.mask = bench.dut.g_lane[l].u_lane.rsv_req_mask;
          // The write can reach its lane two cycles after its last read data leaves the source
          // lane, or two cycles after issue when it reads nothing.
          begin
            longint ready_at;
            ready_at = (item.reads == 0) ? item.issued + 2 : item.last_return + 2;
            for (longint x = ready_at; x < cycle; x++) begin
              if (explained(l, x, item.older_reads)) begin
                item.wait_cycles++;
              end else begin
                item.unexplained++;
              end
            end
            for (int r = item.first_read; r < item.first_read + item.reads; r++) begin
              item.wait_cycles += reads[r - read_base].late;
            end
          end
          chunks[next_write + c - chunk_base] = item;
        end
        last_write_taken = cycle;
        next_write += count;
      end
      lane_queue[l].push_back(entry);
    endtask

    // the wrapper's port is done with the oldest request of the lane
    task automatic bank_step(int b);
      queued_t entry;
      bit done;
      done = (b == 0) ? (bench.dut.g_lane[l].u_lane.g_bank[0].u_sram.rsv_valid
                         && bench.dut.g_lane[l].u_lane.g_bank[0].u_sram.rsv_ready)
                      : (bench.dut.g_lane[l].u_lane.g_bank[1].u_sram.rsv_valid
                         && bench.dut.g_lane[l].u_lane.g_bank[1].u_sram.rsv_ready);
      if (!done) begin
        return;
      end
      while (lane_queue[l].size() > 0 && lane_queue[l][0].head_done) begin
        void'(lane_queue[l].pop_front());
      end
      if (lane_queue[l].size() == 0) begin
        fail($sformatf("lane %0d bank %0d served a resolver request it never took", l, b));
        return;
      end
      entry = lane_queue[l].pop_front();
      if (entry.bank != 1'(b)) begin
        fail($sformatf("lane %0d served bank %0d, but its oldest request is for bank %0d", l, b, entry.bank));
      end
      if (entry.is_read) begin
        int k;
        k = entry.index - read_base;
        reads[k].served = cycle;
        // a read waits if it reached its lane late or met a busy bank
        reads[k].late = int'(reads[k].taken - reads[k].issued - 1) + int'(cycle - reads[k].taken - 1);
        lane_returns[l].push_back(reads[k]);
      end else begin
        for (int c = 0; c < entry.count; c++) begin
          if (chunks[entry.index + c - chunk_base].bytes) begin
            finish_chunk(entry.index + c, cycle);
          end
        end
      end
    endtask

    // read data leaves the lane two cycles after the macro read
    task automatic return_step();
      read_t item;
      if (!bench.dut.g_lane[l].u_lane.rsv_rd_valid) begin
        return;
      end
      if (lane_returns[l].size() == 0) begin
        fail($sformatf("lane %0d returned read data it was never asked for", l));
        return;
      end
      item = lane_returns[l].pop_front();
      if (cycle != item.served + 2) begin
        fail($sformatf("lane %0d returned a read %0d cycles after its macro read", l, cycle - item.served));
      end
      if (item.chunk >= 0 && item.chunk - chunk_base < chunks.size()) begin
        chunks[item.chunk - chunk_base].last_return = cycle;
      end
    endtask

  end

  // old entries
  always @(posedge bench.clk) begin
    if (!in_reset()) begin
      while (chunks.size() > 64 && chunk_base < next_write - 32) begin
        void'(chunks.pop_front());
        chunk_base++;
      end
      while (reads.size() > 64 && read_base < next_read - 32) begin
        void'(reads.pop_front());
        read_base++;
      end
    end
  end

  final begin
    $display("path probe: %0d chunks without contention, %0d with; longest %0d cycles less contention, %0d with it; %0d over %0d; %0d chunks waited with no cause",
             uncontended, contended, longest_uncontended, longest_contended, over_limit, PATH_LIMIT, unexplained_chunks);
    for (int r = 0; r < 3; r++) begin
      $display("path probe: chunks with %0d source reads: longest %0d cycles less contention, %0d over %0d",
               r, longest_by_reads[r], over_by_reads[r], PATH_LIMIT);
    end
    for (int r = 0; r < 3; r++) begin
      for (int p = 0; p < 32; p++) begin
        if (histogram[r][p] != 0) begin
          $display("path probe: %0d chunks with %0d source reads took %0d cycles without contention",
                   histogram[r][p], r, p);
        end
      end
    end
    $display("path probe: lane request queues full for %0d lane cycles, %0d requests offered to a full queue, %0d taken behind two unfinished ones",
             queue_full_cycles, offers_to_full, taken_into_full);
    $display("path probe: lane request queues held %0d entries %0d times, for %0d lane cycles, and were sent %0d requests then",
             QUEUE_DEPTH, queue_four_times, queue_four_cycles, sent_to_four);
    for (int d = 1; d <= QUEUE_DEPTH; d++) begin
      $display("path probe: lane request queues held %0d entries for %0d lane cycles", d, queue_depth_cycles[d]);
    end
    $display("path probe: %0d cycles held a write that covers its whole line", whole_held);
    $display("FIGURE resolver_path_cycles %0d", longest_uncontended);
    $display("FIGURE resolver_whole_lines_held %0d", whole_held);
    $display("FIGURE lane_requests_behind_two %0d", taken_into_full);
    $display("FIGURE lane_request_queue_full_cycles %0d", queue_four_cycles);
    $display("FIGURE lane_requests_into_full_queue %0d", sent_to_four);
    $display("FIGURE resolver_path_contended_cycles %0d", longest_contended);
  end

endmodule
