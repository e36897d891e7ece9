-- Glyph cache lookup pipeline, one rule firing per core cycle

const
  WAYS: 2;
  KEYS: 3;
  CODES: 2;
  NUMS: 2;
  DEPTH: 1;

  -- 1 is the design, 0 brings back one of the recorded counterexamples
  FORWARD: 1;
  KILL_WRITE_BACK: 1;
  DONE_WRITE_BACK: 1;
  CANCEL: 1;
  FULL_COUNTS_PUSH: 1;

  -- property groups (DATA also turns the ghost tile contents on)
  OWNERSHIP: 1;
  DATA: 1;
  ORDER: 1;
  PROGRESS: 0;

type
  Way: 0..WAYS-1;
  Key: 1..KEYS;
  Code: 0..CODES-1;
  Num: 0..NUMS-1;
  Status: enum { INVALID, PENDING, VALID, CANCELLED };

  Entry: record
    status: Status;
    key: Key;
    num: Num;
    cur: boolean;
    prev: boolean;
    stale: boolean;
  end;

  SetState: record
    entry: array [Way] of Entry;
    lru: Way;
  end;

  Request: record
    key: Key;
    slot: Way;
    num: Num;
  end;

  Tile: record
    key: 0..KEYS;
    fresh: boolean;
  end;

var
  tags: SetState;
  wb_valid: boolean;
  wb: SetState;
  push_valid: boolean;
  push: Request;
  queue: array [0..DEPTH-1] of Request;
  count: 0..DEPTH;
  busy: boolean;
  job: Request;
  job_fresh: boolean;
  bank: array [Way] of Tile;
  held: array [Way] of 0..KEYS;

-- key map
-- The last key has code 1 and the others code 0, so an invalidation
-- can hit two keys of one set at once.
function CodeOf(k: Key): Code;
begin
  if k = KEYS then
    return 1;
  end;
  return 0;
end;

-- kill: 0 none, 1 flush, 2 + c descriptor write of code c
function Killed(k: Key; kill: 0..CODES+1): boolean;
begin
  return kill = 1 | (kill >= 2 & CodeOf(k) = kill - 2);
end;

function Live(e: Entry): boolean;
begin
  return e.status = PENDING | e.status = VALID;
end;

function Current(w: Way): Entry;
begin
  if wb_valid then
    return wb.entry[w];
  end;
  return tags.entry[w];
end;

function StatusOf(w: Way): Status;
var
  e: Entry;
begin
  e := Current(w);
  return e.status;
end;

function KeyOf(w: Way): Key;
var
  e: Entry;
begin
  e := Current(w);
  return e.key;
end;

function NumOf(w: Way): Num;
var
  e: Entry;
begin
  e := Current(w);
  return e.num;
end;

function LiveAt(w: Way): boolean;
begin
  return StatusOf(w) = PENDING | StatusOf(w) = VALID;
end;

function StaleOf(w: Way): boolean;
var
  e: Entry;
begin
  e := Current(w);
  return e.stale;
end;

-- requests on their way to or inside the scan converter
function Outstanding(w: Way; any_num: boolean; n: Num): 0..DEPTH+2;
var
  total: 0..DEPTH+2;
begin
  total := 0;
  if push_valid then
    if push.slot = w & (any_num | push.num = n) then
      total := total + 1;
    end;
  end;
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
  return total;
end;

function OutstandingKey(w: Way; n: Num; k: Key): boolean;
var
  found: boolean;
begin
  found := false;
  if push_valid then
    found := found | (push.slot = w & push.num = n & push.key = k);
  end;
  for i: 0..DEPTH-1 do
    if i < count then
      found := found | (queue[i].slot = w & queue[i].num = n & queue[i].key = k);
    end;
  end;
  if busy then
    found := found | (job.slot = w & job.num = n & job.key = k);
  end;
  return found;
end;

-- flush or descriptor write
procedure Kill(var e: Entry; kill: 0..CODES+1; apply: boolean);
begin
  if Killed(e.key, kill) then
    if Live(e) then
      e.stale := true;
    end;
    if apply then
      switch e.status
      case PENDING:
        if CANCEL = 1 then
          e.status := CANCELLED;
        else
          e.status := INVALID;
        end;
      case VALID:
        e.status := INVALID;
      else
      end;
      e.num := (e.num + 1) % NUMS;
    end;
  end;
end;

