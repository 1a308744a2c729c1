-- Resolver pipeline, listed-copy table, side buffer and one lane bank, cycle by cycle

const
  LINE : 2;
  LINES : 3;
  SIZE : 6;
  WINDOW : 4;
  TABLE : 2;
  OFFERS : 2;
  QUEUE : 2;
  CHUNKS : 2;
  WRITES : 2;
  MAX_RUN : 2;

type
  position_t : 0..SIZE-1;
  cursor_t : 0..SIZE;
  line_t : 0..LINES-1;
  byte_t : 0..LINE-1;
  offset_t : 1..WINDOW;
  run_t : 1..MAX_RUN;
  value_t : 0..WINDOW+SIZE;
  retire_t : 0..TABLE;
  chunk_index_t : 0..CHUNKS-1;
  chunk_count_t : 0..CHUNKS;
  credit_t : 0..2 * QUEUE;
  offer_count_t : 0..OFFERS;
  entry_credit_t : 0..2 * OFFERS;
  source_t : enum { PRED, DEST };

  entry_t : record
    dst : position_t;
    offset : offset_t;
    length : run_t;
  end;

  item_t : record
    marker : boolean;
    dst : position_t;
    offset : offset_t;
    length : run_t;
  end;

  copy_t : record
    busy : boolean;
    head : boolean;
    next : position_t;
    stop : cursor_t;
    offset : offset_t;
  end;

  chunk_state_t : enum { C_READ, C_BACK, C_ALIGNED };

  -- a chunk stays here from issue until its write has been sent and every chunk
  -- issued before that send has been aligned, so this is also the forward buffer
  chunk_t : record
    state : chunk_state_t;
    head : boolean;
    ends : retire_t;
    line : line_t;
    first : byte_t;
    last : byte_t;
    offset : offset_t;
    source : source_t;
    forward : array[byte_t] of boolean;
    got : array[byte_t] of value_t;
    data : array[byte_t] of value_t;
    sent : boolean;
    wait : chunk_count_t;
  end;

  -- line held in the write buffer to be joined
  held_t : record
    valid : boolean;
    line : line_t;
    mask : array[byte_t] of boolean;
    data : array[byte_t] of value_t;
    retire : retire_t;
  end;

  request_kind_t : enum { REQ_READ, REQ_CLOSE, REQ_WRITE, REQ_HEAD_DONE };

  request_t : record
    kind : request_kind_t;
    line : line_t;
    mask : array[byte_t] of boolean;
    data : array[byte_t] of value_t;
    retire : retire_t;
    sources : array[byte_t] of -WINDOW..SIZE-1;
  end;

  side_t : record
    valid : boolean;
    late : boolean;
    line : line_t;
    data : array[byte_t] of value_t;
    listed : array[byte_t] of boolean;
  end;

  half_t : record
    valid : boolean;
    resolver : boolean;
    line : line_t;
    data : array[byte_t] of value_t;
    retire : retire_t;
  end;

  op_t : enum { OP_WAIT, OP_LITERAL, OP_COPY };

  token_t : record
    op : op_t;
    offset : offset_t;
    length : run_t;
  end;

