-- Read-modify-write pipeline of one cache bank, cycle by cycle

const
  KEY_COUNT: 3;
  WAY_COUNT: 2;
  PENDING_SIZE: 2;
  INPUT_DEPTH: 2;
  FILL_DEPTH: 2;
  EXPIRE_DEPTH: 3;
  OUTBOUND_DEPTH: 2;
  ENGINE_FILLS: 2;
  VERSION_COUNT: 2;

type
  Key: scalarset(KEY_COUNT);
  Way: 0..WAY_COUNT-1;
  Version: 0..VERSION_COUNT-1;
  Cycle: enum { EVEN, ODD };
  Operation: enum { NONE, FILL, AGE, LOOKUP, EXPIRE };
  Kind: enum { MISS, EXPIRY, EVICTION };

  CacheLine: record
    valid: boolean;
    expiring: boolean;
    key: Key;
    version: Version;
  end;

  CacheSet: array [Way] of CacheLine;

  FlowRecord: record
    kind: Kind;
    key: Key;
    version: Version;
  end;

  Fill: record
    key: Key;
    present: boolean;
  end;

  -- An operation from issue to C1. The choices that the hardware takes from
  -- the ages (which ways are idle, which way is older) are made at issue.
  Issued: record
    operation: Operation;
    key: Key;
    present: boolean;
    way: Way;
    idle: array [Way] of boolean;
    victim: Way;
  end;

  -- An operation between C1 and C2, holding what C2 will write, send and queue
  Computed: record
    operation: Operation;
    write: boolean;
    lines: CacheSet;
    send: boolean;
    message: FlowRecord;
    enter: boolean;
    release: boolean;
    key: Key;
    marked: array [Way] of boolean;
  end;

var
  cycle: Cycle;

  -- Key lines of the set (SRAM) and the C2 result register
  sram: CacheSet;
  result: CacheSet;
  result_valid: boolean;

  -- Stages
  c1: Issued;
  c2: Computed;

  -- Queues and tables of the bank
  input_queue: array [0..INPUT_DEPTH-1] of Key;
  input_count: 0..INPUT_DEPTH;
  fill_queue: array [0..FILL_DEPTH-1] of Fill;
  fill_count: 0..FILL_DEPTH;
  expire_queue: array [0..EXPIRE_DEPTH-1] of Way;
  expire_count: 0..EXPIRE_DEPTH;
  outbound: array [0..OUTBOUND_DEPTH-1] of FlowRecord;
  outbound_count: 0..OUTBOUND_DEPTH;
  outbound_reserved: 0..OUTBOUND_DEPTH;
  pending: array [Key] of boolean;
  age_request: boolean;

  -- Engine, with the fills it owes for the miss records it has taken
  owed: array [0..ENGINE_FILLS-1] of Key;
  owed_count: 0..ENGINE_FILLS;

  -- Serial model, holding the set and the pending-miss table after every
  -- operation that has passed C1, applied one at a time
  serial_lines: CacheSet;
  serial_pending: array [Key] of boolean;


-- Queries

function entries(table: array [Key] of boolean): 0..KEY_COUNT;
var
  n: 0..KEY_COUNT;
