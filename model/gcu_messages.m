const
  ENTRIES: 3;
  SLOTS: 2;
  ROWS: 2;
  TAGS: 3;
  LINES: 2;
  WINDOW: 2;
  BUFFER: 2;
  THRESHOLD: 2;
  AGE_LIMIT: 2;

  -- false makes the sender send only whole packets of known types
  MALFORMED: true;

  -- false lets full-rate L1 traffic starve a zero beat
  ZERO_HOLD: true;

  -- false counts bytes for the barrier when they are staged, before the write transfer
  COUNT_AT_TRANSFER: true;

  -- false matches the window on the line address alone, so descriptors share lines
  MATCH_SLOT: true;

type
  entries_t: 0..ENTRIES;
  slot_t: scalarset(SLOTS);
  rows_t: 0..ROWS;
  tag_t: scalarset(TAGS);
  line_t: scalarset(LINES);
  entry_t: 0..WINDOW-1;
  half_t: 0..1;
  bytes_t: 0..2*ROWS;
  count_t: 0..THRESHOLD+BUFFER-1;
  flit_t: enum { DESC0, DESC1, CONFIG, UNKNOWN };
  kind_t: enum { FREE, LEADER, FOLLOWER, ZERO };

  packet_t: record
    descriptor: boolean;
    coalesce: boolean;
    expected: boolean;
  end;

  link_t: record
    valid: boolean;
    tag: tag_t;
  end;

  segment_t: record
    kind: kind_t;
    slot: slot_t;
    owner: tag_t;
    has: array [half_t] of boolean;
    pending: array [half_t] of boolean;
    next: array [half_t] of link_t;
  end;

  context_t: record
    active: boolean;
    rows: rows_t;
    coalesce: boolean;
    unwritten: bytes_t;
    unposted: bytes_t;
    count: count_t;
    flagged: boolean;
    unreported: boolean;
  end;

  entry_rec: record
    open: boolean;
    line: line_t;
    slot: slot_t;
    leader: tag_t;
    tail: array [half_t] of tag_t;
  end;

  word_t: record
    slot: slot_t;
  end;

var
  -- command link
  credits: entries_t;
  returning: entries_t;
  sent_coalesce: boolean;
  opened: boolean;
  opened_expected: boolean;
  queue: record
    count: 0..ENTRIES;
    packet: array [0..ENTRIES-1] of packet_t;
  end;
  occupancy: entries_t;
  coalesce: boolean;

  -- contexts, coalescer and tracker
  contexts: array [slot_t] of context_t;
  tags: array [tag_t] of segment_t;
  window: array [entry_t] of entry_rec;
  victim: entry_t;

  -- L1
  request: link_t;
  owed: array [tag_t] of array [half_t] of boolean;
  response: record
    valid: boolean;
    tag: tag_t;
    half: half_t;
    flagged: boolean;
  end;

  -- return path
  age: 0..AGE_LIMIT;
  buffer: record
    count: 0..BUFFER;
    word: array [0..BUFFER-1] of word_t;
  end;
  post: record
    valid: boolean;
    slot: slot_t;
    bytes: count_t;
    flagged: boolean;
  end;

function matches(c: slot_t; line: line_t): boolean;
begin
  if !contexts[c].coalesce then
    return false;
  end;
  return exists e: entry_t do window[e].open & window[e].line = line & (window[e].slot = c | !MATCH_SLOT) end;
end;

function holding(): boolean;
begin
  return exists c: slot_t do contexts[c].active & contexts[c].count >= THRESHOLD end;
end;

function zero_waiting(): boolean;
begin
  return exists t: tag_t do tags[t].kind = ZERO end;
end;

function half_words(t: tag_t; h: half_t): 0..TAGS;
var
  total: 0..TAGS;
  cursor: link_t;
begin
  total := 0;
  if tags[t].has[h] then
    total := 1;
  end;
  cursor := tags[t].next[h];
  while cursor.valid do
    total := total + 1;
    cursor := tags[cursor.tag].next[h];
  end;
  return total;
end;

procedure release(t: tag_t);
begin
  undefine tags[t];
  tags[t].kind := FREE;
end;

procedure stage(t: tag_t; h: half_t);
var
  c: slot_t;
begin
  c := tags[t].slot;
  if !tags[t].pending[h] then
    error "bytes of a segment staged twice";
  end;
  tags[t].pending[h] := false;
  buffer.word[buffer.count].slot := c;
  buffer.count := buffer.count + 1;
  if !COUNT_AT_TRANSFER then
    contexts[c].count := contexts[c].count + 1;
  end;
end;

procedure take_queue_head();
var
  i: 0..ENTRIES;
begin
  i := 1;
  while i < queue.count do
    queue.packet[i-1] := queue.packet[i];
    i := i + 1;
  end;
  queue.count := queue.count - 1;
  undefine queue.packet[queue.count];