var
  -- bank and the sequential result
  bank : array[position_t] of value_t;
  expect : array[position_t] of value_t;

  -- decoder
  head : cursor_t;
  head_offset : offset_t;
  head_done : boolean;
  pos : cursor_t;
  mine : array[position_t] of boolean;
  made : array[position_t] of value_t;
  pending : array[line_t] of boolean;
  partial : array[line_t] of boolean;
  writes : array[0..WRITES-1] of line_t;
  write_count : 0..WRITES;
  half : half_t;
  side : side_t;
  held : token_t;

  -- listed-copy table, pushed entries first
  table : array[0..TABLE-1] of entry_t;
  entries : 0..TABLE;
  pushed : 0..TABLE;
  marker_pushed : boolean;
  entry_credits : entry_credit_t;
  entry_credit_back : entry_credit_t;

  -- lane request queue and read data held for a take
  queue : array[0..QUEUE-1] of request_t;
  queued : 0..QUEUE;
  read_valid : boolean;
  read_close : boolean;
  read_data : array[byte_t] of value_t;

  -- predecessor's lane
  pred_queued : 0..QUEUE;
  pred_valid : boolean;

  -- resolver
  started : boolean;
  offers : array[0..OFFERS-1] of item_t;
  offered : offer_count_t;
  copy : copy_t;
  ends : retire_t;
  head_done_due : boolean;
  marker_taken : boolean;
  wrote : boolean;
  close_sent : boolean;
  resolved : boolean;
  chunk : array[chunk_index_t] of chunk_t;
  chunks : chunk_count_t;
  buffer : held_t;
  credits : array[source_t] of credit_t;
  credit_back : array[source_t] of credit_t;

  over : boolean;

-- symbolic bytes

function predecessor(p : -WINDOW..-1) : value_t;
begin
  return -p;
end;

function literal(p : position_t) : value_t;
begin
  return WINDOW + 1 + p;
end;

function reference(p : -WINDOW..SIZE-1) : value_t;
begin
  if p < 0 then
    return predecessor(p);
  end;
  return expect[p];
end;

function line_of(p : position_t) : line_t;
begin
  return p / LINE;
end;

function in_entry(p : position_t; from : 0..TABLE) : boolean;
begin
  for e : 0..TABLE-1 do
    if e >= from & e < entries then
      if p >= table[e].dst & p < table[e].dst + table[e].length then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a copy is listed when a source byte is not yet final in the bank
function must_list(offset : offset_t; length : run_t) : boolean;
var s : -WINDOW..SIZE-1;
begin
  for i : 0..MAX_RUN-1 do
    if i < length & i < offset then
      s := pos - offset + i;
      if s < 0 then
        return true;
      end;
      if s < head & !head_done then
        cover "copy listed for a source in the unfilled head" true;
        return true;
      end;
      if in_entry(s, 0) then
        cover "copy listed for a source in a live entry" true;
        return true;
      end;
    end;
  end;
  return false;
end;

function queued_line(l : line_t) : boolean;
begin
  return exists i : 0..WRITES-1 do i < write_count & writes[i] = l end;
end;

-- decoded bytes of line l that are not yet in the bank or the side buffer
function unwritten(l : line_t) : boolean;
begin
  return pending[l] | queued_line(l) | (half.valid & !half.resolver & half.line = l);
end;

-- an entry is pushed once every decoded byte before its end is in the bank or side buffer
function pushable() : boolean;
begin
  if pushed = entries | !head_done | entry_credits = 0 then
    return false;
  end;
  for l : line_t do
    if unwritten(l) & l * LINE < table[pushed].dst then
      cover "entry held until the decoded bytes before it are written" true;
      return false;
    end;
  end;
  return true;
end;

function marker_pushable() : boolean;
begin
  return !marker_pushed & pos = SIZE & pushed = entries & entry_credits > 0 & head_done
    & write_count = 0 & !(half.valid & !half.resolver) & !side.valid
    & (forall l : line_t do !pending[l] end);
end;

function finished() : boolean;
begin
  return resolved & entries = 0 & chunks = 0 & queued = 0 & write_count = 0
    & !half.valid & !side.valid & !buffer.valid & !read_valid & pred_queued = 0 & !pred_valid;
end;

-- bank byte as the lane answers a read: a side-buffer line is answered from there
function lane_byte(p : position_t) : value_t;
begin
  if side.valid & side.line = line_of(p) then
    return side.data[p - side.line * LINE];
  end;
  return bank[p];
end;

-- lane

