-- Request, walker and memory protocol model

const
  LINE_COUNT: 3;
  WAY_COUNT: 1;
  ENTRY_COUNT: 2;
  REQUEST_COUNT: 4;
  MINOR_TOP: 2;
  CHILD_TOP: 1;
  MAJOR_TOP: 3;
  ROOT_TOP: 7;
  LINK_SLOTS: 4;

  -- Clear a rule to check the design without it.
  RETIRE_ON_B: true;
  WALKER_WAITS_B: true;
  HAZARD_CHECK: true;
  NODE_REMAC: true;
  WRITEBACK_BUMPS_PARENT: true;
  REENCRYPT_WAITS_PAGE: true;

type
  line_t: 0..LINE_COUNT-1;
  page_t: 0..1;
  -- blocks 0 and 1 are the page blocks, block 2 is the level-1 node under the root
  block_t: 0..2;
  way_t: 0..WAY_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  seq_t: 0..REQUEST_COUNT-1;
  count_t: 0..REQUEST_COUNT;
  value_t: 0..REQUEST_COUNT;
  minor_t: 0..MINOR_TOP;
  child_t: 0..CHILD_TOP;
  major_t: 0..MAJOR_TOP;
  root_t: 0..ROOT_TOP;

  content_t: record
    major: major_t;
    minor: array[line_t] of minor_t;
    child: array[page_t] of child_t;
  end;

  record_t: record
    content: content_t;
    tag_major: root_t;
    tag_minor: child_t;
  end;

  line_data_t: record
    value: value_t;
    major: major_t;
    minor: minor_t;
  end;

  entry_state_t: enum { E_FREE, E_WAITING, E_READ, E_WRITE, E_DONE };

  entry_r: record
    state: entry_state_t;
    write: boolean;
    line: line_t;
    seq: seq_t;
    low: value_t;
    high: value_t;
    major: major_t;
    minor: minor_t;
    value: value_t;
    okay: boolean;
  end;

  flight_r: record
    valid: boolean;
    block: boolean;
    target: block_t;
    line: line_t;
    stored: record_t;
    data: line_data_t;
    entry: entry_t;
    walker: boolean;
    applied: boolean;
  end;

  walker_state_t: enum {
    W_IDLE, W_FILL_TOP, W_FILL_INSTALL_NODE, W_FILL_LEAF, W_FILL_INSTALL_PAGE,
    W_WB_START, W_WB_REMAC, W_WB_NODE, W_WB_CHILD, W_PAGE, W_PAGE_LINE, W_PAGE_END };

  saved_r: record
    valid: boolean;
    block: boolean;
    target: block_t;
    line: line_t;
    stored: record_t;
    data: line_data_t;
  end;

var
  -- NoC side
  entry: array[entry_t] of entry_r;
  issued: count_t;
  next_dispatch: count_t;
  next_response: count_t;

  -- counter cache
  way_valid: array[way_t] of boolean;
  way_block: array[way_t] of block_t;
  way_dirty: array[way_t] of boolean;
  way_content: array[way_t] of content_t;
  way_recent: way_t;

  -- walker
  walker: walker_state_t;
  walker_return: walker_state_t;
  walker_page: page_t;
  walker_failed: boolean;
  node_buffer: content_t;
  node_held: boolean;
  victim_block: block_t;
  victim_content: content_t;
  remac_child: page_t;
  remac_old_major: major_t;
  remac_old_child: array[page_t] of child_t;
  page_line: line_t;
  root: root_t;

  -- memory and the link
  record_memory: array[block_t] of record_t;
  line_memory: array[line_t] of line_data_t;
  flight: array[0..LINK_SLOTS-1] of flight_r;
  saved: saved_r;
  attacked: boolean;

  -- reference state
  last_done: array[line_t] of value_t;
  last_accepted: array[line_t] of value_t;
  value_line: array[value_t] of line_t;
  used_major: array[line_t] of major_t;
  used_minor: array[line_t] of minor_t;
  pad_major: array[block_t] of root_t;
  pad_minor: array[block_t] of 0..CHILD_TOP+1;
  written: array[block_t] of content_t;

-- Layout
-- Lines 0 and 1 are in page 0 and line 2 in page 1. The three blocks share the one cache set.
function page_of(l: line_t): page_t;
begin
  if l = 2 then return 1; end;
  return 0;
end;

