const
  WRITE_STAGE: 4;
  FORWARD_DEPTH: 1;
  RETIRE_STAGE: 5;
  GCT_WRITE_STAGE: 4;
  GCT_FORWARD_DEPTH: 1;
  FILL_COUNT_STAGE: 3;
  RELEASE_STAGE: 4;
  JOIN_STAGE: 4;
  ROWS: 2;
  WAYS: 2;
  ENTRIES: 2;
  GROUP_THRESHOLD: 2;
  COUNT_MAX: 3;
  AGES: (RETIRE_STAGE + 1) / 2;

type
  row_t: 0..ROWS-1;
  tag_t: 0..ROWS;
  way_index_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  age_t: 0..AGES-1;
  count_t: 0..COUNT_MAX;
  stage_t: 1..2*AGES;
  port_use_t: 0..3;

  -- GROUP_THRESHOLD stands for code 255
  group_t: 0..GROUP_THRESHOLD;

  way_t: record
    valid: boolean;
    row: tag_t;
    count: count_t;
  end;

  -- tag ROWS is a row of another group in the same set
  word_t: record
    way: array [way_index_t] of way_t;
    lru: way_index_t;
  end;

  kind_t: enum { IDLE, ACTIVATE, FILL };
  action_t: enum { NO_ACTION, JOIN, ALLOCATE };

  slot_t: record
    kind: kind_t;
    row: tag_t;
    entry: entry_t;
    action: action_t;
    read: word_t;
    data: word_t;
    write: boolean;
    group_read: group_t;
    group_data: group_t;
    group_write: boolean;
  end;

  state_t: enum { FREE, WAIT_READ, READY, FILLING };

  miss_t: record
    state: state_t;
    row: row_t;
    pending: count_t;
    stale: boolean;
  end;

  shadow_t: record
    live: boolean;
    pending: count_t;
  end;

  input_t: enum { NONE, ROW0, ROW1, OTHER_ROW, OTHER_MACRO };

  -- an entry, NO_FILL or OTHER_FILL
  fill_t: 0..ENTRIES+1;
  response_t: 0..ENTRIES;

const
  NO_FILL: ENTRIES;
  OTHER_FILL: ENTRIES + 1;
  NO_RESPONSE: ENTRIES;

var
  odd: boolean;

  -- macro 0 holds the set word of both rows, macro 1 only other rows
  word: word_t;
  group: group_t;
  pipe: array [age_t] of slot_t;
  other: array [age_t] of boolean;
  miss: array [entry_t] of miss_t;

  -- reference, each operation applied whole at its compare stage
  ref_word: word_t;
  ref_group: group_t;
  ref_miss: array [row_t] of shadow_t;

function stage(a: age_t): stage_t;
begin
  if odd then
    return 2*a + 1;
  else
    return 2*a + 2;
  end;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  if a.lru != b.lru then
    return false;
  end;
  for w: way_index_t do
    if a.way[w].valid != b.way[w].valid then
      return false;
    end;
    if a.way[w].valid then
      if a.way[w].row != b.way[w].row | a.way[w].count != b.way[w].count then
        return false;
      end;
    end;
  end;
  return true;
end;

function holds(x: word_t; r: tag_t): boolean;
begin
  for w: way_index_t do
    if x.way[w].valid then
      if x.way[w].row = r then
        return true;
      end;
    end;
  end;
  return false;
end;

-- own tag, else an invalid way, else the least recently used
function choose(x: word_t; r: tag_t): way_index_t;
begin
  for w: way_index_t do
    if x.way[w].valid then
      if x.way[w].row = r then
        return w;
      end;
    end;
  end;
  for w: way_index_t do
    if !x.way[w].valid then
      return w;
    end;
  end;
  return x.lru;
end;

function saturate(n: 0..2*COUNT_MAX+2): count_t;
begin
  if n > COUNT_MAX then
    return COUNT_MAX;
  else
    return n;
  end;
end;

function pipe_empty(): boolean;
begin
  for a: age_t do
    if pipe[a].kind != IDLE | other[a] then
      return false;
    end;
  end;
  return true;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if miss[e].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function live(e: entry_t): boolean;
begin
  return miss[e].state != FREE & !miss[e].stale;
end;

-- read data patched by the youngest older write within reach
function forwarded(a: age_t): word_t;
begin
  for b: age_t do
    if b > a & b <= a + FORWARD_DEPTH then
      if pipe[b].kind != IDLE then
        if pipe[b].write then
          return pipe[b].data;
        end;
      end;
    end;
  end;
  return pipe[a].read;
end;