procedure retire(count : retire_t);
begin
  assert count <= pushed "retire without a pushed entry";
  for i : 0..TABLE-1 do
    if i < count then
      for e : 0..TABLE-1 do
        if e < TABLE - 1 then
          table[e] := table[e + 1];
        end;
      end;
      undefine table[TABLE-1];
      entries := entries - 1;
      pushed := pushed - 1;
    end;
  end;
end;

procedure write_side();
begin
  for b : byte_t do
    bank[side.line * LINE + b] := side.data[b];
  end;
  undefine side;
  side.valid := false;
end;

procedure write_half();
begin
  for b : byte_t do
    bank[half.line * LINE + b] := half.data[b];
  end;
  if half.resolver then
    retire(half.retire);
  end;
  undefine half;
  half.valid := false;
end;

procedure pop_request();
begin
  for i : 0..QUEUE-1 do
    if i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE-1];
  queued := queued - 1;
  credit_back[DEST] := credit_back[DEST] + 1;
end;

-- resolver write at the lane: joins a side-buffer line, or a whole or masked write
procedure perform_write(r : request_t);
var whole : boolean;
begin
  if side.valid & side.line = r.line then
    cover "patch joins a line in the side buffer" true;
    for b : byte_t do
      if r.mask[b] then
        side.data[b] := r.data[b];
        side.listed[b] := false;
      end;
    end;
    retire(r.retire);
    if forall b : byte_t do !side.listed[b] end then
      write_side();
    end;
    return;
  end;
  whole := forall b : byte_t do r.mask[b] end;
  if whole then
    for b : byte_t do
      bank[r.line * LINE + b] := r.data[b];
    end;
    retire(r.retire);
  else
    half.valid := true;
    half.resolver := true;
    half.line := r.line;
    for b : byte_t do
      if r.mask[b] then
        half.data[b] := r.data[b];
      else
        half.data[b] := bank[r.line * LINE + b];
      end;
    end;
    half.retire := r.retire;
  end;
end;

-- decoder line write: whole when the decoder holds every byte, masked otherwise
procedure decoder_write(l : line_t);
var
  whole : boolean;
begin
  whole := forall b : byte_t do mine[l * LINE + b] | in_entry(l * LINE + b, pushed) end
    & !partial[l] & !(l * LINE < head);
  if whole then
    for b : byte_t do
      if mine[l * LINE + b] then
        bank[l * LINE + b] := made[l * LINE + b];
      else
        -- listed bytes of entries not yet pushed, which no patch can have reached
        cover "line written whole over listed bytes" true;
        bank[l * LINE + b] := 0;
      end;
    end;
  else
    -- read half: the write half puts back the whole line read here
    half.valid := true;
    half.resolver := false;
    half.line := l;
    for b : byte_t do
      if mine[l * LINE + b] then
        half.data[b] := made[l * LINE + b];
      else
        half.data[b] := bank[l * LINE + b];
      end;
    end;
  end;
end;

-- one cycle of the bank port: write half, resolver request, decoder
procedure port_cycle();
var
  granted : boolean;
  r : request_t;
  l : line_t;
begin
  granted := false;

  if half.valid then
    write_half();
    granted := true;
  end;

  if !granted & queued > 0 then
    r := queue[0];
    switch r.kind
    case REQ_HEAD_DONE:
      head_done := true;
      pop_request();
    case REQ_READ:
      -- a lane holding read data performs no further resolver read
      if !read_valid then
        for b : byte_t do
          if r.mask[b] then
            if r.sources[b] >= 0 then
              read_data[b] := lane_byte(r.sources[b]);
            end;
          end;
        end;
        read_valid := true;
        read_close := false;
        pop_request();
        granted := true;
      else
        cover "read waits in the lane queue for a take" true;
      end;
    case REQ_CLOSE:
      if !read_valid then
        -- the drain may read the bank from here on, ahead of the decoder's writes
        assert write_count = 0 & !side.valid
          & (forall p : position_t do bank[p] = expect[p] end)
          "drain reads a segment before every byte is final";
        read_valid := true;
        read_close := true;
        pop_request();
        granted := true;
      end;
    case REQ_WRITE:
      perform_write(r);
      pop_request();
      granted := true;
    end;
  end;

  -- side-buffer line that waited too long, at the decoder's priority
  if !granted & side.valid & side.late then
    cover "side-buffer line written after its wait" true;
    write_side();
    granted := true;
  end;

  if !granted & write_count > 0 then
    l := writes[0];
    for i : 0..WRITES-1 do
      if i < write_count - 1 then
        writes[i] := writes[i + 1];
      end;
    end;
    undefine writes[WRITES-1];
    write_count := write_count - 1;
    decoder_write(l);
  end;