begin
  n := 0;
  for k: Key do
    if table[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

function outbound_free(): boolean;
begin
  return outbound_count + outbound_reserved < OUTBOUND_DEPTH;
end;

function age_fits(): boolean;
begin
  return expire_count + WAY_COUNT <= EXPIRE_DEPTH;
end;

-- The scheduler ranks fill, AGE, lookup and EXPIRE in that order, except that
-- a waiting AGE lets a lookup go first until its patience runs out. The model
-- leaves that choice free (age_yields). An AGE that the expire queue cannot
-- take gives its slot to an EXPIRE.
function next_operation(age_yields: boolean): Operation;
begin
  if fill_count > 0 & outbound_free() then
    return FILL;
  end;
  if age_yields & input_count > 0 & outbound_free() then
    return LOOKUP;
  end;
  if age_request & age_fits() then
    return AGE;
  end;
  if age_request & expire_count > 0 & outbound_free() then
    return EXPIRE;
  end;
  if input_count > 0 & outbound_free() then
    return LOOKUP;
  end;
  if expire_count > 0 & outbound_free() then
    return EXPIRE;
  end;
  return NONE;
end;

function idle_stages(): boolean;
begin
  return c1.operation = NONE & c2.operation = NONE & !result_valid;
end;


-- Queues

procedure pop_input();
begin
  for i: 0..INPUT_DEPTH-1 do
    if i + 1 < input_count then
      input_queue[i] := input_queue[i+1];
    else
      undefine input_queue[i];
    end;
  end;
  input_count := input_count - 1;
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

procedure pop_outbound();
begin
  for i: 0..OUTBOUND_DEPTH-1 do
    if i + 1 < outbound_count then
      outbound[i] := outbound[i+1];
    else
      undefine outbound[i];
    end;
  end;
  outbound_count := outbound_count - 1;
end;

procedure remove_owed(n: 0..ENGINE_FILLS-1);
begin
  for i: 0..ENGINE_FILLS-1 do
    if i >= n & i + 1 < owed_count then
      owed[i] := owed[i+1];
    elsif i + 1 >= owed_count then
      undefine owed[i];
    end;
  end;
  owed_count := owed_count - 1;
end;

procedure clear_line(var l: CacheLine);
begin
  l.valid := false;
  undefine l.expiring;
  undefine l.key;
  undefine l.version;
end;


-- C1 and C2 of every operation, on the set and the table that it sees

procedure compute(op: Issued; lines: CacheSet; var table: array [Key] of boolean;
                  var out: Computed);
var
  hit: boolean;
  w: Way;
begin
  undefine out;
  out.operation := op.operation;
  out.lines := lines;
  out.write := false;
  out.send := false;
  out.enter := false;
  out.release := false;
  for v: Way do
    out.marked[v] := false;
  end;

  switch op.operation
  case LOOKUP:
    hit := false;
    for v: Way do
      if lines[v].valid & lines[v].key = op.key then
        hit := true;
        out.lines[v].version := (lines[v].version + 1) % VERSION_COUNT;
        out.lines[v].expiring := false;
        out.write := true;
      end;
    end;
    if !hit
       & !table[op.key] & entries(table) < PENDING_SIZE then
      out.enter := true;
      out.key := op.key;
      table[op.key] := true;
      out.send := true;
      out.message.kind := MISS;
      out.message.key := op.key;
    end;

  case FILL:
    if table[op.key] then
      out.release := true;
      out.key := op.key;
      table[op.key] := false;
    end;
    if out.release & op.present then
      hit := false;
      for v: Way do
        if !hit & lines[v].valid & lines[v].key = op.key then
          w := v;
          hit := true;
        end;
      end;
      for v: Way do
        if !hit & !lines[v].valid then
          w := v;
          hit := true;
        end;
      end;
      if !hit then
        w := op.victim;
        out.send := true;
        out.message.kind := EVICTION;
        out.message.key := lines[w].key;
        out.message.version := lines[w].version;
      end;
      out.lines[w].valid := true;
      out.lines[w].expiring := false;
      out.lines[w].key := op.key;
      out.lines[w].version := 0;
      out.write := true;
    end;

  case AGE:
    for v: Way do
      if op.idle[v] & lines[v].valid & !lines[v].expiring then
        out.lines[v].expiring := true;
        out.marked[v] := true;
        out.write := true;
      end;
    end;

  case EXPIRE:
    w := op.way;
    if lines[w].valid & lines[w].expiring then
      out.send := true;
      out.message.kind := EXPIRY;
      out.message.key := lines[w].key;
      out.message.version := lines[w].version;
      clear_line(out.lines[w]);
      out.write := true;
    end;
  end;
end;


-- Even cycle, with C2 of the older operation and the issue and SRAM read
-- of the next

ruleset idle0: boolean; idle1: boolean; victim: Way; age_yields: boolean do
  rule "even cycle"
    cycle = EVEN
    & (age_request | !age_yields)
    & (next_operation(age_yields) = AGE | (!idle0 & !idle1))
    & (next_operation(age_yields) = FILL | victim = 0)
  ==>
  var
    next: Operation;
  begin
    -- The scheduler sees the queues as they stand at the start of the cycle
    next := next_operation(age_yields);

    -- C2
    if c2.operation != NONE then
      if c2.write then
        result := c2.lines;
        result_valid := true;
      end;
      if c2.enter then
        pending[c2.key] := true;
      end;
      if c2.release then
        pending[c2.key] := false;
      end;
      if c2.send then
        assert outbound_count < OUTBOUND_DEPTH "record meets a full outbound queue";
        outbound[outbound_count] := c2.message;
        outbound_count := outbound_count + 1;
      end;
      if c2.operation != AGE then
        outbound_reserved := outbound_reserved - 1;
      else
        for v: Way do
          if c2.marked[v] then
            assert expire_count < EXPIRE_DEPTH "expire queue overflow";
            expire_queue[expire_count] := v;
            expire_count := expire_count + 1;
          end;
        end;
      end;
      undefine c2;
      c2.operation := NONE;
    end;

    -- Issue
    undefine c1;
    c1.operation := next;
    switch next
    case FILL:
      c1.key := fill_queue[0].key;
      c1.present := fill_queue[0].present;
      c1.victim := victim;
      pop_fill();
    case AGE:
      c1.idle[0] := idle0;
      c1.idle[1] := idle1;
      age_request := false;
    case LOOKUP:
      c1.key := input_queue[0];
      pop_input();
    case EXPIRE:
      c1.way := expire_queue[0];
      pop_expire();
    end;
    if next != NONE & next != AGE then
      outbound_reserved := outbound_reserved + 1;
    end;

    cycle := ODD;
  end;
end;


-- Odd cycle, with C1 of the newer operation, the SRAM write of the older,
-- and what the lookup ports, the engine and the scanner do in this slot

ruleset arrive: boolean; k: Key;
        deliver: boolean; i: 0..ENGINE_FILLS-1; present: boolean;
        take: boolean; age: boolean do
  rule "odd cycle"
    cycle = ODD
    & (!arrive | input_count < INPUT_DEPTH)
    & (deliver | (i = 0 & !present))
    & (!deliver | (i < owed_count & fill_count < FILL_DEPTH))
    & (!take | (outbound_count > 0
                & (outbound[0].kind != MISS | owed_count < ENGINE_FILLS)))
    & (!age | !age_request)
  ==>
  var
    seen: CacheSet;
    message: FlowRecord;
  begin
    -- C1 takes the line from the result register when the operation in the
    -- slot before wrote this set, because the SRAM write comes a cycle late.
    if c1.operation != NONE then
      if result_valid then
        seen := result;
      else
        seen := sram;
      end;
      assert seen = serial_lines "operation sees a line that the serial order does not hold";
      assert pending = serial_pending "operation sees a pending-miss table that the serial order does not hold";
      compute(c1, seen, serial_pending, c2);
      serial_lines := c2.lines;
      undefine c1;
      c1.operation := NONE;
    end;

    -- SRAM write
    if result_valid then
      sram := result;
      undefine result;
      result_valid := false;
    end;

    -- Lookup ports
    if arrive then
      input_queue[input_count] := k;
      input_count := input_count + 1;
    end;

    -- Engine
    if take then
      message := outbound[0];
      pop_outbound();
      if message.kind = MISS then
        owed[owed_count] := message.key;
        owed_count := owed_count + 1;
      end;
    end;
    if deliver then
      fill_queue[fill_count].key := owed[i];
      fill_queue[fill_count].present := present;
      fill_count := fill_count + 1;
      remove_owed(i);
    end;

    -- Scanner
    if age then
      age_request := true;
    end;

    cycle := EVEN;
  end;
end;


startstate
begin
  cycle := EVEN;
  for w: Way do
    clear_line(sram[w]);
  end;
  serial_lines := sram;
  undefine result;
  result_valid := false;
  undefine c1;
  c1.operation := NONE;
  undefine c2;
  c2.operation := NONE;
  undefine input_queue;
  input_count := 0;
  undefine fill_queue;
  fill_count := 0;
  undefine expire_queue;
  expire_count := 0;
  undefine outbound;
  outbound_count := 0;
  outbound_reserved := 0;
  for k: Key do
    pending[k] := false;
    serial_pending[k] := false;
  end;
  age_request := false;
  undefine owed;
  owed_count := 0;
end;


-- Progress

liveness "bank drains"
  idle_stages() & input_count = 0 & fill_count = 0 & expire_count = 0
  & outbound_count = 0 & owed_count = 0 & !age_request
  & forall k: Key do !pending[k] end;


-- Reach

cover "forwarded line differs from the SRAM"
  c1.operation != NONE & result_valid & result != sram;

cover "last outbound entry reserved"
  outbound_count = OUTBOUND_DEPTH - 1 & outbound_reserved = 1;

cover "EXPIRE ahead of a waiting lookup"
  c1.operation = EXPIRE & input_count > 0;

cover "hit on a line whose expiry is queued"
  c1.operation = LOOKUP
  & exists w: Way do
      serial_lines[w].valid & serial_lines[w].expiring & serial_lines[w].key = c1.key
    end;

cover "eviction record queued"
  exists j: 0..OUTBOUND_DEPTH-1 do
    j < outbound_count & outbound[j].kind = EVICTION
  end;
