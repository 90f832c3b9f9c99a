// Counts of one channel as the interface document defines them. The model
// follows the tracker through what the ports show: activates, table reads,
// responses, write-backs and refresh requests. Where the specification leaves
// the tracker a choice, a count is kept as an interval and a request as a
// range of activates that may have caused it.
//
// Bounds on requests, with T = ROW_THRESHOLD, G = GROUP_THRESHOLD and A the
// activates of a row since its last request point (window start, the hit that
// reached T, or the fill that reached T):
//   tracker count c stays within A <= c <= A + G, because a row starts at G
//   at its fresh split or first fill and a refill restarts at max(stored, G)
//   lower: a request needs c >= T, so A >= T - G when it is caused
//   upper: a hit requests at c = T, so A <= T; a fill requests with
//          A <= T - 1 + P, where P is the fill's pending count (its miss plus
//          the activates that joined it), so A <= T + J with J = P - 1
//   trailing: a row with no fill outstanding and no request due has A <= T - 1
// J is the margin that the specification states for rows whose activates the
// stimulus keeps at least tRC (38 cycles) apart, 4 for a fill that gets a slot
// within the usual wait and 5 for a lone starved fill, and the activates that
// really joined the fill for rows hammered faster than a DRAM allows. For the tRC rows the cause of a
// request also lies less than TRC_LATENCY cycles before the request is seen.
// An entry that carries the current window number without a write of this
// window (left from 64 windows earlier, or preloaded) may raise c above A + G,
// so the lower bound is not applied to such a row.
//
// Victim activates of a taken request are marked; the model keeps the owed
// victims and matches each marked activate against them. A miss falls back to
// a request for its row when four or fewer entries are free, and a join that
// would take an entry past 1 + J activates does too. Where the free entries,
// the write queue or the request queue at an update stage lie between the
// model's bounds, the row is left loose: its reads, requests and write-backs
// are accepted and its count is no longer checked until the next window.
//
// A miss takes the free miss entry with the lowest index at the end of its
// update stage, and its table read carries that entry as its tag. To know when
// an entry frees, the model issues fills as the tracker does: an entry is ready
// three cycles after its response, each cache macro offers its lowest ready
// entry, macro 0 first, in a read phase whose activate leaves the macro free,
// and the entry frees at the end of the fill's update stage. A fill that evicts
// a dirty way while the write queue is full and the request queue has no room
// is held, and it is offered again only once either queue has one entry to
// spare. No fill issues during a window start. The ports do not show which
// cycles are read phases, so both are followed until a hit request six cycles
// after its activate settles it. With the phase known, a fill settles its row
// at its update stage. Its request is queued there or deferred by the room
// that the request queue had at the start of that cycle, counted from every
// push the model predicts and every take seen at the port. Where the queues
// leave a hold in doubt, the entries whose fills wait stay in doubt until they
// are taken again, and a read of such an entry goes to the row with the oldest
// miss that may hold it.