end;

procedure pred_cycle();
begin
  if pred_queued > 0 & !pred_valid then
    pred_queued := pred_queued - 1;
    pred_valid := true;
    credit_back[PRED] := credit_back[PRED] + 1;
  end;
end;

-- decoder hand-over of a line that leaves the assembly register
procedure hand_over(l : line_t);
var listed : boolean;
begin
  pending[l] := false;
  listed := exists b : byte_t do !mine[l * LINE + b] & in_entry(l * LINE + b, 0) end;
  -- a line whose patch is between its read and write halves is written masked instead,
  -- because the write half would land in the bank under a line that is then written whole
  if head_done & listed & !side.valid & !partial[l] & !(l * LINE < head)
     & !(half.valid & half.resolver & half.line = l)
     & (forall b : byte_t do mine[l * LINE + b] | in_entry(l * LINE + b, 0) end) then
    -- complete line with listed bytes waits in the side buffer
    cover "line waits in the side buffer" true;
    side.valid := true;
    side.late := false;
    side.line := l;
    for b : byte_t do
      side.listed[b] := !mine[l * LINE + b];
      if mine[l * LINE + b] then
        side.data[b] := made[l * LINE + b];
      else
        side.data[b] := 0;
      end;
    end;
  else
    writes[write_count] := l;
    write_count := write_count + 1;
  end;
end;

procedure produce(p : position_t; value : value_t);
begin
  mine[p] := true;
  made[p] := value;
  pending[line_of(p)] := true;
end;

-- lines below the assembly register that still have to be handed over
function leaving(limit : -1..LINES) : 0..LINES;
var count : 0..LINES;
begin
  count := 0;
  for l : line_t do
    if l < limit & pending[l] then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure flush(limit : -1..LINES);
begin
  for l : line_t do
    if l < limit & pending[l] & write_count < WRITES then
      hand_over(l);
    end;
  end;
end;

-- pushes into the resolver's offer queue, one item a cycle under credit
procedure push_cycle();
begin
  if pushable() then
    assert offered < OFFERS "item pushed into a full offer queue";
    offers[offered].marker := false;
    offers[offered].dst := table[pushed].dst;
    offers[offered].offset := table[pushed].offset;
    offers[offered].length := table[pushed].length;
    offered := offered + 1;
    pushed := pushed + 1;
    entry_credits := entry_credits - 1;
  elsif marker_pushable() then
    assert offered < OFFERS "item pushed into a full offer queue";
    offers[offered].marker := true;
    offered := offered + 1;
    marker_pushed := true;
    entry_credits := entry_credits - 1;
  end;
end;

-- resolver

function chunk_writing(p : position_t) : chunk_count_t;
begin
  for c : chunk_index_t do
    if c < chunks then
      if chunk[c].line = line_of(p) & p - chunk[c].line * LINE >= chunk[c].first
         & p - chunk[c].line * LINE <= chunk[c].last then
        return c;
      end;
    end;
  end;
  return CHUNKS;
end;

procedure align(c : chunk_index_t);
var
  d : position_t;
  s : -WINDOW..SIZE-1;
  start : position_t;
  v : value_t;
  w : chunk_count_t;
