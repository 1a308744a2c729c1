-- Resolver pipeline, listed-copy table and one lane bank, cycle by cycle

const
  LINE : 2;
  LINES : 3;
  SIZE : 6;
  WINDOW : 6;
  TABLE : 2;
  FORWARD : 9;
  CHUNKS : 6;
  QUEUE : 2;
  WRITES : 2;
  RETURN_DELAY : 3;
  MAX_RUN : 2;

type
  position_t : 0..SIZE-1;
  cursor_t : 0..SIZE;
  line_t : 0..LINES-1;
  byte_t : 0..LINE-1;
  offset_t : 1..WINDOW;
  run_t : 1..MAX_RUN;
  value_t : 0..WINDOW+SIZE;
  age_t : 0..FORWARD;
  chunk_index_t : 0..CHUNKS-1;
  chunk_count_t : 0..CHUNKS;

  entry_t : record
    dst : position_t;
    offset : offset_t;
    length : run_t;
    taken : boolean;
  end;

  copy_t : record
    busy : boolean;
    head : boolean;
    next : position_t;
    stop : cursor_t;
    offset : offset_t;
  end;

  chunk_state_t : enum { ISSUED, READ_QUEUED, RETURNING, ALIGNED, WRITE_QUEUED, WRITE_HALF };

  chunk_t : record
    state : chunk_state_t;
    head : boolean;
    close : boolean;
    line : line_t;
    first : byte_t;
    last : byte_t;
    offset : offset_t;
    own : boolean;
    timer : 0..RETURN_DELAY+1;
    got : array[byte_t] of value_t;
    data : array[byte_t] of value_t;
  end;

  request_kind_t : enum { REQ_READ, REQ_WRITE, REQ_HEAD_DONE };

  request_t : record
    kind : request_kind_t;
    chunk : chunk_index_t;
  end;

  offer_t : record
    valid : boolean;
    seq : boolean;
    dst : position_t;
    offset : offset_t;
    length : run_t;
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
  writes : array[0..WRITES-1] of line_t;
  write_count : 0..WRITES;
  decoder_half : boolean;
  decoder_line : line_t;
  decoder_buffer : array[byte_t] of value_t;
  held : token_t;

  -- listed-copy table
  table : array[0..TABLE-1] of entry_t;
  entries : 0..TABLE;
  offer_seq : boolean;
  offer : offer_t;
  take : boolean;
  take_seq : boolean;

  -- resolver
  started : boolean;
  view : offer_t;
  expect_seq : boolean;
  copy : copy_t;
  head_done_due : boolean;
  chunk : array[chunk_index_t] of chunk_t;
  chunks : chunk_count_t;
  forward : array[position_t] of value_t;
  age : array[position_t] of age_t;

  -- lane request queue
  queue : array[0..QUEUE-1] of request_t;
  queued : 0..QUEUE;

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

function in_live_entry(p : position_t) : boolean;
begin
  for e : 0..TABLE-1 do
    if e < entries then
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
      if in_live_entry(s) then
        cover "copy listed for a source in a live entry" true;
        return true;
      end;
    end;
  end;
  return false;
end;

-- an entry is offered once every decoded byte before it is in the bank
function offerable(e : 0..TABLE-1) : boolean;
begin
  for l : line_t do
    if pending[l] & l * LINE < table[e].dst then
      cover "entry held until the decoded bytes before it are written" true;
      return false;
    end;
  end;
  return true;
end;

function oldest_untaken() : 0..TABLE;
begin
  for e : 0..TABLE-1 do
    if e < entries & !table[e].taken then
      return e;
    end;
  end;
  return TABLE;
end;

function line_full(line : line_t) : boolean;
begin
  return forall b : byte_t do mine[line * LINE + b] end;
end;

function finished() : boolean;
begin
  return !isundefined(pos) & pos = SIZE & entries = 0 & chunks = 0 & queued = 0 & write_count = 0
    & !decoder_half & !copy.busy & (head = 0 | head_done) & !head_done_due
    & (forall l : line_t do !pending[l] end);
end;

-- decoder

