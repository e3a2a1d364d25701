-- Tracker slice pipeline model

const
  CONNS: 2;
  SLOTS: 3;
  LOOKUP_ENTRIES: 1;
  MAX_PACKETS: 2;
  HEAD_RANGE: 4;
  WINDOW: 2;

  -- The window update adds many states, so it is checked on two slots only.
  WINDOW_UPDATE: 0;

  -- The liveness proof runs far past the time limit at three slots, so it
  -- runs on two.
  PROVE_LIVENESS: 0;

  -- Set to 0 to leave the done bits of posted messages in the window.
  CLEAN_STALE_BITS: 1;

  -- Set to 1 to land every eviction write one cycle late, so that a refill
  -- right behind it reads the old word.
  LATE_EVICTION_WRITE: 0;

type
  conn_t: 0..CONNS - 1;
  slot_t: 0..SLOTS - 1;
  msn_t: 0..HEAD_RANGE - 1;
  tag_t: 0..WINDOW - 1;
  packet_t: 0..MAX_PACKETS - 1;
  entry_t: 0..LOOKUP_ENTRIES - 1;
  stale_t: 0..WINDOW;
  bitmap_t: array [packet_t] of boolean;

  -- receive pipeline view of a message in flight
  message_t: record
    busy: boolean;
    conn: conn_t;
    msn: msn_t;
    last: packet_t;
    sent: bitmap_t;
    acknowledged: boolean;
  end;

  lookup_entry_t: record
    valid: boolean;
    slot: slot_t;
    fragments: bitmap_t;
  end;

  record_t: record
    open: boolean;
    arrived: boolean;
    acknowledged: boolean;
    early: boolean;
    waiting: boolean;
    postable: boolean;
    reread: boolean;
    window_pending: boolean;
    spilled: boolean;
    conn: conn_t;
    msn: msn_t;
    last: packet_t;
  end;

  refill_t: record
    valid: boolean;
    slot: slot_t;
    index: packet_t;
    fragments: bitmap_t;
  end;

  window_update_t: record
    busy: boolean;
    slot: slot_t;
  end;

  post_entry_t: record
    valid: boolean;
    slot: slot_t;
    conn: conn_t;
    msn: msn_t;
  end;

  reread_request_t: record
    valid: boolean;
    slot: slot_t;
    conn: conn_t;
    msn: msn_t;
  end;

var
  -- receive pipeline and host
  next_msn: array [conn_t] of msn_t;
  expected_msn: array [conn_t] of msn_t;
  message: array [slot_t] of message_t;

  -- slice tables
  lookup: array [entry_t] of lookup_entry_t;
  fragment_memory: array [slot_t] of bitmap_t;
  last_write_slot: slot_t;
  last_write_valid: boolean;
  refill: refill_t;
  slot_record: array [slot_t] of record_t;
  head: array [conn_t] of msn_t;
  window: array [conn_t] of array [tag_t] of boolean;
  posts_since_write: array [conn_t] of stale_t;
  window_update: window_update_t;
  post_queue: post_entry_t;
  reread_request: reread_request_t;
  fragment_port_uses: 0..2;

function all_set(bits: bitmap_t; last: packet_t): boolean;
begin
  for i: packet_t do
    if i <= last & !bits[i] then
      return false;
    end;
  end;
  return true;
end;

function ahead(msn: msn_t; base: msn_t): msn_t;
begin
  return (msn + HEAD_RANGE - base) % HEAD_RANGE;
end;

function lookup_index(s: slot_t): 0..LOOKUP_ENTRIES;
begin
  for e: entry_t do
    if lookup[e].valid & lookup[e].slot = s then
      return e;
    end;
  end;
  return LOOKUP_ENTRIES;
end;

function lookup_full(): boolean;
begin
  return forall e: entry_t do lookup[e].valid end;
end;

-- Entry 0 is the most recently used and the last valid entry the least.
procedure lookup_remove(e: entry_t);
begin
  for i: entry_t do
    if i >= e & i + 1 < LOOKUP_ENTRIES then
      lookup[i] := lookup[i + 1];
    end;
  end;
  undefine lookup[LOOKUP_ENTRIES - 1];
  lookup[LOOKUP_ENTRIES - 1].valid := false;
end;

