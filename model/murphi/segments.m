-- Segment ownership, order and carried state at message level

const
  LANES : 2;
  STREAMS : 5;
  FULL_STREAMS : 2;
  LIMIT : 4;
  PACKETS : 3;
  ENTRIES : 1;
  TABLE : 2;
  OFFERS : 1;
  REQUESTS : 2;
  SLOTS : 2;
  REPORTS : 1;

type
  lane_t : scalarset(LANES);
  slot_t : scalarset(2);
  stream_t : 0..STREAMS-1;
  index_t : 0..PACKETS-1;
  count_t : 0..PACKETS;
  entry_t : 0..ENTRIES-1;
  entries_t : 0..ENTRIES;

  bank_t : record
    lane : lane_t;
    slot : slot_t;
  end;

  tag_t : record
    stream : stream_t;
    index : index_t;
  end;

  packet_t : record
    valid : boolean;
    stream : stream_t;
    first : boolean;
    last : boolean;
    covered : boolean;
    start : boolean;
  end;

  -- top's record of one bank
  held_t : record
    used : boolean;
    tag : tag_t;
    start : boolean;
    last : boolean;
    continued : boolean;
    covered : boolean;
    follow : boolean;
    prev : bank_t;
    next : bank_t;
    expect : index_t;
    decoded : boolean;
    carry : tag_t;
    resolved : boolean;
    drained : boolean;
    successor_resolved : boolean;
  end;

  context_t : record
    open : boolean;
    frontier : bank_t;
    oldest : bank_t;
    drain : bank_t;
    pending : count_t;
    next_index : count_t;
    origin : index_t;
    resolved : count_t;
    drained : count_t;
  end;

  phase_t : enum { R_IDLE, R_HEAD, R_REPLAY, R_ENTRY, R_FENCE };

  resolver_t : record
    phase : phase_t;
    held : boolean;
    bank : bank_t;
    wrote : boolean;
    entry : entry_t;
  end;

  mode_t : enum { NORMAL, START, CONTINUE };

  lane_bank_t : record
    owned : boolean;
    tag : tag_t;
    mode : mode_t;
    covered : boolean;
    window : tag_t;
    head_done : boolean;
    listed : entries_t;
    written : entries_t;
    flushed : entries_t;
    decoded : boolean;
  end;

  item_kind_t : enum { ITEM_ENTRY, ITEM_MARKER };

  item_t : record
    kind : item_kind_t;
    slot : slot_t;
    entry : entry_t;
    pushed : boolean;
  end;

  -- the resolver's queue of pushed items for one lane
  offer_t : record
    items : array[0..OFFERS-1] of item_t;
    count : 0..OFFERS;
  end;

  -- the head's writes and the RSV_HEAD_DONE behind them count as one request
  request_kind_t : enum { RSV_READ, RSV_WRITE_RETIRE, RSV_HEAD_DONE };
  purpose_t : enum { FOR_PREDECESSOR, FOR_OWN, FOR_FENCE };

  request_t : record
    kind : request_kind_t;
    slot : slot_t;
    tag : tag_t;
    purpose : purpose_t;
    stream : stream_t;
    entry : entry_t;
  end;

  report_t : record
    slot : slot_t;
    tag : tag_t;
  end;

  decoder_t : enum { D_IDLE, D_WAIT_HEAD, D_RUN, D_STALL };

  lane_state_t : record
    bank : array[slot_t] of lane_bank_t;
    decoder : decoder_t;
    busy : slot_t;
    assembly : boolean;
    table : array[0..TABLE-1] of item_t;
    items : 0..TABLE;
    credits : 0..2 * OFFERS;
    requests : array[0..REQUESTS-1] of request_t;
    request_count : 0..REQUESTS;
    reports : array[0..REPORTS-1] of report_t;
    report_count : 0..REPORTS;
  end;

var
  input : packet_t;
  sent : array[stream_t] of count_t;
  top : array[lane_t] of array[slot_t] of held_t;
  context : array[stream_t] of context_t;
  resolver : array[stream_t] of resolver_t;
  lane : array[lane_t] of lane_state_t;
  offer : array[lane_t] of offer_t;
  credits : array[lane_t] of 0..2 * REQUESTS;