procedure hand_over(line : line_t);
begin
  writes[write_count] := line;
  write_count := write_count + 1;
end;

procedure produce(p : position_t; value : value_t);
begin
  mine[p] := true;
  made[p] := value;
  pending[line_of(p)] := true;
end;

function queued_line(l : line_t) : boolean;
begin
  return exists i : 0..WRITES-1 do i < write_count & writes[i] = l end;
end;

-- lines below the assembly register that still have to be handed over
function leaving(limit : -1..LINES) : 0..LINES;
var count : 0..LINES;
begin
  count := 0;
  for l : line_t do
    if l < limit & pending[l] & !queued_line(l) then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure flush(limit : -1..LINES);
begin
  for l : line_t do
    if l < limit & pending[l] & !queued_line(l) & write_count < WRITES then
      hand_over(l);
    end;
  end;
end;

-- bank port and request queue

procedure pop_request();
begin
  for i : 0..QUEUE-1 do
    if i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE-1];
  queued := queued - 1;
end;

procedure land(c : chunk_index_t);
begin
  alias k : chunk[c] do
    for b : byte_t do
      if b >= k.first & b <= k.last then
        bank[k.line * LINE + b] := k.data[b];
      else
        bank[k.line * LINE + b] := k.got[b];
      end;
    end;
    if k.close & !k.head then
      assert entries > 0 & table[0].taken "retire without a taken entry";
      for e : 0..TABLE-1 do
        if e < TABLE - 1 then
          table[e] := table[e + 1];
        end;
      end;
      undefine table[TABLE-1];
      entries := entries - 1;
    end;
  end;
  -- chunks land in issue order
  assert c = 0 "chunk lands out of order";
  for i : chunk_index_t do
    if i < CHUNKS - 1 then
      chunk[i] := chunk[i + 1];
    end;
  end;
  undefine chunk[CHUNKS-1];
  chunks := chunks - 1;
  for i : 0..QUEUE-1 do
    if i < queued & queue[i].kind != REQ_HEAD_DONE then
      queue[i].chunk := queue[i].chunk - 1;
    end;
  end;
end;

procedure capture(c : chunk_index_t);
var s : -WINDOW..SIZE-1;
begin
  alias k : chunk[c] do
    for b : byte_t do
      if b >= k.first & b <= k.last then
        s := k.line * LINE + b - k.offset;
        if s >= 0 then
          k.got[b] := bank[s];
        end;
      end;
    end;
    k.state := RETURNING;
    k.timer := RETURN_DELAY;
  end;
end;

-- the write half puts back the whole line read one cycle earlier
procedure decoder_write(line : line_t);
begin
  for b : byte_t do
    if mine[line * LINE + b] then
      bank[line * LINE + b] := made[line * LINE + b];
    else
      bank[line * LINE + b] := decoder_buffer[b];
    end;
  end;
  undefine decoder_buffer;
end;

-- one cycle of the bank port: write half, resolver request, decoder write
procedure port_cycle();
var
  granted : boolean;
  c : chunk_index_t;
  done : boolean;
begin
  granted := false;

  -- write half of a read-modify-write
  if decoder_half then
    decoder_write(decoder_line);
    decoder_half := false;
    undefine decoder_line;
    granted := true;
  elsif chunks > 0 then
    if chunk[0].state = WRITE_HALF then
      land(0);
      granted := true;
    end;
  end;

  -- resolver request
  if !granted & queued > 0 then
    switch queue[0].kind
    case REQ_HEAD_DONE:
      head_done := true;
      pop_request();
    case REQ_READ:
      capture(queue[0].chunk);
      pop_request();
      granted := true;
    case REQ_WRITE:
      c := queue[0].chunk;
      pop_request();
      granted := true;
      if chunk[c].first = 0 & chunk[c].last = LINE - 1 then
        land(c);
      else
        for b : byte_t do
          chunk[c].got[b] := bank[chunk[c].line * LINE + b];
        end;
        if write_count > 0 then
          if writes[0] = chunk[c].line then
            cover "resolver and decoder masked writes meet on one line" true;
          end;
        end;
        chunk[c].state := WRITE_HALF;
      end;
    end;
  end;

  -- decoder write, a masked one holds the port for two cycles
  if !granted & write_count > 0 then
    decoder_line := writes[0];
    for i : 0..WRITES-1 do
      if i < write_count - 1 then
        writes[i] := writes[i + 1];
      end;
    end;
    undefine writes[WRITES-1];
    write_count := write_count - 1;
    pending[decoder_line] := false;
    for b : byte_t do
      decoder_buffer[b] := bank[decoder_line * LINE + b];
    end;
    if line_full(decoder_line) then
      decoder_write(decoder_line);
      undefine decoder_line;
    else
      decoder_half := true;
    end;
  end;