function group_forwarded(a: age_t): group_t;
begin
  for b: age_t do
    if b > a & b <= a + GCT_FORWARD_DEPTH then
      if pipe[b].kind = ACTIVATE then
        if pipe[b].group_write then
          return pipe[b].group_data;
        end;
      end;
    end;
  end;
  return pipe[a].group_read;
end;

procedure clear_slot(a: age_t);
begin
  pipe[a].kind := IDLE;
  undefine pipe[a].row;
  undefine pipe[a].entry;
  undefine pipe[a].action;
  undefine pipe[a].read;
  undefine pipe[a].data;
  undefine pipe[a].write;
  undefine pipe[a].group_read;
  undefine pipe[a].group_data;
  undefine pipe[a].group_write;
end;

procedure clear_word(var x: word_t);
begin
  for w: way_index_t do
    x.way[w].valid := false;
    undefine x.way[w].row;
    undefine x.way[w].count;
  end;
  x.lru := 0;
end;

procedure touch(var x: word_t; w: way_index_t);
begin
  x.lru := WAYS - 1 - w;
end;

-- a valid victim leaves for the write queue
procedure place(var x: word_t; r: tag_t; c: count_t);
var w: way_index_t;
begin
  w := choose(x, r);
  x.way[w].valid := true;
  x.way[w].row := r;
  x.way[w].count := c;
  touch(x, w);
end;

procedure count_up(var x: word_t; r: tag_t);
begin
  for w: way_index_t do
    if x.way[w].valid then
      if x.way[w].row = r then
        x.way[w].count := saturate(x.way[w].count + 1);
        touch(x, w);
      end;
    end;
  end;
end;

procedure free_entry(e: entry_t);
begin
  miss[e].state := FREE;
  undefine miss[e].row;
  undefine miss[e].pending;
  undefine miss[e].stale;
end;

-- compare stage of an activate of the modelled group
procedure group_compare(a: age_t; view: word_t);
var g: group_t;
    r: row_t;
    found: boolean;
begin
  r := pipe[a].row;
  g := group_forwarded(a);
  if g != ref_group then
    error "group count read is stale";
  end;

  if g < GROUP_THRESHOLD then
    -- group count, fresh split allocates the row
    pipe[a].group_data := g + 1;
    pipe[a].group_write := true;
    ref_group := g + 1;
    if g + 1 = GROUP_THRESHOLD then
      if holds(view, r) then
        error "fresh split finds its row cached";
      end;
      place(pipe[a].data, r, GROUP_THRESHOLD);
      pipe[a].write := true;
      place(ref_word, r, GROUP_THRESHOLD);
    end;

  elsif holds(view, r) then
    -- hit
    count_up(pipe[a].data, r);
    pipe[a].write := true;
    count_up(ref_word, r);

  else
    -- join the row's entry or take one at JOIN_STAGE
    found := false;
    for e: entry_t do
      if !found & live(e) then
        if miss[e].row = r then
          pipe[a].action := JOIN;
          pipe[a].entry := e;
          found := true;
        end;
      end;
    end;
    if found != ref_miss[r].live then
      error "miss entry match differs from reference";
    end;
    if !found then
      pipe[a].action := ALLOCATE;
    end;
    if ref_miss[r].live then
      ref_miss[r].pending := saturate(ref_miss[r].pending + 1);
    else
      ref_miss[r].live := true;
      ref_miss[r].pending := 1;
    end;
  end;
end;

-- compare stage, both tables
procedure compare(a: age_t);
var view: word_t;
    r: tag_t;
begin
  r := pipe[a].row;
  view := forwarded(a);
  if !same_word(view, ref_word) then
    error "set word read is stale";
  end;
  pipe[a].data := view;
  pipe[a].write := false;
  pipe[a].group_write := false;
  pipe[a].action := NO_ACTION;

  if pipe[a].kind = ACTIVATE & r = ROWS then
    -- other group, already split
    if holds(view, r) then
      count_up(pipe[a].data, r);
      pipe[a].write := true;
      count_up(ref_word, r);
    end;

  elsif pipe[a].kind = ACTIVATE then
    group_compare(a, view);

  elsif r = ROWS then
    -- other group's fill merges or allocates
    if holds(view, r) then
      touch(pipe[a].data, choose(view, r));
      touch(ref_word, choose(ref_word, r));
    else
      place(pipe[a].data, r, 0);
      place(ref_word, r, 0);
    end;
    pipe[a].write := true;

  else
    -- fill, its count is added at FILL_COUNT_STAGE
    if holds(view, r) then
      error "fill finds its own row cached";
    end;
    if !ref_miss[r].live then
      error "fill for a row without a miss entry";
    end;
    place(pipe[a].data, r, 0);
    pipe[a].write := true;
    place(ref_word, r, saturate(GROUP_THRESHOLD + ref_miss[r].pending));
    ref_miss[r].live := false;
    undefine ref_miss[r].pending;
  end;

  undefine pipe[a].read;
  undefine pipe[a].group_read;
  if pipe[a].action = NO_ACTION then
    undefine pipe[a].action;
  end;
  if !pipe[a].write then
    undefine pipe[a].data;
  end;
  if !pipe[a].group_write then
    undefine pipe[a].group_data;
  end;
