-- Counter pipeline model

const
  LINE_COUNT: 4;
  PAGE_COUNT: 2;
  WAY_COUNT: 1;
  STORE_COUNT: 2;
  ENTRY_COUNT: 3;
  REQUEST_COUNT: 5;
  MINOR_TOP: 2;
  MAJOR_TOP: 3;

  -- Clear a rule to check the design without it.
  CHECK_MERGED_MINOR: true;
  DRAIN_AFTER_CYCLE_1: true;
  STALL_ON_WRITES_IN_FLIGHT: true;
  STORE_FORWARDING: true;
  WRITE_SETS_DIRTY: true;
  WALKER_WAITS_EMPTY_STORE: true;
  SQUASH_YOUNGER: true;

type
  line_t: 0..LINE_COUNT-1;
  page_t: 0..PAGE_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  half_t: 0..1;
  minor_t: 0..MINOR_TOP;
  major_t: 0..MAJOR_TOP;
  seq_t: 0..REQUEST_COUNT-1;
  count_t: 0..REQUEST_COUNT;
  store_t: 0..STORE_COUNT-1;
  slot_t: 0..REQUEST_COUNT-1;
  store_count_t: 0..STORE_COUNT;

  counter_t: record
    major: major_t;
    minor: array[line_t] of minor_t;
  end;

  outcome_t: enum { OUT_READ, OUT_WRITE, OUT_ZERO };

  stage_t: record
    valid: boolean;
    write: boolean;
    line: line_t;
    seq: seq_t;
    hit: boolean;
    way: way_t;
    block: counter_t;
    outcome: outcome_t;
    major: major_t;
    minor: minor_t;
  end;

  queued_t: record
    valid: boolean;
    write: boolean;
    line: line_t;
    seq: seq_t;
  end;

  store_entry_t: record
    valid: boolean;
    way: way_t;
    half: half_t;
    minor: array[line_t] of minor_t;
  end;

  flight_t: record
    valid: boolean;
    line: line_t;
  end;

  walker_state_t: enum { W_IDLE, W_READY, W_FETCH, W_VICTIM, W_INSTALL, W_WRITEBACK, W_PAGE, W_REENCRYPT };

var
  -- pipeline
  s0: stage_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  replay: array[slot_t] of queued_t;
  issued: count_t;
  accepted: count_t;
  flight: array[count_t] of flight_t;

  -- counter cache
  way_valid: array[way_t] of boolean;
  way_page: array[way_t] of page_t;
  way_dirty: array[way_t] of boolean;
  way_recent: way_t;
  macro: array[way_t] of counter_t;
  store: array[store_t] of store_entry_t;
  drain_turn: boolean;

  -- walker and memory
  walker: walker_state_t;
  walker_page: page_t;
  walker_way: way_t;
  walker_block: counter_t;
  victim_page: page_t;
  victim_block: counter_t;
  victim_dirty: boolean;
  victim_valid: boolean;
  memory: array[page_t] of counter_t;

  -- reference state
  truth_major: array[page_t] of major_t;
  truth_minor: array[line_t] of minor_t;
  used_major: array[line_t] of major_t;
  used_minor: array[line_t] of minor_t;
  next_commit: count_t;

-- Line layout
-- Lines 0 and 1 share half 0 of page 0, line 2 is in half 1 of page 0, line 3 is in page 1.
function page_of(l: line_t): page_t;
begin
  if l = 3 then return 1; end;
  return 0;
end;

function half_of(l: line_t): half_t;
begin
  if l = 2 then return 1; end;
  return 0;
end;

-- Idle records
procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_queued(var q: queued_t);
begin
  undefine q;
  q.valid := false;
end;

function zero_block(): counter_t;
var b: counter_t;
begin
  b.major := 0;
  for l: line_t do b.minor[l] := 0; end;
  return b;
end;

-- Store buffer
function store_used(): store_count_t;
var n: store_count_t;
begin
  n := 0;
  for e: store_t do
    if store[e].valid then n := n + 1; end;
  end;
  return n;
end;

function merged(b: counter_t; w: way_t): counter_t;
var m: counter_t;
begin
  m := b;
  if STORE_FORWARDING then
    for e: store_t do
      if store[e].valid & store[e].way = w then
        for l: line_t do
          if half_of(l) = store[e].half & page_of(l) = way_page[w] then
            m.minor[l] := store[e].minor[l];
          end;
        end;
      end;
    end;
  end;
  return m;
end;

function pending_line(l: line_t): boolean;
begin
  return exists f: count_t do flight[f].valid & flight[f].line = l end;
end;

function pending_page(p: page_t): boolean;
begin
  return exists f: count_t do flight[f].valid & page_of(flight[f].line) = p end;