end;

startstate "reset"
begin
  credits := 0;
  returning := ENTRIES;
  sent_coalesce := true;
  opened := false;
  undefine opened_expected;
  queue.count := 0;
  undefine queue.packet;
  occupancy := 0;
  coalesce := true;
  for c: slot_t do
    undefine contexts[c];
    contexts[c].active := false;
  end;
  for t: tag_t do
    release(t);
    for h: half_t do
      owed[t][h] := false;
    end;
  end;
  for e: entry_t do
    undefine window[e];
    window[e].open := false;
  end;
  victim := 0;
  request.valid := false;
  undefine request.tag;
  undefine response;
  response.valid := false;
  age := 0;
  buffer.count := 0;
  undefine buffer.word;
  undefine post;
  post.valid := false;
end;

-- command link

rule "credit"
  returning > 0
==>
begin
  returning := returning - 1;
  credits := credits + 1;
end;

ruleset flit: flit_t; value: boolean do
  rule "flit"
    credits > 0 & (flit = CONFIG | value)
    & (MALFORMED | (flit = DESC1) = opened & flit != UNKNOWN)
  ==>
  begin
    credits := credits - 1;
    if occupancy = ENTRIES then
      error "flit arrived at a full descriptor queue";
    end;

    -- an open DESC0 is dropped by any flit but DESC1
    if opened & flit != DESC1 then
      opened := false;
      undefine opened_expected;
      occupancy := occupancy - 1;
      returning := returning + 1;
    end;

    switch flit
    case DESC0:
      opened := true;
      opened_expected := sent_coalesce;
      occupancy := occupancy + 1;
    case DESC1:
      if opened then
        occupancy := occupancy + 1;
        queue.packet[queue.count].descriptor := true;
        undefine queue.packet[queue.count].coalesce;
        queue.packet[queue.count].expected := opened_expected;
        queue.count := queue.count + 1;
        opened := false;
        undefine opened_expected;
      else
        returning := returning + 1;
      end;
    case CONFIG:
      sent_coalesce := value;
      occupancy := occupancy + 1;
      queue.packet[queue.count].descriptor := false;
      queue.packet[queue.count].coalesce := value;
      undefine queue.packet[queue.count].expected;
      queue.count := queue.count + 1;
    case UNKNOWN:
      returning := returning + 1;
    end;
  end;
end;

rule "apply configuration"
  queue.count > 0 & !queue.packet[0].descriptor
==>
begin
  coalesce := queue.packet[0].coalesce;
  take_queue_head();
  occupancy := occupancy - 1;
  returning := returning + 1;
end;

ruleset c: slot_t; rows: rows_t do
  rule "start descriptor"
    queue.count > 0 & !contexts[c].active & queue.packet[0].descriptor
  ==>
  begin
    if queue.packet[0].expected != coalesce then
      error "descriptor took a configuration out of link order";
    end;
    contexts[c].active := true;
    contexts[c].rows := rows;
    contexts[c].coalesce := coalesce;
    contexts[c].unwritten := 0;
    contexts[c].unposted := 0;
    contexts[c].count := 0;
    contexts[c].flagged := false;
    contexts[c].unreported := false;
    take_queue_head();
    occupancy := occupancy - 2;
    returning := returning + 2;
  end;
end;

-- address generation and coalescer, one segment of one row inside one line

ruleset c: slot_t; line: line_t; low: boolean; high: boolean; f: tag_t do
  rule "segment"
    contexts[c].active & contexts[c].rows > 0 & (low | high) & tags[f].kind = FREE
    & (matches(c, line) | !request.valid)
  ==>
  var
    hit: boolean;
    entry: entry_t;
    leader: tag_t;
  begin
    hit := false;
    if contexts[c].coalesce then
      for e: entry_t do
        if window[e].open then
          if window[e].line = line & (window[e].slot = c | !MATCH_SLOT) then
            hit := true;
            entry := e;
          end;
        end;
      end;
    end;

    undefine tags[f];
    tags[f].slot := c;
    tags[f].has[0] := low;
    tags[f].has[1] := high;
    tags[f].next[0].valid := false;
    tags[f].next[1].valid := false;
    if hit then
      leader := window[entry].leader;
      tags[f].kind := FOLLOWER;
      tags[f].owner := leader;
      tags[f].pending[0] := low;
      tags[f].pending[1] := high;
      for h: half_t do
        if tags[f].has[h] then
          tags[window[entry].tail[h]].next[h].valid := true;
          tags[window[entry].tail[h]].next[h].tag := f;
          window[entry].tail[h] := f;
        end;
      end;
    else
      tags[f].kind := LEADER;
      tags[f].pending[0] := true;
      tags[f].pending[1] := true;
      window[victim].open := true;
      window[victim].line := line;
      window[victim].slot := c;
      window[victim].leader := f;
      window[victim].tail[0] := f;
      window[victim].tail[1] := f;
      victim := (victim + 1) % WINDOW;
      request.valid := true;
      request.tag := f;
    end;
    contexts[c].rows := contexts[c].rows - 1;
    if low then
      contexts[c].unwritten := contexts[c].unwritten + 1;
    end;
    if high then
      contexts[c].unwritten := contexts[c].unwritten + 1;
    end;
  end;
