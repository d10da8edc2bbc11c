const
  TAGS: 3;
  LINES: 2;
  WINDOW: 2;
  SEGMENT_CAP: 4;
  WRITE_CAP: 4;
  BUDGET: 4;

  -- words a segment makes in one half, 2 when its bytes cross a tile word
  WORDS: 1;

  -- false gives every segment bytes in both halves
  PARTIAL: true;

  -- 2 registers the close one edge late, so a merge compared after edge 1 is missed
  CLOSE_EDGE: 1;

  -- false lets a merge move the half whose beat is being costed
  HOLD_CAPTURED: true;

  -- writes by which a beat's cost may exceed the cost booked for it
  RAISE_ADMITTED: 3;
  RAISE_COSTED: 2;

  -- keeps the estimates for the raise checks, at the price of more states
  MEASURE: false;

type
  tag_t: scalarset(TAGS);
  line_t: scalarset(LINES);
  half_t: scalarset(2);
  entry_t: 0..WINDOW-1;
  words_t: 0..2;
  writes_t: 0..WRITE_CAP;
  passes_t: 1..SEGMENT_CAP;
  cost_t: 1..WRITE_CAP;
  slot_t: 0..BUDGET-1;
  kind_t: enum { FREE, LEADER, FOLLOWER };
  action_t: enum { IDLE, STALL, MERGE, ALLOCATE };
  counts_t: array [cost_t] of 0..2*TAGS;

  link_t: record
    valid: boolean;
    tag: tag_t;
  end;

  -- one record per tag, with the link, cost and count state kept in flops beside it
  segment_t: record
    kind: kind_t;
    line: line_t;
    owner: tag_t;
    words: array [half_t] of words_t;
    next: array [half_t] of link_t;
    pending: array [half_t] of boolean;
    writes: array [half_t] of writes_t;
    passes: array [half_t] of passes_t;
    outstanding: array [half_t] of boolean;
  end;

  entry_rec: record
    open: boolean;
    line: line_t;
    leader: tag_t;
    tail: array [half_t] of tag_t;
    segments: passes_t;
  end;

  beat_t: record
    tag: tag_t;
    half: half_t;
    cost: cost_t;
  end;

  state_t: record
    source: record
      valid: boolean;
      line: line_t;
      words: array [half_t] of words_t;
    end;
    tags: array [tag_t] of segment_t;
    window: array [entry_t] of entry_rec;
    victim: entry_t;
    counts: counts_t;
    owed: array [tag_t] of array [half_t] of boolean;
    response: record
      valid: boolean;
      tag: tag_t;
      half: half_t;
    end;
    ready: boolean;
    estimate: cost_t;
    capture: record
      valid: boolean;
      tag: tag_t;
      half: half_t;
      admitted: cost_t;
    end;
    queue: record
      count: 0..BUDGET;
      beat: array [slot_t] of beat_t;
    end;
    walk: record
      valid: boolean;
      beat: beat_t;
      cursor: tag_t;
    end;
    closing: record
      valid: boolean;
      tag: tag_t;
    end;
  end;

var
  s: state_t;

function cost(writes: writes_t; passes: passes_t): cost_t;
begin
  if writes > passes then
    return writes;
  end;
  return passes;
end;

function highest(c: counts_t): cost_t;
var
  level: cost_t;
begin
  level := 1;
  for k: cost_t do
    if c[k] > 0 then
      level := k;
    end;
  end;
  return level;
end;

procedure release(var r: segment_t);
begin
  undefine r;
  r.kind := FREE;
end;

procedure close_entry(var e: entry_rec);
begin
  undefine e;
  e.open := false;
end;

-- what the coalescer does with the segment at its input in this cycle
function action(): action_t;
var
  hit: boolean;
  fits: boolean;
  entry: entry_t;
begin
  if !s.source.valid then
    return IDLE;
  end;
  if !(exists t: tag_t do s.tags[t].kind = FREE end) then
    return STALL;
  end;
  hit := false;
  for e: entry_t do
    if s.window[e].open then
      if s.window[e].line = s.source.line then
        hit := true;
        entry := e;
      end;
    end;
  end;
  if hit then
    fits := s.window[entry].segments < SEGMENT_CAP;
    for h: half_t do
      if s.tags[s.window[entry].leader].writes[h] + s.source.words[h] > WRITE_CAP then
        fits := false;
      end;
    end;
    if fits then
      return MERGE;
    end;
  end;
  return ALLOCATE;