end;

function lex_greater(a: major_t; b: minor_t; c: major_t; d: minor_t): boolean;
begin
  return a > c | (a = c & b > d);
end;

-- Squash into the replay queue
procedure push_front(s: stage_t);
begin
  for i := REQUEST_COUNT-1 to 1 by -1 do
    replay[i] := replay[i-1];
  end;
  replay[0].valid := true;
  replay[0].write := s.write;
  replay[0].line := s.line;
  replay[0].seq := s.seq;
end;

procedure pop_front();
begin
  for i := 0 to REQUEST_COUNT-2 do
    replay[i] := replay[i+1];
  end;
  clear_queued(replay[REQUEST_COUNT-1]);
end;

-- Walker ownership
procedure check_walker_owns();
begin
  assert !s0.valid & !s1.valid & !s2.valid "walker op with a request in cycles 0 to 2";
  assert store_used() = 0 "walker op with store buffer entries";
end;

-- Commit in cycle 3
procedure commit(s: stage_t);
var p: page_t;
begin
  p := page_of(s.line);
  assert s.seq = next_commit "commit out of order";
  next_commit := next_commit + 1;

  switch s.outcome
  case OUT_ZERO:
    assert truth_minor[s.line] = 0 "zero line returned for a written line";
  case OUT_READ:
    assert s.major = truth_major[p] & s.minor = truth_minor[s.line] "read committed with a stale counter";
  case OUT_WRITE:
    assert lex_greater(s.major, s.minor, used_major[s.line], used_minor[s.line]) "keystream reuse";
    assert s.major = truth_major[p] & s.minor = truth_minor[s.line] + 1 "write lost an earlier increment";
    truth_minor[s.line] := s.minor;
    used_major[s.line] := s.major;
    used_minor[s.line] := s.minor;
  end;

  for f: count_t do
    if !flight[f].valid then
      flight[f].valid := true;
      flight[f].line := s.line;
      return;
    end;
  end;
  error "no free pending entry";
end;

-- Write the store buffer in cycle 2
procedure store_write(w: way_t; h: half_t; b: counter_t);
var slot: store_count_t;
begin
  slot := STORE_COUNT;
  for e: store_t do
    if store[e].valid & store[e].way = w & store[e].half = h then slot := e; end;
  end;
  if slot = STORE_COUNT then
    for e: store_t do
      if !store[e].valid & slot = STORE_COUNT then slot := e; end;
    end;
  end;
  assert slot < STORE_COUNT "store buffer overflow";
  store[slot].valid := true;
  store[slot].way := w;
  store[slot].half := h;
  for l: line_t do
    if half_of(l) = h & page_of(l) = way_page[w] then
      store[slot].minor[l] := b.minor[l];
    else
      store[slot].minor[l] := 0;
    end;
  end;
  if WRITE_SETS_DIRTY then way_dirty[w] := true; end;
end;

-- Walker cache operations
procedure choose_victim();
begin
  walker_way := way_recent;
  for w: way_t do
    if w != way_recent then walker_way := w; end;
  end;
  for w: way_t do
    if !way_valid[w] then walker_way := w; end;
  end;
  victim_valid := way_valid[walker_way];
  if victim_valid then
    victim_page := way_page[walker_way];
    victim_block := macro[walker_way];
    victim_dirty := way_dirty[walker_way];
  else
    undefine victim_page;
    undefine victim_block;
    victim_dirty := false;
  end;
end;

procedure walker_finish();
begin
  walker := W_IDLE;
  undefine walker_page;
  undefine walker_way;
  undefine walker_block;
  undefine victim_page;
  undefine victim_block;
  victim_dirty := false;
  victim_valid := false;
end;

-- One clock cycle
procedure clock(offer: boolean; write: boolean; line: line_t);
var
  n1: stage_t;
  n2: stage_t;
  n3: stage_t;
  n0: stage_t;
  squash: boolean;
  check: counter_t;
  minor_now: minor_t;
  m: counter_t;
  fresh: counter_t;
  port_walker: boolean;
  ready: boolean;
  drained: boolean;
  want_drain: boolean;
  next_turn: boolean;
  writes: 0..4;
  candidate: queued_t;
  can_issue: boolean;
  p: page_t;
