const
  ROWS: 2;
  ENTRIES: 2;
  WRITE_DEPTH: 2;
  PORT_DEPTH: 2;
  QUEUE_DEPTH: 2;
  RESERVE: 1;
  GROUP_THRESHOLD: 1;
  ROW_THRESHOLD: 3;
  WINDOWS: 2;
  ACT_LIMIT: 3;

type
  row_t: scalarset(ROWS);
  entry_t: scalarset(ENTRIES);
  window_t: 0..WINDOWS-1;
  count_t: 0..ROW_THRESHOLD-1;
  activity_t: 0..ACT_LIMIT;
  total_t: 0..ROW_THRESHOLD+ACT_LIMIT;
  group_t: 0..GROUP_THRESHOLD;
  late_t: 0..RESERVE;
  queue_t: 0..QUEUE_DEPTH;
  write_len_t: 0..WRITE_DEPTH;
  port_len_t: 0..PORT_DEPTH;
  port_index_t: 0..PORT_DEPTH-1;

  value_t: record
    window: window_t;
    count: count_t;
  end;

  state_t: enum { FREE, WAIT_READ, READ_SENT, FILL_WAIT };

  -- pending holds fetched base plus pending once the response is in
  miss_t: record
    state: state_t;
    row: row_t;
    pending: total_t;
    stale: boolean;
  end;

  -- one way per row at most, so ways are kept by row
  way_t: record
    valid: boolean;
    count: count_t;
    dirty: boolean;
  end;

  write_t: record
    row: row_t;
    data: value_t;
  end;

  op_t: record
    read: boolean;
    row: row_t;
    data: value_t;
    entry: entry_t;
  end;

var
  window: window_t;
  group_count: group_t;
  late: late_t;
  way: array [row_t] of way_t;
  miss: array [entry_t] of miss_t;
  write_len: write_len_t;
  write_queue: array [0..WRITE_DEPTH-1] of write_t;
  queue_used: queue_t;
  port_len: port_len_t;
  port: array [port_index_t] of op_t;
  table: array [row_t] of value_t;

  -- checker state
  actual: array [row_t] of activity_t;
  written: array [row_t] of value_t;
  quiet: boolean;

function split(): boolean;
begin
  return group_count = GROUP_THRESHOLD;
end;

-- miss entries are left out of the throttle, see needs_entry
function throttle(): boolean;
begin
  return QUEUE_DEPTH - queue_used <= RESERVE
       | WRITE_DEPTH - write_len <= RESERVE;
end;

function live(e: entry_t): boolean;
begin
  return miss[e].state != FREE & !miss[e].stale;
end;

-- an activate that would take a third entry is not sent
function needs_entry(r: row_t): boolean;
begin
  return split() & !way[r].valid
       & !exists e: entry_t do live(e) & miss[e].row = r end
       & !exists e: entry_t do miss[e].state = FREE end;
end;

function base(v: value_t): count_t;
begin
  if v.window != window then
    return GROUP_THRESHOLD;
  elsif v.count < GROUP_THRESHOLD then
    return GROUP_THRESHOLD;
  else
    return v.count;
  end;
end;

function write_waits(r: row_t): boolean;
begin
  for i: 0..WRITE_DEPTH-1 do
    if i < write_len then
      if write_queue[i].row = r then
        return true;
      end;
    end;
  end;
  return false;
end;

function port_writes(r: row_t): boolean;
begin
  for i: port_index_t do
    if i < port_len then
      if !port[i].read & port[i].row = r then
        return true;
      end;
    end;
  end;
  return false;
end;

-- oldest accepted operation to its address
function head(i: port_index_t): boolean;
begin
  if i >= port_len then
    return false;
  end;
  for j: port_index_t do
    if j < i then
      if port[j].row = port[i].row then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure release_throttle();
begin
  if !throttle() then
    late := 0;
  end;
end;

procedure free_entry(e: entry_t);
begin
  miss[e].state := FREE;
  undefine miss[e].row;
  undefine miss[e].pending;
  undefine miss[e].stale;
end;

procedure clear_way(r: row_t);
begin
  way[r].valid := false;
  undefine way[r].count;
  undefine way[r].dirty;
end;

procedure install(r: row_t; c: count_t; d: boolean);
begin
  if way[r].valid then
    error "second way for one row";
  end;
  way[r].valid := true;
  way[r].count := c;
  way[r].dirty := d;
end;

procedure queue_write(r: row_t; c: count_t);
begin
  if write_len = WRITE_DEPTH then
    error "write queue overflow";
  end;
  write_queue[write_len].row := r;
  write_queue[write_len].data.window := window;
  write_queue[write_len].data.count := c;
  write_len := write_len + 1;
  written[r].window := window;
  written[r].count := c;