-- helpers

function open_streams() : 0..STREAMS;
var n : 0..STREAMS;
begin
  n := 0;
  for s : stream_t do
    if context[s].open then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_bank() : boolean;
begin
  return exists l : lane_t do exists k : slot_t do !top[l][k].used end end;
end;

function final(b : lane_bank_t) : boolean;
begin
  return b.decoded & (b.mode = START | b.head_done) & b.written = b.listed;
end;

function slots_busy() : 0..STREAMS;
var n : 0..STREAMS;
begin
  n := 0;
  for s : stream_t do
    if resolver[s].held then
      n := n + 1;
    end;
  end;
  return n;
end;

-- oldest queued item of bank k, OFFERS when there is none
function queued(l : lane_t; k : slot_t) : 0..OFFERS;
begin
  for i : 0..OFFERS-1 do
    if i < offer[l].count then
      if offer[l].items[i].slot = k then
        return i;
      end;
    end;
  end;
  return OFFERS;
end;

function queued_kind(l : lane_t; k : slot_t; kind : item_kind_t) : boolean;
var i : 0..OFFERS;
begin
  i := queued(l, k);
  if i = OFFERS then
    return false;
  end;
  return offer[l].items[i].kind = kind;
end;

-- the resolver starts a queued item and hands its credit back
procedure start_item(l : lane_t; n : 0..OFFERS-1);
begin
  for i : 0..OFFERS-1 do
    if i >= n & i < OFFERS-1 then
      offer[l].items[i] := offer[l].items[i + 1];
    end;
  end;
  undefine offer[l].items[OFFERS-1];
  offer[l].count := offer[l].count - 1;
  lane[l].credits := lane[l].credits + 1;
end;

-- oldest item of bank k that is not yet pushed, TABLE when there is none
function unpushed(l : lane_t; k : slot_t) : 0..TABLE;
begin
  for i : 0..TABLE-1 do
    if i < lane[l].items then
      if lane[l].table[i].slot = k & !lane[l].table[i].pushed then
        return i;
      end;
    end;
  end;
  return TABLE;
end;

-- oldest pushed entry of bank k, which a write retires
function oldest_pushed(l : lane_t; k : slot_t) : 0..TABLE;
begin
  for i : 0..TABLE-1 do
    if i < lane[l].items then
      if lane[l].table[i].slot = k & lane[l].table[i].kind = ITEM_ENTRY & lane[l].table[i].pushed then
        return i;
      end;
    end;
  end;
  return TABLE;
end;

function marker_index(l : lane_t; k : slot_t) : 0..TABLE;
begin
  for i : 0..TABLE-1 do
    if i < lane[l].items then
      if lane[l].table[i].slot = k & lane[l].table[i].kind = ITEM_MARKER then
        return i;
      end;
    end;
  end;
  return TABLE;
end;

procedure push_request(l : lane_t; kind : request_kind_t; k : slot_t; tag : tag_t;
                       purpose : purpose_t; stream : stream_t; entry : entry_t);
begin
  assert credits[l] > 0 "request sent without a credit";
  assert lane[l].request_count < REQUESTS "request sent to a full lane queue";
  credits[l] := credits[l] - 1;
  alias r : lane[l].requests[lane[l].request_count] do
    r.kind := kind;
    r.slot := k;
    r.tag := tag;
    if kind = RSV_READ then
      r.purpose := purpose;
      r.stream := stream;
    end;
    if kind = RSV_WRITE_RETIRE | (kind = RSV_READ & purpose = FOR_OWN) then
      r.entry := entry;
    end;
  end;
  lane[l].request_count := lane[l].request_count + 1;
end;

procedure push_report(l : lane_t; k : slot_t);
begin
  alias r : lane[l].reports[lane[l].report_count] do
    r.slot := k;
    r.tag := lane[l].bank[k].tag;
  end;
  lane[l].report_count := lane[l].report_count + 1;