begin
  clear_stage(n0);
  clear_stage(n1);
  clear_stage(n2);
  clear_stage(n3);
  squash := false;
  want_drain := store_used() > 0;

  -- commit in cycle 3
  if s3.valid then
    commit(s3);
  end;

  -- select the way and forward in cycle 2
  if s2.valid then
    n3 := s2;
    m := merged(s2.block, s2.way);
    n3.major := m.major;
    if s2.outcome = OUT_WRITE then
      n3.minor := (m.minor[s2.line] + 1) % (MINOR_TOP + 1);
      m.minor[s2.line] := n3.minor;
    else
      n3.minor := m.minor[s2.line];
    end;
    undefine n3.block;
    undefine n3.hit;
  end;

  -- check in cycle 1
  if s1.valid then
    p := page_of(s1.line);
    if pending_line(s1.line) | (s2.valid & s2.line = s1.line) | (s3.valid & s3.line = s1.line) then
      squash := true;
    elsif !s1.hit then
      squash := true;
      walker := W_READY;
      walker_page := p;
    else
      if CHECK_MERGED_MINOR then
        check := merged(s1.block, s1.way);
      else
        check := s1.block;
      end;
      minor_now := check.minor[s1.line];
      if s1.write & minor_now = MINOR_TOP then
        squash := true;
        walker := W_PAGE;
        walker_page := p;
        walker_way := s1.way;
      else
        n2 := s1;
        if s1.write then
          n2.outcome := OUT_WRITE;
        elsif minor_now = 0 then
          n2.outcome := OUT_ZERO;
        else
          n2.outcome := OUT_READ;
        end;
      end;
    end;
  end;

  -- capture the macros for cycle 0
  if s0.valid then
    n1 := s0;
    n1.hit := false;
    for w: way_t do
      if way_valid[w] & way_page[w] = page_of(s0.line) then
        n1.hit := true;
        n1.way := w;
        n1.block := macro[w];
      end;
    end;
    if !n1.hit then
      undefine n1.way;
      undefine n1.block;
    end;
  end;

  -- squash the failed request and the younger ones
  if squash then
    if SQUASH_YOUNGER & n1.valid then
      push_front(n1);
      clear_stage(n1);
    end;
    push_front(s1);
  end;

  -- walker step, when the walker owns the cache
  port_walker := false;
  ready := walker != W_IDLE & !s0.valid & (!WALKER_WAITS_EMPTY_STORE | store_used() = 0);
  switch walker
  case W_READY:
    if ready & !squash then
      walker := W_FETCH;
    end;
  case W_VICTIM:
    if ready then
      check_walker_owns();
      port_walker := true;
      choose_victim();
      walker := W_INSTALL;
    end;
  case W_INSTALL:
    if ready then
      check_walker_owns();
      port_walker := true;
      assert walker_block = memory[walker_page] "install of a block that is not the fetched one";
      assert walker_block.major = truth_major[walker_page] "walker installs a stale block";
      for l: line_t do
        if page_of(l) = walker_page then
          assert walker_block.minor[l] = truth_minor[l] "walker installs a stale block";
        end;
      end;
      way_valid[walker_way] := true;
      way_page[walker_way] := walker_page;
      way_dirty[walker_way] := false;
      way_recent := walker_way;
      macro[walker_way] := walker_block;
      if victim_valid & victim_dirty then
        walker := W_WRITEBACK;
      else
        walker_finish();
      end;
    end;
  case W_PAGE:
    if ready & !squash & !pending_page(walker_page) & !(n3.valid & page_of(n3.line) = walker_page) then
      walker := W_REENCRYPT;
    end;
  case W_REENCRYPT:
    if ready then
      check_walker_owns();
      port_walker := true;
      fresh := macro[walker_way];
      fresh.major := fresh.major + 1;
      truth_major[walker_page] := fresh.major;
      for l: line_t do
        if page_of(l) = walker_page & fresh.minor[l] != 0 then
          fresh.minor[l] := 1;
          assert lex_greater(fresh.major, 1, used_major[l], used_minor[l]) "keystream reuse in re-encryption";
          truth_minor[l] := 1;
          used_major[l] := fresh.major;
          used_minor[l] := 1;
        end;
      end;
      macro[walker_way] := fresh;
      way_dirty[walker_way] := true;
      walker_finish();
    end;
  else
  end;

  -- drain one store-buffer entry into the macro in a cycle reserved for it
  drained := false;
  if drain_turn & !port_walker then
    for e: store_t do
      if store[e].valid & !drained then
        drained := true;
        for l: line_t do
          if half_of(l) = store[e].half & page_of(l) = way_page[store[e].way] then
            macro[store[e].way].minor[l] := store[e].minor[l];
          end;
        end;
        undefine store[e];
        store[e].valid := false;
      end;
    end;
  end;

  -- write the store buffer at the end of cycle 2
  if s2.valid & s2.outcome = OUT_WRITE then
    store_write(s2.way, half_of(s2.line), m);
  end;

  -- move the pipeline
  s3 := n3;
  s2 := n2;
  s1 := n1;

  -- issue for the next cycle
  clear_queued(candidate);
  can_issue := walker = W_IDLE;
  if replay[0].valid then
    candidate := replay[0];
    if pending_line(candidate.line) | (s1.valid & s1.line = candidate.line)
       | (s2.valid & s2.line = candidate.line) | (s3.valid & s3.line = candidate.line) then
      can_issue := false;
    end;
  elsif offer & issued < REQUEST_COUNT & accepted < ENTRY_COUNT then
    candidate.valid := true;
    candidate.write := write;
    candidate.line := line;
    candidate.seq := issued;
  else
    can_issue := false;
  end;

  if STALL_ON_WRITES_IN_FLIGHT then
    writes := 0;
    if s1.valid & s1.write then writes := writes + 1; end;
    if s2.valid & s2.write then writes := writes + 1; end;
    if candidate.valid & candidate.write then writes := writes + 1; end;
    if store_used() + writes > STORE_COUNT then can_issue := false; end;
  else
    if store_used() = STORE_COUNT then can_issue := false; end;
  end;

  -- Reserve the next cycle for a drain after a cycle without a lookup. Dispatch issues nothing in it.
  next_turn := !drain_turn & want_drain & (!DRAIN_AFTER_CYCLE_1 | !s0.valid);
  if next_turn then can_issue := false; end;
  drain_turn := next_turn;

  if can_issue then
    s0.valid := true;
    s0.write := candidate.write;
    s0.line := candidate.line;
    s0.seq := candidate.seq;
    if replay[0].valid then
      pop_front();
    else
      issued := issued + 1;
      accepted := accepted + 1;
    end;
  else
    clear_stage(s0);
  end;