function zero_content(): content_t;
var c: content_t;
begin
  c.major := 0;
  for l: line_t do c.minor[l] := 0; end;
  for p: page_t do c.child[p] := 0; end;
  return c;
end;

function cached(b: block_t): boolean;
begin
  return exists w: way_t do way_valid[w] & way_block[w] = b end;
end;

function way_of(b: block_t): way_t;
begin
  for w: way_t do
    if way_valid[w] & way_block[w] = b then return w; end;
  end;
  error "block not cached";
  return 0;
end;

function in_flight(): boolean;
begin
  return exists f: 0..LINK_SLOTS-1 do flight[f].valid end;
end;

function walker_writes_done(): boolean;
begin
  return !WALKER_WAITS_B | !exists f: 0..LINK_SLOTS-1 do flight[f].valid & flight[f].walker end;
end;

function line_busy(l: line_t): boolean;
begin
  return exists e: entry_t do
    (entry[e].state = E_READ | entry[e].state = E_WRITE | (entry[e].state = E_DONE & !entry[e].write))
    & entry[e].line = l
  end;
end;

function page_busy(p: page_t): boolean;
begin
  return exists e: entry_t do
    (entry[e].state = E_READ | entry[e].state = E_WRITE | (entry[e].state = E_DONE & !entry[e].write))
    & page_of(entry[e].line) = p
  end;
end;

-- Link writes
procedure send_record(b: block_t; c: content_t; tag_major: root_t; tag_minor: child_t);
begin
  assert tag_major > pad_major[b] | (tag_major = pad_major[b] & tag_minor >= pad_minor[b]) "record pad reuse";
  pad_major[b] := tag_major;
  pad_minor[b] := tag_minor + 1;
  written[b] := c;
  for f: 0..LINK_SLOTS-1 do
    if !flight[f].valid then
      undefine flight[f];
      flight[f].valid := true;
      flight[f].block := true;
      flight[f].target := b;
      flight[f].stored.content := c;
      flight[f].stored.tag_major := tag_major;
      flight[f].stored.tag_minor := tag_minor;
      flight[f].walker := true;
      flight[f].applied := false;
      return;
    end;
  end;
  error "no link slot";
end;

procedure send_line(l: line_t; d: line_data_t; e: entry_t; by_walker: boolean);
begin
  for f: 0..LINK_SLOTS-1 do
    if !flight[f].valid then
      undefine flight[f];
      flight[f].valid := true;
      flight[f].block := false;
      flight[f].line := l;
      flight[f].data := d;
      if by_walker then undefine flight[f].entry; else flight[f].entry := e; end;
      flight[f].walker := by_walker;
      flight[f].applied := false;
      return;
    end;
  end;
  error "no link slot";
end;

-- Record checks
function record_good(b: block_t; tag_major: root_t; tag_minor: child_t): boolean;
begin
  return record_memory[b].tag_major = tag_major & record_memory[b].tag_minor = tag_minor;
end;

procedure check_fresh(b: block_t; c: content_t);
begin
  assert c = written[b] "walker installs or uses a stale record";
end;

-- Cache operations
procedure install(b: block_t; c: content_t);
var w: way_t;
begin
  check_fresh(b, c);
  w := way_recent;
  for v: way_t do
    if v != way_recent then w := v; end;
  end;
  for v: way_t do
    if !way_valid[v] then w := v; end;
  end;
  if way_valid[w] & way_dirty[w] then
    victim_block := way_block[w];
    victim_content := way_content[w];
    walker_return := walker;
    walker := W_WB_START;
  end;
  way_valid[w] := true;
  way_block[w] := b;
  way_dirty[w] := false;
  way_content[w] := c;
  way_recent := w;
end;

-- Dispatch
procedure commit(e: entry_t);
var c: content_t; p: page_t; d: line_data_t; l: line_t;
begin
  l := entry[e].line;
  p := page_of(l);
  c := way_content[way_of(p)];
  way_recent := way_of(p);
  if entry[e].write then
    c.minor[l] := c.minor[l] + 1;
    way_content[way_of(p)] := c;
    way_dirty[way_of(p)] := true;
    assert c.major > used_major[l] | (c.major = used_major[l] & c.minor[l] > used_minor[l]) "keystream reuse";
    used_major[l] := c.major;
    used_minor[l] := c.minor[l];
    d.value := entry[e].seq + 1;
    d.major := c.major;
    d.minor := c.minor[l];
    send_line(l, d, e, false);
    entry[e].state := E_WRITE;
  elsif c.minor[l] = 0 then
    entry[e].state := E_DONE;
    entry[e].value := 0;
    entry[e].okay := true;
  else
    entry[e].state := E_READ;
    entry[e].major := c.major;
    entry[e].minor := c.minor[l];
  end;