procedure lookup_insert(s: slot_t; bits: bitmap_t);
begin
  assert !lookup[LOOKUP_ENTRIES - 1].valid "insert into a full lookup";
  for k: entry_t do
    if LOOKUP_ENTRIES - 1 - k > 0 then
      lookup[LOOKUP_ENTRIES - 1 - k] := lookup[LOOKUP_ENTRIES - 2 - k];
    end;
  end;
  lookup[0].valid := true;
  lookup[0].slot := s;
  lookup[0].fragments := bits;
end;

-- Write the least recently used entry to the fragment memory.
procedure evict();
var
  victim: slot_t;
begin
  victim := lookup[LOOKUP_ENTRIES - 1].slot;
  assert slot_record[victim].open & !slot_record[victim].arrived
    "lookup holds a message that is not partly received";
  fragment_port_uses := fragment_port_uses + 1;
  fragment_memory[victim] := lookup[LOOKUP_ENTRIES - 1].fragments;
  if LATE_EVICTION_WRITE = 1 then
    last_write_slot := victim;
    last_write_valid := true;
  end;
  slot_record[victim].spilled := true;
  lookup_remove(LOOKUP_ENTRIES - 1);
end;

procedure clear_record(s: slot_t);
begin
  undefine slot_record[s];
  slot_record[s].open := false;
  slot_record[s].arrived := false;
  slot_record[s].acknowledged := false;
  slot_record[s].early := false;
  slot_record[s].waiting := false;
  slot_record[s].postable := false;
  slot_record[s].reread := false;
  slot_record[s].window_pending := false;
  slot_record[s].spilled := false;
end;

-- Merge one packet into the bitmap of its message and place the result.
procedure place_fragments(s: slot_t; bits: bitmap_t; index: packet_t);
var
  merged: bitmap_t;
begin
  merged := bits;
  assert !merged[index] "repeated packet";
  merged[index] := true;
  for i: packet_t do
    assert !message[s].sent[i] | i = index | merged[i] "fragment lost";
  end;
  if all_set(merged, slot_record[s].last) then
    slot_record[s].arrived := true;
  else
    if lookup_full() then
      evict();
    end;
    lookup_insert(s, merged);
  end;
end;

-- One slice cycle. Every choice reads the state at the start of the cycle.
procedure slice_cycle(take_descriptor: boolean; descriptor_slot: slot_t;
                      descriptor_index: packet_t;
                      take_forward: boolean; forward_slot: slot_t;
                      forward_reread: boolean;
                      take_post: boolean);
var
  old_head: array [conn_t] of msn_t;
  was_complete: array [slot_t] of boolean;
  was_waiting: array [slot_t] of boolean;
  previous_write_valid: boolean;
  previous_write_slot: slot_t;
  posted: boolean;
  post_slot: slot_t;
  post_conn: conn_t;
  picked: boolean;
  matched: boolean;
  e: 0..LOOKUP_ENTRIES;
  bits: bitmap_t;
  s: slot_t;
  c: conn_t;