end;

procedure queue_request(r: row_t);
begin
  if queue_used = QUEUE_DEPTH then
    error "refresh request lost";
  end;
  queue_used := queue_used + 1;
  actual[r] := 0;
end;

procedure port_push(o: op_t);
begin
  port[port_len] := o;
  port_len := port_len + 1;
end;

-- table contents at reset are arbitrary
ruleset first_window: window_t; first_count: count_t;
        second_window: window_t; second_count: count_t do
startstate "reset"
var first: boolean;
begin
  window := 0;
  group_count := 0;
  late := 0;
  quiet := false;
  for e: entry_t do
    free_entry(e);
  end;
  write_len := 0;
  undefine write_queue;
  queue_used := 0;
  port_len := 0;
  undefine port;
  first := true;
  for r: row_t do
    clear_way(r);
    actual[r] := 0;
    if first then
      table[r].window := first_window;
      table[r].count := first_count;
    else
      table[r].window := second_window;
      table[r].count := second_count;
    end;
    written[r] := table[r];
    first := false;
  end;
end;
end;

-- activates
ruleset r: row_t do
  rule "activate"
    !quiet & actual[r] < ACT_LIMIT & (!throttle() | late < RESERVE)
    & !needs_entry(r)
  ==>
  var found: boolean;
      c: 0..ROW_THRESHOLD;
  begin
    if throttle() then
      late := late + 1;
    end;
    actual[r] := actual[r] + 1;

    if !split() then
      -- group count and fresh split
      group_count := group_count + 1;
      if split() then
        install(r, GROUP_THRESHOLD, false);
      end;

    elsif way[r].valid then
      -- hit
      c := way[r].count + 1;
      if c >= ROW_THRESHOLD then
        queue_request(r);
        way[r].count := 0;
      else
        way[r].count := c;
      end;
      way[r].dirty := true;

    else
      -- join or take an entry
      found := false;
      for e: entry_t do
        if !found & live(e) then
          if miss[e].row = r then
            if miss[e].pending < ROW_THRESHOLD + ACT_LIMIT then
              miss[e].pending := miss[e].pending + 1;
            end;
            found := true;
          end;
        end;
      end;
      for e: entry_t do
        if !found & miss[e].state = FREE then
          miss[e].state := WAIT_READ;
          miss[e].row := r;
          miss[e].pending := 1;
          miss[e].stale := false;
          found := true;
        end;
      end;
      if !found then
        error "no free miss entry";
      end;
    end;

    release_throttle();
  end;
end;

-- table read request
ruleset e: entry_t do
  rule "read request"
    miss[e].state = WAIT_READ
    & !write_waits(miss[e].row)
    & port_len < PORT_DEPTH
  ==>
  var o: op_t;
  begin
    o.read := true;
    o.row := miss[e].row;
    undefine o.data;
    o.entry := e;
    port_push(o);
    miss[e].state := READ_SENT;
  end;
end;

-- write-back leaves the queue in order
rule "write-back"
  write_len > 0 & port_len < PORT_DEPTH
==>
var o: op_t;
begin
  o.read := false;
  o.row := write_queue[0].row;
  o.data := write_queue[0].data;
  undefine o.entry;
  port_push(o);
  for i: 0..WRITE_DEPTH-2 do
    write_queue[i] := write_queue[i+1];
  end;
  undefine write_queue[WRITE_DEPTH-1];
  write_len := write_len - 1;
  release_throttle();
end;

-- table completes in accepted order per address, response at once
ruleset i: port_index_t do
  rule "table completes"
    head(i)
  ==>
  var o: op_t;
      e: entry_t;
  begin
    o := port[i];
    for j: port_index_t do
      if j >= i & j < PORT_DEPTH - 1 then
        port[j] := port[j+1];
      end;
    end;
    undefine port[PORT_DEPTH-1];
    port_len := port_len - 1;

    if !o.read then
      table[o.row] := o.data;
    else
      -- tagged response
      e := o.entry;
      if miss[e].state != READ_SENT then
        error "response for an entry that sent no read";
      end;
      if miss[e].stale then
        free_entry(e);
      elsif miss[e].row != o.row then
        error "response for another row";
      else
        -- no write for a live entry's row is made after its read
        if table[o.row] != written[o.row] then
          error "read overtook a write to its entry";
        end;
        miss[e].state := FILL_WAIT;
        miss[e].pending := base(table[o.row]) + miss[e].pending;
      end;
      release_throttle();
    end;
  end;
end;