end;

-- a row with its index out of bounds: a zero tag, no L1 request
ruleset c: slot_t; low: boolean; high: boolean; f: tag_t do
  rule "zero segment"
    contexts[c].active & contexts[c].rows > 0 & (low | high) & tags[f].kind = FREE
  ==>
  begin
    undefine tags[f];
    tags[f].kind := ZERO;
    tags[f].slot := c;
    tags[f].has[0] := low;
    tags[f].has[1] := high;
    tags[f].pending[0] := low;
    tags[f].pending[1] := high;
    tags[f].next[0].valid := false;
    tags[f].next[1].valid := false;
    contexts[c].rows := contexts[c].rows - 1;
    if low then
      contexts[c].unwritten := contexts[c].unwritten + 1;
    end;
    if high then
      contexts[c].unwritten := contexts[c].unwritten + 1;
    end;
  end;
end;

-- L1

rule "l1 takes request"
  request.valid
==>
begin
  if owed[request.tag][0] | owed[request.tag][1] then
    error "request for a tag whose beats are still owed";
  end;
  owed[request.tag][0] := true;
  owed[request.tag][1] := true;
  request.valid := false;
  undefine request.tag;
end;

ruleset t: tag_t; h: half_t; fault: boolean do
  rule "l1 offers beat"
    !response.valid & owed[t][h]
  ==>
  begin
    response.valid := true;
    response.tag := t;
    response.half := h;
    response.flagged := fault;
    owed[t][h] := false;
  end;
end;

-- return path: admission, walk of the half's links, staging

rule "accept beat"
  response.valid & !holding() & !(ZERO_HOLD & age = AGE_LIMIT)
  & buffer.count + half_words(response.tag, response.half) <= BUFFER
==>
var
  t: tag_t;
  h: half_t;
  cursor: link_t;
  u: tag_t;
begin
  t := response.tag;
  h := response.half;
  if tags[t].kind != LEADER then
    error "beat for a tag that is not a leader";
  end;
  if !tags[t].pending[h] then
    error "beat for a half already taken";
  end;
  -- the first beat closes the line
  for e: entry_t do
    if window[e].open then
      if window[e].leader = t then
        undefine window[e];
        window[e].open := false;
      end;
    end;
  end;

  if tags[t].has[h] then
    stage(t, h);
    if response.flagged then
      contexts[tags[t].slot].flagged := true;
      contexts[tags[t].slot].unreported := true;
    end;
  end;
  cursor := tags[t].next[h];
  while cursor.valid do
    u := cursor.tag;
    if tags[u].kind != FOLLOWER then
      error "walk reached a tag outside its line";
    end;
    if tags[u].owner != t then
      error "walk reached a segment of another line";
    end;
    stage(u, h);
    if response.flagged then
      contexts[tags[u].slot].flagged := true;
      contexts[tags[u].slot].unreported := true;
    end;
    cursor := tags[u].next[h];
    if !tags[u].pending[0] & !tags[u].pending[1] then
      release(u);
    end;
  end;
  tags[t].pending[h] := false;
  if !tags[t].pending[0] & !tags[t].pending[1] then
    for u: tag_t do
      if tags[u].kind = FOLLOWER then
        if tags[u].owner = t then
          error "leader freed before its followers";
        end;
      end;
    end;
    release(t);
  end;

  if zero_waiting() then
    if age = AGE_LIMIT then
      error "zero beat waited past the limit";
    end;
    age := age + 1;
  end;
  undefine response;
  response.valid := false;
end;

-- zero beats take cycles that admission leaves free, or the one it holds for them
ruleset t: tag_t; h: half_t do
  rule "inject zero beat"
    tags[t].kind = ZERO & tags[t].pending[h] & !holding()
    & (!response.valid | (ZERO_HOLD & age = AGE_LIMIT))
    & buffer.count < BUFFER
  ==>
  begin
    stage(t, h);
    if !tags[t].pending[0] & !tags[t].pending[1] then
      release(t);
    end;
    age := 0;
  end;
end;

-- shared-memory write port, in buffer order
rule "write transfer"
  buffer.count > 0
==>
var
  c: slot_t;
  i: 0..BUFFER;
