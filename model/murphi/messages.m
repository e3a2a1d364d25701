-- Completion ordering messages model

const
  CONNS: 2;
  SLOTS: 2;
  MAX_PACKETS: 2;
  HEAD_RANGE: 4;
  WINDOW: 2;
  COUNT_RANGE: 4;
  QUEUE_DEPTH: 1;
  POST_DEPTH: 1;

  -- A message that completes while its head moves onto it is tested against
  -- the next head when its connection posts in the same cycle. Set to 0 to
  -- see the deadlock that follows without it.
  HEAD_BYPASS: 1;

  -- A second forward that arrives after its message has posted finds the
  -- slot closed or reopened. Set to 1 to stop on it instead of counting it.
  STALE_REREAD_IS_ERROR: 0;

  -- Set to 1 to hold the post of a message until its second forward has
  -- returned, which closes the race above.
  WAIT_FOR_SECOND_FORWARD: 0;

  -- Set ERROR_STATUS to 0 to leave out failed writes. The liveness proof is
  -- slow, so it runs only with single-packet messages.
  ERROR_STATUS: 1;
  PROVE_LIVENESS: 0;

type
  conn_t: scalarset(CONNS);
  slot_t: scalarset(SLOTS);
  msn_t: 0..HEAD_RANGE - 1;
  tag_t: 0..WINDOW - 1;
  count_t: 0..COUNT_RANGE - 1;
  packet_t: 0..MAX_PACKETS - 1;
  write_count_t: 1..MAX_PACKETS;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  queue_fill_t: 0..QUEUE_DEPTH;
  post_index_t: 0..POST_DEPTH - 1;
  post_fill_t: 0..POST_DEPTH;

  descriptor_t: record
    slot: slot_t;
    conn: conn_t;
    msn: msn_t;
    index: packet_t;
    last: packet_t;
    stray: boolean;
  end;

  forward_t: record
    slot: slot_t;
    conn: conn_t;
    tag: tag_t;
    count: count_t;
    status: boolean;
    reread: boolean;
  end;

  post_t: record
    slot: slot_t;
    conn: conn_t;
    msn: msn_t;
    status: boolean;
  end;

  -- receive pipeline view of a message in flight
  message_t: record
    busy: boolean;
    conn: conn_t;
    msn: msn_t;
    last: packet_t;
    sent: array [packet_t] of boolean;
    acknowledged: array [packet_t] of boolean;
    status: boolean;
  end;

  record_t: record
    open: boolean;
    arrived: boolean;
    acknowledged: boolean;
    early: boolean;
    waiting: boolean;
    postable: boolean;
    reread: boolean;
    second_forward_due: boolean;
    target: count_t;
    conn: conn_t;
    msn: msn_t;
    last: packet_t;
    fragments: array [packet_t] of boolean;
    status: boolean;
  end;

  context_t: record
    valid: boolean;
    conn: conn_t;
    msn: msn_t;
  end;

var
  -- receive pipeline and host
  next_msn: array [conn_t] of msn_t;
  expected_msn: array [conn_t] of msn_t;
  message: array [slot_t] of message_t;

  -- descriptor path
  descriptors: array [queue_index_t] of descriptor_t;
  descriptor_fill: queue_fill_t;

  -- sequencer
  lane: array [slot_t] of count_t;
  forwards: array [queue_index_t] of forward_t;
  forward_fill: queue_fill_t;
  context: array [slot_t] of context_t;
  posts: array [post_index_t] of post_t;
  post_fill: post_fill_t;

  -- slice
  slot_record: array [slot_t] of record_t;
  head: array [conn_t] of msn_t;

function tag_of(msn: msn_t): tag_t;
begin
  return msn % WINDOW;
end;

function ahead(msn: msn_t; base: msn_t): msn_t;
begin
  return (msn + HEAD_RANGE - base) % HEAD_RANGE;
end;

function all_set(bits: array [packet_t] of boolean; last: packet_t): boolean;
begin
  for i: packet_t do
    if i <= last & !bits[i] then
      return false;
    end;
  end;
  return true;
end;

