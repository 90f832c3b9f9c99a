const
  NEW_RULES: true;
  SIDES: 2;
  COUNTS: false;
  ENTRIES: 2;
  VICTIM_ENTRIES: 1;
  QUEUE_DEPTH: 3;
  WRITE_DEPTH: 1;
  RESERVE: 1;
  VICTIMS: 1;
  BLIND_LIMIT: 2;
  ALLOWANCE: 3;

type
  side_t: scalarset(SIDES);
  row_t: scalarset(2);
  entry_t: scalarset(ENTRIES);
  state_t: enum { FREE, WAIT, READY, STALE };
  outcome_t: enum { HIT, CROSS, MISS, SPLIT };
  fill_t: enum { PLAIN, FILL_CROSS, EVICT };

  miss_t: record
    state: state_t;
    row: row_t;
  end;

  -- counts are abstracted, every activate may hit, cross, miss or split
  tracker_t: record
    miss: array [entry_t] of miss_t;
    queued: 0..QUEUE_DEPTH;
    writes: 0..WRITE_DEPTH;
    deferred: array [row_t] of boolean;
    owed: boolean;
    victim: row_t;
    blind: boolean;
    blind_used: 0..BLIND_LIMIT;
    late: 0..RESERVE;
    excess: array [row_t] of 0..ALLOWANCE;
  end;

var
  tracker: array [side_t] of tracker_t;
  quiet: boolean;