end;

-- reset

startstate "reset"
begin
  undefine s;
  s.source.valid := false;
  for t: tag_t do
    release(s.tags[t]);
    for h: half_t do
      s.owed[t][h] := false;
    end;
  end;
  for e: entry_t do
    close_entry(s.window[e]);
  end;
  s.victim := 0;
  for k: cost_t do
    s.counts[k] := 0;
  end;
  s.response.valid := false;
  s.ready := false;
  s.capture.valid := false;
  s.queue.count := 0;
  s.walk.valid := false;
  s.closing.valid := false;
end;

-- one clock edge of the unit, into n

procedure edge(var n: state_t);
var
  hit: boolean;
  entry: entry_t;
  leader: tag_t;
  found: boolean;
  free: tag_t;
  taken: boolean;
  step: action_t;
  i: 0..BUDGET;
  old: cost_t;
  new: cost_t;
  tail: tag_t;
  held: boolean;
  costed: cost_t;
  captured: beat_t;
  cursor: tag_t;
  ends: boolean;
  units: 0..5*BUDGET;
  undecided: 0..2;
  level: cost_t;
  close: boolean;
  closed: tag_t;
begin
  n := s;
  taken := false;

  -- free tags hold no state, so the first free one stands for any of them
  found := false;
  for t: tag_t do
    if !found & s.tags[t].kind = FREE then
      found := true;
      free := t;
    end;
  end;

  -- compare and allocate
  step := action();
  if s.source.valid then
    hit := false;
    for e: entry_t do
      if s.window[e].open then
        if s.window[e].line = s.source.line then
          hit := true;
          entry := e;
        end;
      end;
    end;
    if hit then
      leader := s.window[entry].leader;
    end;

    if step = MERGE then
      taken := true;
      release(n.tags[free]);
      n.tags[free].kind := FOLLOWER;
      n.tags[free].owner := leader;
      for h: half_t do
        n.tags[free].words[h] := s.source.words[h];
        n.tags[free].next[h].valid := false;
        n.tags[free].pending[h] := s.source.words[h] > 0;
      end;
      for h: half_t do
        if s.source.words[h] > 0 then
          tail := s.window[entry].tail[h];
          n.tags[tail].next[h].valid := true;
          n.tags[tail].next[h].tag := free;
          n.window[entry].tail[h] := free;
          old := cost(s.tags[leader].writes[h], s.tags[leader].passes[h]);
          n.tags[leader].writes[h] := s.tags[leader].writes[h] + s.source.words[h];
          n.tags[leader].passes[h] := s.tags[leader].passes[h] + 1;
          new := cost(n.tags[leader].writes[h], n.tags[leader].passes[h]);
          held := HOLD_CAPTURED & s.capture.valid;
          if held then
            held := s.capture.tag = leader & s.capture.half = h;
          end;
          if s.tags[leader].outstanding[h] & !held then
            n.counts[old] := n.counts[old] - 1;
            n.counts[new] := n.counts[new] + 1;
          end;
        end;
      end;
      n.window[entry].segments := s.window[entry].segments + 1;
    elsif step = ALLOCATE then
      taken := true;
      release(n.tags[free]);
      n.tags[free].kind := LEADER;
      n.tags[free].line := s.source.line;
      for h: half_t do
        n.tags[free].words[h] := s.source.words[h];
        n.tags[free].next[h].valid := false;
        n.tags[free].pending[h] := true;
        n.tags[free].writes[h] := s.source.words[h];
        n.tags[free].passes[h] := 1;
        n.tags[free].outstanding[h] := true;
        new := cost(n.tags[free].writes[h], n.tags[free].passes[h]);
        n.counts[new] := n.counts[new] + 1;
      end;

      -- a segment past a cap takes over the entry it matched, so one line never has two open entries
      if !hit then
        entry := s.victim;
        n.victim := (s.victim + 1) % WINDOW;
      end;
      n.window[entry].open := true;
      n.window[entry].line := s.source.line;
      n.window[entry].leader := free;
      for h: half_t do
        n.window[entry].tail[h] := free;
      end;
      n.window[entry].segments := 1;

      -- the L1 takes the request at this edge
      for h: half_t do
        if s.owed[free][h] then
          error "request for a tag whose beats are still owed";
        end;
        n.owed[free][h] := true;
      end;
    end;

    if taken then
      n.source.valid := false;
      undefine n.source.line;
      undefine n.source.words;
    end;
  end;

  -- cost read, one cycle after capture, with a merge of this cycle forwarded
  if s.capture.valid then
    captured.tag := s.capture.tag;
    captured.half := s.capture.half;
    old := cost(s.tags[captured.tag].writes[captured.half], s.tags[captured.tag].passes[captured.half]);
    costed := cost(n.tags[captured.tag].writes[captured.half], n.tags[captured.tag].passes[captured.half]);
    captured.cost := costed;
    if !s.tags[captured.tag].outstanding[captured.half] then
      error "beat costed twice";
    end;
    n.counts[old] := n.counts[old] - 1;
    n.tags[captured.tag].outstanding[captured.half] := false;
    if MEASURE then
      if costed > s.capture.admitted + RAISE_ADMITTED then
        error "cost rose past the estimate of the decision that admitted the beat";
      end;
      if costed > highest(s.counts) + RAISE_COSTED then
        error "cost rose past the estimate of the last decision that counted the beat";
      end;
    end;
  end;

  -- walk, one segment a cycle, links read from flops
  ends := false;
  if s.walk.valid then
    leader := s.walk.beat.tag;
    cursor := s.walk.cursor;
    if s.tags[cursor].kind = FREE then
      error "walk reached a free tag";
    end;
    if cursor != leader then
      if s.tags[cursor].kind != FOLLOWER then
        error "walk reached another leader";
      end;
      if s.tags[cursor].owner != leader then
        error "walk reached a segment of another line";
      end;
      if !s.tags[cursor].pending[s.walk.beat.half] then
        error "segment walked twice or without bytes in this half";
      end;
      n.tags[cursor].pending[s.walk.beat.half] := false;
      if forall h: half_t do !n.tags[cursor].pending[h] end then
        release(n.tags[cursor]);
      end;
    end;
    if s.tags[cursor].next[s.walk.beat.half].valid then
      n.walk.cursor := s.tags[cursor].next[s.walk.beat.half].tag;

      -- a followed link is cleared, which keeps freed tags alike
      if n.tags[cursor].kind != FREE then
        n.tags[cursor].next[s.walk.beat.half].valid := false;
        undefine n.tags[cursor].next[s.walk.beat.half].tag;
      end;
    else
      ends := true;

      -- every follower of the line must have been walked in this half
      for f: tag_t do
        if n.tags[f].kind = FOLLOWER then
          if n.tags[f].owner = leader & n.tags[f].pending[s.walk.beat.half] then
            error "merged segment missed by its half's walk";
          end;
        end;
      end;
      if s.walk.beat.cost != cost(n.tags[leader].writes[s.walk.beat.half], n.tags[leader].passes[s.walk.beat.half]) then
        error "cost read differs from the line's final cost";
      end;

      n.tags[leader].pending[s.walk.beat.half] := false;
      if forall h: half_t do !n.tags[leader].pending[h] end then
        for f: tag_t do
          if n.tags[f].kind = FOLLOWER then
            if n.tags[f].owner = leader then
              error "leader freed before its followers";
            end;
          end;
        end;
        release(n.tags[leader]);
      end;
    end;
  end;

  -- next beat into the walk, or into the queue behind it
  if !s.walk.valid | ends then
    if s.queue.count > 0 then
      n.walk.beat := s.queue.beat[0];
      i := 1;
      while i < s.queue.count do
        n.queue.beat[i-1] := s.queue.beat[i];
        i := i + 1;
      end;
      undefine n.queue.beat[s.queue.count-1];
      n.queue.count := s.queue.count - 1;
    elsif s.capture.valid then
      n.walk.beat := captured;
    end;
    if s.queue.count > 0 | s.capture.valid then
      n.walk.valid := true;
      n.walk.cursor := n.walk.beat.tag;
    else
      n.walk.valid := false;
      undefine n.walk.beat;
      undefine n.walk.cursor;
    end;
  end;
  if s.capture.valid & (s.queue.count > 0 | (s.walk.valid & !ends)) then
    if n.queue.count = BUDGET then
      error "return queue overflow";
    end;
    n.queue.beat[n.queue.count] := captured;
    n.queue.count := n.queue.count + 1;
  end;

  -- window close from the return path
  close := false;
  if CLOSE_EDGE = 1 then
    if s.capture.valid then
      close := true;
      closed := s.capture.tag;
    end;
  else
    if s.closing.valid then
      close := true;
      closed := s.closing.tag;
    end;
    n.closing.valid := s.capture.valid;
    if s.capture.valid then
      n.closing.tag := s.capture.tag;
    else
      undefine n.closing.tag;
    end;
  end;
  if close then
    for e: entry_t do
      if n.window[e].open then
        if n.window[e].leader = closed then
          close_entry(n.window[e]);
        end;
      end;
    end;
  end;

  -- admission, registered
  units := 0;
  for i: slot_t do
    if i < s.queue.count then
      units := units + s.queue.beat[i].cost;
    end;
  end;
  if s.walk.valid then
    units := units + 1;
  end;
  undecided := 0;
  if s.capture.valid then
    undecided := undecided + 1;
  end;
  if s.ready then
    undecided := undecided + 1;
  end;
  level := highest(s.counts);
  n.ready := units + (undecided + 1) * level <= BUDGET;
  if n.ready & MEASURE then
    n.estimate := level;
  else
    undefine n.estimate;
  end;

  -- capture at the pins
  if s.response.valid & s.ready then
    if s.tags[s.response.tag].kind != LEADER then
      error "beat for a tag that is not a leader";
    end;
    if !s.tags[s.response.tag].outstanding[s.response.half] then
      error "beat for a half already taken";
    end;
    n.capture.valid := true;
    n.capture.tag := s.response.tag;
    n.capture.half := s.response.half;
    if MEASURE then
      n.capture.admitted := s.estimate;
    end;
    n.response.valid := false;
    undefine n.response.tag;
    undefine n.response.half;
  else
    n.capture.valid := false;
    undefine n.capture.tag;
    undefine n.capture.half;
    undefine n.capture.admitted;
  end;