begin
  alias k : chunk[c] do
    start := k.line * LINE + k.first;
    for b : byte_t do
      if b >= k.first & b <= k.last then
        d := k.line * LINE + b;
        s := d - k.offset;
        if s < 0 then
          v := predecessor(s);
        elsif s >= start then
          cover "chunk replicates its own bytes" true;
          v := k.data[s - k.line * LINE];
        else
          v := k.got[b];
          if k.forward[b] then
            w := chunk_writing(s);
            if w < CHUNKS then
              if chunk[w].state = C_ALIGNED then
                if chunk[w].data[s - chunk[w].line * LINE] != k.got[b] then
                  cover "chunk takes a byte from the forward buffer" true;
                end;
                v := chunk[w].data[s - chunk[w].line * LINE];
              end;
            end;
          end;
        end;
        assert v = expect[d] "resolver writes a stale byte";
        k.data[b] := v;
      end;
    end;
    undefine k.got;
    undefine k.forward;
    k.state := C_ALIGNED;
  end;
  for i : chunk_index_t do
    if i < chunks then
      if chunk[i].sent & chunk[i].wait > 0 then
        chunk[i].wait := chunk[i].wait - 1;
      end;
    end;
  end;
end;

function unaligned() : chunk_count_t;
var n : chunk_count_t;
begin
  n := 0;
  for i : chunk_index_t do
    if i < chunks then
      if chunk[i].state != C_ALIGNED then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- the held line goes to the lane, and its chunks count as sent
procedure send_buffer();
begin
  assert credits[DEST] > 0 & queued < QUEUE "request sent without room in the lane's queue";
  alias r : queue[queued] do
    r.kind := REQ_WRITE;
    r.line := buffer.line;
    r.mask := buffer.mask;
    r.data := buffer.data;
    r.retire := buffer.retire;
  end;
  queued := queued + 1;
  credits[DEST] := credits[DEST] - 1;
  for i : chunk_index_t do
    if i < chunks then
      if chunk[i].state = C_ALIGNED & !chunk[i].sent & chunk[i].line = buffer.line then
        chunk[i].sent := true;
        chunk[i].wait := unaligned();
      end;
    end;
  end;
  wrote := true;
  undefine buffer;
  buffer.valid := false;
end;

procedure send_plain(kind : request_kind_t);
begin
  assert credits[DEST] > 0 & queued < QUEUE "request sent without room in the lane's queue";
  undefine queue[queued];
  queue[queued].kind := kind;
  queued := queued + 1;
  credits[DEST] := credits[DEST] - 1;
end;

procedure hold(c : chunk_index_t);
begin
  alias k : chunk[c] do
    if !buffer.valid then
      buffer.valid := true;
      buffer.line := k.line;
      buffer.retire := 0;
      for b : byte_t do
        buffer.mask[b] := false;
      end;
    else
      cover "chunk joins a line in the write buffer" true;
    end;
    for b : byte_t do
      if b >= k.first & b <= k.last then
        buffer.mask[b] := true;
        buffer.data[b] := k.data[b];
      end;
    end;
    buffer.retire := buffer.retire + k.ends;
    if buffer.retire > 1 then
      cover "one write retires two entries" true;
    end;
  end;
end;

procedure issue(used : boolean);
var
  p : position_t;
  l : line_t;
  stop : cursor_t;
  own : boolean;
  s : -WINDOW..SIZE-1;
