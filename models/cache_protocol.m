-- Glyph cache protocol between walkers, tag store, render queue, scan converter and parser

const
  WALKERS: 2;
  WAYS: 2;
  KEYS: 3;
  CODES: 2;
  NUMS: 2;
  DEPTH: 2;

  -- 1 is the design, 0 brings back one of the recorded counterexamples
  CANCEL: 1;
  IN_ORDER: 0;

  -- 1 makes a completion that its slot does not expect an error
  STRICT: 1;
  PREFETCH: 0;

  -- property groups (DATA also turns the ghost tile contents on)
  OWNERSHIP: 1;
  DATA: 1;
  PROGRESS: 0;

type
  Walker: 0..WALKERS-1;
  Way: 0..WAYS-1;
  Key: 1..KEYS;
  Code: 0..CODES-1;
  Num: 0..NUMS-1;
  Status: enum { INVALID, PENDING, VALID, CANCELLED };
  Kind: enum { LOOKUP, HIT, MISS, ALLOCATE, DONE, FLUSH, INVALIDATE };

  Message: record
    kind: Kind;
    key: Key;
    prefetch: boolean;
    slot: Way;
    num: Num;
    code: Code;
  end;

  Channel: record
    full: boolean;
    message: Message;
  end;

  Entry: record
    status: Status;
    key: Key;
    num: Num;
    cur: boolean;
    prev: boolean;
  end;

  WalkerState: enum { IDLE, WAITING };

  Tile: record
    key: 0..KEYS;
    fresh: boolean;
  end;

var
  tags: array [Way] of Entry;
  lru: Way;
  walker: array [Walker] of WalkerState;
  wanted: array [Walker] of Key;
  prefetching: array [Walker] of boolean;
  response: array [Walker] of Channel;
  queue: array [0..DEPTH-1] of Message;
  count: 0..DEPTH;
  busy: boolean;
  job: Message;
  job_fresh: boolean;
  done: Channel;
  bank: array [Way] of Tile;
  held: array [Way] of 0..KEYS;

-- key map
function CodeOf(k: Key): Code;
begin
  if k = KEYS then
    return 1;
  end;
  return 0;
end;

function Live(e: Entry): boolean;
begin
  return e.status = PENDING | e.status = VALID;
end;

-- renders queued, running or reporting
function Outstanding(w: Way; any_num: boolean; n: Num): 0..DEPTH+2;
var
  total: 0..DEPTH+2;
begin
  total := 0;
  for i: 0..DEPTH-1 do
    if i < count then
      if queue[i].slot = w & (any_num | queue[i].num = n) then
        total := total + 1;
      end;
    end;
  end;
  if busy then
    if job.slot = w & (any_num | job.num = n) then
      total := total + 1;
    end;
  end;
  if done.full then
    if done.message.slot = w & (any_num | done.message.num = n) then
      total := total + 1;
    end;
  end;
  return total;
end;

-- the render of slot w with number n is for key k
function OutstandingKey(w: Way; n: Num; k: Key): boolean;
var
  found: boolean;
begin
  found := false;
  for i: 0..DEPTH-1 do
    if i < count then
      found := found | (queue[i].slot = w & queue[i].num = n & queue[i].key = k);
    end;
  end;
  if busy then
    found := found | (job.slot = w & job.num = n & job.key = k);
  end;
  if done.full then
    found := found | (done.message.slot = w & done.message.num = n & done.message.key = k);
  end;
  return found;
end;

procedure Touch(w: Way);
begin
  lru := WAYS - 1 - w;
end;

function Eligible(e: Entry; prefetch: boolean): boolean;
begin
  return (e.status = INVALID | e.status = VALID) & !e.cur & !(prefetch & e.prev);
end;

procedure Reply(i: Walker; kind: Kind; slot: Way);
begin
  assert !response[i].full "response channel overrun";
  response[i].full := true;
  response[i].message.kind := kind;
  if kind = HIT then
    response[i].message.slot := slot;
  end;
end;