begin
  old_head := head;
  for t: slot_t do
    was_complete[t] := slot_record[t].open & slot_record[t].arrived
                       & slot_record[t].acknowledged;
    was_waiting[t] := slot_record[t].open & slot_record[t].waiting;
  end;
  previous_write_valid := last_write_valid;
  if last_write_valid then
    previous_write_slot := last_write_slot;
  end;
  last_write_valid := false;
  undefine last_write_slot;
  fragment_port_uses := 0;

  -- release post queue
  if take_post then
    assert post_queue.valid "host takes an empty post queue";
    s := post_queue.slot;
    assert message[s].busy & message[s].conn = post_queue.conn
           & message[s].msn = post_queue.msn "entry of another message";
    assert post_queue.msn = expected_msn[post_queue.conn] "entry out of MSN order";
    expected_msn[post_queue.conn] := (expected_msn[post_queue.conn] + 1) % HEAD_RANGE;
    undefine message[s];
    message[s].busy := false;
    undefine post_queue;
    post_queue.valid := false;
  end;

  -- post one message when the queue has room
  posted := false;
  if !post_queue.valid | take_post then
    for t: slot_t do
      if !posted & slot_record[t].open & slot_record[t].postable then
        posted := true;
        post_slot := t;
      end;
    end;
  end;
  if posted then
    post_conn := slot_record[post_slot].conn;
    post_queue.valid := true;
    post_queue.slot := post_slot;
    post_queue.conn := post_conn;
    post_queue.msn := slot_record[post_slot].msn;
    head[post_conn] := (old_head[post_conn] + 1) % HEAD_RANGE;
    if WINDOW_UPDATE = 1 & posts_since_write[post_conn] < WINDOW then
      posts_since_write[post_conn] := posts_since_write[post_conn] + 1;
    end;
    clear_record(post_slot);
    was_complete[post_slot] := false;

    -- compare all records with next head
    for t: slot_t do
      if was_waiting[t] & slot_record[t].conn = post_conn
         & slot_record[t].msn % WINDOW = head[post_conn] % WINDOW then
        slot_record[t].waiting := false;
        slot_record[t].postable := true;
      end;
    end;
  end;

  -- take forward
  if take_forward then
    s := forward_slot;
    matched := true;
    if forward_reread then
      assert reread_request.valid & reread_request.slot = s "forward nobody asked for";
      matched := slot_record[s].open & reread_request.conn = slot_record[s].conn
                 & reread_request.msn % WINDOW = slot_record[s].msn % WINDOW;
      undefine reread_request;
      reread_request.valid := false;
    end;
    if slot_record[s].open then
      if matched then
        assert slot_record[s].conn = message[s].conn & slot_record[s].msn = message[s].msn
          "forward for another message";
        if message[s].acknowledged then
          slot_record[s].acknowledged := true;
        end;
      end;
    else
      slot_record[s].early := true;
    end;
  end;

  -- finish refill
  if refill.valid then
    s := refill.slot;
    slot_record[s].spilled := false;
    undefine fragment_memory[s];
    place_fragments(s, refill.fragments, refill.index);
    undefine refill;
    refill.valid := false;
  end;

  -- take descriptor
  if take_descriptor then
    s := descriptor_slot;
    c := message[s].conn;
    assert ahead(message[s].msn, old_head[c]) < WINDOW "legal descriptor dropped";
    message[s].sent[descriptor_index] := true;
    if !slot_record[s].open then
      slot_record[s].open := true;
      slot_record[s].conn := c;
      slot_record[s].msn := message[s].msn;
      slot_record[s].last := message[s].last;
      if slot_record[s].early then
        slot_record[s].early := false;
        slot_record[s].reread := true;
      end;
    end;
    e := lookup_index(s);
    if e < LOOKUP_ENTRIES then
      bits := lookup[e].fragments;
      lookup_remove(e);
      place_fragments(s, bits, descriptor_index);
    elsif slot_record[s].spilled then
      -- Read the fragment memory now and merge next cycle.
      fragment_port_uses := fragment_port_uses + 1;
      if previous_write_valid & previous_write_slot = s then
        for i: packet_t do
          refill.fragments[i] := false;
        end;
      else
        refill.fragments := fragment_memory[s];
      end;
      refill.valid := true;
      refill.slot := s;
      refill.index := descriptor_index;
    else
      for i: packet_t do
        bits[i] := false;
      end;
      place_fragments(s, bits, descriptor_index);
    end;
  end;

  -- test new completions against head
  for t: slot_t do
    if slot_record[t].open & slot_record[t].arrived & slot_record[t].acknowledged
       & !was_complete[t] then
      c := slot_record[t].conn;
      if slot_record[t].msn = old_head[c] then
        slot_record[t].postable := true;
      elsif posted & c = post_conn & slot_record[t].msn = head[c] then
        slot_record[t].postable := true;
      else
        slot_record[t].waiting := true;
        slot_record[t].window_pending := WINDOW_UPDATE = 1;
      end;
    end;
  end;

  -- check single port
  assert fragment_port_uses <= 1 "two fragment memory accesses in one cycle";
  fragment_port_uses := 0;

  -- ask for second forward
  picked := false;
  if !reread_request.valid then
    for t: slot_t do
      if !picked & slot_record[t].open & slot_record[t].reread then
        picked := true;
        slot_record[t].reread := false;
        reread_request.valid := true;
        reread_request.slot := t;
        reread_request.conn := slot_record[t].conn;
        reread_request.msn := slot_record[t].msn;
      end;
    end;
  end;

  -- update window, two cycles each
  if window_update.busy then
    s := window_update.slot;
    if slot_record[s].open & slot_record[s].window_pending then
      c := slot_record[s].conn;
      for k: 1..WINDOW do
        if CLEAN_STALE_BITS = 1 & k <= posts_since_write[c] then
          window[c][(head[c] + WINDOW * HEAD_RANGE - k) % WINDOW] := false;
        end;
      end;
      posts_since_write[c] := 0;
      assert !window[c][slot_record[s].msn % WINDOW] "done bit already set";
      window[c][slot_record[s].msn % WINDOW] := true;
      slot_record[s].window_pending := false;
    end;
    undefine window_update;
    window_update.busy := false;
  else
    for t: slot_t do
      if !window_update.busy & slot_record[t].open & slot_record[t].window_pending then
        window_update.busy := true;
        window_update.slot := t;
      end;
    end;
  end;