end;

-- the address generator and the L1 change their outputs at the edge

procedure present(var n: state_t; row: line_t; main: half_t; main_words: words_t; other_words: words_t);
begin
  if !n.source.valid then
    n.source.valid := true;
    n.source.line := row;
    for h: half_t do
      n.source.words[h] := (h = main ? main_words : other_words);
    end;
  end;
end;

procedure offer(var n: state_t; beat: tag_t; side: half_t);
begin
  if !n.response.valid then
    n.response.valid := true;
    n.response.tag := beat;
    n.response.half := side;
    n.owed[beat][side] := false;
  end;
end;

function shape(main_words: words_t; other_words: words_t): boolean;
begin
  return main_words > 0 & main_words >= other_words & main_words <= WORDS & main_words + other_words <= 2
         & (PARTIAL | other_words > 0);
end;

function takes(): boolean;
var
  step: action_t;
begin
  step := action();
  return step = MERGE | step = ALLOCATE;
end;

rule "clock"
  true
==>
var
  n: state_t;
begin
  edge(n);
  s := n;
end;

ruleset row: line_t; main: half_t; main_words: words_t; other_words: words_t do
  rule "clock, new segment"
    shape(main_words, other_words) & (!s.source.valid | takes())
  ==>
  var
    n: state_t;
  begin
    edge(n);
    present(n, row, main, main_words, other_words);
    s := n;
  end;