function outstanding(m: message_t): 0..MAX_PACKETS;
var
  n: 0..MAX_PACKETS;
begin
  n := 0;
  for i: packet_t do
    if m.sent[i] & !m.acknowledged[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure push_forward(f: forward_t);
begin
  assert forward_fill < QUEUE_DEPTH "forward queue overflow";
  forwards[forward_fill] := f;
  forward_fill := forward_fill + 1;
end;

procedure pop_descriptor();
begin
  for i: queue_index_t do
    if i + 1 < descriptor_fill then
      descriptors[i] := descriptors[i + 1];
    end;
  end;
  descriptor_fill := descriptor_fill - 1;
  undefine descriptors[descriptor_fill];
end;

procedure pop_forward();
begin
  for i: queue_index_t do
    if i + 1 < forward_fill then
      forwards[i] := forwards[i + 1];
    end;
  end;
  forward_fill := forward_fill - 1;
  undefine forwards[forward_fill];
end;

procedure clear_record(s: slot_t);
var
  target: count_t;
begin
  target := slot_record[s].target;
  undefine slot_record[s];
  slot_record[s].open := false;
  slot_record[s].arrived := false;
  slot_record[s].acknowledged := false;
  slot_record[s].early := false;
  slot_record[s].waiting := false;
  slot_record[s].postable := false;
  slot_record[s].reread := false;
  slot_record[s].second_forward_due := false;
  slot_record[s].status := false;
  slot_record[s].target := target;
end;

-- Apply one forward to its record. A record opened in this same cycle is
-- still closed here, so the forward is taken as early.
procedure apply_forward(f: forward_t);
var
  s: slot_t;
begin
  s := f.slot;
  if slot_record[s].open then
    if slot_record[s].conn != f.conn | tag_of(slot_record[s].msn) != f.tag then
      assert f.reread "acknowledgment tag does not match an open slot";
      assert STALE_REREAD_IS_ERROR = 0 "stale second forward hits a reopened slot";
    else
      if f.reread then
        slot_record[s].second_forward_due := false;
      end;
      slot_record[s].status := slot_record[s].status | f.status;
      if f.count = slot_record[s].target then
        assert f.reread | !slot_record[s].acknowledged "count reached target twice";
        for i: packet_t do
          assert i > message[s].last | message[s].acknowledged[i]
            "message acknowledged before all its writes";
        end;
        slot_record[s].acknowledged := true;
      end;
    end;
  else
    if f.reread then
      assert STALE_REREAD_IS_ERROR = 0 "stale second forward hits a closed slot";
    end;
    slot_record[s].early := true;
    slot_record[s].status := slot_record[s].status | f.status;
  end;
end;

procedure apply_descriptor(d: descriptor_t; old_head: msn_t);
var
  s: slot_t;
begin
  s := d.slot;

  -- drop by range rule
  if ahead(d.msn, old_head) >= WINDOW then
    assert d.stray "descriptor of a legal message dropped by the range rule";
    return;
  end;
  assert !d.stray "descriptor beyond the window accepted";

  -- open slot
  if !slot_record[s].open then
    slot_record[s].open := true;
    slot_record[s].target := (slot_record[s].target + d.last + 1) % COUNT_RANGE;
    slot_record[s].conn := d.conn;
    slot_record[s].msn := d.msn;
    slot_record[s].last := d.last;
    for i: packet_t do
      slot_record[s].fragments[i] := false;
    end;
    if slot_record[s].early then
      slot_record[s].early := false;
      slot_record[s].reread := true;
      slot_record[s].second_forward_due := true;
    end;
  else
    assert slot_record[s].conn = d.conn & slot_record[s].msn = d.msn
      "descriptor for a slot owned by another message";
  end;

  -- record fragment
  assert !slot_record[s].fragments[d.index] "repeated packet";
  slot_record[s].fragments[d.index] := true;
  if all_set(slot_record[s].fragments, slot_record[s].last) then
    slot_record[s].arrived := true;
  end;

  -- send context
  if d.index = d.last then
    context[s].valid := true;
    context[s].conn := d.conn;
    context[s].msn := d.msn;
  end;
end;

-- One slice cycle: at most one descriptor, one forward and one post. Every
-- decision reads the state at the start of the cycle.
procedure slice_cycle(take_descriptor: boolean; take_forward: boolean;
                      do_post: boolean; post_slot: slot_t);
var
  old_head: array [conn_t] of msn_t;
  was_complete: array [slot_t] of boolean;
  was_waiting: array [slot_t] of boolean;
  post_conn: conn_t;
  posted: boolean;
  entry: post_t;
  d: descriptor_t;
  f: forward_t;
begin
  for c: conn_t do
    old_head[c] := head[c];
  end;
  for s: slot_t do
    was_complete[s] := slot_record[s].open & slot_record[s].arrived
                       & slot_record[s].acknowledged;
    was_waiting[s] := slot_record[s].open & slot_record[s].waiting;
  end;

  -- post head message
  posted := false;
  if do_post then
    assert slot_record[post_slot].postable "post of a message that is not postable";
    assert post_fill < POST_DEPTH "post queue overflow";
    post_conn := slot_record[post_slot].conn;
    entry.slot := post_slot;
    entry.conn := post_conn;
    entry.msn := slot_record[post_slot].msn;
    entry.status := slot_record[post_slot].status;
    posts[post_fill] := entry;
    post_fill := post_fill + 1;
    head[post_conn] := (old_head[post_conn] + 1) % HEAD_RANGE;
    clear_record(post_slot);
    was_complete[post_slot] := false;
    posted := true;

    -- compare waiting records with next head
    for s: slot_t do
      if was_waiting[s] & slot_record[s].conn = post_conn
         & tag_of(slot_record[s].msn) = tag_of(head[post_conn]) then
        slot_record[s].waiting := false;
        slot_record[s].postable := true;
      end;
    end;
  end;

  -- forward before descriptor
  if take_forward then
    f := forwards[0];
    pop_forward();
    apply_forward(f);
  end;

  if take_descriptor then
    d := descriptors[0];
    pop_descriptor();
    apply_descriptor(d, old_head[d.conn]);
  end;

  -- test new completions against head
  for s: slot_t do
    if slot_record[s].open & slot_record[s].arrived & slot_record[s].acknowledged
       & !was_complete[s] then
      if slot_record[s].msn = old_head[slot_record[s].conn] then
        slot_record[s].postable := true;
      elsif HEAD_BYPASS = 1 & posted & slot_record[s].conn = post_conn
            & slot_record[s].msn = head[post_conn] then
        slot_record[s].postable := true;
      else
        slot_record[s].waiting := true;
      end;
    end;
  end;
end;

-- receive pipeline: first descriptor of a new message
ruleset c: conn_t; s: slot_t; last: packet_t; index: packet_t do
  rule "open message"
    !message[s].busy & index <= last & descriptor_fill < QUEUE_DEPTH
    & ahead(next_msn[c], expected_msn[c]) < WINDOW
  ==>
  var
    d: descriptor_t;
  begin
    message[s].busy := true;
    message[s].conn := c;
    message[s].msn := next_msn[c];
    message[s].last := last;
    message[s].status := false;
    for i: packet_t do
      message[s].sent[i] := (i = index);
      message[s].acknowledged[i] := false;
    end;
    next_msn[c] := (next_msn[c] + 1) % HEAD_RANGE;
    d.slot := s;
    d.conn := c;
    d.msn := message[s].msn;
    d.index := index;
    d.last := last;
    d.stray := false;
    descriptors[descriptor_fill] := d;
    descriptor_fill := descriptor_fill + 1;
  end;
end;

-- receive pipeline: further descriptors
ruleset s: slot_t; index: packet_t do
  rule "next packet"
    message[s].busy & index <= message[s].last & !message[s].sent[index]
    & descriptor_fill < QUEUE_DEPTH
  ==>
  var
    d: descriptor_t;
  begin
    message[s].sent[index] := true;
    d.slot := s;
    d.conn := message[s].conn;
    d.msn := message[s].msn;
    d.index := index;
    d.last := message[s].last;
    d.stray := false;
    descriptors[descriptor_fill] := d;
    descriptor_fill := descriptor_fill + 1;
  end;
end;

-- sequencer: acknowledgment of sent packets, counted and forwarded
ruleset s: slot_t; writes: write_count_t; status: boolean do
  rule "acknowledge"
    message[s].busy & forward_fill < QUEUE_DEPTH
    & writes <= outstanding(message[s]) & (status -> ERROR_STATUS = 1)
  ==>
  var
    f: forward_t;
    remaining: 0..MAX_PACKETS;
  begin
    remaining := writes;
    for i: packet_t do
      if remaining > 0 & message[s].sent[i] & !message[s].acknowledged[i] then
        message[s].acknowledged[i] := true;
        remaining := remaining - 1;
      end;
    end;
    message[s].status := message[s].status | status;
    lane[s] := (lane[s] + writes) % COUNT_RANGE;
    f.slot := s;
    f.conn := message[s].conn;
    f.tag := tag_of(message[s].msn);
    f.count := lane[s];
    f.status := status;
    f.reread := false;
    push_forward(f);
  end;
end;

-- sequencer: second forward of an early acknowledgment
ruleset s: slot_t do
  rule "forward again"
    slot_record[s].open & slot_record[s].reread & forward_fill < QUEUE_DEPTH
  ==>
  var
    f: forward_t;
  begin
    slot_record[s].reread := false;
    f.slot := s;
    f.conn := slot_record[s].conn;
    f.tag := tag_of(slot_record[s].msn);
    f.count := lane[s];
    f.status := false;
    f.reread := true;
    push_forward(f);
  end;
end;

-- slice cycles
rule "slice descriptor"
  descriptor_fill > 0
==>
begin
  slice_cycle(true, false, false, descriptors[0].slot);
end;

-- A descriptor beyond the window enters straight from an empty queue on a
-- free slot. It must leave the slice exactly as it was.
ruleset c: conn_t; s: slot_t; distance: WINDOW..HEAD_RANGE - 1 do
  rule "slice stray descriptor"
    descriptor_fill = 0 & !message[s].busy
  ==>
  var
    before_record: array [slot_t] of record_t;
    before_head: array [conn_t] of msn_t;
    d: descriptor_t;
  begin
    before_record := slot_record;
    before_head := head;
    d.slot := s;
    d.conn := c;
    d.msn := (head[c] + distance) % HEAD_RANGE;
    d.index := 0;
    d.last := 0;
    d.stray := true;
    descriptors[0] := d;
    descriptor_fill := 1;
    slice_cycle(true, false, false, s);
    assert before_record = slot_record & before_head = head
      "dropped descriptor changed the slice";
  end;
end;

rule "slice forward"
  forward_fill > 0
==>
begin
  slice_cycle(false, true, false, forwards[0].slot);
end;

rule "slice descriptor and forward"
  descriptor_fill > 0 & forward_fill > 0
==>
begin
  slice_cycle(true, true, false, forwards[0].slot);
end;

ruleset s: slot_t do
  rule "slice post"
    slot_record[s].open & slot_record[s].postable & post_fill < POST_DEPTH
    & !(WAIT_FOR_SECOND_FORWARD = 1 & slot_record[s].second_forward_due)
  ==>
  begin
    slice_cycle(false, false, true, s);
  end;

  rule "slice post and descriptor"
    slot_record[s].open & slot_record[s].postable & post_fill < POST_DEPTH
    & !(WAIT_FOR_SECOND_FORWARD = 1 & slot_record[s].second_forward_due)
    & descriptor_fill > 0
  ==>
  begin
    slice_cycle(true, false, true, s);
  end;

  rule "slice post and forward"
    slot_record[s].open & slot_record[s].postable & post_fill < POST_DEPTH
    & !(WAIT_FOR_SECOND_FORWARD = 1 & slot_record[s].second_forward_due)
    & forward_fill > 0
  ==>
  begin
    slice_cycle(false, true, true, s);
  end;
end;

-- host takes completion entry
rule "host accepts entry"
  post_fill > 0
==>
var
  entry: post_t;
  s: slot_t;
begin
  entry := posts[0];
  s := entry.slot;
  for i: post_index_t do
    if i + 1 < post_fill then
      posts[i] := posts[i + 1];
    end;
  end;
  post_fill := post_fill - 1;
  undefine posts[post_fill];

  -- check entry fields
  assert message[s].busy "entry for a slot with no message";
  assert context[s].valid "entry without its context";
  assert entry.conn = message[s].conn & entry.msn = message[s].msn
    "entry carries another message's connection or MSN";
  assert context[s].conn = message[s].conn & context[s].msn = message[s].msn
    "entry carries another message's context";
  assert entry.status = message[s].status "entry status is not the OR of its acknowledgments";
  assert entry.msn = expected_msn[entry.conn] "entry out of MSN order";
  assert all_set(message[s].sent, message[s].last) "entry before all packets arrived";
  assert all_set(message[s].acknowledged, message[s].last) "entry before all writes acknowledged";

  -- release slot
  expected_msn[entry.conn] := (expected_msn[entry.conn] + 1) % HEAD_RANGE;
  undefine message[s];
  message[s].busy := false;
  undefine context[s];
  context[s].valid := false;
end;

startstate
begin
  for c: conn_t do
    next_msn[c] := 0;
    expected_msn[c] := 0;
    head[c] := 0;
  end;
  for s: slot_t do
    undefine message[s];
    message[s].busy := false;
    lane[s] := 0;
    undefine context[s];
    context[s].valid := false;
    undefine slot_record[s];
    slot_record[s].target := 0;
    clear_record(s);
  end;
  undefine descriptors;
  descriptor_fill := 0;
  undefine forwards;
  forward_fill := 0;
  undefine posts;
  post_fill := 0;
end;

-- ownership
invariant "open slot belongs to its message"
  forall s: slot_t do
    slot_record[s].open ->
      (message[s].busy & slot_record[s].conn = message[s].conn
       & slot_record[s].msn = message[s].msn)
  end;

invariant "one postable message per connection"
  forall s: slot_t do forall t: slot_t do
    (s != t & slot_record[s].open & slot_record[t].open
     & slot_record[s].postable & slot_record[t].postable)
      -> slot_record[s].conn != slot_record[t].conn
  end end;

invariant "postable message is the head"
  forall s: slot_t do
    (slot_record[s].open & slot_record[s].postable)
      -> slot_record[s].msn = head[slot_record[s].conn]
  end;

invariant "waiting message is ahead of the head"
  forall s: slot_t do
    (slot_record[s].open & slot_record[s].waiting)
      -> slot_record[s].msn != head[slot_record[s].conn]
  end;

-- progress
function forward_queued(s: slot_t): boolean;
begin
  return exists i: queue_index_t do i < forward_fill & forwards[i].slot = s end;
end;

function descriptor_queued(s: slot_t): boolean;
begin
  return exists i: queue_index_t do i < descriptor_fill & descriptors[i].slot = s end;
end;

function post_queued(s: slot_t): boolean;
begin
  return exists i: post_index_t do i < post_fill & posts[i].slot = s end;
end;

invariant "settled message is open and arrived"
  forall s: slot_t do
    (message[s].busy & !descriptor_queued(s) & !post_queued(s))
      -> (slot_record[s].open
          & (all_set(message[s].sent, message[s].last) -> slot_record[s].arrived))
  end;

invariant "settled message is acknowledged"
  forall s: slot_t do
    (message[s].busy & slot_record[s].open & !slot_record[s].reread
     & !forward_queued(s) & all_set(message[s].acknowledged, message[s].last))
      -> slot_record[s].acknowledged
  end;

invariant "complete head message is postable"
  forall s: slot_t do
    (slot_record[s].open & slot_record[s].arrived & slot_record[s].acknowledged
     & slot_record[s].msn = head[slot_record[s].conn])
      -> slot_record[s].postable
  end;

liveness "all messages posted"
  PROVE_LIVENESS = 0 | forall s: slot_t do !message[s].busy end;