-- fill, waits while only the reserve is free
ruleset e: entry_t do
  rule "fill"
    miss[e].state = FILL_WAIT
    & (miss[e].pending < ROW_THRESHOLD | QUEUE_DEPTH - queue_used > RESERVE)
  ==>
  var r: row_t;
  begin
    r := miss[e].row;
    if miss[e].pending >= ROW_THRESHOLD then
      queue_request(r);
      install(r, 0, true);
    else
      install(r, miss[e].pending, true);
    end;
    free_entry(e);
    release_throttle();
  end;
end;

-- another group's fill or fresh split takes the way
ruleset r: row_t do
  rule "other group evicts"
    !quiet & way[r].valid
    & (!way[r].dirty | WRITE_DEPTH - write_len > RESERVE
       | !throttle() | late < RESERVE)
  ==>
  begin
    if way[r].dirty then
      if WRITE_DEPTH - write_len <= RESERVE then
        -- only an activate may use the reserve
        late := late + 1;
      end;
      queue_write(r, way[r].count);
    end;
    clear_way(r);
    release_throttle();
  end;
end;

-- another group's row reaches its threshold
rule "other request"
  !quiet & (!throttle() | late < RESERVE)
==>
begin
  if throttle() then
    late := late + 1;
  end;
  if queue_used = QUEUE_DEPTH then
    error "refresh request lost";
  end;
  queue_used := queue_used + 1;
  release_throttle();
end;

-- scheduler takes a refresh request
rule "refresh accepted"
  queue_used > 0
==>
begin
  queue_used := queue_used - 1;
  release_throttle();
end;

-- window start, a held fill is dropped with its count
rule "window start"
  !quiet
==>
begin
  group_count := 0;
  for r: row_t do
    clear_way(r);
    actual[r] := 0;
  end;
  for e: entry_t do
    if miss[e].state = WAIT_READ | miss[e].state = FILL_WAIT then
      free_entry(e);
    elsif miss[e].state = READ_SENT then
      miss[e].stale := true;
      undefine miss[e].row;
      undefine miss[e].pending;
    end;
  end;
  window := (window + 1) % WINDOWS;
  if throttle() then
    late := RESERVE;
  else
    late := 0;
  end;
end;

-- no more activates or window starts, the rest still answers
-- counts are cleared because states after this only check the drain
rule "scheduler goes quiet"
  !quiet
==>
begin
  quiet := true;
  late := 0;
  group_count := GROUP_THRESHOLD;
  for r: row_t do
    actual[r] := 0;
    if way[r].valid then
      way[r].count := 0;
      way[r].dirty := false;
    end;
  end;
end;

-- ownership
invariant "one holder per row"
  forall e: entry_t do
    live(e) ->
      !way[miss[e].row].valid
      & forall f: entry_t do
          (f != e & live(f)) -> miss[f].row != miss[e].row
        end
  end;

-- count loss
invariant "cached count covers activates"
  forall r: row_t do
    way[r].valid -> way[r].count >= actual[r]
  end;

invariant "entry count covers activates"
  forall e: entry_t do
    live(e) ->
      (miss[e].state = FILL_WAIT -> miss[e].pending >= actual[miss[e].row])
      & (miss[e].state != FILL_WAIT
         -> base(written[miss[e].row]) + miss[e].pending >= actual[miss[e].row])
  end;

invariant "stored count covers activates"
  forall r: row_t do
    (!way[r].valid & !exists e: entry_t do live(e) & miss[e].row = r end)
    -> (split() -> base(written[r]) >= actual[r])
       & (!split() -> actual[r] <= group_count)
  end;

-- order
invariant "table holds the newest write"
  forall r: row_t do
    (!write_waits(r) & !port_writes(r)) -> table[r] = written[r]
  end;

-- progress
liveness "everything drains once the scheduler is quiet"
  quiet ->
    forall e: entry_t do miss[e].state = FREE end
    & write_len = 0 & port_len = 0 & queue_used = 0;

-- reached
cover "stale entry awaits its response"
  exists e: entry_t do miss[e].state = READ_SENT & miss[e].stale end;

cover "new-window entry beside a stale one"
  exists e: entry_t do
    miss[e].state != FREE & miss[e].stale
    & exists f: entry_t do live(f) end
  end;

cover "fill holds its count for the reserve"
  exists e: entry_t do
    miss[e].state = FILL_WAIT & miss[e].pending >= ROW_THRESHOLD
    & QUEUE_DEPTH - queue_used <= RESERVE
  end;

cover "read queued behind a write to its row"
  port_len = 2 & !port[0].read & port[1].read & port[0].row = port[1].row;

cover "old-window write queued in the new window"
  write_len > 0 & write_queue[0].data.window != window;

cover "activate taken from the reserve"
  late = RESERVE & throttle();