end;

ruleset beat: tag_t; side: half_t do
  rule "clock, new beat"
    s.owed[beat][side] & (!s.response.valid | s.ready)
  ==>
  var
    n: state_t;
  begin
    edge(n);
    offer(n, beat, side);
    s := n;
  end;
end;

ruleset row: line_t; main: half_t; main_words: words_t; other_words: words_t; beat: tag_t; side: half_t do
  rule "clock, new segment and beat"
    shape(main_words, other_words) & (!s.source.valid | takes())
    & s.owed[beat][side] & (!s.response.valid | s.ready)
  ==>
  var
    n: state_t;
  begin
    edge(n);
    present(n, row, main, main_words, other_words);
    offer(n, beat, side);
    s := n;
  end;
end;

-- properties

function counted(k: cost_t): 0..2*TAGS;
var
  total: 0..2*TAGS;
begin
  total := 0;
  for t: tag_t do
    if s.tags[t].kind = LEADER then
      for h: half_t do
        if s.tags[t].outstanding[h] then
          if cost(s.tags[t].writes[h], s.tags[t].passes[h]) = k then
            total := total + 1;
          end;
        end;
      end;
    end;
  end;
  return total;
end;

function followers(l: tag_t): 0..TAGS;
var
  total: 0..TAGS;