end;

procedure push_item(l : lane_t; kind : item_kind_t; k : slot_t);
begin
  alias item : lane[l].table[lane[l].items] do
    item.kind := kind;
    item.slot := k;
    if kind = ITEM_ENTRY then
      item.entry := lane[l].bank[k].listed;
    end;
    item.pushed := false;
  end;
  lane[l].items := lane[l].items + 1;
end;

procedure remove_item(l : lane_t; n : 0..TABLE-1);
begin
  for i : 0..TABLE-1 do
    if i >= n & i < TABLE-1 then
      lane[l].table[i] := lane[l].table[i + 1];
    end;
  end;
  undefine lane[l].table[TABLE-1];
  lane[l].items := lane[l].items - 1;
end;

procedure clear_input();
begin
  undefine input;
  input.valid := false;
end;

procedure place(l : lane_t; k : slot_t; continued : boolean);
var
  s : stream_t;
  tag : tag_t;
  carry : tag_t;
  window : tag_t;
  f : bank_t;
begin
  s := input.stream;
  tag.stream := s;
  tag.index := context[s].next_index;
  undefine carry;
  undefine window;
  undefine f;
  if !input.start then
    f := context[s].frontier;
    assert top[f.lane][f.slot].used & top[f.lane][f.slot].tag.stream = s
      & top[f.lane][f.slot].tag.index + 1 = tag.index
      "successor placed without its predecessor";
  end;
  if continued then
    carry := top[l][k].carry;
    window := lane[l].bank[k].tag;
  end;

  -- top record
  undefine top[l][k];
  alias h : top[l][k] do
    h.used := true;
    h.tag := tag;
    h.start := input.start;
    h.last := input.last;
    h.continued := continued;
    h.covered := input.covered & !input.start;
    h.follow := false;
    h.decoded := false;
    h.resolved := false;
    h.drained := false;
    h.successor_resolved := false;
    if continued then
      h.carry := carry;
    end;
    if !input.start then
      h.prev := f;
      if !continued then
        top[f.lane][f.slot].next.lane := l;
        top[f.lane][f.slot].next.slot := k;
      end;
      h.expect := context[s].origin;
    end;
    if !h.covered then
      context[s].origin := tag.index;
    end;
  end;

  -- context entry
  if isundefined(context[s].oldest.lane) then
    context[s].oldest.lane := l;
    context[s].oldest.slot := k;
  end;
  if isundefined(context[s].drain.lane) then
    context[s].drain.lane := l;
    context[s].drain.slot := k;
  end;
  context[s].pending := context[s].pending + 1;
  context[s].next_index := context[s].next_index + 1;
  if input.last then
    context[s].open := false;
    undefine context[s].frontier;
  else
    context[s].open := true;
    context[s].frontier.lane := l;
    context[s].frontier.slot := k;
  end;

  -- segment command
  alias b : lane[l].bank[k] do
    undefine b;
    b.owned := true;
    b.tag := tag;
    if input.start then
      b.mode := START;
    elsif continued then
      b.mode := CONTINUE;
      b.window := window;
    else
      b.mode := NORMAL;
    end;
    b.covered := input.covered & !input.start;
    b.head_done := false;
    b.listed := 0;
    b.written := 0;
    b.flushed := 0;
    b.decoded := false;
  end;
  if s < FULL_STREAMS then
    lane[l].decoder := (continued ? D_WAIT_HEAD : D_RUN);
    lane[l].busy := k;
  else
    -- a short stream's segment stands for any open stream that holds one bank
    top[l][k].decoded := true;
    top[l][k].carry := tag;
    top[l][k].resolved := true;
    context[s].resolved := 1;
    undefine context[s].oldest;
    lane[l].bank[k].decoded := true;
  end;

  clear_input();
end;

procedure release_if_done(b : bank_t);
begin
  alias h : top[b.lane][b.slot] do
    if h.used & h.drained & (h.last | h.successor_resolved) then
      assert h.last | context[h.tag.stream].resolved >= h.tag.index + 2
        "bank released before its successor resolved";
      undefine top[b.lane][b.slot];
      top[b.lane][b.slot].used := false;
      undefine lane[b.lane].bank[b.slot];
      lane[b.lane].bank[b.slot].owned := false;
    end;
  end;