end;

procedure fill_count(a: age_t);
var e: entry_t;
begin
  e := pipe[a].entry;
  for w: way_index_t do
    if pipe[a].data.way[w].valid then
      if pipe[a].data.way[w].row = pipe[a].row then
        pipe[a].data.way[w].count := saturate(GROUP_THRESHOLD + miss[e].pending);
      end;
    end;
  end;
end;

-- join or new entry of a missed activate
procedure entry_update(a: age_t);
var found: boolean;
    e: entry_t;
begin
  if pipe[a].action = JOIN then
    e := pipe[a].entry;
    if !live(e) then
      error "joined entry has gone";
    end;
    miss[e].pending := saturate(miss[e].pending + 1);
  elsif pipe[a].action = ALLOCATE then
    found := false;
    for f: entry_t do
      if !found & miss[f].state = FREE then
        miss[f].state := WAIT_READ;
        miss[f].row := pipe[a].row;
        miss[f].pending := 1;
        miss[f].stale := false;
        found := true;
      end;
    end;
    if !found then
      error "no free miss entry";
    end;
  end;
  undefine pipe[a].action;
  undefine pipe[a].entry;
end;

procedure use(var reads: port_use_t; var writes: port_use_t; read: boolean);
begin
  if read then
    reads := reads + 1;
  else
    writes := writes + 1;
  end;
end;

startstate "reset"
begin
  odd := true;
  clear_word(word);
  clear_word(ref_word);
  group := 0;
  ref_group := 0;
  for a: age_t do
    clear_slot(a);
    other[a] := false;
  end;
  for e: entry_t do
    free_entry(e);
  end;
  for r: row_t do
    ref_miss[r].live := false;
    undefine ref_miss[r].pending;
  end;
end;