begin
  p := copy.next;
  l := line_of(p);
  stop := copy.stop;
  if stop > (l + 1) * LINE then
    stop := (l + 1) * LINE;
  end;
  own := false;
  for i : 0..LINE-1 do
    if p + i < stop then
      s := p + i - copy.offset;
      if s >= 0 & s < p then
        own := true;
      end;
    end;
  end;
  if own & used then
    return;
  end;
  if own then
    if credits[DEST] = 0 then
      return;
    end;
  else
    if credits[PRED] = 0 then
      return;
    end;
  end;

  alias k : chunk[chunks] do
    k.state := C_READ;
    k.head := copy.head;
    k.ends := (stop = copy.stop & !copy.head ? 1 : 0);
    k.line := l;
    k.first := p - l * LINE;
    k.last := stop - 1 - l * LINE;
    k.offset := copy.offset;
    k.source := (own ? DEST : PRED);
    k.sent := false;
    k.wait := 0;
    -- a read misses the older chunks whose writes are not sent yet
    for b : byte_t do
      k.forward[b] := false;
      if b >= k.first & b <= k.last then
        s := l * LINE + b - copy.offset;
        if s >= 0 & s < p then
          for c : chunk_index_t do
            if c < chunks then
              if !chunk[c].sent & chunk[c].line = line_of(s)
                 & s - chunk[c].line * LINE >= chunk[c].first
                 & s - chunk[c].line * LINE <= chunk[c].last then
                k.forward[b] := true;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  chunks := chunks + 1;

  if own then
    alias r : queue[queued] do
      undefine r;
      r.kind := REQ_READ;
      for b : byte_t do
        r.mask[b] := b >= p - l * LINE & b <= stop - 1 - l * LINE;
        if r.mask[b] then
          r.sources[b] := l * LINE + b - copy.offset;
        end;
      end;
    end;
    assert credits[DEST] > 0 & queued < QUEUE "request sent without room in the lane's queue";
    queued := queued + 1;
    credits[DEST] := credits[DEST] - 1;
  else
    assert pred_queued < QUEUE "request sent without room in the lane's queue";
    pred_queued := pred_queued + 1;
    credits[PRED] := credits[PRED] - 1;
  end;

  if stop = copy.stop then
    if copy.head then
      head_done_due := true;
    end;
    undefine copy;
    copy.busy := false;
  else
    copy.next := stop;
  end;
end;

function oldest_read(source : source_t) : chunk_count_t;
begin
  for c : chunk_index_t do
    if c < chunks then
      if chunk[c].state = C_READ & chunk[c].source = source then
        return c;
      end;
    end;
  end;
  return CHUNKS;
end;

-- the middle names one lane for the return channel; its held data goes to its oldest read
procedure take(source : source_t);
var
  c : chunk_count_t;
  s : -WINDOW..SIZE-1;
begin
  if source = PRED then
    c := oldest_read(PRED);
    assert c < CHUNKS "read data that no one asked for";
    chunk[c].state := C_BACK;
    pred_valid := false;
    return;
  end;
  c := oldest_read(DEST);
  if c < CHUNKS then
    assert !read_close "read data that no one asked for";
    alias k : chunk[c] do
      for b : byte_t do
        s := k.line * LINE + b - k.offset;
        if b >= k.first & b <= k.last & s >= 0 & s < k.line * LINE + k.first then
          k.got[b] := read_data[b];
        end;
      end;
    end;
    chunk[c].state := C_BACK;
  else
    assert read_close & close_sent "read data that no one asked for";
    resolved := true;
  end;
  undefine read_data;
  read_valid := false;
  read_close := false;
end;

procedure resolver_cycle(named : boolean; late : boolean);
var
  used : boolean;
  c : chunk_count_t;