end;

procedure resolve(s : stream_t);
var b : bank_t;
begin
  b := resolver[s].bank;
  alias h : top[b.lane][b.slot] do
    assert context[s].resolved = h.tag.index "segments resolve out of order";
    h.resolved := true;
    context[s].resolved := context[s].resolved + 1;
    if !h.start & !h.continued then
      top[h.prev.lane][h.prev.slot].successor_resolved := true;
      release_if_done(h.prev);
    end;
    if isundefined(h.next.lane) then
      undefine context[s].oldest;
    else
      context[s].oldest := h.next;
    end;
  end;
  undefine resolver[s];
  resolver[s].phase := R_IDLE;
  resolver[s].held := false;
end;

-- a slot keeps a segment only while it has an item queued, and the segment stays open
procedure let_go(s : stream_t);
begin
  if queued(resolver[s].bank.lane, resolver[s].bank.slot) = OFFERS then
    cover "slot lets an open segment go" true;
    resolver[s].held := false;
  end;
end;

-- the resolver's next step once its read data is back
procedure read_returns(s : stream_t);
var b : bank_t;
begin
  b := resolver[s].bank;
  alias h : top[b.lane][b.slot] do
    switch resolver[s].phase
    case R_HEAD:
      push_request(b.lane, RSV_HEAD_DONE, b.slot, h.tag, FOR_FENCE, s, 0);
      if h.covered then
        cover "covered segment takes its carried state from the head fill" true;
        h.carry := top[h.prev.lane][h.prev.slot].carry;
      end;
      resolver[s].wrote := true;
      resolver[s].phase := R_REPLAY;
      let_go(s);
    case R_ENTRY:
      push_request(b.lane, RSV_WRITE_RETIRE, b.slot, h.tag, FOR_FENCE, s, resolver[s].entry);
      undefine resolver[s].entry;
      resolver[s].wrote := true;
      resolver[s].phase := R_REPLAY;
      let_go(s);
    case R_FENCE:
      resolve(s);
    end;
  end;
end;

-- room for the write that follows the read at the head of this lane's queue
function room_for_return(l : lane_t) : boolean;
var
  d : lane_t;
  free : 0..2 * REQUESTS + 1;
begin
  alias r : lane[l].requests[0] do
    if r.kind != RSV_READ | r.purpose = FOR_FENCE then
      return true;
    end;
  end;
  d := resolver[lane[l].requests[0].stream].bank.lane;
  free := credits[d];
  if d = l then
    free := free + 1;
  end;
  return free >= 1;
end;

function quiescent() : boolean;
begin
  return !input.valid
    & (forall s : stream_t do resolver[s].phase = R_IDLE end)
    & (forall l : lane_t do
         lane[l].decoder = D_IDLE & lane[l].items = 0 & offer[l].count = 0
         & lane[l].request_count = 0 & lane[l].report_count = 0
       end)
    & (forall l : lane_t do forall k : slot_t do
         !top[l][k].used
         | (context[top[l][k].tag.stream].open
            & context[top[l][k].tag.stream].frontier.lane = l
            & context[top[l][k].tag.stream].frontier.slot = k
            & top[l][k].resolved)
       end end);
end;

startstate
begin
  clear_input();
  for s : stream_t do
    sent[s] := 0;
    undefine context[s];
    context[s].open := false;
    context[s].pending := 0;
    context[s].next_index := 0;
    context[s].resolved := 0;
    context[s].drained := 0;
    undefine resolver[s];
    resolver[s].phase := R_IDLE;
    resolver[s].held := false;
  end;
  for l : lane_t do
    for k : slot_t do
      undefine top[l][k];
      top[l][k].used := false;
    end;
    undefine lane[l];
    for k : slot_t do
      lane[l].bank[k].owned := false;
    end;
    lane[l].decoder := D_IDLE;
    lane[l].assembly := false;
    lane[l].items := 0;
    lane[l].credits := OFFERS;
    undefine offer[l];
    offer[l].count := 0;
    credits[l] := REQUESTS;
    lane[l].request_count := 0;
    lane[l].report_count := 0;
  end;
