-- Flow-table protocol of one cache bank and the flow-table engine, message by message

const
  KEY_COUNT: 4;
  WAY_COUNT: 2;
  PENDING_SIZE: 3;
  OUTBOUND_DEPTH: 2;
  FILL_DEPTH: 1;
  EXPIRE_DEPTH: 3;
  OTHER_FILLS: 1;
  ENGINE_FILLS: PENDING_SIZE + OTHER_FILLS;
  RESET_BUDGET: 2;
  VERSION_MAX: 9;

type
  Key: scalarset(KEY_COUNT);
  Way: 0..WAY_COUNT-1;
  Version: 0..VERSION_MAX;
  Phase: enum { SWEEP, FLUSH_WAIT, RUNNING };
  Kind: enum { MISS, EXPIRY, EVICTION, FLUSH };
  LinkLoad: enum { IDLE, OWN_FILL, OTHER_FILL, MARKER };

  CacheLine: record
    valid: boolean;
    expiring: boolean;
    key: Key;
    version: Version;
  end;

  FlowRecord: record
    kind: Kind;
    key: Key;
    version: Version;
  end;

  Fill: record
    key: Key;
    present: boolean;
    version: Version;
    void: boolean;
  end;

var
  -- Bank
  phase: Phase;
  line: array [Way] of CacheLine;
  pending: array [Key] of boolean;
  outbound: array [0..OUTBOUND_DEPTH-1] of FlowRecord;
  outbound_count: 0..OUTBOUND_DEPTH;
  fill_queue: array [0..FILL_DEPTH-1] of Fill;
  fill_count: 0..FILL_DEPTH;
  expire_queue: array [0..EXPIRE_DEPTH-1] of Way;
  expire_count: 0..EXPIRE_DEPTH;
  age_request: boolean;
  resets_left: 0..RESET_BUDGET;

  -- Engine. Its fill buffer is shared with the other banks, and ft_in is one
  -- link that holds what the engine drives on it until the transfer.
  dram: array [Key] of Version;
  owed: array [0..ENGINE_FILLS-1] of Fill;
  owed_count: 0..ENGINE_FILLS;
  other_fills: 0..OTHER_FILLS;
  link: LinkLoad;
  link_fill: Fill;
  markers_owed: 0..RESET_BUDGET;

  -- Version of the newest context of each key, wherever it is held
  newest: array [Key] of Version;


-- Queries

function pending_count(): 0..KEY_COUNT;
var
  n: 0..KEY_COUNT;