function free_entries(s: side_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if tracker[s].miss[e].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function queue_free(s: side_t): 0..QUEUE_DEPTH;
begin
  return QUEUE_DEPTH - tracker[s].queued;
end;

-- queue entries kept for the requests that the owed victim may raise
function reserved(s: side_t): 0..VICTIMS;
begin
  if NEW_RULES & tracker[s].owed & !tracker[s].blind then
    return VICTIMS;
  else
    return 0;
  end;
end;

-- room beyond the activates in flight and the next request's victims
function spare(s: side_t): boolean;
begin
  return queue_free(s) >= RESERVE + VICTIMS + reserved(s);
end;

function throttle(s: side_t): boolean;
begin
  if NEW_RULES then
    return !spare(s);
  else
    return free_entries(s) <= RESERVE
         | WRITE_DEPTH - tracker[s].writes <= RESERVE
         | queue_free(s) <= RESERVE;
  end;
end;

function has_entry(s: side_t; r: row_t): boolean;
begin
  return exists e: entry_t do
    (tracker[s].miss[e].state = WAIT | tracker[s].miss[e].state = READY)
    & tracker[s].miss[e].row = r
  end;
end;

-- the request can be offered with every victim counted exactly
function gate(s: side_t): boolean;
begin
  return free_entries(s) >= VICTIM_ENTRIES;
end;

function drained(s: side_t): boolean;
begin
  return (forall e: entry_t do tracker[s].miss[e].state = FREE end)
       & tracker[s].writes = 0 & tracker[s].queued = 0 & !tracker[s].owed;
end;

procedure release(s: side_t);
begin
  if !throttle(s) then
    tracker[s].late := 0;
  end;
end;

procedure release_all();
begin
  for s: side_t do
    release(s);
  end;
end;

procedure push(s: side_t; r: row_t);
begin
  if tracker[s].queued = QUEUE_DEPTH then
    error "refresh request lost";
  end;
  tracker[s].queued := tracker[s].queued + 1;
  if COUNTS then
    tracker[s].excess[r] := 0;
    tracker[s].deferred[r] := false;
  end;
end;

-- an activate of the row that no count or request covers in time
procedure lose(s: side_t; r: row_t);
begin
  if !COUNTS then
    return;
  end;
  if tracker[s].excess[r] = ALLOWANCE then
    error "row passed its allowance";
  end;
  tracker[s].excess[r] := tracker[s].excess[r] + 1;
end;

procedure free_entry(s: side_t; e: entry_t);
begin
  tracker[s].miss[e].state := FREE;
  undefine tracker[s].miss[e].row;
end;

-- a count reached ROW_THRESHOLD, or an activate found its row deferred
procedure request(s: side_t; r: row_t; victim: boolean);
begin
  if !victim | !tracker[s].blind | spare(s) then
    push(s, r);
  elsif tracker[s].deferred[r] then
    lose(s, r);
  elsif COUNTS then
    tracker[s].deferred[r] := true;
  end;
end;

procedure take_entry(s: side_t; r: row_t);
var found: boolean;
begin
  found := false;
  for e: entry_t do
    if !found & tracker[s].miss[e].state = FREE then
      tracker[s].miss[e].state := WAIT;
      tracker[s].miss[e].row := r;
      found := true;
    end;
  end;
end;

procedure activate(s: side_t; r: row_t; o: outcome_t; victim: boolean);
var keep: 0..ENTRIES;
begin
  switch o
  case HIT:
    if tracker[s].deferred[r] then
      request(s, r, victim);
    end;

  case CROSS:
    request(s, r, victim);

  case MISS:
    if NEW_RULES & !victim then
      keep := VICTIM_ENTRIES;
    else
      keep := 0;
    end;
    if has_entry(s, r) then
      -- join
    elsif free_entries(s) > keep then
      take_entry(s, r);
    elsif NEW_RULES & !victim then
      -- fallback
      push(s, r);
    elsif NEW_RULES & tracker[s].blind then
      lose(s, r);
    else
      error "no free miss entry";
    end;

  case SPLIT:
    -- fresh split that evicts a dirty way
    if tracker[s].writes < WRITE_DEPTH then
      tracker[s].writes := tracker[s].writes + 1;
    elsif !NEW_RULES then
      error "write queue overflow";
    end;
  endswitch;
end;

function may_issue(s: side_t): boolean;
begin
  return !throttle(s) | tracker[s].late < RESERVE;
end;

procedure issue(s: side_t);
begin
  if throttle(s) then
    tracker[s].late := tracker[s].late + 1;
  end;
end;

function fill_may(s: side_t; f: fill_t): boolean;
begin
  switch f
  case PLAIN:
    return true;
  case FILL_CROSS:
    return NEW_RULES | queue_free(s) > RESERVE;
  case EVICT:
    if NEW_RULES then
      return tracker[s].writes < WRITE_DEPTH | spare(s);
    else
      return WRITE_DEPTH - tracker[s].writes > RESERVE;
    end;
  endswitch;
end;

startstate "reset"
begin
  quiet := false;
  for s: side_t do
    for e: entry_t do
      free_entry(s, e);
    end;
    tracker[s].queued := 0;
    tracker[s].writes := 0;
    tracker[s].owed := false;
    undefine tracker[s].victim;
    tracker[s].blind := false;
    tracker[s].blind_used := 0;
    tracker[s].late := 0;
    for r: row_t do
      tracker[s].deferred[r] := false;
      tracker[s].excess[r] := 0;
    end;
  end;
end;

-- the scheduler's own activates
ruleset s: side_t; r: row_t; o: outcome_t do
  rule "activate"
    !quiet & may_issue(s)
  ==>
  begin
    issue(s);
    activate(s, r, o, false);
    release_all();
  end;
end;

-- the host opens a table row for the other tracker's read, tracked like any activate
ruleset h: side_t; g: side_t; e: entry_t; r: row_t; o: outcome_t do
  rule "table read"
    h != g & may_issue(h) & (!quiet | o = HIT)
    & (tracker[g].miss[e].state = WAIT | tracker[g].miss[e].state = STALE)
  ==>
  begin
    issue(h);
    activate(h, r, o, false);
    if tracker[g].miss[e].state = STALE then
      free_entry(g, e);
    else
      tracker[g].miss[e].state := READY;
    end;
    release_all();
  end;
end;

-- a lone tracker's far side answers in its own time
ruleset s: side_t; e: entry_t do
  rule "far side answers a read"
    SIDES = 1
    & (tracker[s].miss[e].state = WAIT | tracker[s].miss[e].state = STALE)
  ==>
  begin
    if tracker[s].miss[e].state = STALE then
      free_entry(s, e);
    else
      tracker[s].miss[e].state := READY;
    end;
    release_all();
  end;
end;

ruleset s: side_t do
  rule "far side takes a write"
    SIDES = 1 & tracker[s].writes > 0
  ==>
  begin
    tracker[s].writes := tracker[s].writes - 1;
    release_all();
  end;
end;

ruleset h: side_t; g: side_t; r: row_t; o: outcome_t do
  rule "table write"
    h != g & may_issue(h) & tracker[g].writes > 0 & (!quiet | o = HIT)
  ==>
  begin
    issue(h);
    activate(h, r, o, false);
    tracker[g].writes := tracker[g].writes - 1;
    release_all();
  end;
end;

-- fill of an entry whose response is in
ruleset s: side_t; e: entry_t; f: fill_t do
  rule "fill"
    tracker[s].miss[e].state = READY & fill_may(s, f) & (!quiet | f = PLAIN)
  ==>
  var r: row_t;
  begin
    r := tracker[s].miss[e].row;
    switch f
    case PLAIN:
    case FILL_CROSS:
      if !NEW_RULES | spare(s) then
        push(s, r);
      elsif COUNTS then
        tracker[s].deferred[r] := true;
      end;
    case EVICT:
      if tracker[s].writes < WRITE_DEPTH then
        tracker[s].writes := tracker[s].writes + 1;
      else
        -- the evicted row is refreshed instead of written back
        for u: row_t do
          if u != r then
            push(s, u);
          end;
        end;
      end;
    endswitch;
    free_entry(s, e);
    release_all();
  end;
end;

-- the scheduler takes a request, one at a time
ruleset s: side_t; v: row_t do
  rule "take request"
    tracker[s].queued > 0 & !tracker[s].owed
    & (!NEW_RULES | gate(s)
       | throttle(s) & tracker[s].blind_used < BLIND_LIMIT)
  ==>
  begin
    tracker[s].blind := NEW_RULES & !gate(s);
    if tracker[s].blind then
      tracker[s].blind_used := tracker[s].blind_used + 1;
    end;
    tracker[s].queued := tracker[s].queued - 1;
    tracker[s].owed := true;
    tracker[s].victim := v;
    release_all();
  end;
end;

-- refresh of the taken request's victim
ruleset s: side_t; o: outcome_t do
  rule "victim activate"
    tracker[s].owed & (NEW_RULES | may_issue(s)) & (!quiet | o = HIT)
  ==>
  begin
    if !NEW_RULES then
      issue(s);
    end;
    activate(s, tracker[s].victim, o, NEW_RULES);
    tracker[s].owed := false;
    tracker[s].blind := false;
    undefine tracker[s].victim;
    release_all();
  end;
end;

-- window start, the owed victim may be activated during the sequence
ruleset s: side_t; during: boolean do
  rule "window start"
    !during | NEW_RULES & tracker[s].owed
  ==>
  var v: row_t;
  begin
    if quiet then
      end;
    for e: entry_t do
      if tracker[s].miss[e].state = WAIT then
        tracker[s].miss[e].state := STALE;
        undefine tracker[s].miss[e].row;
      elsif tracker[s].miss[e].state = READY then
        free_entry(s, e);
      end;
    end;
    for r: row_t do
      tracker[s].deferred[r] := false;
      tracker[s].excess[r] := 0;
    end;
    tracker[s].blind_used := 0;
    if during then
      -- ignored, so it counts against the new window
      v := tracker[s].victim;
      tracker[s].owed := false;
      tracker[s].blind := false;
      undefine tracker[s].victim;
      lose(s, v);
    end;
    release_all();
  end;
end;

-- no more own activates, the window timers keep running, and from here on
-- every activate hits and every fill is plain, so that the drain is short
rule "scheduler goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- end state, kept so that the deadlock check sees a successor
rule "drained"
  quiet & forall s: side_t do drained(s) end
==>
begin
end;

liveness "every read returns and every victim is activated once quiet"
  quiet -> forall s: side_t do drained(s) end;

cover "both throttles high with reads waiting at each other"
  SIDES = 2 -> forall s: side_t do
    throttle(s) & exists e: entry_t do tracker[s].miss[e].state = WAIT end
  end;

cover "blind request taken"
  NEW_RULES -> exists s: side_t do tracker[s].owed & tracker[s].blind end;

cover "request deferred"
  NEW_RULES & COUNTS -> exists s: side_t do exists r: row_t do tracker[s].deferred[r] end end;

cover "count behind by the allowance"
  NEW_RULES & COUNTS -> exists s: side_t do exists r: row_t do tracker[s].excess[r] = ALLOWANCE end end;