end;

-- fetch stream and descriptors

procedure arrive(s : stream_t; first : boolean; last : boolean; covered : boolean);
begin
  input.valid := true;
  input.stream := s;
  input.first := first;
  input.last := last;
  input.covered := covered;
  sent[s] := sent[s] + 1;

  if context[s].open then
    alias f : context[s].frontier do
      if first then
        -- first packet for an open stream: the old stream ends at its newest segment
        cover "first packet closes an open stream" true;
        assert !top[f.lane][f.slot].drained
          "closed stream's newest segment was sent without the stream end bit";
        top[f.lane][f.slot].last := true;
        context[s].open := false;
        undefine context[s].frontier;
        input.start := true;
      else
        top[f.lane][f.slot].follow := true;
        input.start := false;
      end;
    end;
  elsif open_streams() = LIMIT then
    cover "packet dropped at the open-stream limit" true;
    clear_input();
  else
    if !first then
      cover "orphan packet decoded as a first segment" true;
    end;
    input.start := true;
  end;
end;

ruleset first : boolean; last : boolean; covered : boolean do
  -- only the second packet may be covered whole, so that the third takes its carried state,
  -- and only the first two may carry the first bit
  rule "fetch sends a packet of stream 0"
    !input.valid & sent[0] < PACKETS & !(first & covered) & (covered -> sent[0] = 1)
    & (first -> sent[0] < 2)
  ==>
  begin
    arrive(0, first, last, covered);
  end;
end;

-- stream 1 is well formed and has a successor, so that malformed streams are stream 0's alone
ruleset first : boolean; last : boolean do
  rule "fetch sends a packet of stream 1"
    !input.valid & sent[1] < PACKETS - 1 & first = (sent[1] = 0) & (first -> !last)
  ==>
  begin
    arrive(1, first, last, false);
  end;
end;

ruleset s : stream_t do
  rule "fetch opens a short stream"
    s >= FULL_STREAMS & !input.valid & sent[s] = 0
    -- short streams are alike, so they come in order of their number
    & (s = FULL_STREAMS | sent[s - 1] = 1)
  ==>
  begin
    arrive(s, true, false, false);
  end;
end;

-- dispatcher

ruleset l : lane_t; k : slot_t do
  rule "dispatcher places a segment"
    input.valid & !top[l][k].used & lane[l].decoder = D_IDLE & lane[l].report_count < REPORTS
    & (input.start -> context[input.stream].pending = 0)
  ==>
  begin
    place(l, k, false);
  end;

  rule "dispatcher continues a stream in its predecessor's bank"
    input.valid & !input.start & !free_bank()
    & context[input.stream].frontier.lane = l & context[input.stream].frontier.slot = k
    & top[l][k].resolved & top[l][k].drained & lane[l].decoder = D_IDLE & lane[l].report_count < REPORTS
  ==>
  begin
    cover "continuation" true;
    place(l, k, true);
  end;
end;

-- lanes