begin
  n := 0;
  for k: Key do
    if pending[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

function is_writeback(i: 0..OUTBOUND_DEPTH-1): boolean;
begin
  return i < outbound_count & (outbound[i].kind = EXPIRY | outbound[i].kind = EVICTION);
end;

function holders(k: Key): 0..WAY_COUNT+OUTBOUND_DEPTH;
var
  n: 0..WAY_COUNT+OUTBOUND_DEPTH;
begin
  n := 0;
  for w: Way do
    if line[w].valid & line[w].key = k then
      n := n + 1;
    end;
  end;
  for i: 0..OUTBOUND_DEPTH-1 do
    if is_writeback(i) & outbound[i].key = k then
      n := n + 1;
    end;
  end;
  return n;
end;

function newest_held(k: Key): boolean;
begin
  if dram[k] = newest[k] then
    return true;
  end;
  for w: Way do
    if line[w].valid & line[w].key = k & line[w].version = newest[k] then
      return true;
    end;
  end;
  for i: 0..OUTBOUND_DEPTH-1 do
    if is_writeback(i) & outbound[i].key = k & outbound[i].version = newest[k] then
      return true;
    end;
  end;
  return false;
end;

function fill_ready(): boolean;
begin
  return fill_count > 0 & outbound_count < OUTBOUND_DEPTH;
end;

-- The AGE slot is taken by an AGE, or by an EXPIRE when the expire queue
-- cannot take two more entries.
function age_slot_ready(): boolean;
begin
  return age_request
       & (expire_count + WAY_COUNT <= EXPIRE_DEPTH
          | (expire_count > 0 & outbound_count < OUTBOUND_DEPTH));
end;

function engine_used(): 0..ENGINE_FILLS+1;
begin
  return owed_count + other_fills
       + (link = OWN_FILL | link = OTHER_FILL ? 1 : 0);
end;

function void_owed(): boolean;
begin
  for i: 0..ENGINE_FILLS-1 do
    if i < owed_count & owed[i].void then
      return true;
    end;
  end;
  return false;
end;


-- Versions are renumbered after every step, keeping only their order, so
-- that repeated hits do not grow the state space.

procedure renumber(k: Key);
var
  used: array [Version] of boolean;
  rank: array [Version] of Version;
  next: 0..VERSION_MAX+1;
begin
  for v: Version do
    used[v] := false;
  end;
  used[newest[k]] := true;
  used[dram[k]] := true;
  for w: Way do
    if line[w].valid & line[w].key = k then
      used[line[w].version] := true;
    end;
  end;
  for i: 0..OUTBOUND_DEPTH-1 do
    if is_writeback(i) & outbound[i].key = k then
      used[outbound[i].version] := true;
    end;
  end;
  for i: 0..FILL_DEPTH-1 do
    if i < fill_count & fill_queue[i].key = k & fill_queue[i].present then
      used[fill_queue[i].version] := true;
    end;
  end;
  for i: 0..ENGINE_FILLS-1 do
    if i < owed_count & owed[i].key = k & owed[i].present then
      used[owed[i].version] := true;
    end;
  end;
  if link = OWN_FILL & link_fill.key = k & link_fill.present then
    used[link_fill.version] := true;
  end;

  next := 0;
  for v: Version do
    if used[v] then
      rank[v] := next;
      next := next + 1;
    else
      undefine rank[v];
    end;
  end;

  newest[k] := rank[newest[k]];
  dram[k] := rank[dram[k]];
  for w: Way do
    if line[w].valid & line[w].key = k then
      line[w].version := rank[line[w].version];
    end;
  end;
  for i: 0..OUTBOUND_DEPTH-1 do
    if is_writeback(i) & outbound[i].key = k then
      outbound[i].version := rank[outbound[i].version];
    end;
  end;
  for i: 0..FILL_DEPTH-1 do
    if i < fill_count & fill_queue[i].key = k & fill_queue[i].present then
      fill_queue[i].version := rank[fill_queue[i].version];
    end;
  end;
  for i: 0..ENGINE_FILLS-1 do
    if i < owed_count & owed[i].key = k & owed[i].present then
      owed[i].version := rank[owed[i].version];
    end;
  end;
  if link = OWN_FILL & link_fill.key = k & link_fill.present then
    link_fill.version := rank[link_fill.version];
  end;
end;

procedure renumber_all();
begin
  for k: Key do
    renumber(k);
  end;
end;


-- Queues

procedure send_writeback(kind: Kind; k: Key; v: Version);
begin
  outbound[outbound_count].kind := kind;
  outbound[outbound_count].key := k;
  outbound[outbound_count].version := v;
  outbound_count := outbound_count + 1;
end;

procedure send_miss(k: Key);
begin
  outbound[outbound_count].kind := MISS;
  outbound[outbound_count].key := k;
  outbound_count := outbound_count + 1;
end;

procedure send_flush();
begin
  outbound[outbound_count].kind := FLUSH;
  outbound_count := outbound_count + 1;
end;

procedure remove_record(n: 0..OUTBOUND_DEPTH-1);
begin
  for i: 0..OUTBOUND_DEPTH-2 do
    if i >= n then
      outbound[i] := outbound[i+1];
    end;
  end;
  undefine outbound[OUTBOUND_DEPTH-1];
  outbound_count := outbound_count - 1;
end;

procedure pop_fill();
begin
  for i: 0..FILL_DEPTH-1 do
    if i + 1 < fill_count then
      fill_queue[i] := fill_queue[i+1];
    else
      undefine fill_queue[i];
    end;
  end;
  fill_count := fill_count - 1;
end;

procedure pop_expire();
begin
  for i: 0..EXPIRE_DEPTH-1 do
    if i + 1 < expire_count then
      expire_queue[i] := expire_queue[i+1];
    else
      undefine expire_queue[i];
    end;
  end;
  expire_count := expire_count - 1;
end;

procedure remove_owed(n: 0..ENGINE_FILLS-1);
begin
  for i: 0..ENGINE_FILLS-2 do
    if i >= n then
      owed[i] := owed[i+1];
    end;
  end;
  undefine owed[ENGINE_FILLS-1];
  owed_count := owed_count - 1;
end;

procedure clear_line(w: Way);
begin
  line[w].valid := false;
  undefine line[w].expiring;
  undefine line[w].key;
  undefine line[w].version;
end;


-- Bank operations

procedure expire();
var
  w: Way;
begin
  w := expire_queue[0];
  pop_expire();
  if line[w].valid & line[w].expiring then
    send_writeback(EXPIRY, line[w].key, line[w].version);
    clear_line(w);
  end;
end;

procedure install(f: Fill; victim: Way);
var
  w: Way;
  found: boolean;
begin
  found := false;
  for v: Way do
    if !found & line[v].valid & line[v].key = f.key then
      w := v;
      found := true;
    end;
  end;
  for v: Way do
    if !found & !line[v].valid then
      w := v;
      found := true;
    end;
  end;
  if !found then
    w := victim;
    send_writeback(EVICTION, line[w].key, line[w].version);
  end;

  line[w].valid := true;
  line[w].expiring := false;
  line[w].key := f.key;
  line[w].version := f.version;
end;


-- Bank slots, in order of priority: fill, AGE, lookup, EXPIRE. A waiting AGE
-- lets lookups go first until its patience runs out, so the lookup rule does
-- not wait for the AGE slot.

ruleset victim: Way do
  rule "fill"
    phase = RUNNING & fill_ready()
    & (victim = 0 | (line[0].valid & line[1].valid))
  ==>
  var
    f: Fill;
  begin
    f := fill_queue[0];
    pop_fill();
    if pending[f.key] then
      pending[f.key] := false;
      if f.present then
        install(f, victim);
      end;
    else
      error "fill of a key that is not pending";
    end;
    renumber_all();
  end;
end;

ruleset idle0: boolean; idle1: boolean do
  rule "age"
    phase = RUNNING & !fill_ready()
    & age_request & expire_count + WAY_COUNT <= EXPIRE_DEPTH
  ==>
  var
    idle: array [Way] of boolean;
  begin
    idle[0] := idle0;
    idle[1] := idle1;
    for w: Way do
      if idle[w] & line[w].valid & !line[w].expiring then
        line[w].expiring := true;
        expire_queue[expire_count] := w;
        expire_count := expire_count + 1;
      end;
    end;
    age_request := false;
  end;
end;

rule "expire in the age slot"
  phase = RUNNING & !fill_ready()
  & age_request & expire_count + WAY_COUNT > EXPIRE_DEPTH
  & expire_count > 0 & outbound_count < OUTBOUND_DEPTH
==>
begin
  expire();
  renumber_all();
end;

ruleset k: Key do
  rule "lookup"
    phase = RUNNING & !fill_ready()
    & outbound_count < OUTBOUND_DEPTH
  ==>
  var
    hit: boolean;
  begin
    hit := false;
    for w: Way do
      if line[w].valid & line[w].key = k then
        hit := true;
        line[w].expiring := false;
        newest[k] := newest[k] + 1;
        line[w].version := newest[k];
      end;
    end;
    if !hit
       & !pending[k] & pending_count() < PENDING_SIZE then
      pending[k] := true;
      send_miss(k);
    end;
    renumber_all();
  end;
end;

rule "expire"
  phase = RUNNING & !fill_ready() & !age_slot_ready()
  & expire_count > 0 & outbound_count < OUTBOUND_DEPTH
==>
begin
  expire();
  renumber_all();
end;


-- Scanner, reset and flush

rule "scanner asks for an age"
  phase = RUNNING & !age_request
==>
begin
  age_request := true;
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  phase := SWEEP;
  for w: Way do
    clear_line(w);
  end;
  for k: Key do
    pending[k] := false;
    newest[k] := dram[k];
  end;
  undefine outbound;
  outbound_count := 0;
  undefine fill_queue;
  fill_count := 0;
  undefine expire_queue;
  expire_count := 0;
  age_request := false;
  renumber_all();
end;

rule "sweep done"
  phase = SWEEP
==>
begin
  send_flush();
  phase := FLUSH_WAIT;
end;


-- Engine

-- Records leave in the order the bank made them, so only the head can go.
ruleset slot: 0..OUTBOUND_DEPTH-1; present: boolean do
  rule "engine takes a record"
    slot = 0 & slot < outbound_count
    & (outbound[slot].kind = MISS | present)
    & (outbound[slot].kind != MISS | engine_used() < ENGINE_FILLS)
  ==>
  var
    r: FlowRecord;
  begin
    r := outbound[slot];
    if r.kind = MISS then
      for j: 0..OUTBOUND_DEPTH-1 do
        assert !(j < slot & is_writeback(j) & outbound[j].key = r.key)
          "miss record overtakes the write-back of its key";
      end;
    end;
    remove_record(slot);
    switch r.kind
    case MISS:
      owed[owed_count].key := r.key;
      owed[owed_count].present := present;
      owed[owed_count].void := false;
      if present then
        owed[owed_count].version := dram[r.key];
      end;
      owed_count := owed_count + 1;
    case EXPIRY, EVICTION:
      dram[r.key] := r.version;
    case FLUSH:
      for i: 0..ENGINE_FILLS-1 do
        if i < owed_count then
          owed[i].void := true;
        end;
      end;
      if link = OWN_FILL then
        link_fill.void := true;
      end;
      markers_owed := markers_owed + 1;
    end;
    renumber_all();
  end;
end;

rule "another bank's miss"
  other_fills < OTHER_FILLS & engine_used() < ENGINE_FILLS
==>
begin
  other_fills := other_fills + 1;
end;

-- The engine may drive its fills in any order, and the flush marker after
-- every fill that it owed before the flush record.
ruleset i: 0..ENGINE_FILLS-1 do
  rule "engine drives a fill"
    link = IDLE & i < owed_count
  ==>
  begin
    link := OWN_FILL;
    link_fill := owed[i];
    remove_owed(i);
  end;
end;

rule "engine drives another bank's fill"
  link = IDLE & other_fills > 0
==>
begin
  link := OTHER_FILL;
  other_fills := other_fills - 1;
end;

rule "engine drives a flush marker"
  link = IDLE & markers_owed > 0 & !void_owed()
==>
begin
  link := MARKER;
  markers_owed := markers_owed - 1;
end;

rule "another bank takes its fill"
  link = OTHER_FILL
==>
begin
  link := IDLE;
end;

-- A bank that waits for its flush marker takes every fill and discards it.
rule "bank takes a fill"
  link = OWN_FILL
  & (phase = FLUSH_WAIT | (phase = RUNNING & fill_count < FILL_DEPTH))
==>
begin
  if phase = RUNNING then
    fill_queue[fill_count].key := link_fill.key;
    fill_queue[fill_count].present := link_fill.present;
    if link_fill.present then
      fill_queue[fill_count].version := link_fill.version;
    end;
    fill_count := fill_count + 1;
  end;
  link := IDLE;
  undefine link_fill;
  renumber_all();
end;

-- A marker that arrives while the bank runs answers an earlier flush record
-- after two resets in a row, and is discarded.
rule "bank takes a flush marker"
  link = MARKER & phase != SWEEP
==>
begin
  if phase = FLUSH_WAIT then
    phase := RUNNING;
  end;
  link := IDLE;
end;


startstate
begin
  phase := RUNNING;
  for w: Way do
    clear_line(w);
  end;
  for k: Key do
    pending[k] := false;
    dram[k] := 0;
    newest[k] := 0;
  end;
  undefine outbound;
  outbound_count := 0;
  undefine fill_queue;
  fill_count := 0;
  undefine expire_queue;
  expire_count := 0;
  age_request := false;
  resets_left := RESET_BUDGET;
  undefine owed;
  owed_count := 0;
  other_fills := 0;
  link := IDLE;
  undefine link_fill;
  markers_owed := 0;
end;


-- Ownership

invariant "one holder per key"
  forall k: Key do
    holders(k) <= 1
  end;


-- Data

invariant "cached context is the newest"
  forall w: Way do
    line[w].valid -> line[w].version = newest[line[w].key]
  end;

invariant "newest context is held"
  forall k: Key do
    newest_held(k)
  end;


-- Progress

liveness "bank and engine drain"
  phase = RUNNING & outbound_count = 0 & fill_count = 0 & expire_count = 0
  & owed_count = 0 & other_fills = 0 & link = IDLE & markers_owed = 0
  & forall k: Key do !pending[k] end;


-- Reach

cover "miss behind a write-back of its key"
  exists i: 0..OUTBOUND_DEPTH-2 do
    is_writeback(i) & i + 1 < outbound_count
    & outbound[i+1].kind = MISS & outbound[i+1].key = outbound[i].key
  end;

cover "pending-miss table full"
  pending_count() = PENDING_SIZE;

cover "outbound queue full"
  outbound_count = OUTBOUND_DEPTH;

cover "engine buffer full"
  engine_used() = ENGINE_FILLS;

cover "own fill holds the link while the bank's fill queue is full"
  link = OWN_FILL & phase = RUNNING & fill_count = FILL_DEPTH;

cover "both ways expiring"
  line[0].valid & line[0].expiring & line[1].valid & line[1].expiring;

cover "void fill owed"
  void_owed();

cover "two flush markers owed"
  markers_owed = RESET_BUDGET;