end;

-- resolver

procedure align(c : chunk_index_t);
var
  d : position_t;
  s : -WINDOW..SIZE-1;
  start : position_t;
  v : value_t;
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
          -- short offset: replicated inside the chunk
          cover "chunk replicates its own bytes" true;
          v := k.data[s - k.line * LINE];
        elsif age[s] < FORWARD then
          if k.got[b] != forward[s] then
            cover "chunk takes a byte still in flight from the forward buffer" true;
          end;
          v := forward[s];
        else
          v := k.got[b];
        end;
        assert v = expect[d] "resolver writes a stale byte";
        k.data[b] := v;
      end;
    end;

    -- forward buffer keeps the last FORWARD chunks
    for p : position_t do
      if age[p] < FORWARD then
        age[p] := age[p] + 1;
        if age[p] = FORWARD then
          undefine forward[p];
        end;
      end;
    end;
    for b : byte_t do
      if b >= k.first & b <= k.last then
        forward[k.line * LINE + b] := k.data[b];
        age[k.line * LINE + b] := 0;
      end;
    end;
    undefine k.got;
    undefine k.timer;
    k.state := ALIGNED;
  end;
end;

procedure issue();
var
  p : position_t;
  l : line_t;
  stop : cursor_t;
  own : boolean;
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
      if p + i - copy.offset >= 0 then
        own := true;
      end;
    end;
  end;
  alias k : chunk[chunks] do
    k.state := ISSUED;
    k.head := copy.head;
    k.close := (stop = copy.stop);
    k.line := l;
    k.first := p - l * LINE;
    k.last := stop - 1 - l * LINE;
    k.offset := copy.offset;
    k.own := own;
  end;
  chunks := chunks + 1;
  if stop = copy.stop then
    undefine copy;
    copy.busy := false;
  else
    copy.next := stop;
  end;
end;

-- one request a cycle on the lane's resolver channel, oldest first
procedure send_request();
var
  sent : boolean;
begin
  sent := false;
  if queued < QUEUE & head_done_due then
    queue[queued].kind := REQ_HEAD_DONE;
    queued := queued + 1;
    head_done_due := false;
    sent := true;
  end;
  for c : chunk_index_t do
    if !sent & queued < QUEUE & c < chunks then
      if chunk[c].state = ALIGNED then
        queue[queued].kind := REQ_WRITE;
        queue[queued].chunk := c;
        queued := queued + 1;
        chunk[c].state := WRITE_QUEUED;
        if chunk[c].head & chunk[c].close then
          head_done_due := true;
        end;
        sent := true;
      elsif chunk[c].state = ISSUED & chunk[c].own then
        queue[queued].kind := REQ_READ;
        queue[queued].chunk := c;
        queued := queued + 1;
        chunk[c].state := READ_QUEUED;
        sent := true;
      end;
    end;
  end;
end;

procedure resolver_cycle();
var
  waiting : boolean;