-- render completion
procedure Done(var e: Entry; n: Num; check: boolean);
begin
  switch e.status
  case PENDING:
    if e.num = n then
      e.status := VALID;
    elsif CANCEL = 1 & check then
      error "completion does not match its allocation";
    end;
  case CANCELLED:
    e.status := INVALID;
  else
    if CANCEL = 1 & check then
      error "completion for a slot with no render outstanding";
    end;
  end;
end;

-- events in priority order: invalidation, completion, line start
procedure Events(var s: SetState; kill: 0..CODES+1; kill_real: boolean;
                 done_valid: boolean; done: Request; done_real: boolean;
                 line: boolean; check: boolean);
begin
  for w: Way do
    if kill != 0 then
      Kill(s.entry[w], kill, kill_real);
    end;
    if done_valid & done_real then
      if done.slot = w then
        Done(s.entry[w], done.num, check);
      end;
    end;
    if line then
      s.entry[w].prev := s.entry[w].cur;
      s.entry[w].cur := false;
    end;
    if !Live(s.entry[w]) then
      s.entry[w].stale := false;
    end;
  end;
end;

-- two ways: true LRU is one bit
procedure Touch(var s: SetState; w: Way);
begin
  s.lru := WAYS - 1 - w;
end;

function Eligible(e: Entry; prefetch: boolean): boolean;
begin
  return (e.status = INVALID | e.status = VALID) & !e.cur & !(prefetch & e.prev);
end;

function Victim(s: SetState; prefetch: boolean): 0..WAYS;
begin
  if Eligible(s.entry[s.lru], prefetch) then
    return s.lru;
  end;
  if Eligible(s.entry[WAYS - 1 - s.lru], prefetch) then
    return WAYS - 1 - s.lru;
  end;
  return WAYS;
end;

procedure Cycle(look: 0..KEYS; prefetch: boolean; line: boolean;
                kill: 0..CODES+1; convert: 0..2);
var
  done_valid: boolean;
  done: Request;
  array_side: SetState;
  register_side: SetState;
  eff: SetState;
  view: SetState;
  match: 0..WAYS;
  victim: 0..WAYS;
  queued: 0..DEPTH+1;
  next_push_valid: boolean;
  next_push: Request;
begin
  -- scan converter
  done_valid := false;
  undefine done;
  if convert = 2 then
    if DATA = 1 then
      bank[job.slot].key := job.key;
      bank[job.slot].fresh := job_fresh;
    end;
    done := job;
    done_valid := true;
    busy := false;
    undefine job;
    undefine job_fresh;
  end;

  queued := count;
  if push_valid & FULL_COUNTS_PUSH = 1 then
    queued := queued + 1;
  end;

  if convert = 1 then
    job := queue[0];
    busy := true;
    if DATA = 1 then
      job_fresh := true;
      bank[job.slot].key := 0;
      bank[job.slot].fresh := false;
    end;
    for i: 0..DEPTH-1 do
      if i + 1 < count then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[count - 1];
    count := count - 1;
  end;

  if push_valid then
    queue[count] := push;
    count := count + 1;
  end;

  -- ghost: tiles and renders that a flush or descriptor write makes old
  if kill != 0 & DATA = 1 then
    for w: Way do
      if bank[w].key != 0 then
        if Killed(bank[w].key, kill) then
          bank[w].fresh := false;
        end;
      end;
    end;
    if busy then
      if Killed(job.key, kill) then
        job_fresh := false;
      end;
    end;
  end;

  if line & DATA = 1 then
    for w: Way do
      held[w] := 0;
    end;
  end;

  -- array and write-back register, each with this cycle's events
  if wb_valid & FORWARD = 1 then
    undefine array_side;
  else
    array_side := tags;
    Events(array_side, kill, true, done_valid, done, true, line, !wb_valid);
  end;
  if wb_valid then
    register_side := wb;
    Events(register_side, kill, KILL_WRITE_BACK = 1, done_valid, done,
           DONE_WRITE_BACK = 1, line, true);
    eff := register_side;
  else
    eff := array_side;
  end;

  if FORWARD = 1 then
    view := eff;
  else
    view := array_side;
  end;

  -- lookup
  next_push_valid := false;
  undefine next_push;
  if look != 0 then
    match := WAYS;
    for w: Way do
      if Live(view.entry[w]) & view.entry[w].key = look then
        match := w;
      end;
    end;

    if match != WAYS then
      if view.entry[match].status = VALID & DATA = 1 then
        assert bank[match].key = look & bank[match].fresh
          "hit returns a tile of another key or an older descriptor";
        if !prefetch then
          assert held[match] = 0 | held[match] = look
            "one slot read for two keys in one line";
          held[match] := look;
        end;
      end;
      view.entry[match].cur := true;
      Touch(view, match);
    else
      victim := Victim(view, prefetch);
      if victim != WAYS & queued < DEPTH then
        view.entry[victim].status := PENDING;
        view.entry[victim].key := look;
        view.entry[victim].num := (view.entry[victim].num + 1) % NUMS;
        view.entry[victim].cur := true;
        view.entry[victim].prev := false;
        view.entry[victim].stale := false;
        Touch(view, victim);
        next_push_valid := true;
        next_push.key := look;
        next_push.slot := victim;
        next_push.num := view.entry[victim].num;
      end;
    end;
  end;

  -- write-back
  -- With forwarding the array copy of the set held in the write-back
  -- register is never read, so it is left undefined to keep the state
  -- space small.
  tags := eff;
  if look != 0 then
    wb_valid := true;
    wb := view;
    if FORWARD = 1 then
      undefine tags;
    end;
  else
    wb_valid := false;
    undefine wb;
  end;
  push_valid := next_push_valid;
  push := next_push;