begin
  -- credits come back one leg after the lane performs a request or the resolver starts an item
  credits[DEST] := credits[DEST] + credit_back[DEST];
  credits[PRED] := credits[PRED] + credit_back[PRED];
  credit_back[DEST] := 0;
  credit_back[PRED] := 0;

  -- the predecessor's lane is named as soon as its line is there, unless the channel
  -- goes to this lane
  if named then
    take(DEST);
  elsif pred_valid then
    take(PRED);
  end;

  -- the held line leaves ahead of any later request of its segment, or after its wait
  used := false;
  if buffer.valid & credits[DEST] > 0 then
    if late | head_done_due | marker_taken
       | (exists i : chunk_index_t do i < chunks & chunk[i].state = C_BACK & chunk[i].line != buffer.line end) then
      send_buffer();
      used := true;
    end;
  end;

  -- byte alignment in issue order
  c := CHUNKS;
  for i : chunk_index_t do
    if c = CHUNKS & i < chunks then
      if chunk[i].state != C_ALIGNED then
        c := i;
      end;
    end;
  end;
  if c < CHUNKS then
    if chunk[c].state = C_BACK & (!buffer.valid | buffer.line = chunk[c].line) then
      align(c);
      hold(c);
    end;
  end;

  -- RSV_HEAD_DONE after the head's last write has been sent
  if !used & head_done_due & !buffer.valid & credits[DEST] > 0
     & !(exists i : chunk_index_t do i < chunks & chunk[i].head & chunk[i].state != C_ALIGNED end) then
    send_plain(REQ_HEAD_DONE);
    head_done_due := false;
    used := true;
  end;

  -- closing read behind every write of the segment
  if !used & marker_taken & !close_sent & wrote & !buffer.valid & credits[DEST] > 0
     & !(exists i : chunk_index_t do i < chunks & chunk[i].state != C_ALIGNED end) then
    send_plain(REQ_CLOSE);
    close_sent := true;
    used := true;
  end;
  if marker_taken & !wrote & !resolved
     & !(exists i : chunk_index_t do i < chunks end) then
    resolved := true;
  end;

  -- release from the forward buffer
  for i : chunk_index_t do
    if i < chunks then
      if chunk[0].sent & chunk[0].wait = 0 then
        for j : chunk_index_t do
          if j < CHUNKS - 1 then
            chunk[j] := chunk[j + 1];
          end;
        end;
        undefine chunk[CHUNKS-1];
        chunks := chunks - 1;
      end;
    end;
  end;

  -- issue one chunk of the segment
  if copy.busy & chunks = CHUNKS then
    cover "issue waits for the forward buffer" true;
  end;
  if copy.busy & chunks < CHUNKS then
    issue(used);
  end;

  -- next item once the head job is issued
  if started & !copy.busy & offered > 0 & !marker_taken then
    if offers[0].marker then
      marker_taken := true;
    else
      copy.busy := true;
      copy.head := false;
      copy.next := offers[0].dst;
      copy.stop := offers[0].dst + offers[0].length;
      copy.offset := offers[0].offset;
    end;
    for i : 0..OFFERS-1 do
      if i < OFFERS - 1 then
        offers[i] := offers[i + 1];
      end;
    end;
    undefine offers[OFFERS-1];
    offered := offered - 1;
    entry_credit_back := entry_credit_back + 1;
  end;
end;

startstate
begin
  for p : position_t do
    bank[p] := 0;
    undefine expect[p];
    mine[p] := false;
    undefine made[p];
  end;
  for l : line_t do
    pending[l] := false;
    partial[l] := false;
  end;
  undefine head;
  undefine head_offset;
  head_done := false;
  undefine pos;
  undefine writes;
  write_count := 0;
  undefine half;
  half.valid := false;
  undefine side;
  side.valid := false;
  undefine held;
  undefine table;
  entries := 0;
  pushed := 0;
  marker_pushed := false;
  entry_credits := OFFERS;
  entry_credit_back := 0;
  undefine queue;
  queued := 0;
  read_valid := false;
  read_close := false;
  undefine read_data;
  pred_queued := 0;
  pred_valid := false;
  started := false;
  undefine offers;
  offered := 0;
  undefine copy;
  copy.busy := false;
  head_done_due := false;
  marker_taken := false;
  wrote := false;
  close_sent := false;
  resolved := false;
  undefine chunk;
  chunks := 0;
  undefine buffer;
  buffer.valid := false;
  credits[DEST] := QUEUE;
  credits[PRED] := QUEUE;
  credit_back[DEST] := 0;
  credit_back[PRED] := 0;
  over := false;