begin
  -- predecessor reads go to another lane and return in fixed time
  for c : chunk_index_t do
    if c < chunks then
      if chunk[c].state = ISSUED & !chunk[c].own then
        chunk[c].state := RETURNING;
        chunk[c].timer := RETURN_DELAY + 1;
      end;
    end;
  end;

  send_request();

  -- byte alignment in issue order
  waiting := false;
  for c : chunk_index_t do
    if c < chunks & !waiting then
      if chunk[c].state = ISSUED | chunk[c].state = READ_QUEUED | chunk[c].state = RETURNING then
        waiting := true;
        if chunk[c].state = RETURNING then
          if chunk[c].timer = 0 then
            align(c);
          end;
        end;
      end;
    end;
  end;
  for c : chunk_index_t do
    if c < chunks then
      if chunk[c].state = RETURNING then
        if chunk[c].timer > 0 then
          chunk[c].timer := chunk[c].timer - 1;
        end;
      end;
    end;
  end;

  -- issue a chunk when the issue stage is free
  if copy.busy & chunks < CHUNKS
     & !(exists c : chunk_index_t do c < chunks & chunk[c].state = ISSUED end) then
    issue();
  end;

  -- take the next listed copy once the head is issued
  if view.valid & view.seq != expect_seq then
    cover "resolver still sees the item it took" true;
  end;
  if started & !copy.busy & view.valid & view.seq = expect_seq & !take then
    copy.busy := true;
    copy.head := false;
    copy.next := view.dst;
    copy.stop := view.dst + view.length;
    copy.offset := view.offset;
    take := true;
    take_seq := expect_seq;
    expect_seq := !expect_seq;
  end;
end;

procedure table_cycle();
var e : 0..TABLE;
begin
  -- take from the spine register
  if take then
    e := oldest_untaken();
    if e < TABLE & offer.valid & offer.seq = take_seq then
      table[e].taken := true;
    end;
    take := false;
    undefine take_seq;
  end;

  -- offer register, seen by the resolver one cycle later
  view := offer;
  e := oldest_untaken();
  if e < TABLE then
    if offerable(e) then
      if !offer.valid | offer.dst != table[e].dst then
        offer_seq := !offer_seq;
      end;
      offer.valid := true;
      offer.seq := offer_seq;
      offer.dst := table[e].dst;
      offer.offset := table[e].offset;
      offer.length := table[e].length;
      return;
    end;
  end;
  undefine offer;
  offer.valid := false;
end;

startstate
begin
  for p : position_t do
    bank[p] := 0;
    undefine expect[p];
    mine[p] := false;
    undefine made[p];
    undefine forward[p];
    age[p] := FORWARD;
  end;
  for l : line_t do
    pending[l] := false;
  end;
  undefine head;
  undefine head_offset;
  head_done := false;
  undefine pos;
  undefine writes;
  write_count := 0;
  decoder_half := false;
  undefine decoder_line;
  undefine held;
  undefine table;
  entries := 0;
  offer_seq := false;
  undefine offer;
  offer.valid := false;
  take := false;
  undefine take_seq;
  started := false;
  undefine view;
  view.valid := false;
  expect_seq := true;
  undefine copy;
  copy.busy := false;
  head_done_due := false;
  undefine chunk;
  chunks := 0;
  undefine queue;
  queued := 0;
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

ruleset op : op_t; o : offset_t; n : run_t; go : boolean do
  rule "cycle"
    !isundefined(pos)
    & (op = OP_WAIT -> (o = 1 & n = 1))
    & (op = OP_LITERAL -> o = 1)
    & (op != OP_WAIT -> pos + n <= SIZE)
    & (go -> !started)
    -- a stalled decoder retries the same token
    & (!isundefined(held.op) -> (op = OP_WAIT | (op = held.op & o = held.offset & n = held.length)))
  ==>
  var
    listed : boolean;
    s : -WINDOW..SIZE-1;
    v : value_t;
  begin
    port_cycle();
    table_cycle();
    resolver_cycle();

    -- resolver starts once the predecessor is resolved
    if go then
      started := true;
      if head > 0 then
        copy.busy := true;
        copy.head := true;
        copy.next := 0;
        copy.stop := head;
        copy.offset := head_offset;
      end;
    end;

    -- decoder: one token a cycle into a two-line assembly register
    if op != OP_WAIT & pos < SIZE then
      listed := op = OP_COPY & must_list(o, n);
      if listed & entries = TABLE then
        -- full table: the assembly register goes to the bank before the stall
        cover "decoder stalls on a full table" true;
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
                v := bank[s];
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
          table[entries].taken := false;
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