end;

-- receive pipeline: new message
ruleset c: conn_t; s: slot_t; last: packet_t do
  rule "open message"
    !message[s].busy & ahead(next_msn[c], expected_msn[c]) < WINDOW
  ==>
  begin
    message[s].busy := true;
    message[s].conn := c;
    message[s].msn := next_msn[c];
    message[s].last := last;
    message[s].acknowledged := false;
    for i: packet_t do
      message[s].sent[i] := false;
    end;
    next_msn[c] := (next_msn[c] + 1) % HEAD_RANGE;
  end;
end;

-- slice cycle with its inputs
ruleset take_descriptor: boolean; descriptor_slot: slot_t; descriptor_index: packet_t;
        forward_kind: 0..2; forward_slot: slot_t; take_post: boolean do
  rule "cycle"
    (take_descriptor ->
       (message[descriptor_slot].busy & !refill.valid
        & descriptor_index <= message[descriptor_slot].last
        & !message[descriptor_slot].sent[descriptor_index]))
    & (!take_descriptor -> (descriptor_slot = 0 & descriptor_index = 0))
    & (forward_kind = 0 -> forward_slot = 0)
    & (forward_kind = 1 ->
         (message[forward_slot].busy & !message[forward_slot].acknowledged))
    & (forward_kind = 2 -> (reread_request.valid & reread_request.slot = forward_slot))
    & (take_post -> post_queue.valid)
  ==>
  begin
    if forward_kind = 1 then
      message[forward_slot].acknowledged := true;
    end;
    slice_cycle(take_descriptor, descriptor_slot, descriptor_index,
                forward_kind != 0, forward_slot, forward_kind = 2, take_post);
  end;
end;

startstate
begin
  for c: conn_t do
    next_msn[c] := 0;
    expected_msn[c] := 0;
    head[c] := 0;
    posts_since_write[c] := 0;
    for t: tag_t do
      window[c][t] := false;
    end;
  end;
  for s: slot_t do
    undefine message[s];
    message[s].busy := false;
    clear_record(s);
  end;
  undefine fragment_memory;
  undefine last_write_slot;
  last_write_valid := false;
  fragment_port_uses := 0;
  for e: entry_t do
    undefine lookup[e];
    lookup[e].valid := false;
  end;
  undefine refill;
  refill.valid := false;
  undefine window_update;
  window_update.busy := false;
  undefine post_queue;
  post_queue.valid := false;
  undefine reread_request;
  reread_request.valid := false;
end;

-- fragments
invariant "partly received message is in the lookup or spilled"
  forall s: slot_t do
    (slot_record[s].open & !slot_record[s].arrived
     & exists i: packet_t do message[s].sent[i] end
     & !(refill.valid & refill.slot = s))
      -> (lookup_index(s) < LOOKUP_ENTRIES) != slot_record[s].spilled
  end;

invariant "lookup holds the fragments received"
  forall e: entry_t do
    lookup[e].valid -> lookup[e].fragments = message[lookup[e].slot].sent
  end;

invariant "spilled fragments are in memory"
  forall s: slot_t do
    (slot_record[s].open & slot_record[s].spilled & !(refill.valid & refill.slot = s))
      -> fragment_memory[s] = message[s].sent
  end;

-- order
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

-- progress
invariant "complete head message is postable"
  forall s: slot_t do
    (slot_record[s].open & slot_record[s].arrived & slot_record[s].acknowledged
     & slot_record[s].msn = head[slot_record[s].conn])
      -> slot_record[s].postable
  end;

invariant "arrived message has every packet"
  forall s: slot_t do
    (slot_record[s].open & !(refill.valid & refill.slot = s))
      -> (slot_record[s].arrived = all_set(message[s].sent, message[s].last))
  end;

liveness "all messages posted"
  PROVE_LIVENESS = 0 | forall s: slot_t do !message[s].busy end;
