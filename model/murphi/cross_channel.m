const
  NEW_RULES: true;
  SIDES: 2;
  COUNTS: false;
  DISABLE: false;
  JOIN_CAP: true;
  HELD_THROTTLE: true;
  FLIGHT_COUNT: true;
  OWED_CLEAR: true;
  TABLE_FIRST: true;
  TABLE_STRICT: true;
  PROMPT_TAKE: true;
  LONG_HOLD: true;
  QUIET_STARTS: true;
  DRAIN_CHECK: true;
  ENTRIES: 2;
  VICTIM_ENTRIES: 1;
  QUEUE_DEPTH: 4;
  WRITE_DEPTH: 1;
  RESERVE: 1;
  VICTIMS: 1;
  JOINS: 2;
  FLIGHTS: 2;
  BLIND_LIMIT: 2;
  ALLOWANCE: 3;

type
  side_t: scalarset(SIDES);
  row_t: scalarset(2);
  entry_t: scalarset(ENTRIES);
  slot_t: 0..FLIGHTS - 1;
  state_t: enum { FREE, WAIT, READY, STALE };
  outcome_t: enum { HIT, CROSS, MISS, SPLIT };
  fill_t: enum { PLAIN, FILL_CROSS, EVICT };

  miss_t: record
    state: state_t;
    row: row_t;
    pending: 0..JOINS + 1;
  end;

  flight_t: record
    valid: boolean;
    row: row_t;
    blind: boolean;
  end;

  -- counts are abstracted, every activate may hit, cross, miss or split
  tracker_t: record
    miss: array [entry_t] of miss_t;
    queued: 0..QUEUE_DEPTH;
    writes: 0..WRITE_DEPTH;
    deferred: array [row_t] of boolean;
    due: boolean;
    victim: row_t;
    owed: boolean;
    blind: boolean;
    flight: array [slot_t] of flight_t;
    budget_used: 0..BLIND_LIMIT;
    late: 0..RESERVE;
    armed: boolean;
    tracking: boolean;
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