begin
  c := buffer.word[0].slot;
  i := 1;
  while i < buffer.count do
    buffer.word[i-1] := buffer.word[i];
    i := i + 1;
  end;
  buffer.count := buffer.count - 1;
  undefine buffer.word[buffer.count];
  contexts[c].unwritten := contexts[c].unwritten - 1;
  contexts[c].unposted := contexts[c].unposted + 1;
  if COUNT_AT_TRANSFER then
    contexts[c].count := contexts[c].count + 1;
  end;
end;

-- barrier port

ruleset c: slot_t do
  rule "launch post"
    !post.valid & contexts[c].active & contexts[c].count > 0
  ==>
  begin
    post.valid := true;
    post.slot := c;
    post.bytes := contexts[c].count;
    post.flagged := contexts[c].flagged;
    contexts[c].count := 0;
    contexts[c].flagged := false;
  end;
end;

rule "post transfer"
  post.valid
==>
var
  c: slot_t;
begin
  c := post.slot;
  if post.bytes > contexts[c].unposted then
    error "post covers bytes whose write transfer has not completed";
  end;
  contexts[c].unposted := contexts[c].unposted - post.bytes;
  if post.flagged then
    contexts[c].unreported := false;
  end;
  undefine post;
  post.valid := false;
end;

-- a slot is freed after its last post has been taken
ruleset c: slot_t do
  rule "finish descriptor"
    contexts[c].active & contexts[c].rows = 0 & contexts[c].count = 0
    & !(post.valid & post.slot = c)
    & !(exists t: tag_t do tags[t].kind != FREE & tags[t].slot = c end)
    & !(exists i: 0..BUFFER-1 do i < buffer.count & buffer.word[i].slot = c end)
  ==>
  begin
    if contexts[c].unwritten != 0 then
      error "bytes written differ from the bytes of the descriptor";
    end;
    if contexts[c].unposted != 0 then
      error "barrier total differs from the bytes written";
    end;
    if contexts[c].unreported then
      error "L1 error never reported on the barrier";
    end;
    undefine contexts[c];
    contexts[c].active := false;
  end;
end;

-- properties

invariant "credits are conserved"
  credits + returning + occupancy = ENTRIES;

function queued_flits(): 0..2*ENTRIES+1;
var
  total: 0..2*ENTRIES+1;
begin
  total := 0;
  if opened then
    total := 1;
  end;
  for i: 0..ENTRIES-1 do
    if i < queue.count then
      total := total + (queue.packet[i].descriptor ? 2 : 1);
    end;
  end;
  return total;
end;

invariant "queue occupancy matches its packets"
  occupancy = queued_flits();

invariant "a follower's leader is live and of its descriptor"
  forall t: tag_t do
    tags[t].kind = FOLLOWER
    ->
    (tags[tags[t].owner].kind = LEADER & tags[tags[t].owner].slot = tags[t].slot)
  end;

invariant "a tag belongs to an active descriptor"
  forall t: tag_t do
    tags[t].kind != FREE -> contexts[tags[t].slot].active
  end;

invariant "an open line belongs to a live leader"
  forall e: entry_t do
    window[e].open -> (tags[window[e].leader].kind = LEADER & tags[window[e].leader].slot = window[e].slot)
  end;

invariant "an owed beat belongs to a live leader"
  forall t: tag_t do
    forall h: half_t do
      owed[t][h] -> (tags[t].kind = LEADER & tags[t].pending[h])
    end
  end;

invariant "no coalescing against the descriptor's enable"
  forall t: tag_t do
    tags[t].kind = FOLLOWER -> contexts[tags[t].slot].coalesce
  end;


invariant "a leader's pending half has its request or beat owed"
  forall t: tag_t do
    forall h: half_t do
      (tags[t].kind = LEADER & tags[t].pending[h])
      ->
      (owed[t][h] | (request.valid & request.tag = t) | (response.valid & response.tag = t & response.half = h))
    end
  end;

invariant "a follower's pending half is pending at its leader"
  forall t: tag_t do
    forall h: half_t do
      (tags[t].kind = FOLLOWER & tags[t].pending[h]) -> tags[tags[t].owner].pending[h]
    end
  end;

-- scenarios that every configuration must reach, unless its size rules them out

cover "a merge"
  ROWS < 2 | exists t: tag_t do tags[t].kind = FOLLOWER end;

cover "a zero beat that admission holds the L1 for"
  SLOTS < 2 | (response.valid & age = AGE_LIMIT & zero_waiting());

cover "a beat held while a count is at the threshold"
  SLOTS * ROWS < 2 | (response.valid & holding());

cover "a beat waiting for buffer space"
  SLOTS * ROWS < 2 | (response.valid & buffer.count = BUFFER);

cover "a post that reports an L1 error"
  post.valid & post.flagged;

cover "two descriptors in flight"
  SLOTS < 2 | forall c: slot_t do contexts[c].active end;