end;

function dispatch_entry(): entry_t;
begin
  for e: entry_t do
    if entry[e].state = E_WAITING & entry[e].seq = next_dispatch then return e; end;
  end;
  return 0;
end;

-- Walker steps
procedure walker_done();
begin
  walker := W_IDLE;
  walker_failed := false;
  undefine walker_page;
  node_held := false;
  undefine node_buffer;
  undefine victim_block;
  undefine victim_content;
  undefine remac_child;
  undefine remac_old_major;
  undefine remac_old_child;
  undefine page_line;
  undefine walker_return;
end;

procedure node_bump(var n: content_t; child: page_t);
begin
  if n.child[child] = CHILD_TOP & NODE_REMAC then
    remac_old_major := n.major;
    remac_old_child := n.child;
    n.major := n.major + 1;
    for q: page_t do n.child[q] := 0; end;
    remac_child := 0;
    walker := W_WB_REMAC;
  else
    n.child[child] := (n.child[child] + 1) % (CHILD_TOP + 1);
    walker := W_WB_CHILD;
  end;
end;

startstate
begin
  for e: entry_t do
    undefine entry[e];
    entry[e].state := E_FREE;
  end;
  issued := 0;
  next_dispatch := 0;
  next_response := 0;

  for w: way_t do
    way_valid[w] := false;
    undefine way_block[w];
    way_dirty[w] := false;
    undefine way_content[w];
  end;
  way_recent := 0;

  walker_done();
  root := 1;

  -- Start from an initialised region: zero counters, tags under the root.
  for b: block_t do
    record_memory[b].content := zero_content();
    record_memory[b].tag_major := 0;
    record_memory[b].tag_minor := 0;
    written[b] := zero_content();
    pad_major[b] := 0;
    pad_minor[b] := 1;
  end;
  record_memory[2].tag_major := 1;
  pad_major[2] := 1;
  for l: line_t do
    line_memory[l].value := 0;
    line_memory[l].major := 0;
    line_memory[l].minor := 0;
    last_done[l] := 0;
    last_accepted[l] := 0;
    used_major[l] := 0;
    used_minor[l] := 0;
  end;
  for v: value_t do undefine value_line[v]; end;
  for f: 0..LINK_SLOTS-1 do
    undefine flight[f];
    flight[f].valid := false;
  end;
  undefine saved;
  saved.valid := false;
  attacked := false;
end;

-- NoC requests
ruleset write: boolean; l: line_t; e: entry_t do
  rule "NoC request accepted"
    issued < REQUEST_COUNT & entry[e].state = E_FREE
  ==>
  begin
    undefine entry[e];
    entry[e].state := E_WAITING;
    entry[e].write := write;
    entry[e].line := l;
    entry[e].seq := issued;
    entry[e].low := last_done[l];
    entry[e].high := last_accepted[l];
    if write then
      last_accepted[l] := issued + 1;
      value_line[issued + 1] := l;
    end;
    issued := issued + 1;
  end;
end;

-- Dispatch in order
rule "dispatch"
  walker = W_IDLE & next_dispatch < issued
  & exists e: entry_t do entry[e].state = E_WAITING & entry[e].seq = next_dispatch end
==>
var e: entry_t; l: line_t; p: page_t;
begin
  e := dispatch_entry();
  l := entry[e].line;
  p := page_of(l);
  if HAZARD_CHECK & line_busy(l) then
    -- replay: nothing changes until the line retires
  elsif !cached(p) then
    walker := W_FILL_TOP;
    walker_page := p;
  elsif entry[e].write & way_content[way_of(p)].minor[l] = MINOR_TOP then
    walker := W_PAGE;
    walker_page := p;
  else
    commit(e);
    next_dispatch := next_dispatch + 1;
  end;
end;

-- Read data from the link
ruleset e: entry_t do
  rule "read data returns"
    entry[e].state = E_READ
  ==>
  var d: line_data_t;
  begin
    d := line_memory[entry[e].line];
    if d.major = entry[e].major & d.minor = entry[e].minor then
      entry[e].value := d.value;
      entry[e].okay := true;
    else
      entry[e].value := 0;
      entry[e].okay := false;
    end;
    undefine entry[e].major;
    undefine entry[e].minor;
    entry[e].state := E_DONE;
  end;