end;

-- the head is the rest of a match carried from the predecessor
ruleset h : 0..SIZE; o : offset_t do
  rule "segment placed"
    isundefined(pos)
    & (h = 0 & o = 1 | h = 1 & o = 1 | h = 3 & (o = 2 | o = 4))
  ==>
  begin
    head := h;
    head_offset := o;
    pos := h;
    for p : position_t do
      if p < h then
        expect[p] := reference(p - o);
      end;
    end;
  end;
end;

ruleset op : op_t; o : offset_t; n : run_t; go : boolean; named : boolean; late : boolean do
  rule "cycle"
    !isundefined(pos)
    & (op = OP_WAIT -> (o = 1 & n = 1))
    & (op = OP_LITERAL -> o = 1)
    & (op != OP_WAIT -> pos + n <= SIZE)
    & (go -> !started)
    & (named -> read_valid)
    & (late -> (buffer.valid | side.valid & !side.late))
    -- a stalled decoder retries the same token
    & (!isundefined(held.op) -> (op = OP_WAIT | (op = held.op & o = held.offset & n = held.length)))
  ==>
  var
    listed : boolean;
    s : -WINDOW..SIZE-1;
    v : value_t;
  begin
    port_cycle();
    pred_cycle();
    entry_credits := entry_credits + entry_credit_back;
    entry_credit_back := 0;
    resolver_cycle(named, late);
    push_cycle();
    if late & side.valid then
      side.late := true;
    end;

    -- resolver starts once the predecessor is resolved
    if go then
      started := true;
      if head > 0 then
        copy.busy := true;
        copy.head := true;
        copy.next := 0;
        copy.stop := head;
        copy.offset := head_offset;
      else
        head_done_due := true;
      end;
    end;

    -- decoder: one token a cycle into a two-line assembly register
    if op != OP_WAIT & pos < SIZE then
      listed := op = OP_COPY & must_list(o, n);
      if listed & entries = TABLE then
        -- full table: the assembly register goes to the bank before the stall
        cover "decoder stalls on a full table" true;
        for l : line_t do
          if pending[l] & l = line_of(pos) & pos % LINE != 0 then
            partial[l] := true;
          end;
        end;
        flush(LINES);
        held.op := op;
        held.offset := o;
        held.length := n;
      elsif pos + n < SIZE & leaving(line_of(pos + n) - 1) > WRITES - write_count then
        held.op := op;
        held.offset := o;
        held.length := n;
      else
        undefine held;
        for i : 0..MAX_RUN-1 do
          if i < n then
            s := pos + i - o;
            expect[pos + i] := reference(s);
            if op = OP_LITERAL then
              expect[pos + i] := literal(pos + i);
              produce(pos + i, literal(pos + i));
            elsif !listed then
              if s < 0 then
                v := predecessor(s);
              elsif mine[s] then
                v := made[s];
              else
                cover "decoder copies bytes the resolver wrote" true;
                v := lane_byte(s);
              end;
              assert v = expect[pos + i] "decoder copies a stale byte";
              produce(pos + i, v);
            end;
          end;
        end;
        if listed then
          table[entries].dst := pos;
          table[entries].offset := o;
          table[entries].length := n;
          entries := entries + 1;
        end;
        pos := pos + n;
        if pos < SIZE then
          flush(line_of(pos) - 1);
        end;
      end;
    end;
    if pos = SIZE then
      flush(LINES);
    end;
  end;
end;

-- the finished state is left by this rule alone, so any other state in which no
-- cycle changes anything is reported as a deadlock
rule "segment finished"
  finished()
==>
begin
  over := !over;
end;

invariant "bank holds the sequential result when finished"
  !finished() | (forall p : position_t do bank[p] = expect[p] end);