end;

-- control: 0 none, 1 line start, 2 flush, 3 + c descriptor write of code c
ruleset look: 0..KEYS; prefetch: boolean; control: 0..CODES+2; convert: 0..2 do
  rule "cycle"
    !(look = 0 & prefetch)
    & (convert != 1 | (!busy & count > 0))
    & (convert != 2 | busy)
  ==>
  begin
    Cycle(look, prefetch, control = 1, (control >= 2) ? control - 1 : 0, convert);
  end;
end;

startstate "reset"
begin
  for w: Way do
    tags.entry[w].status := INVALID;
    tags.entry[w].key := 1;
    tags.entry[w].num := 0;
    tags.entry[w].cur := false;
    tags.entry[w].prev := false;
    tags.entry[w].stale := false;
    bank[w].key := 0;
    bank[w].fresh := false;
    held[w] := 0;
  end;
  tags.lru := 0;
  wb_valid := false;
  undefine wb;
  push_valid := false;
  undefine push;
  undefine queue;
  count := 0;
  busy := false;
  undefine job;
  undefine job_fresh;
end;

-- ownership
invariant "one way per key"
  OWNERSHIP = 0 |
  forall a: Way do forall b: Way do
    (a != b & LiveAt(a) & LiveAt(b))
      -> KeyOf(a) != KeyOf(b)
  end end;

invariant "a pending slot has exactly one render for its number and key"
  OWNERSHIP = 0 |
  forall w: Way do
    StatusOf(w) = PENDING
      -> (Outstanding(w, false, NumOf(w)) = 1
          & OutstandingKey(w, NumOf(w), KeyOf(w)))
  end;

invariant "a slot has a render outstanding exactly while pending or cancelled"
  OWNERSHIP = 0 | CANCEL = 0 |
  forall w: Way do
    Outstanding(w, true, 0)
      = ((StatusOf(w) = PENDING | StatusOf(w) = CANCELLED) ? 1 : 0)
  end;

-- data
invariant "a valid slot holds the current tile of its key"
  DATA = 0 |
  forall w: Way do
    StatusOf(w) = VALID
      -> (bank[w].key = KeyOf(w) & bank[w].fresh)
  end;

invariant "a tile hit this line is not overwritten"
  DATA = 0 |
  forall w: Way do
    held[w] != 0 -> bank[w].key = held[w]
  end;

-- order
invariant "no entry outlives a later flush or invalidation"
  ORDER = 0 |
  forall w: Way do
    LiveAt(w) -> !StaleOf(w)
  end;

-- deadlock: any two keys can still become valid together
function Cached(k: Key): boolean;
begin
  return exists w: Way do StatusOf(w) = VALID & KeyOf(w) = k end;
end;

liveness "keys 1 and 2 can be cached" PROGRESS = 0 | (Cached(1) & Cached(2));
liveness "keys 1 and 3 can be cached" PROGRESS = 0 | (Cached(1) & Cached(3));
liveness "keys 2 and 3 can be cached" PROGRESS = 0 | (Cached(2) & Cached(3));