end;

-- Responses in order, checked against the ordering rules
ruleset e: entry_t do
  rule "NoC response"
    entry[e].state = E_DONE & entry[e].seq = next_response
  ==>
  var l: line_t;
  begin
    l := entry[e].line;
    if entry[e].write then
      last_done[l] := entry[e].seq + 1;
    elsif entry[e].okay then
      assert entry[e].value = 0 | value_line[entry[e].value] = l "read returns another line";
      assert entry[e].value >= entry[e].low "read misses a write that was answered before it";
      assert entry[e].value <= entry[e].high "read sees a later write";
    else
      assert attacked "read fails without tampering";
    end;
    undefine entry[e];
    entry[e].state := E_FREE;
    next_response := next_response + 1;
  end;
end;

-- Memory applies a write, then returns B
ruleset f: 0..LINK_SLOTS-1 do
  rule "memory applies a write"
    flight[f].valid & !flight[f].applied
  ==>
  begin
    if flight[f].block then
      record_memory[flight[f].target] := flight[f].stored;
    else
      line_memory[flight[f].line] := flight[f].data;
    end;
    flight[f].applied := true;
  end;

  rule "B returns"
    flight[f].valid & flight[f].applied
  ==>
  begin
    if !flight[f].block & !flight[f].walker & RETIRE_ON_B then
      entry[flight[f].entry].state := E_DONE;
    end;
    undefine flight[f];
    flight[f].valid := false;
  end;
end;

-- The write counts as sent once its last W beat leaves, before memory has it.
ruleset f: 0..LINK_SLOTS-1 do
  rule "write retires on last W beat"
    !RETIRE_ON_B & flight[f].valid & !flight[f].block & !flight[f].walker & !flight[f].applied
    & entry[flight[f].entry].state = E_WRITE
  ==>
  begin
    entry[flight[f].entry].state := E_DONE;
  end;
end;

-- Replay attacker
ruleset b: block_t do
  rule "attacker saves a record"
    !saved.valid & !attacked
  ==>
  begin
    saved.valid := true;
    saved.block := true;
    saved.target := b;
    saved.stored := record_memory[b];
  end;
end;

ruleset l: line_t do
  rule "attacker saves a line"
    !saved.valid & !attacked
  ==>
  begin
    saved.valid := true;
    saved.block := false;
    saved.line := l;
    saved.data := line_memory[l];
  end;
end;

rule "attacker replays the saved copy"
  saved.valid & !attacked
==>
begin
  if saved.block then
    attacked := record_memory[saved.target] != saved.stored;
    record_memory[saved.target] := saved.stored;
  else
    attacked := line_memory[saved.line] != saved.data;
    line_memory[saved.line] := saved.data;
  end;
  undefine saved;
  saved.valid := false;
end;

-- Tree walker
rule "walker step"
  walker != W_IDLE & walker_writes_done()