end;

startstate
begin
  clear_stage(s0);
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  for i: slot_t do clear_queued(replay[i]); end;
  for f: count_t do
    undefine flight[f];
    flight[f].valid := false;
  end;
  issued := 0;
  accepted := 0;

  for w: way_t do
    way_valid[w] := false;
    undefine way_page[w];
    way_dirty[w] := false;
    undefine macro[w];
  end;
  way_recent := 0;
  for e: store_t do
    undefine store[e];
    store[e].valid := false;
  end;
  drain_turn := false;

  walker := W_IDLE;
  walker_finish();
  for p: page_t do
    memory[p] := zero_block();
    truth_major[p] := 0;
  end;
  for l: line_t do
    truth_minor[l] := 0;
    used_major[l] := 0;
    used_minor[l] := 0;
  end;
  next_commit := 0;
end;

-- Clock
ruleset write: boolean; line: line_t do
  rule "cycle with a new request"
    issued < REQUEST_COUNT
  ==>
  begin
    clock(true, write, line);
  end;
end;

rule "cycle"
  true
==>
begin
  clock(false, false, 0);
end;

-- Memory answers
rule "walker record read returns"
  walker = W_FETCH
==>
begin
  walker_block := memory[walker_page];
  walker := W_VICTIM;
end;

rule "victim write-back B returns"
  walker = W_WRITEBACK
==>
begin
  memory[victim_page] := victim_block;
  walker_finish();
end;

ruleset f: count_t do
  rule "pending entry retires"
    flight[f].valid
  ==>
  begin
    undefine flight[f];
    flight[f].valid := false;
    accepted := accepted - 1;
  end;
end;

-- Properties
invariant "one store-buffer entry a half"
  forall a: store_t do forall b: store_t do
    (a != b & store[a].valid & store[b].valid) -> !(store[a].way = store[b].way & store[a].half = store[b].half)
  end end;

invariant "walker and dispatch never both in the pipeline"
  walker = W_IDLE | !s0.valid;

invariant "cache matches the reference when idle"
  (!s0.valid & !s1.valid & !s2.valid & !s3.valid & store_used() = 0 & walker = W_IDLE) ->
  forall w: way_t do
    way_valid[w] ->
      (macro[w].major = truth_major[way_page[w]] &
       forall l: line_t do page_of(l) = way_page[w] -> macro[w].minor[l] = truth_minor[l] end)
  end;

invariant "memory matches the reference for clean blocks"
  forall p: page_t do
    (!exists w: way_t do way_valid[w] & way_page[w] = p end & !(walker = W_WRITEBACK & victim_page = p)) ->
      (memory[p].major = truth_major[p] &
       forall l: line_t do page_of(l) = p -> memory[p].minor[l] = truth_minor[l] end)
  end;

liveness "every request is answered"
  issued = REQUEST_COUNT & accepted = 0 & walker = W_IDLE & !s0.valid & !replay[0].valid;