ruleset l : lane_t do
  rule "decoder lists a copy"
    lane[l].decoder = D_RUN
    & lane[l].bank[lane[l].busy].mode = NORMAL & !lane[l].bank[lane[l].busy].covered
    & lane[l].bank[lane[l].busy].listed < ENTRIES & lane[l].items < TABLE
  ==>
  begin
    push_item(l, ITEM_ENTRY, lane[l].busy);
    lane[l].bank[lane[l].busy].listed := lane[l].bank[lane[l].busy].listed + 1;
    lane[l].assembly := true;
  end;

  rule "decoder stalls on a full table"
    lane[l].decoder = D_RUN
    & lane[l].bank[lane[l].busy].mode = NORMAL & !lane[l].bank[lane[l].busy].covered
    & lane[l].bank[lane[l].busy].listed < ENTRIES & lane[l].items = TABLE
  ==>
  begin
    cover "decoder stalls on a full table" true;
    -- the oldest entry may wait for these bytes, so they go to the bank before stalling
    lane[l].bank[lane[l].busy].flushed := lane[l].bank[lane[l].busy].listed;
    lane[l].assembly := false;
    lane[l].decoder := D_STALL;
  end;

  rule "decoder lists the copy it stalled on"
    lane[l].decoder = D_STALL & lane[l].items < TABLE
  ==>
  begin
    push_item(l, ITEM_ENTRY, lane[l].busy);
    lane[l].bank[lane[l].busy].listed := lane[l].bank[lane[l].busy].listed + 1;
    lane[l].assembly := true;
    lane[l].decoder := D_RUN;
  end;

  rule "decoder writes its assembly register"
    lane[l].decoder = D_RUN & lane[l].assembly
  ==>
  begin
    lane[l].bank[lane[l].busy].flushed := lane[l].bank[lane[l].busy].listed;
    lane[l].assembly := false;
  end;

  rule "decoder reaches the packet end"
    lane[l].decoder = D_RUN & !lane[l].assembly
    & lane[l].items < TABLE & lane[l].report_count < REPORTS
  ==>
  var k : slot_t;
  begin
    k := lane[l].busy;
    push_item(l, ITEM_MARKER, k);
    lane[l].bank[k].decoded := true;
    push_report(l, k);
    lane[l].decoder := D_IDLE;
    undefine lane[l].busy;
  end;

  -- one item a cycle under credit, each bank's items in their own order
  ruleset k : slot_t do
    rule "lane pushes an item"
      lane[l].credits > 0 & unpushed(l, k) < TABLE
      & (lane[l].bank[k].mode = START | lane[l].bank[k].head_done)
      & (lane[l].table[unpushed(l, k)].kind = ITEM_MARKER
         | lane[l].bank[k].flushed > lane[l].table[unpushed(l, k)].entry)
    ==>
    var i : 0..TABLE;
    begin
      i := unpushed(l, k);
      assert offer[l].count < OFFERS "item pushed into a full offer queue";
      offer[l].items[offer[l].count] := lane[l].table[i];
      offer[l].items[offer[l].count].pushed := true;
      offer[l].count := offer[l].count + 1;
      lane[l].table[i].pushed := true;
      lane[l].credits := lane[l].credits - 1;
    end;
  end;

  rule "lane performs a resolver request"
    lane[l].request_count > 0 & room_for_return(l)
  ==>
  var
    r : request_t;
    returned : boolean;
    i : 0..TABLE;
  begin
    returned := false;
    r := lane[l].requests[0];
    alias b : lane[l].bank[r.slot] do
      assert b.owned "resolver request to a released bank";
      switch r.kind
      case RSV_READ:
        switch r.purpose
        case FOR_PREDECESSOR:
          if b.tag = r.tag then
            assert final(b) "resolver reads a predecessor that is not final";
          else
            assert b.mode = CONTINUE & b.window = r.tag & !b.head_done
              "resolver reads a predecessor whose bank holds another segment";
          end;
        case FOR_OWN:
          assert b.tag = r.tag "resolver reads a bank that holds another segment";
          assert b.mode = START | b.head_done "listed copy reads the head before it is filled";
          assert b.written = r.entry "listed copy reads an earlier copy's bytes before they are patched";
          assert b.flushed > r.entry "listed copy reads decoded bytes that are not in the bank";
        case FOR_FENCE:
          assert b.tag = r.tag "fence reads a bank that holds another segment";
        end;
        assert resolver[r.stream].phase = R_HEAD | resolver[r.stream].phase = R_ENTRY
          | resolver[r.stream].phase = R_FENCE "read data that no one asked for";
        returned := true;
      case RSV_WRITE_RETIRE:
        assert b.tag = r.tag "resolver patches a bank that holds another segment";
        assert b.written = r.entry "listed copies patched out of order";
        b.written := b.written + 1;
        -- a write retires the oldest pushed entry of its own bank
        i := oldest_pushed(l, r.slot);
        assert i < TABLE "retire without a pushed entry";
        assert lane[l].table[i].slot = r.slot & lane[l].table[i].entry = r.entry
          "retire does not match the oldest taken entry";
        remove_item(l, i);
      case RSV_HEAD_DONE:
        assert b.tag = r.tag "resolver writes a bank that holds another segment";
        assert b.mode != START & !b.head_done "unexpected head done";
        b.head_done := true;
        if lane[l].decoder = D_WAIT_HEAD & lane[l].busy = r.slot then
          lane[l].decoder := D_RUN;
        end;
      end;
    end;
    for i : 0..REQUESTS-2 do
      lane[l].requests[i] := lane[l].requests[i + 1];
    end;
    undefine lane[l].requests[REQUESTS-1];
    lane[l].request_count := lane[l].request_count - 1;
    credits[l] := credits[l] + 1;
    if returned then
      read_returns(r.stream);
    end;
  end;

  rule "top takes a lane report"
    lane[l].report_count > 0
  ==>
  var r : report_t;
  begin
    r := lane[l].reports[0];
    alias h : top[l][r.slot] do
      assert h.used & h.tag = r.tag "report for a bank that holds another segment";
      assert !h.decoded "second done report";
      h.decoded := true;
      -- a covered segment's carried state is the rest of its head, set at the head fill
      if !h.covered then
        h.carry := h.tag;
      end;
    end;
    for i : 0..REPORTS-1 do
      if i < REPORTS - 1 then
        lane[l].reports[i] := lane[l].reports[i + 1];
      end;
    end;
    undefine lane[l].reports[REPORTS-1];
    lane[l].report_count := lane[l].report_count - 1;
  end;