==>
var n: content_t; w: way_t; c: content_t; v: page_t; d: line_data_t; ok: boolean;
begin
  switch walker

  -- fill: fetch the node unless it is cached
  case W_FILL_TOP:
    if cached(2) then
      walker := W_FILL_LEAF;
    elsif record_good(2, root, 0) then
      node_buffer := record_memory[2].content;
      walker := W_FILL_INSTALL_NODE;
    else
      walker_failed := true;
      walker := W_FILL_INSTALL_PAGE;
    end;

  case W_FILL_INSTALL_NODE:
    walker := W_FILL_LEAF;
    install(2, node_buffer);
    undefine node_buffer;

  -- fill: fetch and check the page block against the cached node
  case W_FILL_LEAF:
    n := way_content[way_of(2)];
    if record_good(walker_page, n.major, n.child[walker_page]) then
      node_buffer := record_memory[walker_page].content;
    else
      walker_failed := true;
    end;
    walker := W_FILL_INSTALL_PAGE;

  case W_FILL_INSTALL_PAGE:
    if walker_failed then
      -- the waiting request ends in SLVERR
      for e: entry_t do
        if entry[e].state = E_WAITING & entry[e].seq = next_dispatch then
          entry[e].state := E_DONE;
          entry[e].okay := false;
          entry[e].value := 0;
        end;
      end;
      next_dispatch := next_dispatch + 1;
      walker_done();
    else
      c := node_buffer;
      walker := W_IDLE;
      install(walker_page, c);
      if walker = W_IDLE then walker_done(); end;
    end;

  -- write-back of a dirty victim
  case W_WB_START:
    if victim_block = 2 then
      root := root + 1;
      send_record(2, victim_content, root, 0);
      walker := walker_return;
      if walker = W_IDLE then walker_done(); end;
    elsif cached(2) then
      w := way_of(2);
      n := way_content[w];
      if WRITEBACK_BUMPS_PARENT then
        node_bump(n, victim_block);
      else
        walker := W_WB_CHILD;
      end;
      way_content[w] := n;
      way_dirty[w] := true;
    elsif record_good(2, root, 0) then
      n := record_memory[2].content;
      check_fresh(2, n);
      node_held := true;
      if WRITEBACK_BUMPS_PARENT then
        node_bump(n, victim_block);
      else
        walker := W_WB_NODE;
      end;
      node_buffer := n;
    else
      -- parent check failed: the write-back is dropped and the block stays stale in memory
      walker := walker_return;
      if walker = W_IDLE then walker_done(); end;
    end;

  -- node overflow: give every child a tag under the new major
  case W_WB_REMAC:
    if node_held then n := node_buffer; else n := way_content[way_of(2)]; end;
    v := remac_child;
    if record_good(v, remac_old_major, remac_old_child[v]) then
      send_record(v, record_memory[v].content, n.major, 0);
    end;
    if v = 1 then
      n.child[victim_block] := 1;
      if node_held then node_buffer := n; else way_content[way_of(2)] := n; end;
      if node_held then walker := W_WB_NODE; else walker := W_WB_CHILD; end;
    else
      remac_child := 1;
    end;

  -- node held in the walker: its parent is the root
  case W_WB_NODE:
    root := root + 1;
    send_record(2, node_buffer, root, 0);
    walker := W_WB_CHILD;

  case W_WB_CHILD:
    if node_held then n := node_buffer; else n := way_content[way_of(2)]; end;
    send_record(victim_block, victim_content, n.major, n.child[victim_block]);
    node_held := false;
    undefine node_buffer;
    walker := walker_return;
    if walker = W_IDLE then walker_done(); end;

  -- page re-encryption after a write finds the top minor
  case W_PAGE:
    if !REENCRYPT_WAITS_PAGE | !page_busy(walker_page) then
      page_line := 0;
      walker := W_PAGE_LINE;
    end;

  case W_PAGE_LINE:
    c := way_content[way_of(walker_page)];
    if page_of(page_line) = walker_page & c.minor[page_line] != 0 then
      d := line_memory[page_line];
      if d.major = c.major & d.minor = c.minor[page_line] then
        d.major := c.major + 1;
        d.minor := 1;
        assert d.major > used_major[page_line] "keystream reuse in re-encryption";
        used_major[page_line] := d.major;
        used_minor[page_line] := 1;
        send_line(page_line, d, 0, true);
      end;
    end;
    if page_line = LINE_COUNT-1 then
      walker := W_PAGE_END;
    else
      page_line := page_line + 1;
    end;

  case W_PAGE_END:
    w := way_of(walker_page);
    c := way_content[w];
    c.major := c.major + 1;
    for l: line_t do
      if page_of(l) = walker_page & c.minor[l] != 0 then c.minor[l] := 1; end;
    end;
    way_content[w] := c;
    way_dirty[w] := true;
    walker_done();

  else
    error "walker in an unexpected state";
  end;
end;

-- Properties
invariant "a block is held in one way at most"
  forall w: way_t do way_valid[w] -> !(exists v: way_t do v != w & way_valid[v] & way_block[v] = way_block[w] end) end;

invariant "pending entries are owned once"
  forall a: entry_t do forall b: entry_t do
    (a != b & entry[a].state != E_FREE & entry[b].state != E_FREE) -> entry[a].seq != entry[b].seq
  end end;

liveness "every request is answered"
  issued = REQUEST_COUNT & next_response = REQUEST_COUNT & walker = W_IDLE;

-- Reached cases
cover "victim write-back" walker = W_WB_START;
cover "node overflow" walker = W_WB_REMAC;
cover "page re-encryption" walker = W_PAGE_END;
cover "replayed copy in memory" attacked;
cover "fill fails" walker_failed;