class act_ref_model;

  localparam int ST_NONE = 0;
  localparam int ST_MISS = 1;
  localparam int ST_SETTLE = 2;
  localparam int ST_RES = 3;
  localparam int ST_EVICT = 4;

  localparam int MISS_ENTRIES = 32;
  localparam int MIN_LATENCY = 2;
  localparam int ORDER_SLACK = 64;
  localparam int HISTORY = 256;
  localparam int TRC_LATENCY = 32;
  localparam int VICTIMS = 4;
  localparam int KEPT_ENTRIES = 4;
  localparam int JOIN_LIMIT = 7;
  localparam int QUEUE_DEPTH = 12;
  localparam int WRITE_DEPTH = 8;
  localparam int RESERVE = 3;

  typedef struct {
    int st;
    int lo;
    int hi;
    int pend;
    int amb;
    int base;
    int tag;
    longint t_miss;
    longint t_rsp;
    longint t_ev;
    int n;
    int n_rsp;
    int open_ia;
    longint open_t;
    longint at[$];
    int e_c;
    int l_c;
    int joins;
    bit alias_;
    bit clean;
    int nfree;
    longint t_free;
    longint t_fill;
    bit deferred;
    bit maybe_def;
    bit maybe;
    bit loose;
    int entry;
    bit [31:0] cand;
  } row_t;

  typedef struct {
    int key;
    int ia;
    int ib;
    longint ta;
    longint tb;
    bit fill;
    bit optional_;
    bit matched;
    bit early;
    bit quiet;
    int gen;
    longint push0;
    longint push1;
  } pred_t;

  typedef struct {
    int key;
    int win;
    int lo;
    int hi;
    bit open_;
    int rt;
    longint t;
    bit matched;
    int entry;
    bit decide;
    longint push0;
    longint push1;
  } wexp_t;

  typedef struct {
    bit busy;
    bit stale;
    int sc;
    int key;
    longint t;
  } tag_t;

  // miss entries: a row holds a known entry, or one of a candidate set until its read shows which
  localparam int ENTRY_FREE = 0;
  localparam int ENTRY_HELD = 1;
  localparam int ENTRY_UNSURE = 2;
  localparam int TAKE_DELAY = 5;

  int entry_owner [2][MISS_ENTRIES];
  int unknown_rows [2][$];
  int take_keys [2][$];
  longint take_at [2][$];
  longint n_reads_by_age [2];
  longint n_entries_predicted [2];

  // fill issue, followed under both slot phases until a hit request shows which one the slices use.
  // Phase p has its read phases in the cycles c with c % 2 == p
  localparam int READY_DELAY = 3;
  localparam int WRITE_DEPTH_SPARE = 7;
  bit phase_ok [2];
  longint fill_ready [2][MISS_ENTRIES];
  int fill_key [2][MISS_ENTRIES];
  bit fill_dirty [2][MISS_ENTRIES];
  bit fill_unplaced [2][MISS_ENTRIES];
  longint fill_issue [2][2][MISS_ENTRIES];
  longint fill_freed [2][2][MISS_ENTRIES];
  bit fill_held [2][2][MISS_ENTRIES];
  int fill_candidate [2][2][2];
  bit fill_lost [2][2];
  string fill_lost_why [2][2];
  longint slot_at [2][$];
  int slot_macro [2][$];
  bit slot_busy [2][$];
  bit slot_evict [2][$];
  longint n_fills [2];
  longint n_fills_held [2];
  longint write_at [2];
  longint write_assumed [2];
  longint phase_at;
  longint take_cycle [2];
  longint marked_log [2][$];

  // entries left stale by a window start keep their tag until the response, and the cycle each freed
  bit held_stale [64];
  longint stale_freed [64];

  // applied configuration
  int gt;
  int rt;
  int window;
  int gen;
  bit [15:0] tbase;
  bit [15:0] tbase_old;
  longint t_base_change;
  int settle;
  longint qbusy_until[2];
  bit in_sequence;

  byte unsigned gct[2][8192];
  row_t rows[2][int];
  row_t old_rows[2][int];
  int lru[2][128][$];
  pred_t preds[2][$];
  wexp_t wexp[2][$];
  tag_t tags[64];
  int wrote[2][int];
  longint taken[2][int];
  int settling[2][$];
  int n_open[2];
  int n_tags;
  longint act_at[2];
  int act_macro[2];
  longint prev_act_at[2];
  int trc_row[2][int];

  // event totals, never cleared: definite and possible
  longint n_act[2];
  longint n_split[2];
  longint n_hit_lo[2];
  longint n_hit_hi[2];
  longint n_miss_lo[2];
  longint n_miss_hi[2];
  longint n_reads[2];

  // owed victims of the last taken request
  int owed_key [2][VICTIMS];
  bit owed_on [2][VICTIMS];
  bit offered [2];
  bit port_write [2];
  longint marked_at [2];
  bit loose_keys [2][int];
  int n_maybe [2];
  longint n_fallback [2];
  longint n_uncounted [2];
  longint n_marked [2];
  bit loose [2];
  int loose_windows [2];
  longint loose_at [2];
  string loose_why [2];
  int used_hist [2][256];
  int used_low_hist [2][256];
  bit maybe_blind [2];

  int errors;
  int trace_key;
  int ambiguous_reads;

  function new();
    gt = 64;
    rt = 256;
    window = 0;
    gen = 0;
    tbase = 0;
    tbase_old = 0;
    t_base_change = -100000;
    settle = 32;
    qbusy_until[0] = -1000;
    qbusy_until[1] = -1000;
    in_sequence = 0;
    errors = 0;
    trace_key = -1;
    for (int sc = 0; sc < 2; sc++) begin
      act_at[sc] = -10;
      prev_act_at[sc] = -10;
      act_macro[sc] = 0;
    end
    n_tags = 0;
    ambiguous_reads = 0;
    for (int sc = 0; sc < 2; sc++) begin
      loose[sc] = 0;
      loose_windows[sc] = 0;
      loose_at[sc] = -1;
      loose_why[sc] = "";
      maybe_blind[sc] = 0;
      for (int i = 0; i < 256; i++) begin
        used_hist[sc][i] = 0;
        used_low_hist[sc][i] = 0;
      end
      offered[sc] = 0;
      marked_at[sc] = -100;
      n_fallback[sc] = 0;
      n_uncounted[sc] = 0;
      n_marked[sc] = 0;
      for (int i = 0; i < VICTIMS; i++) owed_on[sc][i] = 0;
      n_act[sc] = 0;
      n_split[sc] = 0;
      n_hit_lo[sc] = 0;
      n_hit_hi[sc] = 0;
      n_miss_lo[sc] = 0;
      n_miss_hi[sc] = 0;
      n_reads[sc] = 0;
      n_reads_by_age[sc] = 0;
      n_entries_predicted[sc] = 0;
    end
    phase_ok[0] = 1;
    phase_ok[1] = 1;
    phase_at = -1;
    for (int sc = 0; sc < 2; sc++) begin
      n_fills[sc] = 0;
      n_fills_held[sc] = 0;
      write_at[sc] = -1;
      write_assumed[sc] = -1;
      take_cycle[sc] = -1;
    end
    clear_tables();
    for (int t = 0; t < 64; t++) begin
      tags[t] = '{busy: 0, stale: 0, sc: 0, key: 0, t: 0};
      stale_freed[t] = -100;
    end
  endfunction

  function void fail(longint now, string msg);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", now, msg);
  endfunction

  function string row_name(int sc, int key);
    return $sformatf("sc%0d bank %0d row 0x%04h", sc, key >> 16, key & 16'hffff);
  endfunction

  function void clear_tables();
    for (int sc = 0; sc < 2; sc++) begin
      for (int g = 0; g < 8192; g++) gct[sc][g] = 0;
      for (int s = 0; s < 128; s++) lru[sc][s].delete();
      rows[sc].delete();
      settling[sc].delete();
      n_open[sc] = 0;
      n_maybe[sc] = 0;
      for (int e = 0; e < MISS_ENTRIES; e++) entry_owner[sc][e] = -1;
      unknown_rows[sc].delete();
      take_keys[sc].delete();
      take_at[sc].delete();
      slot_at[sc].delete();
      slot_macro[sc].delete();
      slot_busy[sc].delete();
      slot_evict[sc].delete();
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        fill_ready[sc][e] = -1;
        fill_key[sc][e] = -1;
        fill_dirty[sc][e] = 0;
        fill_unplaced[sc][e] = 0;
      end
      for (int p = 0; p < 2; p++) begin
        fill_lost[p][sc] = 0;
        fill_candidate[p][sc][0] = -1;
        fill_candidate[p][sc][1] = -1;
        for (int e = 0; e < MISS_ENTRIES; e++) begin
          fill_issue[p][sc][e] = -1;
          fill_freed[p][sc][e] = -1;
          fill_held[p][sc][e] = 0;
        end
      end
    end
  endfunction

  function row_t new_row();
    row_t r;
    r.st = ST_NONE;
    r.lo = 0;
    r.hi = 0;
    r.pend = 0;
    r.amb = 0;
    r.base = 0;
    r.tag = -1;
    r.t_miss = 0;
    r.t_rsp = 0;
    r.t_ev = -100000;
    r.n = 0;
    r.n_rsp = 0;
    r.open_ia = -1;
    r.open_t = 0;
    r.e_c = 0;
    r.l_c = 0;
    r.joins = 0;
    r.alias_ = 0;
    r.clean = 0;
    r.nfree = 0;
    r.t_free = 0;
    r.t_fill = -1;
    r.deferred = 0;
    r.maybe_def = 0;
    r.maybe = 0;
    r.loose = 0;
    r.entry = -1;
    r.cand = 0;
    return r;
  endfunction

  // queries for the stimulus

  function int row_state(int sc, int key);
    if (!rows[sc].exists(key)) return ST_NONE;
    return rows[sc][key].st;
  endfunction

  function bit group_split(int sc, int bank, int row);
    return gct[sc][{bank[5:0], row[15:9]}] == 255;
  endfunction

  function int group_count(int sc, int bank, int row);
    return gct[sc][{bank[5:0], row[15:9]}];
  endfunction

  function bit row_exact(int sc, int key);
    if (!rows[sc].exists(key)) return 1;
    return rows[sc][key].lo == rows[sc][key].hi && rows[sc][key].open_ia < 0;
  endfunction

  function int row_count(int sc, int key);
    if (!rows[sc].exists(key)) return 0;
    return rows[sc][key].hi;
  endfunction

  // a new miss to this word would make a second outstanding read of it
  function bit word_busy(int sc, int key);
    for (int lane = 0; lane < 4; lane++) begin
      int k;
      k = {key[21:2], lane[1:0]};
      if (k != key && rows[sc].exists(k)) begin
        if (rows[sc][k].st == ST_MISS) return 1;
      end
    end
    return 0;
  endfunction

  // the row's next activate has a certain outcome
  function bit row_quiet(int sc, int key, longint now);
    if (!rows[sc].exists(key)) return 1;
    if (rows[sc][key].st == ST_SETTLE) return 0;
    if (rows[sc][key].st == ST_EVICT) return 0;
    if (rows[sc][key].st == ST_RES && rows[sc][key].t_rsp + settle > now && rows[sc][key].t_rsp > 0) return 0;
    return 1;
  endfunction

  function int set_fill(int sc, int set);
    return lru[sc][set].size();
  endfunction

  function int outstanding_reads(int sc);
    int n;
    n = 0;
    for (int t = 0; t < 64; t++) if (tags[t].busy && tags[t].sc == sc) n++;
    return n;
  endfunction

  function int open_entries(int sc);
    return n_open[sc];
  endfunction

  function int pending_requests(int sc);
    int n;
    n = 0;
    for (int i = 0; i < preds[sc].size(); i++) if (!preds[sc][i].matched && !preds[sc][i].optional_) n++;
    return n;
  endfunction

  function int pending_writes(int sc);
    int n;
    n = 0;
    for (int i = 0; i < wexp[sc].size(); i++) if (!wexp[sc][i].matched) n++;
    return n;
  endfunction

  function string first_write_due();
    for (int sc = 0; sc < 2; sc++) for (int i = 0; i < wexp[sc].size(); i++) begin
      if (!wexp[sc][i].matched) return $sformatf(" (first %s, evicted cycle %0d)", row_name(sc, wexp[sc][i].key), wexp[sc][i].t);
    end
    return "";
  endfunction

  function bit busy();
    return n_open[0] != 0 || n_open[1] != 0 || n_tags != 0;
  endfunction

  // cache

  function void touch(int sc, int key);
    int set;
    set = key & 127;
    for (int i = 0; i < lru[sc][set].size(); i++) begin
      if (lru[sc][set][i] == key) begin
        lru[sc][set].delete(i);
        break;
      end
    end
    lru[sc][set].push_back(key);
  endfunction

  function void evict(int sc, int key, longint now, bit by_fill = 0, int filler = -1);
    wexp_t w;
    if (rows[sc][key].st == ST_SETTLE) finalize(sc, key, now);
    if (key == trace_key) trace(sc, key, now, "evicted");
    // a way placed by a fresh split stays clean until its first hit
    if (rows[sc][key].clean) begin
      rows[sc][key].st = ST_NONE;
      rows[sc][key].t_ev = now;
      return;
    end
    // with the slot phase known the fill's update stage decides between write-back and request
    if (by_fill && fill_followed(sc)) begin
      if (key == trace_key) trace(sc, key, now, "evicted by a fill, write-back or request at its update stage");
    end else if (by_fill) begin
      int wf;
      wf = write_full(sc);
      if (wf == 2) go_loose(sc, now, "fill evicts a dirty way with the write queue nearly full");
      if (wf == 1) begin
        if (key == trace_key) trace(sc, key, now, "write-back replaced by a request");
        predict(sc, key, rows[sc][key].n, rows[sc][key].n, now, now, 1, 0);
        preds[sc][$].early = 1;
        rows[sc][key].st = ST_NONE;
        rows[sc][key].t_ev = now;
        return;
      end
    end
    w.key = key;
    w.win = window;
    w.lo = rows[sc][key].lo;
    w.hi = rows[sc][key].hi;
    w.open_ = rows[sc][key].open_ia >= 0 && !rows[sc][key].deferred && !rows[sc][key].maybe_def;
    w.rt = rt;
    w.t = now;
    w.matched = 0;
    w.entry = by_fill ? filler : -1;
    w.decide = by_fill && fill_followed(sc);
    w.push0 = by_fill ? -1 : update_edge(now, 0);
    w.push1 = by_fill ? -1 : update_edge(now, 1);
    wexp[sc].push_back(w);
    if (rows[sc][key].deferred || rows[sc][key].maybe_def) rows[sc][key].open_ia = -1;
    rows[sc][key].deferred = 0;
    rows[sc][key].maybe_def = 0;
    rows[sc][key].st = ST_EVICT;
    rows[sc][key].t_ev = now;
  endfunction

  // place a row in its set, evicting the least recently used way when full
  function void place(int sc, int key, longint now, bit by_fill = 0, int filler = -1);
    int set;
    set = key & 127;
    for (int i = 0; i < lru[sc][set].size(); i++) begin
      if (lru[sc][set][i] == key) begin
        fail(now, $sformatf("model: %s placed twice", row_name(sc, key)));
        return;
      end
    end
    if (lru[sc][set].size() >= 8) begin
      int victim;
      victim = lru[sc][set].pop_front();
      evict(sc, victim, now, by_fill, filler);
    end
    lru[sc][set].push_back(key);
  endfunction

  function void remove_from_set(int sc, int key);
    int set;
    set = key & 127;
    for (int i = 0; i < lru[sc][set].size(); i++) begin
      if (lru[sc][set][i] == key) begin
        lru[sc][set].delete(i);
        return;
      end
    end
  endfunction

  function void predict(int sc, int key, int ia, int ib, longint ta, longint tb, bit fill, bit optional_);
    pred_t p;
    if (key == trace_key) trace(sc, key, tb, $sformatf("request due, activates %0d..%0d", ia, ib));
    p.key = key;
    p.ia = ia;
    p.ib = ib;
    p.ta = ta;
    p.tb = tb;
    p.fill = fill;
    p.optional_ = optional_;
    p.matched = 0;
    p.early = 0;
    p.quiet = queue_used_hi(sc) == 0 && owed_count(sc) == 0;
    p.gen = gen;
    p.push0 = fill ? -1 : update_edge(tb, 0);
    p.push1 = fill ? -1 : update_edge(tb, 1);
    preds[sc].push_back(p);
  endfunction

  // one more activate on a resident row; the count interval may straddle T
  function void count_hit(int sc, int key, longint now, bit victim = 0);
    // a fill that may have deferred: this hit queues the request if it did
    if (rows[sc][key].maybe_def) begin
      if (victim && maybe_blind[sc]) begin
        go_loose(sc, now, "blind victim of a row whose request may be deferred");
        return;
      end
      for (int i = 0; i < preds[sc].size(); i++) begin
        if (!preds[sc][i].matched && preds[sc][i].optional_ && preds[sc][i].key == key) begin
          preds[sc][i].optional_ = 0;
          preds[sc][i].tb = now;
          preds[sc][i].ib = rows[sc][key].n;
          break;
        end
      end
      rows[sc][key].maybe_def = 0;
      rows[sc][key].open_ia = -1;
      rows[sc][key].lo = 0;
      rows[sc][key].hi = 1;
      return;
    end
    // a deferred row queues its request at its next hit, unless a blind victim finds no room
    if (rows[sc][key].deferred) begin
      if (victim && maybe_blind[sc]) begin
        int qs;
        qs = queue_room_state(sc, now - 2, now, 1);
        if (qs == 2) begin
          go_loose(sc, now, "blind victim of a deferred row");
          return;
        end
        if (qs == 1) begin
          if (rows[sc][key].lo < 1023) rows[sc][key].lo++;
          if (rows[sc][key].hi < 1023) rows[sc][key].hi++;
          return;
        end
      end
      predict(sc, key, rows[sc][key].open_ia, rows[sc][key].n, rows[sc][key].open_t, now, 0, 0);
      rows[sc][key].lo = 0;
      rows[sc][key].hi = 0;
      rows[sc][key].open_ia = -1;
      rows[sc][key].deferred = 0;
      return;
    end
    rows[sc][key].lo++;
    rows[sc][key].hi++;
    if (rows[sc][key].open_ia < 0 && rows[sc][key].hi >= rt) begin
      rows[sc][key].open_ia = rows[sc][key].n;
      rows[sc][key].open_t = now;
    end
    if (rows[sc][key].open_ia >= 0 && rows[sc][key].lo >= rt) begin
      if (victim && maybe_blind[sc]) begin
        int qs;
        qs = queue_room_state(sc, now - 2, now, 1);
        if (qs == 2) begin
          go_loose(sc, now, "blind victim reaches the threshold");
          return;
        end
        if (qs == 1) begin
          rows[sc][key].deferred = 1;
          return;
        end
      end
      predict(sc, key, rows[sc][key].open_ia, rows[sc][key].n, rows[sc][key].open_t, now, 0, 0);
      rows[sc][key].lo -= rt;
      rows[sc][key].hi -= rt;
      rows[sc][key].open_ia = -1;
    end
  endfunction

  function longint act_time(int sc, int key, int index);
    int first;
    first = rows[sc][key].n - rows[sc][key].at.size() + 1;
    if (index < first) return rows[sc][key].at[0];
    if (index > rows[sc][key].n) return rows[sc][key].at[$];
    return rows[sc][key].at[index - first];
  endfunction

  // activates of the row sampled at or before cycle t
  function int acts_before(int sc, int key, longint t);
    int k;
    k = rows[sc][key].n;
    for (int i = rows[sc][key].at.size() - 1; i >= 0; i--) begin
      if (rows[sc][key].at[i] <= t) break;
      k--;
    end
    return k;
  endfunction

  // the fill of a row is known once no activate can still join it
  function void finalize(int sc, int key, longint now, int room = -1);
    int tot_lo;
    int tot_hi;
    int amb;
    int n_preds;
    n_preds = preds[sc].size();
    if (key == trace_key) trace(sc, key, now, "fill");
    amb = rows[sc][key].amb;
    tot_lo = rows[sc][key].base + rows[sc][key].pend;
    tot_hi = tot_lo + amb;
    if (tot_hi > 1023) tot_hi = 1023;
    if (tot_lo > 1023) tot_lo = 1023;
    if (rows[sc][key].pend - 1 + amb > rows[sc][key].joins) rows[sc][key].joins = rows[sc][key].pend - 1 + amb;
    if (tot_hi >= rt) begin
      int qs;
      qs = room >= 0 ? room : queue_room_state(sc, rows[sc][key].t_rsp, now, 1);
      if (qs == 2 && tot_lo < rt) go_loose(sc, now, "fill near the threshold with the queue near its reserve");
      if (qs == 1 && tot_lo < rt) go_loose(sc, now, "fill near the threshold with the queue at its reserve");
      // the queue may or may not have room: the request comes now or at the row's next hit
      if (qs == 2 && tot_lo >= rt) begin
        if (key == trace_key) trace(sc, key, now, "request queued or deferred");
        predict(sc, key, rows[sc][key].n_rsp, rows[sc][key].n, rows[sc][key].t_rsp, now, 1, 1);
        rows[sc][key].maybe_def = 1;
        rows[sc][key].open_ia = rows[sc][key].n_rsp;
        rows[sc][key].open_t = rows[sc][key].t_rsp;
        rows[sc][key].lo = 0;
        rows[sc][key].hi = tot_hi;
        rows[sc][key].st = ST_RES;
        rows[sc][key].amb = 0;
        rows[sc][key].pend = 0;
        n_open[sc]--;
        for (int i = 0; i < settling[sc].size(); i++) begin
          if (settling[sc][i] == key) begin
            settling[sc].delete(i);
            break;
          end
        end
        return;
      end
      if (qs == 1 && tot_lo >= rt) begin
        // no room: the count stays in the way and the row's next hit queues the request
        if (key == trace_key) trace(sc, key, now, "request deferred");
        rows[sc][key].deferred = 1;
        rows[sc][key].open_ia = rows[sc][key].n_rsp;
        rows[sc][key].open_t = rows[sc][key].t_rsp;
        rows[sc][key].lo = tot_lo;
        rows[sc][key].hi = tot_hi;
        rows[sc][key].st = ST_RES;
        rows[sc][key].amb = 0;
        rows[sc][key].pend = 0;
        n_open[sc]--;
        for (int i = 0; i < settling[sc].size(); i++) begin
          if (settling[sc][i] == key) begin
            settling[sc].delete(i);
            break;
          end
        end
        return;
      end
    end
    if (tot_hi < rt) begin
      rows[sc][key].lo = tot_hi;
      rows[sc][key].hi = tot_hi;
    end else if (tot_lo >= rt) begin
      predict(sc, key, rows[sc][key].n_rsp, rows[sc][key].n, rows[sc][key].t_rsp, now, 1, 0);
      rows[sc][key].lo = 0;
      rows[sc][key].hi = amb;
    end else begin
      int ix;
      ix = rows[sc][key].n_rsp + (rt - tot_lo);
      predict(sc, key, ix, rows[sc][key].n, act_time(sc, key, ix), now, 1, 0);
      rows[sc][key].lo = 0;
      rows[sc][key].hi = tot_hi - rt;
    end
    rows[sc][key].open_ia = -1;
    rows[sc][key].st = ST_RES;
    rows[sc][key].amb = 0;
    rows[sc][key].pend = 0;
    n_open[sc]--;
    for (int i = 0; i < settling[sc].size(); i++) begin
      if (settling[sc][i] == key) begin
        settling[sc].delete(i);
        break;
      end
    end
    if (preds[sc].size() > n_preds && rows[sc][key].t_fill >= rows[sc][key].t_rsp) begin
      preds[sc][$].push0 = rows[sc][key].t_fill;
      preds[sc][$].push1 = rows[sc][key].t_fill;
    end
  endfunction

  // events, called in cycle order: responses, activates, reads, tick

  function void trace(int sc, int key, longint now, string what);
    if (key != trace_key) return;
    if (rows[sc].exists(key)) $display("trace cycle %0d: %s %s: state %0d count %0d..%0d pending %0d+%0d n %0d", now, row_name(sc, key), what,
                                       rows[sc][key].st, rows[sc][key].lo, rows[sc][key].hi, rows[sc][key].pend, rows[sc][key].amb, rows[sc][key].n);
    else $display("trace cycle %0d: %s %s", now, row_name(sc, key), what);
  endfunction


  // a state that the model cannot settle from the ports: stop predicting this
  // subchannel's rows until the second window start from now
  function void go_loose(int sc, longint now, string why, int windows = 2);
    if (!loose[sc]) begin
      loose_at[sc] = now;
      loose_why[sc] = $sformatf("%s (entries %0d to %0d free, queue %0d used, %0d owed)", why, free_lo(sc), free_hi(sc), queue_used_hi(sc), owed_count(sc));
      if (key_trace_on()) $display("trace cycle %0d: sc%0d loose: %s", now, sc, why);
      for (int i = 0; i < preds[sc].size(); i++) preds[sc][i].optional_ = 1;
      for (int i = 0; i < wexp[sc].size(); i++) wexp[sc][i].lo = -1;
    end
    loose[sc] = 1;
    if (loose_windows[sc] < windows) loose_windows[sc] = windows;
  endfunction

  function bit loose_word(int sc, int word);
    for (int lane = 0; lane < 4; lane++) if (loose_keys[sc].exists({word[19:0], lane[1:0]})) return 1;
    return 0;
  endfunction

  function bit key_trace_on();
    return trace_key >= 0;
  endfunction

  // requests in the queue, the one at the port included, and owed victims
  function int queue_used_hi(int sc);
    int n;
    n = offered[sc];
    for (int i = 0; i < preds[sc].size(); i++) if (!preds[sc][i].matched) n++;
    return n;
  endfunction

  function int queue_used_lo(int sc, longint now);
    int n;
    n = offered[sc];
    for (int i = 0; i < preds[sc].size(); i++) if (!preds[sc][i].matched && !preds[sc][i].optional_ && preds[sc][i].tb + 6 <= now) n++;
    return n;
  endfunction

  function int owed_count(int sc);
    int n;
    n = 0;
    for (int i = 0; i < VICTIMS; i++) n += owed_on[sc][i];
    return n;
  endfunction

  function int free_lo(int sc);
    return MISS_ENTRIES - n_open[sc] - stale_entries(sc, 1);
  endfunction

  function int free_hi(int sc);
    return MISS_ENTRIES - n_open[sc] - stale_entries(sc, 0) + settling[sc].size() + n_maybe[sc];
  endfunction

  // a stale entry frees one cycle after its response, so the low count keeps it a little longer
  function int stale_entries(int sc, bit late);
    int n;
    n = 0;
    for (int t = 0; t < 64; t++) if (t / 32 == sc && (held_stale[t] || (late && act_at[sc] - stale_freed[t] <= 3))) n++;
    return n;
  endfunction

  // 0: the write queue has room, 1: it is full, 2: either. The port's output register holds one
  // more write beyond the queue's eight, of either subchannel
  function int write_full(int sc);
    int n;
    n = pending_writes(sc);
    if (n < WRITE_DEPTH) return 0;
    if (n > WRITE_DEPTH) return 1;
    return port_write[sc] ? 0 : 2;
  endfunction

  // a taken request owes its valid victims
  function void take(int sc, int bank, bit [63:0] victims, bit [3:0] valid, bit tracking, bit blind_possible, longint now);
    offered[sc] = 0;
    take_cycle[sc] = now;
    maybe_blind[sc] = blind_possible;
    for (int i = 0; i < VICTIMS; i++) begin
      owed_on[sc][i] = valid[i] && tracking;
      owed_key[sc][i] = {bank[5:0], victims[16 * i +: 16]};
    end
  endfunction

  // a marked activate: clears its owed victim; returns 0 when it matches none
  function bit marked(int sc, int bank, int row);
    int key;
    key = {bank[5:0], row[15:0]};
    for (int i = 0; i < VICTIMS; i++) begin
      if (owed_on[sc][i] && owed_key[sc][i] == key) begin
        owed_on[sc][i] = 0;
        return 1;
      end
    end
    return 0;
  endfunction

  function void clear_owed(int sc);
    for (int i = 0; i < VICTIMS; i++) owed_on[sc][i] = 0;
  endfunction

  // a request offered while victims are owed: the hold timer released them
  function void release_owed(int sc);
    clear_owed(sc);
  endfunction

  // queue state over the last cycles: 0 room, 1 no room, 2 either
  function int queue_room_state(int sc, longint from, longint now, int extra);
    int hi;
    int lo;
    hi = 0;
    lo = 1000;
    if (now - from > 255) from = now - 255;
    for (longint t = from; t <= now; t++) begin
      if (used_hist[sc][t % 256] > hi) hi = used_hist[sc][t % 256];
      if (used_low_hist[sc][t % 256] < lo) lo = used_low_hist[sc][t % 256];
    end
    if (hi + extra < QUEUE_DEPTH - RESERVE - VICTIMS + 1) return 0;
    if (lo >= QUEUE_DEPTH - RESERVE - VICTIMS + 1) return 1;
    return 2;
  endfunction

  // entry state at the take edge of an activate at the port in cycle p. A filled entry is free for
  // the take when its fill's update stage ended before the take's. A stale entry frees one cycle
  // after its response, and the model allows four
  function int entry_status(int sc, int e, longint now, longint p);
    int k;
    int t;
    int status;
    status = ENTRY_FREE;
    k = entry_owner[sc][e];
    if (k >= 0 && rows[sc].exists(k)) if (rows[sc][k].entry == e) begin
      if (rows[sc][k].st == ST_MISS) status = ENTRY_HELD;
    end
    if (status == ENTRY_FREE && fill_ready[sc][e] >= 0) status = fill_status(sc, e, p);
    t = 32 * sc + e;
    if (held_stale[t]) status = ENTRY_HELD;
    else if (status == ENTRY_FREE && stale_freed[t] >= now - 5) status = ENTRY_UNSURE;
    return status;
  endfunction

  function int fill_status(int sc, int e, longint p);
    int status;
    status = -1;
    for (int ph = 0; ph < 2; ph++) begin
      int s;
      if (!phase_ok[ph]) continue;
      if (fill_lost[ph][sc]) s = ENTRY_UNSURE;
      else if (fill_freed[ph][sc][e] >= 0 && fill_freed[ph][sc][e] < update_edge(p, ph)) s = ENTRY_FREE;
      else s = ENTRY_HELD;
      if (status < 0) status = s;
      else if (status != s) status = ENTRY_UNSURE;
    end
    return status;
  endfunction

  function bit entry_unknown(int sc, int key);
    if (!rows[sc].exists(key)) return 0;
    if (rows[sc][key].st != ST_MISS && rows[sc][key].st != ST_SETTLE) return 0;
    return rows[sc][key].entry < 0;
  endfunction

  // a miss takes the free entry with the lowest index at the end of its update stage
  function void take_entry(int sc, int key, longint now);
    bit [31:0] unsure;
    bit [31:0] below;
    int first;
    if (!rows[sc].exists(key)) return;
    if (rows[sc][key].st != ST_MISS || rows[sc][key].entry >= 0 || rows[sc][key].tag >= 0) return;

    unsure = 0;
    for (int i = unknown_rows[sc].size() - 1; i >= 0; i--) begin
      if (entry_unknown(sc, unknown_rows[sc][i])) unsure |= rows[sc][unknown_rows[sc][i]].cand;
      else unknown_rows[sc].delete(i);
    end

    first = -1;
    below = 0;
    for (int e = 0; e < MISS_ENTRIES && first < 0; e++) begin
      int status;
      status = entry_status(sc, e, now, rows[sc][key].t_miss);
      if (status == ENTRY_FREE && unsure[e]) status = ENTRY_UNSURE;
      if (status == ENTRY_FREE) first = e;
      if (status == ENTRY_UNSURE) below[e] = 1;
    end

    // a miss that may fall back leaves its entry in doubt until its read or request
    if (below == 0 && first >= 0 && !rows[sc][key].maybe) begin
      rows[sc][key].entry = first;
      rows[sc][key].cand = 0;
      entry_owner[sc][first] = key;
      n_entries_predicted[sc]++;
      if (key == trace_key) trace(sc, key, now, $sformatf("takes entry %0d", first));
      return;
    end
    rows[sc][key].cand = below;
    if (first >= 0) rows[sc][key].cand[first] = 1;
    if (rows[sc][key].cand == 0) rows[sc][key].cand = '1;
    unknown_rows[sc].push_back(key);
    if (key == trace_key) trace(sc, key, now, $sformatf("takes one of entries %08h", rows[sc][key].cand));
  endfunction

  function void queue_take(int sc, int key, longint now);
    rows[sc][key].entry = -1;
    rows[sc][key].cand = '1;
    take_keys[sc].push_back(key);
    take_at[sc].push_back(now + TAKE_DELAY);
  endfunction

  // a request for the row at this activate, instead of an entry
  function void fallback(int sc, int key, longint now, string why);
    if (key == trace_key) trace(sc, key, now, why);
    n_fallback[sc]++;
    predict(sc, key, rows[sc][key].n, rows[sc][key].n, now, now, 0, 0);
    preds[sc][$].early = 1;
  endfunction

  function void activate(int sc, int bank, int row, longint now, bit victim = 0);
    int key;
    int g;
    int c;
    int st;
    key = {bank[5:0], row[15:0]};
    g = {bank[5:0], row[15:9]};
    if (key == trace_key) trace(sc, key, now, victim ? "victim activate" : "activate");
    if (!rows[sc].exists(key)) rows[sc][key] = new_row();
    rows[sc][key].n++;
    rows[sc][key].at.push_back(now);
    if (rows[sc][key].at.size() > HISTORY) void'(rows[sc][key].at.pop_front());
    n_act[sc]++;
    if (victim) begin
      n_marked[sc]++;
      marked_at[sc] = now;
      marked_log[sc].push_back(now);
      if (marked_log[sc].size() > 4) void'(marked_log[sc].pop_front());
    end
    if (loose[sc]) loose_keys[sc][key] = 1;
    prev_act_at[sc] = act_at[sc];
    act_at[sc] = now;
    act_macro[sc] = row[0] ^ row[1];
    c = gct[sc][g];
    slot_at[sc].push_back(now);
    slot_macro[sc].push_back(row[0] ^ row[1]);
    slot_busy[sc].push_back(c == 255);
    slot_evict[sc].push_back(0);
    while (slot_at[sc].size() > 4) begin
      void'(slot_at[sc].pop_front());
      void'(slot_macro[sc].pop_front());
      void'(slot_busy[sc].pop_front());
      void'(slot_evict[sc].pop_front());
    end
    if (c != 255) begin
      int nw;
      nw = c + 1;
      if (nw > 254) nw = 254;
      if (nw >= gt) begin
        gct[sc][g] = 255;
        n_split[sc]++;
        if (loose[sc]) return;
        // a fresh split whose way choice is dirty places nothing while the write queue is full
        if (lru[sc][key & 127].size() >= 8) begin
          int lru_key;
          lru_key = lru[sc][key & 127][0];
          if (!rows[sc][lru_key].clean) begin
            int wf;
            wf = write_full(sc);
            // with the port register holding the other subchannel's write the queue stays full
            // unless that write is taken before the update stage, which write() then catches
            if (wf == 2 && port_write[1 - sc]) begin
              wf = 1;
              if (write_assumed[sc] < now + 5) write_assumed[sc] = now + 5;
            end
            if (wf == 2) begin
              go_loose(sc, now, "fresh split with the write queue nearly full");
              return;
            end
            if (wf == 1) begin
              if (key == trace_key) trace(sc, key, now, "fresh split places no way");
              return;
            end
            slot_evict[sc][$] = 1;
          end
        end
        rows[sc][key].st = ST_RES;
        rows[sc][key].lo = gt;
        rows[sc][key].hi = gt;
        rows[sc][key].t_rsp = 0;
        rows[sc][key].clean = 1;
        place(sc, key, now);
      end else begin
        gct[sc][g] = nw;
      end
      return;
    end
    if (loose[sc]) begin
      n_hit_hi[sc]++;
      n_miss_hi[sc]++;
      return;
    end
    st = rows[sc][key].st;
    case (st)
      ST_NONE, ST_EVICT: begin
        n_miss_lo[sc]++;
        n_miss_hi[sc]++;
        if (victim) begin
          // a victim takes one of the kept entries; only a blind request's victim can find none
          if (free_hi(sc) == 0) begin
            if (!maybe_blind[sc]) fail(now, $sformatf("victim %s of a request offered normally finds no miss entry", row_name(sc, key)));
            n_uncounted[sc]++;
            if (key == trace_key) trace(sc, key, now, "victim finds no entry");
            return;
          end
          if (free_lo(sc) == 0 && maybe_blind[sc]) begin
            go_loose(sc, now, "victim miss with the last entry freeing");
            return;
          end
        end else begin
          int in_flight;
          // marked activates behind this one, up to two, count against it at its update stage. A
          // request waiting in the queue can be taken in the next cycle and put its victims there
          in_flight = (owed_count(sc) > 0 || now - marked_at[sc] <= 6 || queue_used_hi(sc) > 0) ? 2 : 0;
          if (free_hi(sc) <= KEPT_ENTRIES) begin
            fallback(sc, key, now, "miss falls back");
            return;
          end
          // entries may free before the update stage: the miss takes one or falls back, and the
          // table read or the request shows which
          if (free_lo(sc) - in_flight <= KEPT_ENTRIES) begin
            if (key == trace_key) trace(sc, key, now, "miss takes an entry or falls back");
            n_open[sc]++;
            n_maybe[sc]++;
            rows[sc][key].st = ST_MISS;
            rows[sc][key].maybe = 1;
            rows[sc][key].pend = 1;
            rows[sc][key].tag = -1;
            rows[sc][key].t_miss = now;
            predict(sc, key, rows[sc][key].n, rows[sc][key].n, now, now, 0, 1);
            preds[sc][$].early = 1;
            queue_take(sc, key, now);
            return;
          end
        end
        n_open[sc]++;
        rows[sc][key].st = ST_MISS;
        rows[sc][key].pend = 1;
        rows[sc][key].tag = -1;
        rows[sc][key].t_miss = now;
        queue_take(sc, key, now);
      end
      ST_MISS: begin
        n_miss_lo[sc]++;
        n_miss_hi[sc]++;
        if (rows[sc][key].maybe) begin
          go_loose(sc, now, "activate to a row whose miss may have fallen back");
          return;
        end
        // a join past 1 + J falls back and the entry's pending count restarts
        if (rows[sc][key].pend >= 1 + JOIN_LIMIT) begin
          rows[sc][key].pend = 0;
          fallback(sc, key, now, "join falls back");
        end else begin
          rows[sc][key].pend++;
        end
      end
      ST_SETTLE: begin
        n_hit_hi[sc]++;
        n_miss_hi[sc]++;
        if (rows[sc][key].pend + rows[sc][key].amb >= 1 + JOIN_LIMIT) begin
          go_loose(sc, now, "join at the limit while the fill lands");
          return;
        end
        rows[sc][key].clean = 0;
        rows[sc][key].amb++;
        if (rows[sc][key].entry < 0 || !fill_unplaced[sc][rows[sc][key].entry]) touch(sc, key);
      end
      default: begin
        n_hit_lo[sc]++;
        n_hit_hi[sc]++;
        rows[sc][key].clean = 0;
        touch(sc, key);
        count_hit(sc, key, now, victim);
      end
    endcase
  endfunction

  function bit base_ok(bit [15:0] base, longint now);
    if (base == tbase) return 1;
    if (base == tbase_old && now - t_base_change < 600) return 1;
    return 0;
  endfunction

  function void read(int sc, bit [36:0] addr, int tag, longint now, longint offer, bit [63:0] data = 0);
    int word;
    int found;
    int key;
    int entry;
    int exact;
    longint oldest;
    bit from_old;
    bit by_age;
    if (!base_ok(addr[36:21], now)) fail(now, $sformatf("table read base 0x%04h, TABLE_BASE is 0x%04h", addr[36:21], tbase));
    if (addr[20] != sc[0]) fail(now, $sformatf("table read tag %0d carries subchannel %0d in its address", tag, addr[20]));
    if (tag[4:0] >= MISS_ENTRIES) fail(now, $sformatf("table read tag %0d names no miss entry", tag));
    if (tags[tag].busy) fail(now, $sformatf("table read tag %0d reused before its response", tag));
    word = addr[19:0];
    entry = tag[4:0];
    found = 0;
    key = -1;
    exact = -1;
    oldest = 0;
    from_old = 0;
    by_age = 0;

    // the read's tag names its entry. A row whose entry is in doubt, because a fill's hold was, takes
    // the read by the age of its miss, as long as the entry is one it may hold
    for (int lane = 0; lane < 4; lane++) begin
      int k;
      k = {word[19:0], lane[1:0]};
      if (rows[sc].exists(k)) begin
        if (rows[sc][k].st == ST_MISS && rows[sc][k].tag < 0) begin
          found++;
          if (rows[sc][k].entry == entry) exact = k;
          else if (rows[sc][k].entry < 0 && rows[sc][k].cand[entry]) begin
            if (key < 0 || rows[sc][k].t_miss < oldest) begin
              key = k;
              oldest = rows[sc][k].t_miss;
            end
          end
        end
      end
    end
    if (exact >= 0) key = exact;
    else if (key >= 0) by_age = 1;
    else if (found > 0 && (loose[sc] || loose_word(sc, word))) found = 0;
    else if (found > 0) begin
      string expected;
      expected = "";
      for (int lane = 0; lane < 4; lane++) begin
        int k;
        k = {word[19:0], lane[1:0]};
        if (rows[sc].exists(k)) if (rows[sc][k].st == ST_MISS && rows[sc][k].tag < 0) begin
          expected = {expected, $sformatf(" row 0x%04h entry %0d", k & 16'hffff, rows[sc][k].entry)};
          if (key < 0 || rows[sc][k].t_miss < oldest) begin
            key = k;
            oldest = rows[sc][k].t_miss;
          end
        end
      end
      fail(now, $sformatf("table read tag %0d of sc%0d bank %0d rows 0x%04h..+3, the model expects%s", tag, sc, word >> 14, (word & 16'h3fff) << 2, expected));
    end

    if (found == 0 && in_sequence) begin
      for (int lane = 0; lane < 4; lane++) begin
        int k;
        k = {word[19:0], lane[1:0]};
        if (old_rows[sc].exists(k)) begin
          if (old_rows[sc][k].st == ST_MISS && old_rows[sc][k].tag < 0) begin
            key = k;
            found = 1;
            from_old = 1;
          end
        end
      end
    end
    if (found == 0 && (loose[sc] || loose_word(sc, word))) begin
      n_reads[sc]++;
      if (!tags[tag].busy) n_tags++;
      tags[tag] = '{busy: 1, stale: 1, sc: sc, key: -1, t: now};
      return;
    end
    // rows of one word whose table entries agree fill alike, whichever read is theirs
    if (by_age) begin
      for (int lane = 0; lane < 4; lane++) begin
        int k;
        k = {word[19:0], lane[1:0]};
        if (k != key && rows[sc].exists(k)) if (rows[sc][k].st == ST_MISS && rows[sc][k].tag < 0 && rows[sc][k].entry < 0 && rows[sc][k].cand[entry] && data[16 * lane +: 16] != data[16 * (key & 3) +: 16]) begin
          ambiguous_reads++;
          break;
        end
      end
    end
    n_reads[sc]++;
    if (by_age) n_reads_by_age[sc]++;
    if (!tags[tag].busy) n_tags++;
    tags[tag] = '{busy: 1, stale: from_old, sc: sc, key: key, t: now};
    if (found == 0) begin
      fail(now, $sformatf("table read of sc%0d bank %0d rows 0x%04h..+3 with no miss outstanding", sc, word >> 14, (word & 16'h3fff) << 2));
      tags[tag].stale = 1;
      return;
    end
    for (int i = 0; i < wexp[sc].size(); i++) begin
      if (!wexp[sc][i].matched && wexp[sc][i].key == key) begin
        fail(now, $sformatf("table read of %s offered while its write-back (evicted cycle %0d) waits", row_name(sc, key), wexp[sc][i].t));
        break;
      end
    end
    if (taken[sc].exists(key)) if (taken[sc][key] >= offer) fail(now, $sformatf("table read of %s offered in cycle %0d, before its write-back was taken in cycle %0d", row_name(sc, key), offer, taken[sc][key]));
    if (from_old) old_rows[sc][key].tag = tag;
    else begin
      rows[sc][key].tag = tag;
      rows[sc][key].entry = entry;
      rows[sc][key].cand = 0;
      entry_owner[sc][entry] = key;
      fill_ready[sc][entry] = -1;
      for (int ph = 0; ph < 2; ph++) begin
        fill_issue[ph][sc][entry] = -1;
        fill_freed[ph][sc][entry] = -1;
        fill_held[ph][sc][entry] = 0;
      end
      if (rows[sc][key].maybe) resolve_maybe(sc, key, 1);
    end
  endfunction

  // a miss that may have fallen back: its table read or its request settles it
  function void resolve_maybe(int sc, int key, bit took);
    rows[sc][key].maybe = 0;
    n_maybe[sc]--;
    for (int i = 0; i < preds[sc].size(); i++) begin
      if (!preds[sc][i].matched && preds[sc][i].optional_ && preds[sc][i].key == key) begin
        if (took) preds[sc].delete(i);
        break;
      end
    end
    if (!took) begin
      n_open[sc]--;
      n_fallback[sc]++;
      rows[sc][key].st = ST_NONE;
      rows[sc][key].pend = 0;
    end
  endfunction

  function void response(int tag, bit [63:0] data, longint now);
    int sc;
    int key;
    bit [15:0] entry;
    int base;
    sc = tags[tag].sc;
    key = tags[tag].key;
    if (!tags[tag].busy) begin
      fail(now, $sformatf("model: response to idle tag %0d", tag));
      return;
    end
    tags[tag].busy = 0;
    n_tags--;
    if (held_stale[tag]) begin
      held_stale[tag] = 0;
      stale_freed[tag] = now;
    end
    if (tags[tag].stale) return;
    if (!rows[sc].exists(key)) begin
      fail(now, $sformatf("model: response tag %0d finds %s in no miss", tag, row_name(sc, key)));
      return;
    end
    if (rows[sc][key].st != ST_MISS || rows[sc][key].tag != tag) begin
      fail(now, $sformatf("model: response tag %0d finds %s in no miss", tag, row_name(sc, key)));
      return;
    end
    entry = data[16 * (key & 3) +: 16];
    if (entry[15:10] == window[5:0]) begin
      base = entry[9:0] > gt ? entry[9:0] : gt;
      if (entry[9:0] > gt) begin
        bit ours;
        ours = 0;
        if (wrote[sc].exists(key)) ours = wrote[sc][key] == gen;
        if (!ours) rows[sc][key].alias_ = 1;
      end
    end else begin
      base = gt;
    end
    rows[sc][key].base = base;
    rows[sc][key].clean = 0;
    rows[sc][key].st = ST_SETTLE;
    rows[sc][key].t_rsp = now;
    rows[sc][key].n_rsp = rows[sc][key].n;
    rows[sc][key].amb = 0;
    rows[sc][key].nfree = 0;
    rows[sc][key].tag = -1;
    begin
      int e;
      int set;
      e = tag % 32;
      set = key & 127;
      fill_key[sc][e] = key;
      fill_ready[sc][e] = now + READY_DELAY;
      for (int ph = 0; ph < 2; ph++) begin
        fill_issue[ph][sc][e] = -1;
        fill_freed[ph][sc][e] = -1;
        fill_held[ph][sc][e] = 0;
      end
      // a followed fill takes its way at its update stage, in the order of the set's other updates
      fill_unplaced[sc][e] = fill_followed(sc);
      if (!fill_unplaced[sc][e]) begin
        fill_dirty[sc][e] = lru[sc][set].size() >= 8 && !rows[sc][lru[sc][set][0]].clean;
        place(sc, key, now, 1, e);
      end
    end
    settling[sc].push_back(key);
  endfunction

  function bit write_value_ok(wexp_t w, int v);
    if (!w.open_) return v >= w.lo && v <= w.hi;
    return (v >= w.lo && v < w.rt) || (v >= 0 && v <= w.hi - w.rt);
  endfunction

  function void write(int sc, bit [36:0] addr, bit [63:0] data, bit [7:0] strb, longint now);
    int lane;
    int key;
    int idx;
    bit [15:0] entry;
    bit [63:0] mask;
    lane = -1;
    case (strb)
      8'b0000_0011: lane = 0;
      8'b0000_1100: lane = 1;
      8'b0011_0000: lane = 2;
      8'b1100_0000: lane = 3;
      default: fail(now, $sformatf("table write strobe %08b is not one lane", strb));
    endcase
    if (lane < 0) return;
    for (int s = 0; s < 2; s++) if (write_assumed[s] >= now + 2) go_loose(s, now, "write taken while a fresh split took the write queue as full");
    if (!base_ok(addr[36:21], now)) fail(now, $sformatf("table write base 0x%04h, TABLE_BASE is 0x%04h", addr[36:21], tbase));
    if (addr[20] != sc[0]) fail(now, "model: write routed to the wrong subchannel");
    mask = 64'hffff << (16 * lane);
    if ((data & ~mask) != 0) fail(now, $sformatf("table write data 0x%016h has bits outside lane %0d", data, lane));
    entry = data[16 * lane +: 16];
    key = {addr[19:0], lane[1:0]};
    idx = -1;
    for (int i = 0; i < wexp[sc].size(); i++) begin
      if (!wexp[sc][i].matched && wexp[sc][i].key == key) begin
        idx = i;
        break;
      end
    end
    if (idx < 0 && (loose[sc] || loose_keys[sc].exists(key))) return;
    // an eviction of a window in which the subchannel went unpredicted
    if (idx < 0 && loose_at[sc] >= 0 && entry[15:10] != window[5:0]) return;
    if (idx < 0) begin
      fail(now, $sformatf("write-back of %s (window %0d, count %0d) with no eviction of it", row_name(sc, key), entry[15:10], entry[9:0]));
      return;
    end
    for (int i = 0; i < idx; i++) begin
      if (!wexp[sc][i].matched && wexp[sc][i].t + ORDER_SLACK < wexp[sc][idx].t) begin
        fail(now, $sformatf("write-back of %s overtakes that of %s evicted %0d cycles earlier", row_name(sc, key), row_name(sc, wexp[sc][i].key), wexp[sc][idx].t - wexp[sc][i].t));
        break;
      end
    end
    if (entry[15:10] != wexp[sc][idx].win[5:0]) fail(now, $sformatf("write-back of %s carries window %0d, evicted in window %0d", row_name(sc, key), entry[15:10], wexp[sc][idx].win));
    if (wexp[sc][idx].lo >= 0 && !write_value_ok(wexp[sc][idx], entry[9:0])) begin
      if (wexp[sc][idx].open_) fail(now, $sformatf("write-back of %s count %0d, expected %0d..%0d or 0..%0d", row_name(sc, key), entry[9:0], wexp[sc][idx].lo, wexp[sc][idx].rt - 1, wexp[sc][idx].hi - wexp[sc][idx].rt));
      else if (wexp[sc][idx].lo == wexp[sc][idx].hi) fail(now, $sformatf("write-back of %s count %0d, expected %0d", row_name(sc, key), entry[9:0], wexp[sc][idx].lo));
      else fail(now, $sformatf("write-back of %s count %0d, expected %0d..%0d", row_name(sc, key), entry[9:0], wexp[sc][idx].lo, wexp[sc][idx].hi));
    end
    wexp[sc][idx].matched = 1;
    write_at[sc] = now;
    taken[sc][key] = now;
    if (wexp[sc][idx].win == window) wrote[sc][key] = gen;
    while (wexp[sc].size() > 0 && wexp[sc][0].matched) void'(wexp[sc].pop_front());
    if (rows[sc].exists(key)) if (rows[sc][key].st == ST_EVICT) begin
      bit more;
      more = 0;
      for (int i = 0; i < wexp[sc].size(); i++) if (!wexp[sc][i].matched && wexp[sc][i].key == key) more = 1;
      if (!more) rows[sc][key].st = ST_NONE;
    end
  endfunction

  // a refresh request seen at trrN; returns the latency of an exact hit, else -1
  function int request(int sc, int bank, int row, longint now);
    int key;
    int idx;
    int lat;
    key = {bank[5:0], row[15:0]};
    idx = -1;
    lat = -1;
    if (key == trace_key) trace(sc, key, now, "request seen");
    for (int i = 0; i < preds[sc].size(); i++) begin
      if (!preds[sc][i].matched && preds[sc][i].key == key) begin
        idx = i;
        break;
      end
    end
    if (rows[sc].exists(key)) if (rows[sc][key].maybe) resolve_maybe(sc, key, 0);
    // on a subchannel not predicted, a request for an evicted row may stand for its write-back
    if (rows[sc].exists(key)) if (rows[sc][key].st == ST_EVICT && loose[sc]) begin
      for (int i = 0; i < wexp[sc].size(); i++) begin
        if (!wexp[sc][i].matched && wexp[sc][i].key == key) begin
          wexp[sc].delete(i);
          rows[sc][key].st = ST_NONE;
          break;
        end
      end
    end
    if (rows[sc].exists(key)) if (rows[sc][key].maybe_def) begin
      rows[sc][key].maybe_def = 0;
      rows[sc][key].open_ia = -1;
      if (rows[sc][key].hi >= rt) rows[sc][key].hi = rows[sc][key].lo;
    end
    // a request from a fill shows that the fill has landed
    if (idx < 0 && rows[sc].exists(key)) if (rows[sc][key].st == ST_SETTLE) begin
      finalize(sc, key, now);
      for (int i = 0; i < preds[sc].size(); i++) begin
        if (!preds[sc][i].matched && preds[sc][i].key == key) begin
          idx = i;
          break;
        end
      end
    end
    // a request while the count may or may not have reached T settles which it was
    if (idx < 0 && rows[sc].exists(key)) if (rows[sc][key].open_ia >= 0) begin
      predict(sc, key, rows[sc][key].open_ia, rows[sc][key].n, rows[sc][key].open_t, now, 0, 0);
      rows[sc][key].lo = 0;
      rows[sc][key].hi -= rt;
      rows[sc][key].open_ia = -1;
      idx = preds[sc].size() - 1;
    end
    offered[sc] = 1;
    if (idx < 0 && (loose[sc] || loose_keys[sc].exists(key))) return -1;
    if (idx < 0) begin
      fail(now, $sformatf("refresh request for %s that no count calls for", row_name(sc, key)));
      return -1;
    end
    if (now < preds[sc][idx].ta + MIN_LATENCY) fail(now, $sformatf("refresh request for %s before its cause (cycle %0d)", row_name(sc, key), preds[sc][idx].ta));
    for (int i = 0; i < idx; i++) begin
      if (!preds[sc][i].matched && !preds[sc][i].optional_ && preds[sc][i].tb + ORDER_SLACK < preds[sc][idx].ta) begin
        fail(now, $sformatf("refresh request for %s overtakes that of %s due since cycle %0d", row_name(sc, key), row_name(sc, preds[sc][i].key), preds[sc][i].tb));
        break;
      end
    end
    // a hit request six cycles after its activate shows that the activate issued at once
    if (!preds[sc][idx].fill && !preds[sc][idx].early && !preds[sc][idx].optional_ && preds[sc][idx].ia == preds[sc][idx].ib && now - preds[sc][idx].tb == 6)
      learn_phase(int'((preds[sc][idx].tb + 1) % 2), now);
    preds[sc][idx].matched = 1;
    // the latency of a hit is stated for an empty queue with no victim owed
    if (!preds[sc][idx].fill && preds[sc][idx].ia == preds[sc][idx].ib && preds[sc][idx].quiet) lat = now - preds[sc][idx].tb;
    if (preds[sc][idx].gen == gen && rows[sc].exists(key) && !loose[sc]) bound_check(sc, key, now, preds[sc][idx].early, preds[sc][idx].ia);
    while (preds[sc].size() > 0 && preds[sc][0].matched) void'(preds[sc].pop_front());
    return lat;
  endfunction

  // the fill margin: the stated one for rows kept tRC apart, else the activates that joined
  function int margin(int sc, int key);
    if (trc_row[sc].exists(key)) return trc_row[sc][key];
    return rows[sc][key].joins;
  endfunction

  // the stated bounds, from the activates alone
  function void bound_check(int sc, int key, longint now, bit early = 0, int at = -1);
    int e;
    int l;
    int avail;
    avail = acts_before(sc, key, now - MIN_LATENCY);
    e = rows[sc][key].e_c + (rt - gt);
    l = rows[sc][key].l_c + rt + margin(sc, key);
    if (l > avail) l = avail;
    if (e < 1) e = 1;
    // with activates tRC apart and an idle queue the cause is less than TRC_LATENCY cycles before the request
    if (trc_row[sc].exists(key)) begin
      int late;
      late = acts_before(sc, key, now - TRC_LATENCY);
      if (late > e) e = late;
    end
    if (early) e = avail < l ? avail : l;
    // a fallback's request point is its own activate, however late the request is seen
    if (early && at >= 0 && at <= e) e = at;
    if (!rows[sc][key].alias_ && e > avail) fail(now, $sformatf("refresh request for %s after %0d activates, fewer than T - G = %0d since its last request", row_name(sc, key), avail - rows[sc][key].e_c, rt - gt));
    if (!rows[sc][key].alias_ && l < e) fail(now, $sformatf("refresh request for %s: %0d activates went without a request (bound T + margin = %0d)", row_name(sc, key), e - rows[sc][key].l_c, rt + margin(sc, key)));
    if (rows[sc][key].alias_) e = l;
    rows[sc][key].e_c = e;
    rows[sc][key].l_c = l;
  endfunction

  function void trailing_check(int sc, int key, longint now);
    int lim;
    if (loose[sc]) return;
    if (rows[sc][key].open_ia >= 0) return;
    if (rows[sc][key].st == ST_SETTLE || rows[sc][key].st == ST_MISS) return;
    for (int i = 0; i < preds[sc].size(); i++) if (!preds[sc][i].matched && preds[sc][i].key == key) return;
    lim = rt - 1;
    if (rows[sc][key].joins > 0) lim = rt + margin(sc, key);
    if (rows[sc][key].n - rows[sc][key].l_c > lim) fail(now, $sformatf("%s took %0d activates since its last request without one (bound %0d)", row_name(sc, key), rows[sc][key].n - rows[sc][key].l_c, lim));
  endfunction

  // fill issue

  function longint issue_cycle(longint p, int ph);
    return (p + 1) % 2 == ph ? p + 1 : p + 2;
  endfunction

  function longint update_edge(longint p, int ph);
    return issue_cycle(p, ph) + 3;
  endfunction

  function void learn_phase(int ph, longint now);
    if (!phase_ok[ph]) begin
      fail(now, $sformatf("model: a hit request shows read phases in the %s cycles, which an earlier one ruled out", ph ? "odd" : "even"));
      return;
    end
    if (phase_ok[1 - ph]) phase_at = now;
    phase_ok[1 - ph] = 0;
  endfunction

  // write-backs in the subchannel's queue in cycle t, under phase ph. The port register holds one
  // that has left the queue
  function int write_level(int sc, int ph, longint t);
    int n;
    n = 0;
    for (int i = 0; i < wexp[sc].size(); i++) begin
      longint push;
      if (wexp[sc][i].matched) continue;
      push = ph ? wexp[sc][i].push1 : wexp[sc][i].push0;
      if (push >= 0 && push < t) n++;
    end
    if (port_write[sc] && write_at[sc] != t) n--;
    return n;
  endfunction

  // room in the request queue in cycle t for a fill: 0 room, 1 none, 2 either. With spare set the
  // fill needs one entry more
  function int fill_queue_state(int sc, int ph, longint t, bit spare);
    int hi;
    int lo;
    int owed;
    hi = spare + (offered[sc] || take_cycle[sc] == t);
    lo = hi;

    // requests pushed before this cycle, and those whose push the model did not see
    for (int i = 0; i < preds[sc].size(); i++) begin
      longint push;
      if (preds[sc][i].matched) continue;
      push = ph ? preds[sc][i].push1 : preds[sc][i].push0;
      if (push < 0) hi++;
      else if (push < t) begin
        hi++;
        if (!preds[sc][i].optional_) lo++;
      end
    end

    // entries kept for owed victims and for marked activates up to their update stage. The owed
    // bits of a take are set at the end of its cycle, and a marked activate keeps its victim's
    // entry in its own port cycle, where the model has already cleared the bit
    owed = take_cycle[sc] == t ? 0 : owed_count(sc);
    foreach (marked_log[sc][i]) if (marked_log[sc][i] <= t && t <= update_edge(marked_log[sc][i], ph)) owed++;
    hi += owed;
    if (!maybe_blind[sc]) lo += owed;

    if (hi <= QUEUE_DEPTH - RESERVE - VICTIMS) return 0;
    if (lo > QUEUE_DEPTH - RESERVE - VICTIMS) return 1;
    return 2;
  endfunction

  // the activate issued in read cycle t under phase ph, or -1
  function int slot_activate(int sc, int ph, longint t);
    for (int i = slot_at[sc].size() - 1; i >= 0; i--) if (issue_cycle(slot_at[sc][i], ph) == t) return i;
    return -1;
  endfunction

  function void lose_fills(int sc, int ph, longint now, string why);
    if (!fill_lost[ph][sc] && key_trace_on()) $display("trace cycle %0d: sc%0d fills not followed under phase %0d: %s", now, sc, ph, why);
    fill_lost[ph][sc] = 1;
    fill_lost_why[ph][sc] = why;
    for (int e = 0; e < MISS_ENTRIES; e++) if (fill_unplaced[sc][e]) place_fill(sc, e, now, -1);

    // write-backs left to the update stage are settled from the queue as it stands
    for (int i = wexp[sc].size() - 1; i >= 0; i--) begin
      if (wexp[sc][i].decide && !wexp[sc][i].matched) begin
        int wf;
        wf = write_full(sc);
        if (wf == 2) go_loose(sc, now, "fill evicts a dirty way with the write queue nearly full");
        if (wf == 1) replace_write(sc, i, now);
        else begin
          wexp[sc][i].decide = 0;
          wexp[sc][i].push0 = now;
          wexp[sc][i].push1 = now;
        end
      end
    end
  endfunction

  // a fill in its update stage is held when it evicts a dirty way, the write queue is full and
  // the request queue has no room: 0 goes, 1 held, 2 either
  function int fill_hold_state(int sc, int ph, int e, longint u);
    int a;
    bit busy_;
    bit evict_;
    int q;
    if (!fill_dirty[sc][e]) return 0;
    a = slot_activate(sc, ph, u - 3);
    busy_ = a >= 0 ? slot_busy[sc][a] : 0;
    evict_ = a >= 0 ? slot_evict[sc][a] : 0;
    if (write_level(sc, ph, u) < (evict_ ? WRITE_DEPTH - 1 : WRITE_DEPTH)) return 0;
    q = fill_queue_state(sc, ph, u, busy_);
    return q;
  endfunction

  function bit fill_followed(int sc);
    for (int ph = 0; ph < 2; ph++) if (phase_ok[ph] && !phase_ok[1 - ph]) return !fill_lost[ph][sc] && !loose[sc];
    return 0;
  endfunction

  // the dirty way that a fill evicts in update stage u goes to the write queue when it has room
  function bit fill_writes(int sc, int ph, longint u);
    int a;
    bit evict_;
    a = slot_activate(sc, ph, u - 3);
    evict_ = a >= 0 ? slot_evict[sc][a] : 0;
    return write_level(sc, ph, u) < (evict_ ? WRITE_DEPTH - 1 : WRITE_DEPTH);
  endfunction

  // a write-back replaced by a request for the evicted row
  function void replace_write(int sc, int i, longint now);
    int key;
    key = wexp[sc][i].key;
    wexp[sc].delete(i);
    if (!rows[sc].exists(key)) return;
    if (key == trace_key) trace(sc, key, now, "write-back replaced by a request");
    predict(sc, key, rows[sc][key].n, rows[sc][key].n, now, now, 1, 0);
    preds[sc][$].early = 1;
    preds[sc][$].push0 = now;
    preds[sc][$].push1 = now;
    if (rows[sc][key].st == ST_EVICT) begin
      bit more;
      more = 0;
      for (int j = 0; j < wexp[sc].size(); j++) if (!wexp[sc][j].matched && wexp[sc][j].key == key) more = 1;
      if (!more) rows[sc][key].st = ST_NONE;
    end
  endfunction

  function string queue_detail(int sc, int ph, longint t);
    string d;
    d = $sformatf("offered %0d taken %0d owed %0d blind %0d marked", offered[sc], take_cycle[sc], owed_count(sc), maybe_blind[sc]);
    foreach (marked_log[sc][i]) d = {d, $sformatf(" %0d", marked_log[sc][i])};
    for (int i = 0; i < preds[sc].size(); i++) if (!preds[sc][i].matched)
      d = {d, $sformatf("; %s push %0d opt %0d fill %0d", row_name(sc, preds[sc][i].key), ph ? preds[sc][i].push1 : preds[sc][i].push0, preds[sc][i].optional_, preds[sc][i].fill)};
    return d;
  endfunction

  // the row of a followed fill enters its set at the fill's update stage u. Rows whose last
  // activate updates after u were touched by the model at their port cycle, so the filled row
  // goes in ahead of them
  function void place_fill(int sc, int e, longint u, int ph);
    int key;
    int set;
    int at;
    fill_unplaced[sc][e] = 0;
    key = fill_key[sc][e];
    if (!rows[sc].exists(key)) return;
    if (rows[sc][key].st != ST_SETTLE) return;
    set = key & 127;
    place(sc, key, u, 1, e);
    if (ph < 0) return;
    at = lru[sc][set].size() - 1;
    while (at > 0) begin
      int k;
      k = lru[sc][set][at - 1];
      if (rows[sc][k].at.size() == 0) break;
      if (update_edge(rows[sc][k].at[$], ph) <= u) break;
      at--;
    end
    if (at < lru[sc][set].size() - 1) begin
      lru[sc][set].delete(lru[sc][set].size() - 1);
      lru[sc][set].insert(at, key);
    end
  endfunction

  // a fill followed to its update stage u settles its row there. Activates since the response
  // whose issue lies at least two cycles before the fill's issue joined it, and the later ones
  // hit the filled way
  function void land_fill(int sc, int ph, int e, longint u, int room);
    int key;
    int joins;
    longint hits[$];
    key = fill_key[sc][e];
    if (!rows[sc].exists(key)) return;
    if (rows[sc][key].st != ST_SETTLE || rows[sc][key].entry != e) return;
    joins = 0;
    for (int i = rows[sc][key].amb; i >= 1; i--) begin
      longint p;
      p = act_time(sc, key, rows[sc][key].n - i + 1);
      if (issue_cycle(p, ph) <= u - 5) joins++;
      else hits.push_back(p);
    end
    rows[sc][key].pend += joins;
    rows[sc][key].amb = 0;
    finalize(sc, key, u, room);
    if (hits.size() > 0) touch(sc, key);
    foreach (hits[i]) count_hit(sc, key, hits[i]);
  endfunction

  // a held fill is a candidate again once it would go beside an activate
  function int fill_room_state(int sc, int ph, longint t);
    if (write_level(sc, ph, t) < WRITE_DEPTH - 1) return 0;
    return fill_queue_state(sc, ph, t, 1);
  endfunction

  // one cycle of fill issue under phase ph: the update stage, the slot's fill, and the candidates
  // of the next read phase, one per cache macro, from the entries ready in this cycle
  function void fill_step(int sc, int ph, longint now);
    bit pending;
    if (loose[sc]) lose_fills(sc, ph, now, "subchannel not predicted");

    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (fill_issue[ph][sc][e] >= 0 && fill_issue[ph][sc][e] + 3 == now) begin
        int held;
        if (fill_unplaced[sc][e]) begin
          int set;
          set = fill_key[sc][e] & 127;
          fill_dirty[sc][e] = lru[sc][set].size() >= 8 && !rows[sc][lru[sc][set][0]].clean;
        end
        held = fill_hold_state(sc, ph, e, now);
        fill_issue[ph][sc][e] = -1;
        if (held == 2) lose_fills(sc, ph, now, $sformatf("fill of entry %0d may be held (%s)", e, queue_detail(sc, ph, now)));
        if (held == 1) begin
          fill_held[ph][sc][e] = 1;
          if (!phase_ok[1 - ph]) n_fills_held[sc]++;
          if (fill_key[sc][e] == trace_key) trace(sc, fill_key[sc][e], now, $sformatf("fill held, phase %0d", ph));
        end else begin
          bit replaced;
          replaced = 0;
          if (fill_unplaced[sc][e] && !phase_ok[1 - ph]) place_fill(sc, e, now, ph);
          fill_freed[ph][sc][e] = now;
          if (!phase_ok[1 - ph]) n_fills[sc]++;
          if (!phase_ok[1 - ph] && rows[sc].exists(fill_key[sc][e])) rows[sc][fill_key[sc][e]].t_fill = now;
          if (fill_key[sc][e] == trace_key) trace(sc, fill_key[sc][e], now, $sformatf("fill frees entry %0d, phase %0d", e, ph));
          for (int i = wexp[sc].size() - 1; i >= 0; i--) begin
            if (wexp[sc][i].entry == e && !wexp[sc][i].matched) begin
              if (wexp[sc][i].decide && !phase_ok[1 - ph]) begin
                if (!fill_writes(sc, ph, now)) begin
                  replace_write(sc, i, now);
                  replaced = 1;
                  continue;
                end
                wexp[sc][i].decide = 0;
              end
              if (ph == 0 && wexp[sc][i].push0 < 0) wexp[sc][i].push0 = now;
              if (ph == 1 && wexp[sc][i].push1 < 0) wexp[sc][i].push1 = now;
            end
          end

          // with the phase known the fill's own request is settled here: it is deferred when the
          // fill replaced its write-back by a request, or when the queue has no room for it
          if (!phase_ok[1 - ph] && fill_followed(sc)) begin
            int a;
            a = slot_activate(sc, ph, now - 3);
            land_fill(sc, ph, e, now, replaced ? 1 : fill_queue_state(sc, ph, now, a >= 0 ? slot_busy[sc][a] : 0));
          end
        end
      end
    end

    if (now % 2 == ph && !in_sequence) begin
      int a;
      bit used_ [2];
      int e;
      a = slot_activate(sc, ph, now);
      used_[0] = a >= 0 && slot_macro[sc][a] == 0;
      used_[1] = a >= 0 && slot_macro[sc][a] == 1;
      e = -1;
      if (fill_candidate[ph][sc][0] >= 0 && !used_[0]) e = fill_candidate[ph][sc][0];
      else if (fill_candidate[ph][sc][1] >= 0 && !used_[1]) e = fill_candidate[ph][sc][1];
      if (e >= 0) fill_issue[ph][sc][e] = now;
    end

    fill_candidate[ph][sc][0] = -1;
    fill_candidate[ph][sc][1] = -1;
    pending = 0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      int k;
      if (fill_ready[sc][e] < 0 || fill_freed[ph][sc][e] >= 0) continue;
      pending = 1;
      if (fill_ready[sc][e] > now || fill_issue[ph][sc][e] >= 0) continue;
      if (fill_held[ph][sc][e]) begin
        int room;
        room = fill_room_state(sc, ph, now);
        if (room == 2) lose_fills(sc, ph, now, $sformatf("held fill of entry %0d may be a candidate", e));
        if (room != 0) continue;
      end
      k = fill_key[sc][e];
      fill_candidate[ph][sc][k[0] ^ k[1]] = e;
    end
    if (!pending && !loose[sc]) fill_lost[ph][sc] = 0;
  endfunction

  // A fill waits for a slot whose activate leaves its cache macro free, and one
  // that needs a queue entry waits while R or fewer are free. A fill is taken as
  // landed once its macro has been free twice and its queues have been nearly
  // empty for a while.
  function void tick(longint now);
    for (int sc = 0; sc < 2; sc++) begin
      int due[$];
      bit free_m[2];
      used_hist[sc][now % 256] = queue_used_hi(sc) + owed_count(sc);
      used_low_hist[sc][now % 256] = queue_used_lo(sc, now) + owed_count(sc);
      for (int ph = 0; ph < 2; ph++) if (phase_ok[ph]) fill_step(sc, ph, now);
      while (take_at[sc].size() > 0 && take_at[sc][0] <= now) begin
        take_entry(sc, take_keys[sc].pop_front(), now);
        void'(take_at[sc].pop_front());
      end
      if (act_at[sc] == now) begin
        free_m[act_macro[sc]] = prev_act_at[sc] < now - 2;
        free_m[1 - act_macro[sc]] = 1;
      end else begin
        free_m[0] = act_at[sc] < now - 1;
        free_m[1] = act_at[sc] < now - 1;
      end
      if (pending_requests(sc) + pending_writes(sc) >= 2) qbusy_until[sc] = now;
      for (int i = 0; i < settling[sc].size(); i++) begin
        int k;
        k = settling[sc][i];
        if (free_m[k[0] ^ k[1]] && now >= rows[sc][k].t_rsp + 3) begin
          rows[sc][k].nfree++;
          if (rows[sc][k].nfree == 2) rows[sc][k].t_free = now;
        end
        if (fill_followed(sc) && rows[sc][k].entry >= 0) if (fill_key[sc][rows[sc][k].entry] == k) continue;
        if (rows[sc][k].t_rsp + settle <= now && qbusy_until[sc] + settle <= now && rows[sc][k].nfree >= 2 && rows[sc][k].t_free + 16 <= now) due.push_back(k);
      end
      foreach (due[i]) finalize(sc, due[i], now);
    end
  endfunction

  // rows whose activates the stimulus keeps at least tRC apart get the stated margin
  function void mark_trc(int sc, int key, int stated);
    trc_row[sc][key] = stated;
  endfunction

  // a request or write that waits at the port
  function void port_stall(int sc, longint now);
    qbusy_until[sc] = now;
  endfunction

  // window start: begin when the throttles rise, release when they fall

  function void window_begin(longint now);
    for (int sc = 0; sc < 2; sc++) begin
      int keys[$];
      int k;
      for (int i = 0; i < settling[sc].size(); i++) keys.push_back(settling[sc][i]);
      foreach (keys[i]) finalize(sc, keys[i], now);
      if (rows[sc].first(k)) begin
        do begin
          if (rows[sc][k].open_ia >= 0) predict(sc, k, rows[sc][k].open_ia, rows[sc][k].n, rows[sc][k].open_t, now, 0, 1);
          trailing_check(sc, k, now);
        end while (rows[sc].next(k));
      end
      old_rows[sc] = rows[sc];
    end
    for (int t = 0; t < 64; t++) if (tags[t].busy) begin
      tags[t].stale = 1;
      held_stale[t] = 1;
    end
    for (int sc = 0; sc < 2; sc++) begin
      clear_owed(sc);
      for (int i = 0; i < wexp[sc].size(); i++) begin
        if (wexp[sc][i].push0 < 0) wexp[sc][i].push0 = now;
        if (wexp[sc][i].push1 < 0) wexp[sc][i].push1 = now;
      end
    end
    clear_tables();
    gen++;
    in_sequence = 1;
  endfunction

  function void window_release(longint now, int new_gt, int new_rt, bit [15:0] new_base);
    window = (window + 1) % 64;
    gt = new_gt;
    rt = new_rt;
    if (new_base != tbase) begin
      tbase_old = tbase;
      t_base_change = now;
    end
    tbase = new_base;
    for (int sc = 0; sc < 2; sc++) begin
      old_rows[sc].delete();
      if (loose_windows[sc] > 0) loose_windows[sc]--;
      if (loose_windows[sc] == 0) loose[sc] = 0;
    end
    in_sequence = 0;
  endfunction

  // mc_rst_n: everything but the table is lost
  function void reset(longint now, int new_gt, int new_rt, bit [15:0] new_base);
    clear_tables();
    for (int sc = 0; sc < 2; sc++) begin
      old_rows[sc].delete();
      preds[sc].delete();
      wexp[sc].delete();
      wrote[sc].delete();
      taken[sc].delete();
    end
    for (int t = 0; t < 64; t++) begin
      tags[t] = '{busy: 0, stale: 0, sc: 0, key: 0, t: 0};
      held_stale[t] = 0;
      stale_freed[t] = -100;
    end
    n_tags = 0;
    for (int sc = 0; sc < 2; sc++) begin
      clear_owed(sc);
      offered[sc] = 0;
      loose[sc] = 0;
      loose_windows[sc] = 0;
    end
    gen++;
    phase_ok[0] = 1;
    phase_ok[1] = 1;
    phase_at = -1;
    window = 0;
    gt = new_gt;
    rt = new_rt;
    tbase = new_base;
    in_sequence = 0;
  endfunction

  function void end_check(longint now);
    if (phase_at >= 0) $display("- model: read phases in the %s cycles, shown by a hit request in cycle %0d", phase_ok[1] ? "odd" : "even", phase_at);
    else $display("- model: slot phase not shown by any hit request, fills followed under both");
    for (int sc = 0; sc < 2; sc++) begin
      int k;
      for (int i = 0; i < preds[sc].size(); i++) begin
        if (!preds[sc][i].matched && !preds[sc][i].optional_) fail(now, $sformatf("refresh request for %s (caused by cycle %0d) was never sent", row_name(sc, preds[sc][i].key), preds[sc][i].tb));
      end
      for (int i = 0; i < wexp[sc].size(); i++) begin
        if (!wexp[sc][i].matched) fail(now, $sformatf("write-back of %s (evicted cycle %0d) was never sent", row_name(sc, wexp[sc][i].key), wexp[sc][i].t));
      end
      $display("- model: sc%0d miss entries predicted %0d, reads matched by the age of their miss %0d, fills %0d, held %0d", sc, n_entries_predicted[sc], n_reads_by_age[sc], n_fills[sc], n_fills_held[sc]);
      if (loose_at[sc] >= 0) $display("- model: sc%0d rows not predicted from cycle %0d: %s", sc, loose_at[sc], loose_why[sc]);
      if (!loose[sc] && rows[sc].first(k)) begin
        do begin
          if (rows[sc][k].st == ST_MISS && rows[sc][k].tag < 0) fail(now, $sformatf("table read for %s (miss cycle %0d) was never offered%s", row_name(sc, k), rows[sc][k].t_miss, rows[sc][k].maybe ? ", nor its fallback request" : ""));
          trailing_check(sc, k, now);
        end while (rows[sc].next(k));
      end
    end
    for (int t = 0; t < 64; t++) if (tags[t].busy) fail(now, $sformatf("model: tag %0d still outstanding", t));
  endfunction

endclass