end;

-- resolver: up to SLOTS segments hold an issue slot, each with one read in flight. A
-- segment takes a slot when it starts its head job or a queued item.

ruleset s : stream_t do
  rule "resolver opens the oldest unresolved segment"
    resolver[s].phase = R_IDLE & !isundefined(context[s].oldest.lane)
    & !top[context[s].oldest.lane][context[s].oldest.slot].start & slots_busy() < SLOTS
    & credits[top[context[s].oldest.lane][context[s].oldest.slot].prev.lane] > 0
  ==>
  var
    b : bank_t;
    p : bank_t;
    tag : tag_t;
  begin
    b := context[s].oldest;
    resolver[s].bank := b;
    resolver[s].wrote := false;
    resolver[s].held := true;
    alias h : top[b.lane][b.slot] do
      p := h.prev;
      tag := h.tag;
      tag.index := tag.index - 1;
      assert h.continued | (top[p.lane][p.slot].used & top[p.lane][p.slot].tag = tag)
        "predecessor's bank released before its successor resolved";
      assert !isundefined(top[p.lane][p.slot].carry.stream)
        "head fill before the predecessor's carried state has arrived";
      assert top[p.lane][p.slot].carry.stream = s & top[p.lane][p.slot].carry.index = h.expect
        "head fill uses another segment's carried state";
      push_request(p.lane, RSV_READ, p.slot, tag, FOR_PREDECESSOR, s, 0);
      resolver[s].phase := R_HEAD;
    end;
  end;

  -- stream 0's entries read the predecessor's bank and stream 1's the segment's own
  rule "resolver takes a listed copy"
    resolver[s].phase = R_REPLAY & (resolver[s].held | slots_busy() < SLOTS)
    & queued_kind(resolver[s].bank.lane, resolver[s].bank.slot, ITEM_ENTRY)
    & credits[resolver[s].bank.lane] > 0
    & credits[top[resolver[s].bank.lane][resolver[s].bank.slot].prev.lane] > 0
  ==>
  var
    b : bank_t;
    p : bank_t;
    tag : tag_t;
    i : 0..OFFERS;
    own : boolean;
  begin
    b := resolver[s].bank;
    resolver[s].held := true;
    i := queued(b.lane, b.slot);
    resolver[s].entry := offer[b.lane].items[i].entry;
    own := s = 1;
    start_item(b.lane, i);
    alias h : top[b.lane][b.slot] do
      if own then
        push_request(b.lane, RSV_READ, b.slot, h.tag, FOR_OWN, s, resolver[s].entry);
      else
        p := h.prev;
        tag := h.tag;
        tag.index := tag.index - 1;
        push_request(p.lane, RSV_READ, p.slot, tag, FOR_PREDECESSOR, s, 0);
      end;
    end;
    resolver[s].phase := R_ENTRY;
  end;

  rule "resolver takes the end marker"
    resolver[s].phase = R_REPLAY & (resolver[s].held | slots_busy() < SLOTS)
    & queued_kind(resolver[s].bank.lane, resolver[s].bank.slot, ITEM_MARKER)
    & top[resolver[s].bank.lane][resolver[s].bank.slot].decoded
    & credits[resolver[s].bank.lane] > 0
  ==>
  var b : bank_t;
  begin
    b := resolver[s].bank;
    resolver[s].held := true;
    start_item(b.lane, queued(b.lane, b.slot));
    remove_item(b.lane, marker_index(b.lane, b.slot));
    if resolver[s].wrote then
      -- requests are performed in order, so this read returns after the last write has landed
      push_request(b.lane, RSV_READ, b.slot, top[b.lane][b.slot].tag, FOR_FENCE, s, 0);
      resolver[s].phase := R_FENCE;
    else
      resolve(s);
    end;
  end;

  rule "resolver takes the end marker of a first segment"
    resolver[s].phase = R_IDLE & !isundefined(context[s].oldest.lane)
    & top[context[s].oldest.lane][context[s].oldest.slot].start
    & queued_kind(context[s].oldest.lane, context[s].oldest.slot, ITEM_MARKER)
    & top[context[s].oldest.lane][context[s].oldest.slot].decoded
    & slots_busy() < SLOTS
  ==>
  var b : bank_t;
  begin
    b := context[s].oldest;
    resolver[s].bank := b;
    start_item(b.lane, queued(b.lane, b.slot));
    remove_item(b.lane, marker_index(b.lane, b.slot));
    resolve(s);
  end;