-- one clock cycle, slot inputs are taken on odd cycles
ruleset input: input_t; fill: fill_t; response: response_t; sweep: boolean do
  rule "cycle"
    (odd | (input = NONE & fill = NO_FILL & !sweep))
    & (fill = NO_FILL
       | ((input = NONE | input = OTHER_MACRO)
          & (fill = OTHER_FILL | miss[fill].state = READY)))
    & (response = NO_RESPONSE | miss[response].state = WAIT_READ)
    & ((input != ROW0 & input != ROW1)
       | free_entries() > (pipe[0].kind = ACTIVATE ? 1 : 0))
    & (!sweep | (input = NONE & fill = NO_FILL & pipe_empty()))
  ==>
  var reads0: port_use_t;
      writes0: port_use_t;
      reads1: port_use_t;
      writes1: port_use_t;
      group_reads: port_use_t;
      group_writes: port_use_t;
      s: stage_t;
  begin
    reads0 := 0;
    writes0 := 0;
    reads1 := 0;
    writes1 := 0;
    group_reads := 0;
    group_writes := 0;

    -- slot boundary
    if odd then
      for a := AGES-1 to 1 by -1 do
        pipe[a] := pipe[a-1];
        other[a] := other[a-1];
      end;
      clear_slot(0);

      if input = ROW0 | input = ROW1 | input = OTHER_ROW then
        pipe[0].kind := ACTIVATE;
        pipe[0].row := (input = ROW0 ? 0 : (input = ROW1 ? 1 : ROWS));
      elsif fill = OTHER_FILL then
        pipe[0].kind := FILL;
        pipe[0].row := ROWS;
      elsif fill != NO_FILL then
        pipe[0].kind := FILL;
        pipe[0].row := miss[fill].row;
        pipe[0].entry := fill;
        miss[fill].state := FILLING;
      end;
      other[0] := input = OTHER_MACRO;
    end;

    -- stages
    for a: age_t do
      s := stage(a);
      if pipe[a].kind != IDLE then
        if s = 1 then
          use(reads0, writes0, true);
          pipe[a].read := word;
          if pipe[a].kind = ACTIVATE & pipe[a].row != ROWS then
            use(group_reads, group_writes, true);
            pipe[a].group_read := group;
          end;
        elsif s = 3 then
          compare(a);
        end;
        if pipe[a].kind = FILL & pipe[a].row != ROWS then
          if s = FILL_COUNT_STAGE then
            fill_count(a);
          end;
          -- the entry stops matching as the filled word is registered
          if s = RELEASE_STAGE then
            free_entry(pipe[a].entry);
            undefine pipe[a].entry;
          end;
        end;
        if s = JOIN_STAGE & pipe[a].kind = ACTIVATE then
          if !isundefined(pipe[a].action) then
            entry_update(a);
          end;
        end;
        if s = GCT_WRITE_STAGE & pipe[a].kind = ACTIVATE then
          if pipe[a].group_write then
            use(group_reads, group_writes, false);
            group := pipe[a].group_data;
          end;
        end;
        if s = WRITE_STAGE then
          if pipe[a].write then
            use(reads0, writes0, false);
            word := pipe[a].data;
          end;
        end;
      end;
      if other[a] then
        if s = 1 then
          use(reads1, writes1, true);
        elsif s = WRITE_STAGE then
          use(reads1, writes1, false);
        end;
      end;
    end;

    -- retire slots once no younger compare can forward from them
    for a: age_t do
      if stage(a) >= RETIRE_STAGE then
        if pipe[a].kind != IDLE then
          clear_slot(a);
        end;
        other[a] := false;
      end;
    end;

    -- window start sweep, the pipeline is empty
    if sweep then
      clear_word(word);
      group := 0;
      use(reads0, writes0, false);
      use(reads1, writes1, false);
      use(group_reads, group_writes, false);
      for e: entry_t do
        if miss[e].state = WAIT_READ then
          miss[e].stale := true;
          undefine miss[e].row;
          undefine miss[e].pending;
        elsif miss[e].state = READY then
          free_entry(e);
        end;
      end;
      clear_word(ref_word);
      ref_group := 0;
      for r: row_t do
        ref_miss[r].live := false;
        undefine ref_miss[r].pending;
      end;
    end;

    -- table response
    if response != NO_RESPONSE then
      if miss[response].stale then
        free_entry(response);
      else
        miss[response].state := READY;
      end;
    end;

    -- macro ports
    if reads0 > 0 & writes0 > 0 then
      error "RCC macro 0 read and written in one cycle";
    end;
    if reads1 > 0 & writes1 > 0 then
      error "RCC macro 1 read and written in one cycle";
    end;
    if group_reads > 0 & group_writes > 0 then
      error "GCT macro read and written in one cycle";
    end;
    if reads0 > 1 | writes0 > 1 | reads1 > 1 | writes1 > 1
       | group_reads > 1 | group_writes > 1 then
      error "two accesses to one macro port in one cycle";
    end;

    odd := !odd;
  end;
end;

-- ownership
invariant "one way per row"
  forall v: way_index_t do
    forall w: way_index_t do
      (v != w & word.way[v].valid & word.way[w].valid)
        -> word.way[v].row != word.way[w].row
    end
  end;

invariant "one entry per row"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & live(e) & live(f)) -> miss[e].row != miss[f].row
    end
  end;

-- nothing lost once the pipeline is empty
invariant "tables match the reference when idle"
  pipe_empty() ->
    same_word(word, ref_word) & group = ref_group
    & forall r: row_t do
        ref_miss[r].live
          = exists e: entry_t do live(e) & miss[e].row = r end
      end
    & forall e: entry_t do
        live(e) -> miss[e].pending = ref_miss[miss[e].row].pending
      end;

-- reached
cover "fill beside an activate of the other macro"
  pipe[0].kind = FILL & other[0];

cover "activate right behind its row's fill"
  pipe[0].kind = ACTIVATE & pipe[1].kind = FILL & pipe[0].row = pipe[1].row;

cover "activate joins while its row's fill is in flight"
  exists e: entry_t do miss[e].state = FILLING & miss[e].pending > 1 end;

cover "fresh split behind a group count update"
  pipe[0].kind = ACTIVATE & pipe[1].kind = ACTIVATE
  & pipe[0].row != ROWS & pipe[1].row != ROWS & group = GROUP_THRESHOLD - 1;

cover "set shared with another group's row"
  word.way[0].valid & word.way[1].valid
  & (word.way[0].row = ROWS | word.way[1].row = ROWS);

cover "stale entry after the sweep"
  exists e: entry_t do miss[e].state = WAIT_READ & miss[e].stale end;

cover "count saturated"
  exists w: way_index_t do word.way[w].valid & word.way[w].count = COUNT_MAX end;