function flights(s: side_t): 0..FLIGHTS;
var n: 0..FLIGHTS;
begin
  n := 0;
  for i: slot_t do
    if tracker[s].flight[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- free entries less one for each marked activate before its update stage
function counted_entries(s: side_t): -FLIGHTS..ENTRIES;
begin
  if FLIGHT_COUNT then
    return free_entries(s) - flights(s);
  else
    return free_entries(s);
  end;
end;

function queue_free(s: side_t): 0..QUEUE_DEPTH;
begin
  return QUEUE_DEPTH - tracker[s].queued;
end;

-- queue entries kept for the requests that owed and in-flight victims may raise
function reserved(s: side_t): 0..VICTIMS + FLIGHTS;
var n: 0..VICTIMS + FLIGHTS;
begin
  n := 0;
  if NEW_RULES & tracker[s].owed & !tracker[s].blind then
    n := VICTIMS;
  end;
  for i: slot_t do
    if tracker[s].flight[i].valid & !tracker[s].flight[i].blind then
      n := n + 1;
    end;
  end;
  return n;
end;

-- room beyond the activates in flight and the next request's victims
function spare(s: side_t): boolean;
begin
  return queue_free(s) >= RESERVE + VICTIMS + reserved(s);
end;

function offer_ok(s: side_t): boolean;
begin
  return !tracker[s].owed
       & counted_entries(s) >= VICTIM_ENTRIES
       & queue_free(s) - reserved(s) >= VICTIMS - 1;
end;

function head_held(s: side_t): boolean;
begin
  return tracker[s].queued > 0 & !offer_ok(s);
end;

function throttle(s: side_t): boolean;
begin
  if NEW_RULES then
    return tracker[s].tracking
         & (!spare(s) | HELD_THROTTLE & head_held(s));
  else
    return free_entries(s) <= RESERVE
         | WRITE_DEPTH - tracker[s].writes <= RESERVE
         | queue_free(s) <= RESERVE;
  end;
end;

function may_issue(s: side_t): boolean;
begin
  return !throttle(s) | tracker[s].late < RESERVE;
end;

-- a table read or write of another tracker waits for an activate here
function access_waiting(h: side_t): boolean;
begin
  return exists g: side_t do
    g != h
    & (tracker[g].writes > 0
       | exists e: entry_t do
           tracker[g].miss[e].state = WAIT | tracker[g].miss[e].state = STALE
         end)
  end;
end;

-- scheduler step order, the model's form of taking promptly
function offered(s: side_t): boolean;
begin
  return tracker[s].queued > 0 & !tracker[s].due & (!NEW_RULES | offer_ok(s));
end;

function take_waits(s: side_t): boolean;
begin
  return PROMPT_TAKE & offered(s);
end;

function table_waits(s: side_t): boolean;
begin
  return TABLE_FIRST & TABLE_STRICT & access_waiting(s) & may_issue(s);
end;

-- the hold timer needs 256 cycles of held head and throttle, and by then the
-- tracker's marked activate has been updated, its owed victim activated and
-- every table access that a throttle allows has been served
function timer_may(s: side_t): boolean;
begin
  return !LONG_HOLD
       | flights(s) = 0 & !tracker[s].owed
         & forall g: side_t do !table_waits(g) end;
end;

function drained(s: side_t): boolean;
begin
  return (forall e: entry_t do tracker[s].miss[e].state = FREE end)
       & tracker[s].writes = 0 & tracker[s].queued = 0
       & !tracker[s].owed & !tracker[s].due & flights(s) = 0;
end;

procedure release(s: side_t);
begin
  if !throttle(s) then
    tracker[s].late := 0;
  elsif TABLE_FIRST & !TABLE_STRICT then
    tracker[s].armed := true;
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
  if !COUNTS | !tracker[s].tracking then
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
  tracker[s].miss[e].pending := 0;
  undefine tracker[s].miss[e].row;
end;

-- a count reached ROW_THRESHOLD, or an activate found its row deferred
procedure request(s: side_t; r: row_t; blind: boolean);
begin
  if !blind | spare(s) then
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
      if COUNTS then
        tracker[s].miss[e].pending := 1;
      end;
      found := true;
    end;
  end;
end;

-- without counts a join past the cap is the outcome CROSS
procedure join(s: side_t; r: row_t; blind: boolean);
begin
  if !COUNTS then
    return;
  end;
  for e: entry_t do
    if (tracker[s].miss[e].state = WAIT | tracker[s].miss[e].state = READY)
       & tracker[s].miss[e].row = r then
      if tracker[s].miss[e].pending < JOINS + 1 then
        tracker[s].miss[e].pending := tracker[s].miss[e].pending + 1;
      elsif !JOIN_CAP then
        error "joins passed 1 + J";
      elsif !blind | spare(s) then
        -- fallback, the stale base can only over-count
        push(s, r);
        tracker[s].miss[e].pending := 0;
      else
        lose(s, r);
      end;
    end;
  end;
end;

function has_entry(s: side_t; r: row_t): boolean;
begin
  return exists e: entry_t do
    (tracker[s].miss[e].state = WAIT | tracker[s].miss[e].state = READY)
    & tracker[s].miss[e].row = r
  end;
end;

procedure activate(s: side_t; r: row_t; o: outcome_t; marked: boolean; blind: boolean);
begin
  if !tracker[s].tracking then
    return;
  end;

  switch o
  case HIT:
    if tracker[s].deferred[r] then
      request(s, r, blind);
    end;

  case CROSS:
    request(s, r, blind);

  case MISS:
    if has_entry(s, r) then
      join(s, r, blind);
    elsif NEW_RULES & !marked then
      if counted_entries(s) > VICTIM_ENTRIES then
        take_entry(s, r);
      else
        -- fallback
        push(s, r);
      end;
    elsif free_entries(s) > 0 then
      take_entry(s, r);
    elsif NEW_RULES & blind then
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

procedure issue(s: side_t);
begin
  if throttle(s) then
    tracker[s].late := tracker[s].late + 1;
  else
    tracker[s].armed := false;
  end;
end;

function fill_may(s: side_t; f: fill_t): boolean;
begin
  switch f
  case PLAIN:
    return true;
  case FILL_CROSS:
    return tracker[s].tracking & (NEW_RULES | queue_free(s) > RESERVE);
  case EVICT:
    if !tracker[s].tracking then
      return false;
    elsif NEW_RULES then
      return tracker[s].writes < WRITE_DEPTH | spare(s);
    else
      return WRITE_DEPTH - tracker[s].writes > RESERVE;
    end;
  endswitch;
end;

-- waiting reads turn stale, held fills drop, the budget clears
procedure start_window(s: side_t);
begin
  for e: entry_t do
    if tracker[s].miss[e].state = WAIT then
      tracker[s].miss[e].state := STALE;
      tracker[s].miss[e].pending := 0;
      undefine tracker[s].miss[e].row;
    elsif tracker[s].miss[e].state = READY then
      free_entry(s, e);
    end;
  end;
  for r: row_t do
    tracker[s].deferred[r] := false;
    tracker[s].excess[r] := 0;
  end;
  tracker[s].budget_used := 0;
  if OWED_CLEAR then
    tracker[s].owed := false;
    tracker[s].blind := false;
  end;

  -- the throttle was high through the sequence, so no late activate is left
  tracker[s].late := RESERVE;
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
    tracker[s].due := false;
    undefine tracker[s].victim;
    tracker[s].owed := false;
    tracker[s].blind := false;
    for i: slot_t do
      tracker[s].flight[i].valid := false;
      tracker[s].flight[i].blind := false;
      undefine tracker[s].flight[i].row;
    end;
    tracker[s].budget_used := 0;
    tracker[s].late := 0;
    tracker[s].armed := false;
    tracker[s].tracking := true;
    for r: row_t do
      tracker[s].deferred[r] := false;
      tracker[s].excess[r] := 0;
    end;
  end;
end;

-- the scheduler's own activates
ruleset s: side_t; r: row_t; o: outcome_t do
  rule "activate"
    !quiet & may_issue(s) & !take_waits(s) & !table_waits(s)
    & !(TABLE_FIRST & tracker[s].armed & !throttle(s) & access_waiting(s))
  ==>
  begin
    issue(s);
    activate(s, r, o, false, false);
    release_all();
  end;
end;

-- the host opens a table row for the other tracker's read, tracked like any activate
ruleset h: side_t; g: side_t; e: entry_t; r: row_t; o: outcome_t do
  rule "table read"
    h != g & may_issue(h) & !take_waits(h) & (!quiet | o = HIT)
    & (tracker[g].miss[e].state = WAIT | tracker[g].miss[e].state = STALE)
  ==>
  begin
    issue(h);
    activate(h, r, o, false, false);
    if tracker[g].miss[e].state = STALE then
      free_entry(g, e);
    else
      tracker[g].miss[e].state := READY;
    end;
    release_all();
  end;
end;

ruleset h: side_t; g: side_t; r: row_t; o: outcome_t do
  rule "table write"
    h != g & may_issue(h) & !take_waits(h) & tracker[g].writes > 0
    & (!quiet | o = HIT)
  ==>
  begin
    issue(h);
    activate(h, r, o, false, false);
    tracker[g].writes := tracker[g].writes - 1;
    release_all();
  end;
end;

-- a lone tracker's far side answers in its own time, or never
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

-- the scheduler takes a request once it has activated the last one's victim
ruleset s: side_t; v: row_t do
  rule "take request"
    tracker[s].queued > 0 & !tracker[s].due
    & (!NEW_RULES
       | offer_ok(s)
       | !tracker[s].owed & throttle(s) & head_held(s)
         & tracker[s].budget_used < BLIND_LIMIT & timer_may(s))
  ==>
  begin
    if NEW_RULES then
      tracker[s].blind := !offer_ok(s);
      if tracker[s].blind then
        tracker[s].budget_used := tracker[s].budget_used + 1;
      end;
      tracker[s].owed := tracker[s].tracking | !OWED_CLEAR;
    end;
    tracker[s].queued := tracker[s].queued - 1;
    tracker[s].due := true;
    if COUNTS then
      tracker[s].victim := v;
    end;
    release_all();
  end;
end;

-- the hold timer ran out with victims owed
ruleset s: side_t do
  rule "release victims"
    NEW_RULES & OWED_CLEAR & tracker[s].owed & throttle(s) & head_held(s)
    & tracker[s].budget_used < BLIND_LIMIT & timer_may(s)
  ==>
  begin
    tracker[s].owed := false;
    tracker[s].blind := false;
    tracker[s].budget_used := tracker[s].budget_used + 1;
    release_all();
  end;
end;

-- under the rules as built the victim is an ordinary activate
ruleset s: side_t; r: row_t; o: outcome_t do
  rule "victim activate"
    !NEW_RULES & tracker[s].due & may_issue(s) & !table_waits(s)
    & (!quiet | o = HIT)
    & (COUNTS -> tracker[s].victim = r)
  ==>
  begin
    issue(s);
    activate(s, r, o, false, false);
    tracker[s].due := false;
    undefine tracker[s].victim;
    release_all();
  end;
end;

-- marked activate at the port, matched against the owed victim
ruleset s: side_t do
  rule "victim issued"
    NEW_RULES & tracker[s].due & !tracker[s].flight[FLIGHTS - 1].valid
    & !table_waits(s)
  ==>
  var placed: boolean;
  begin
    if !tracker[s].tracking then
      -- ignored
      if OWED_CLEAR then
        tracker[s].owed := false;
      end;
    elsif tracker[s].owed then
      placed := false;
      for i: slot_t do
        if !placed & !tracker[s].flight[i].valid then
          tracker[s].flight[i].valid := true;
          if COUNTS then
            tracker[s].flight[i].row := tracker[s].victim;
          end;
          tracker[s].flight[i].blind := tracker[s].blind;
          placed := true;
        end;
      end;
      tracker[s].owed := false;
      tracker[s].blind := false;
    elsif COUNTS then
      -- protocol error, dropped and not counted
      lose(s, tracker[s].victim);
    end;
    tracker[s].due := false;
    undefine tracker[s].victim;
    release_all();
  end;
end;

-- update stage of the oldest marked activate
-- without counts the victim's row is left open until here
ruleset s: side_t; r: row_t; o: outcome_t do
  rule "victim update"
    tracker[s].flight[0].valid & (!quiet | o = HIT)
    & (COUNTS -> tracker[s].flight[0].row = r)
  ==>
  var blind: boolean;
  begin
    blind := tracker[s].flight[0].blind;
    for i: slot_t do
      if i < FLIGHTS - 1 then
        tracker[s].flight[i] := tracker[s].flight[i + 1];
      end;
    end;
    tracker[s].flight[FLIGHTS - 1].valid := false;
    tracker[s].flight[FLIGHTS - 1].blind := false;
    undefine tracker[s].flight[FLIGHTS - 1].row;
    activate(s, r, o, true, blind);
    release_all();
  end;
end;

-- window start after the pipeline has drained, the due victim may fall into the sequence
ruleset s: side_t; during: boolean do
  rule "window start"
    flights(s) = 0 & tracker[s].tracking
    & (QUIET_STARTS | !quiet)
    & (!during | NEW_RULES & tracker[s].due)
  ==>
  var v: row_t;
  begin
    start_window(s);
    if during then
      -- ignored, so it counts against the new window
      if COUNTS then
        v := tracker[s].victim;
        lose(s, v);
      end;
      tracker[s].due := false;
      undefine tracker[s].victim;
    end;
    release_all();
  end;
end;

ruleset s: side_t do
  rule "tracking disabled"
    DISABLE & tracker[s].tracking
  ==>
  begin
    tracker[s].tracking := false;
    if OWED_CLEAR then
      tracker[s].owed := false;
      tracker[s].blind := false;
    end;
    release_all();
  end;
end;

-- enabling starts a window
ruleset s: side_t do
  rule "tracking enabled"
    DISABLE & !tracker[s].tracking & flights(s) = 0
  ==>
  begin
    tracker[s].tracking := true;
    start_window(s);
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

-- without window starts once quiet every rule but "drained" takes work away,
-- so there a state with no rule enabled is the only way not to drain
liveness "every read returns and every victim is activated once quiet"
  DRAIN_CHECK & quiet -> forall s: side_t do drained(s) end;

cover "both throttles high with reads waiting at each other"
  SIDES = 2 -> forall s: side_t do
    throttle(s) & exists e: entry_t do tracker[s].miss[e].state = WAIT end
  end;

cover "blind request taken"
  NEW_RULES -> exists s: side_t do tracker[s].owed & tracker[s].blind end;

cover "victim due after its bit was cleared"
  NEW_RULES & OWED_CLEAR -> exists s: side_t do
    tracker[s].due & !tracker[s].owed & tracker[s].tracking & tracker[s].queued > 0
  end;

cover "two marked activates in flight"
  NEW_RULES -> exists s: side_t do tracker[s].flight[FLIGHTS - 1].valid end;

cover "held head throttles with room in the queue"
  NEW_RULES & HELD_THROTTLE -> exists s: side_t do
    tracker[s].tracking & spare(s) & head_held(s)
  end;

cover "tracking disabled with requests queued"
  NEW_RULES & DISABLE -> exists s: side_t do !tracker[s].tracking & tracker[s].queued > 0 end;

cover "request deferred"
  NEW_RULES & COUNTS -> exists s: side_t do exists r: row_t do tracker[s].deferred[r] end end;

cover "join count at 1 + J"
  NEW_RULES & COUNTS -> exists s: side_t do exists e: entry_t do
    tracker[s].miss[e].pending = JOINS + 1
  end end;

cover "count behind by the allowance"
  NEW_RULES & COUNTS -> exists s: side_t do exists r: row_t do tracker[s].excess[r] = ALLOWANCE end end;