ruleset i: Walker do
  rule "walker receives result"
    response[i].full
  ==>
  var
    m: Message;
  begin
    m := response[i].message;
    response[i].full := false;
    undefine response[i].message;
    if walker[i] != WAITING then
      error "result without a lookup";
    end;
    switch m.kind
    case HIT:
      if DATA = 1 & !prefetching[i] then
        assert held[m.slot] = 0 | held[m.slot] = wanted[i]
          "one slot read for two keys in one line";
        held[m.slot] := wanted[i];
      end;
    case MISS:
    else
      error "walker received an unexpected message";
    end;
    walker[i] := IDLE;
    undefine prefetching[i];
  end;
end;

-- a walker moves on to another tile once it has been drawn
ruleset i: Walker; k: Key do
  rule "walker wants another tile"
    walker[i] = IDLE & k != wanted[i]
    & (exists w: Way do tags[w].status = VALID & tags[w].key = wanted[i] end)
  ==>
  begin
    wanted[i] := k;
  end;
end;

-- walker lookup, taken by the tag store as it is sent
ruleset i: Walker; k: Key; prefetch: boolean do
  rule "walker sends lookup"
    walker[i] = IDLE & (prefetch | k = wanted[i]) & (PREFETCH = 1 | !prefetch)
  ==>
  var
    m: Message;
    match: 0..WAYS;
    victim: 0..WAYS;
  begin
    walker[i] := WAITING;
    prefetching[i] := prefetch;
    m.kind := LOOKUP;
    m.key := k;
    m.prefetch := prefetch;

    match := WAYS;
    for w: Way do
      if Live(tags[w]) & tags[w].key = m.key then
        match := w;
      end;
    end;

    if match != WAYS then
      tags[match].cur := true;
      Touch(match);
      if tags[match].status = VALID then
        if DATA = 1 then
          assert bank[match].key = m.key & bank[match].fresh
            "hit returns a tile of another key or an older descriptor";
        end;
        Reply(i, HIT, match);
      else
        Reply(i, MISS, 0);
      end;
    else
      victim := WAYS;
      if Eligible(tags[lru], m.prefetch) then
        victim := lru;
      elsif Eligible(tags[WAYS - 1 - lru], m.prefetch) then
        victim := WAYS - 1 - lru;
      end;
      if victim != WAYS & count < DEPTH then
        tags[victim].status := PENDING;
        tags[victim].key := m.key;
        tags[victim].num := (tags[victim].num + 1) % NUMS;
        tags[victim].cur := true;
        tags[victim].prev := false;
        Touch(victim);
        queue[count].kind := ALLOCATE;
        queue[count].key := m.key;
        queue[count].slot := victim;
        queue[count].num := tags[victim].num;
        count := count + 1;
      end;
      Reply(i, MISS, 0);
    end;
  end;
end;

rule "tag store takes completion"
  done.full
==>
var
  m: Message;
begin
  m := done.message;
  done.full := false;
  undefine done.message;
  if m.kind != DONE then
    error "tag store received an unexpected message from the scan converter";
  end;
  alias e: tags[m.slot] do
    switch e.status
    case PENDING:
      if e.num = m.num then
        e.status := VALID;
      elsif STRICT = 1 then
        error "completion does not match its allocation";
      end;
    case CANCELLED:
      e.status := INVALID;
    else
      if STRICT = 1 then
        error "completion for a slot with no render outstanding";
      end;
    end;
  end;
end;

procedure Control(m: Message);
var
  hit: boolean;
begin
  if m.kind != FLUSH & m.kind != INVALIDATE then
    error "tag store received an unexpected message from the parser";
  end;

  -- ghost: the outline changes as the tag store hears of it
  if DATA = 1 then
    for w: Way do
      if bank[w].key != 0 then
        if m.kind = FLUSH | CodeOf(bank[w].key) = m.code then
          bank[w].fresh := false;
        end;
      end;
    end;
    if busy then
      if m.kind = FLUSH | CodeOf(job.key) = m.code then
        job_fresh := false;
      end;
    end;
  end;

  for w: Way do
    hit := m.kind = FLUSH | CodeOf(tags[w].key) = m.code;
    if hit then
      switch tags[w].status
      case PENDING:
        if CANCEL = 1 then
          tags[w].status := CANCELLED;
        else
          tags[w].status := INVALID;
        end;
      case VALID:
        tags[w].status := INVALID;
      else
      end;
      tags[w].num := (tags[w].num + 1) % NUMS;
    end;
  end;