end;

-- merger

ruleset s : stream_t do
  rule "merger drains a segment"
    !isundefined(context[s].drain.lane)
    & top[context[s].drain.lane][context[s].drain.slot].resolved
    -- the newest segment waits for the next packet, which tells whether it ends the stream
    & (top[context[s].drain.lane][context[s].drain.slot].last
       | top[context[s].drain.lane][context[s].drain.slot].follow)
  ==>
  var b : bank_t;
  begin
    b := context[s].drain;
    alias h : top[b.lane][b.slot] do
    alias lb : lane[b.lane].bank[b.slot] do
      assert lb.owned & lb.tag = h.tag "drain reads a bank that holds another segment";
      assert final(lb) "drain reads a segment before every byte is final";
      assert context[s].drained = h.tag.index "segments drain out of order";
      h.drained := true;
      context[s].drained := context[s].drained + 1;
      context[s].pending := context[s].pending - 1;
      if isundefined(h.next.lane) then
        undefine context[s].drain;
      else
        context[s].drain := h.next;
      end;
    end;
    end;
    release_if_done(b);
  end;
end;

rule "everything is drained"
  quiescent()
==>
begin
end;

-- properties

invariant "open streams within the limit"
  open_streams() <= LIMIT;

invariant "every held bank is owned by its segment"
  forall l : lane_t do forall k : slot_t do
    !top[l][k].used | (lane[l].bank[k].owned & lane[l].bank[k].tag = top[l][k].tag)
  end end;

invariant "queued items belong to unresolved segments"
  forall l : lane_t do forall i : 0..OFFERS-1 do
    i >= offer[l].count
    | (top[l][offer[l].items[i].slot].used
       & !top[l][offer[l].items[i].slot].resolved
       & (offer[l].items[i].kind = ITEM_MARKER
          | lane[l].bank[offer[l].items[i].slot].mode = NORMAL))
  end end;

invariant "issue slots within their number"
  slots_busy() <= SLOTS;