begin
  total := 0;
  for t: tag_t do
    if s.tags[t].kind = FOLLOWER then
      if s.tags[t].owner = l then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function line_writes(l: tag_t; h: half_t): 0..2*TAGS;
var
  total: 0..2*TAGS;
begin
  total := s.tags[l].words[h];
  for t: tag_t do
    if s.tags[t].kind = FOLLOWER then
      if s.tags[t].owner = l then
        total := total + s.tags[t].words[h];
      end;
    end;
  end;
  return total;
end;

function drained(): boolean;
begin
  return forall t: tag_t do s.tags[t].kind = FREE end;
end;

invariant "cost counts match the outstanding halves"
  forall k: cost_t do
    s.counts[k] = counted(k)
  end;

invariant "counts are zero when traffic has drained"
  drained() -> forall k: cost_t do s.counts[k] = 0 end;

invariant "a follower's leader is live"
  forall t: tag_t do
    s.tags[t].kind = FOLLOWER -> s.tags[s.tags[t].owner].kind = LEADER
  end;

invariant "an open entry belongs to a live leader of its line"
  forall e: entry_t do
    s.window[e].open
    ->
    (s.tags[s.window[e].leader].kind = LEADER
     & s.tags[s.window[e].leader].line = s.window[e].line)
  end;

invariant "one open entry per line"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & s.window[e].open & s.window[f].open) -> s.window[e].line != s.window[f].line
    end
  end;

invariant "an open line holds its segment count"
  forall e: entry_t do
    s.window[e].open -> s.window[e].segments = 1 + followers(s.window[e].leader)
  end;

invariant "the cost table holds the line's writes"
  forall t: tag_t do
    forall h: half_t do
      (s.tags[t].kind = LEADER & s.tags[t].outstanding[h]) -> s.tags[t].writes[h] = line_writes(t, h)
    end
  end;

invariant "an owed beat belongs to a live leader"
  forall t: tag_t do
    forall h: half_t do
      s.owed[t][h] -> (s.tags[t].kind = LEADER & s.tags[t].outstanding[h])
    end
  end;

function in_flight(t: tag_t; h: half_t): boolean;
begin
  if s.owed[t][h] then
    return true;
  end;
  if s.response.valid then
    if s.response.tag = t & s.response.half = h then
      return true;
    end;
  end;
  if s.capture.valid then
    if s.capture.tag = t & s.capture.half = h then
      return true;
    end;
  end;
  if s.walk.valid then
    if s.walk.beat.tag = t & s.walk.beat.half = h then
      return true;
    end;
  end;
  return exists i: slot_t do i < s.queue.count & s.queue.beat[i].tag = t & s.queue.beat[i].half = h end;
end;

invariant "a leader's pending half has its beat owed, offered or in the return path"
  forall t: tag_t do
    forall h: half_t do
      (s.tags[t].kind = LEADER & s.tags[t].pending[h]) -> in_flight(t, h)
    end
  end;

invariant "a follower's pending half is pending at its leader"
  forall t: tag_t do
    forall h: half_t do
      (s.tags[t].kind = FOLLOWER & s.tags[t].pending[h]) -> s.tags[s.tags[t].owner].pending[h]
    end
  end;

-- scenarios that every configuration must reach, unless its size rules them out

cover "a merge compared in the cycle after the first beat's capture"
  s.capture.valid & s.source.valid
  & (exists e: entry_t do
       s.window[e].open & s.window[e].leader = s.capture.tag & s.window[e].line = s.source.line
     end);

cover "a line requested again before its first beat"
  (LINES <= WINDOW & TAGS * WORDS <= WRITE_CAP & TAGS <= SEGMENT_CAP)
  | (exists t: tag_t do
       exists u: tag_t do
         t != u & s.tags[t].kind = LEADER & s.tags[u].kind = LEADER
         & s.tags[t].line = s.tags[u].line
         & (forall h: half_t do s.tags[t].outstanding[h] & s.tags[u].outstanding[h] end)
       end
     end);

cover "a half at the write cap"
  TAGS * WORDS < WRITE_CAP
  | (exists t: tag_t do
       s.tags[t].kind = LEADER & (exists h: half_t do s.tags[t].writes[h] = WRITE_CAP end)
     end);

cover "a line at the segment cap"
  TAGS < SEGMENT_CAP
  | (exists e: entry_t do s.window[e].open & s.window[e].segments = SEGMENT_CAP end);