end;

-- line start comes between lookups
rule "line start"
  forall i: Walker do walker[i] = IDLE end
==>
begin
  for w: Way do
    if PREFETCH = 1 then
      tags[w].prev := tags[w].cur;
    end;
    tags[w].cur := false;
    held[w] := 0;
  end;
end;

-- parser
rule "parser sends flush"
  true
==>
var
  m: Message;
begin
  m.kind := FLUSH;
  Control(m);
end;

ruleset c: Code do
  rule "parser sends descriptor write"
    true
  ==>
  var
    m: Message;
  begin
    m.kind := INVALIDATE;
    m.code := c;
    Control(m);
  end;
end;

-- scan converter
ruleset i: 0..DEPTH-1 do
  rule "scan converter takes render"
    !busy & i < count & (IN_ORDER = 0 | i = 0)
  ==>
  begin
    if queue[i].kind != ALLOCATE then
      error "scan converter received an unexpected message";
    end;
    job := queue[i];
    busy := true;
    for j: 0..DEPTH-1 do
      if j >= i & j + 1 < count then
        queue[j] := queue[j + 1];
      end;
    end;
    undefine queue[count - 1];
    count := count - 1;
    if DATA = 1 then
      job_fresh := true;
      bank[job.slot].key := 0;
      bank[job.slot].fresh := false;
    end;
  end;
end;

rule "scan converter finishes render"
  busy & !done.full
==>
begin
  if DATA = 1 then
    bank[job.slot].key := job.key;
    bank[job.slot].fresh := job_fresh;
  end;
  done.full := true;
  done.message.kind := DONE;
  done.message.slot := job.slot;
  done.message.num := job.num;
  done.message.key := job.key;
  busy := false;
  undefine job;
  undefine job_fresh;
end;

startstate "reset"
begin
  for w: Way do
    tags[w].status := INVALID;
    tags[w].key := 1;
    tags[w].num := 0;
    tags[w].cur := false;
    tags[w].prev := false;
    bank[w].key := 0;
    bank[w].fresh := false;
    held[w] := 0;
  end;
  lru := 0;
  for i: Walker do
    walker[i] := IDLE;
    wanted[i] := 1;
    undefine prefetching[i];
    response[i].full := false;
    undefine response[i].message;
  end;
  undefine queue;
  count := 0;
  busy := false;
  undefine job;
  undefine job_fresh;
  done.full := false;
  undefine done.message;
end;

-- ownership
invariant "one way per key"
  OWNERSHIP = 0 |
  forall a: Way do forall b: Way do
    (a != b & Live(tags[a]) & Live(tags[b])) -> tags[a].key != tags[b].key
  end end;

invariant "a pending slot has exactly one render for its number and key"
  OWNERSHIP = 0 |
  forall w: Way do
    tags[w].status = PENDING
      -> (Outstanding(w, false, tags[w].num) = 1
          & OutstandingKey(w, tags[w].num, tags[w].key))
  end;

invariant "a slot has a render outstanding exactly while pending or cancelled"
  OWNERSHIP = 0 | CANCEL = 0 |
  forall w: Way do
    Outstanding(w, true, 0)
      = ((tags[w].status = PENDING | tags[w].status = CANCELLED) ? 1 : 0)
  end;

-- data
invariant "a valid slot holds the current tile of its key"
  DATA = 0 |
  forall w: Way do
    tags[w].status = VALID -> (bank[w].key = tags[w].key & bank[w].fresh)
  end;

invariant "a tile hit this line is not overwritten"
  DATA = 0 |
  forall w: Way do
    held[w] != 0 -> bank[w].key = held[w]
  end;

-- deadlock
function Cached(k: Key): boolean;
begin
  return exists w: Way do tags[w].status = VALID & tags[w].key = k end;
end;

liveness "every lookup is answered"
  PROGRESS = 0 | forall i: Walker do walker[i] = IDLE end;
liveness "every wanted tile can be drawn"
  PROGRESS = 0 | forall i: Walker do Cached(wanted[i]) end;
liveness "keys 1 and 3 can be cached" PROGRESS = 0 | (Cached(1) & Cached(3));
