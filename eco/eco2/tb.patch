ECO 2, the test change: the reference model takes the mended rules, the bench checks every row
against the margin at the ports, and two runs reproduce the faults that ECO 2 mends.

Reason: ECO 2 holds a fill at ROW_THRESHOLD that finds no room instead of deferring its request,
and issues fills in turn from a fill pointer. Release 1.2's model predicts deferred fills and fills
of lowest index first, and no run of release 1.2 shows either fault. Reserved and blind victims
keep release 1.2's rules, and so does the model.

- act_ref_model: each cache macro's fill candidate is its first ready entry at or after the fill
  pointer in cyclic order, the nearer of two goes when the slot leaves both macros free, and the
  pointer moves past a fill that went as the nearer or the only candidate. A fill that needs a
  queue entry, for its own request at T or for the request that replaces a write-back, is held
  without room, one at T whose dirty way finds the write queue full is held whatever the room, and
  a fill that goes queues its request. A held fill is offered again in the read slot after the one
  that follows its update stage whatever the room, since its held mark is set a cycle late, and
  after that only with room. A fill at T that the model settles without following it may still be
  held, so the activates after it raise only the row's upper count until its request is seen. A
  fill that freed its entry before the slot phase was known settles its row as an unfollowed fill
  does (spacing waited on such a row once the fills went in pointer order).
- act_tracker_tb: a request counts as possibly blind only after the throttle has been high with
  the request register empty or taken for longer than the hold limit, since the hold timer counts
  no other cycle (a port held by the scheduler made release 1.2's bench take such offers as
  blind). Two checks in every run. A row may pass ROW_THRESHOLD by at most M = 16 activates before
  a request for it is offered: the ports do not show when a request is queued, so a row past
  T + M fails once the request port has been idle for four cycles with the throttle low and no
  victim owed, or at the end of the run. A write-back of the current window with a count at or
  above T fails unless a request of the window may have been offered blind, since only a blind
  victim's hit defers a request. The table side can answer the reads of one group after a latency
  of its own. New runs:
  deferred_victim (the fault report's reproducer over 25 rounds, at GROUP_THRESHOLD 1 and
  ROW_THRESHOLD 8 with the victims' table entries starting at T - 2: at T = 4 the victims' own
  requests walk along the bank faster than the queue drains. Each round an aggressor's victims at
  tRC miss into a group whose reads take 400 cycles, and the port stalls while up to seven misses
  of another group queue requests, until the throttle rises at the queue's low mark, which it must
  do before the victims' fills come in; an ordinary miss of the slow group reaches T there too;
  fresh splits then evict the victims' ways. Release 1.2 defers the victims' requests at every
  fill and writes their counts back at T and above, where ECO 2 holds the fills until the port is
  released), fill_order (a ready fill of entry 20 with the fills of entries 0 to 19 beside it
  and an ordinary miss every four cycles on its cache macro until the pass counter throttles
  them: the fill of the first such miss, which re-takes an entry below 20 after entry 20 was
  ready, must not go first, and entry 20's request must come within W + MISS_ENTRIES + 2 = 58
  read slots of its readiness) and fill_write_full (with the write port stalled and nine
  write-backs held, one fill below T on each cache macro evicts a dirty way in an update stage
  without an activate: each must request the evicted row and push no write-back, and the row is
  never written. No earlier run had such a fill on cache macro 1, so the mutation check's mutant
  that takes the write queue for free there survived).

Applied by make after eco/rtl.patch, eco/tb.patch and eco/eco2/rtl.patch to the copy under build/
(patch -p1); tb/ and model/ keep release 1.1's source.

diff -ru a/model/ref/act_ref_model.sv b/model/ref/act_ref_model.sv
--- a/model/ref/act_ref_model.sv
+++ b/model/ref/act_ref_model.sv
@@ -34,20 +34,22 @@
 // A miss takes the free miss entry with the lowest index at the end of its
 // update stage, and its table read carries that entry as its tag. To know when
 // an entry frees, the model issues fills as the tracker does: an entry is ready
-// three cycles after its response, each cache macro offers its lowest ready
-// entry, macro 0 first, in a read phase whose activate leaves the macro free,
-// and the entry frees at the end of the fill's update stage. A fill that evicts
-// a dirty way while the write queue is full and the request queue has no room
-// is held, and it is offered again only once either queue has one entry to
-// spare. No fill issues during a window start. The ports do not show which
-// cycles are read phases, so both are followed until a hit request six cycles
-// after its activate settles it. With the phase known, a fill settles its row
-// at its update stage. Its request is queued there or deferred by the room
-// that the request queue had at the start of that cycle, counted from every
-// push the model predicts and every take seen at the port. Where the queues
-// leave a hold in doubt, the entries whose fills wait stay in doubt until they
-// are taken again, and a read of such an entry goes to the row with the oldest
-// miss that may hold it.
+// three cycles after its response, each cache macro offers its first ready
+// entry at or after the fill pointer in cyclic order, in a read phase whose
+// activate leaves the macro free, the nearer of two goes when both are free,
+// and the entry frees at the end of the fill's update stage. A fill that needs
+// a queue entry, for its own request or for one that replaces a write-back,
+// is held without room, and a fill at T whose dirty way finds the write queue
+// full is held as well. A held fill is offered again only once either queue
+// has one entry to spare. No fill issues during a window start. The ports do
+// not show which cycles are read phases, so both are followed until a hit
+// request six cycles after its activate settles it. With the phase known, a
+// fill settles its row at its update stage, where it queues its request or is
+// held by the room that the request queue had at the start of that cycle,
+// counted from every push the model predicts and every take seen at the port.
+// Where the queues leave a hold in doubt, the entries whose fills wait stay in
+// doubt until they are taken again, and a read of such an entry goes to the
+// row with the oldest miss that may hold it.
 
 class act_ref_model;
 
@@ -99,6 +101,7 @@
     bit loose;
     int entry;
     bit [31:0] cand;
+    bit maybe_held;
   } row_t;
 
   typedef struct {
@@ -165,7 +168,9 @@
   longint fill_issue [2][2][MISS_ENTRIES];
   longint fill_freed [2][2][MISS_ENTRIES];
   bit fill_held [2][2][MISS_ENTRIES];
+  longint fill_held_at [2][2][MISS_ENTRIES];
   int fill_candidate [2][2][2];
+  int fill_pointer [2][2];
   bit fill_lost [2][2];
   string fill_lost_why [2][2];
   longint slot_at [2][$];
@@ -297,6 +302,7 @@
     phase_ok[0] = 1;
     phase_ok[1] = 1;
     phase_at = -1;
+    for (int p = 0; p < 2; p++) for (int sc = 0; sc < 2; sc++) fill_pointer[p][sc] = 0;
     for (int sc = 0; sc < 2; sc++) begin
       n_fills[sc] = 0;
       n_fills_held[sc] = 0;
@@ -385,6 +391,7 @@
     r.loose = 0;
     r.entry = -1;
     r.cand = 0;
+    r.maybe_held = 0;
     return r;
   endfunction
 
@@ -505,6 +512,11 @@
       int wf;
       wf = write_full(sc);
       if (wf == 2) go_loose(sc, now, "fill evicts a dirty way with the write queue nearly full");
+      if (wf == 1 && filler >= 0) begin
+        int fk;
+        fk = fill_key[sc][filler];
+        if (rows[sc].exists(fk)) if (rows[sc][fk].base + rows[sc][fk].pend + JOIN_LIMIT >= rt) go_loose(sc, now, "fill that may reach the threshold evicts a dirty way with the write queue full");
+      end
       if (wf == 1) begin
         if (key == trace_key) trace(sc, key, now, "write-back replaced by a request");
         predict(sc, key, rows[sc][key].n, rows[sc][key].n, now, now, 1, 0);
@@ -626,7 +638,7 @@
       rows[sc][key].deferred = 0;
       return;
     end
-    rows[sc][key].lo++;
+    if (!rows[sc][key].maybe_held) rows[sc][key].lo++;
     rows[sc][key].hi++;
     if (rows[sc][key].open_ia < 0 && rows[sc][key].hi >= rt) begin
       rows[sc][key].open_ia = rows[sc][key].n;
@@ -685,52 +697,15 @@
     if (tot_hi > 1023) tot_hi = 1023;
     if (tot_lo > 1023) tot_lo = 1023;
     if (rows[sc][key].pend - 1 + amb > rows[sc][key].joins) rows[sc][key].joins = rows[sc][key].pend - 1 + amb;
+    // a fill at T queues its request or is held until the queue has room. Settled without being
+    // followed, such a fill may still be held, and the activates that then join it end in its
+    // request, so they raise only the upper count until the request is seen
+    rows[sc][key].maybe_held = 0;
     if (tot_hi >= rt) begin
       int qs;
       qs = room >= 0 ? room : queue_room_state(sc, rows[sc][key].t_rsp, now, 1);
-      if (qs == 2 && tot_lo < rt) go_loose(sc, now, "fill near the threshold with the queue near its reserve");
-      if (qs == 1 && tot_lo < rt) go_loose(sc, now, "fill near the threshold with the queue at its reserve");
-      // the queue may or may not have room: the request comes now or at the row's next hit
-      if (qs == 2 && tot_lo >= rt) begin
-        if (key == trace_key) trace(sc, key, now, "request queued or deferred");
-        predict(sc, key, rows[sc][key].n_rsp, rows[sc][key].n, rows[sc][key].t_rsp, now, 1, 1);
-        rows[sc][key].maybe_def = 1;
-        rows[sc][key].open_ia = rows[sc][key].n_rsp;
-        rows[sc][key].open_t = rows[sc][key].t_rsp;
-        rows[sc][key].lo = 0;
-        rows[sc][key].hi = tot_hi;
-        rows[sc][key].st = ST_RES;
-        rows[sc][key].amb = 0;
-        rows[sc][key].pend = 0;
-        n_open[sc]--;
-        for (int i = 0; i < settling[sc].size(); i++) begin
-          if (settling[sc][i] == key) begin
-            settling[sc].delete(i);
-            break;
-          end
-        end
-        return;
-      end
-      if (qs == 1 && tot_lo >= rt) begin
-        // no room: the count stays in the way and the row's next hit queues the request
-        if (key == trace_key) trace(sc, key, now, "request deferred");
-        rows[sc][key].deferred = 1;
-        rows[sc][key].open_ia = rows[sc][key].n_rsp;
-        rows[sc][key].open_t = rows[sc][key].t_rsp;
-        rows[sc][key].lo = tot_lo;
-        rows[sc][key].hi = tot_hi;
-        rows[sc][key].st = ST_RES;
-        rows[sc][key].amb = 0;
-        rows[sc][key].pend = 0;
-        n_open[sc]--;
-        for (int i = 0; i < settling[sc].size(); i++) begin
-          if (settling[sc][i] == key) begin
-            settling[sc].delete(i);
-            break;
-          end
-        end
-        return;
-      end
+      if (qs != 0 && tot_lo < rt) go_loose(sc, now, "fill near the threshold with the queue near its reserve");
+      if (qs != 0 && tot_lo >= rt) rows[sc][key].maybe_held = 1;
     end
     if (tot_hi < rt) begin
       rows[sc][key].lo = tot_hi;
@@ -1511,6 +1486,7 @@
     if (!preds[sc][idx].fill && !preds[sc][idx].early && !preds[sc][idx].optional_ && preds[sc][idx].ia == preds[sc][idx].ib && now - preds[sc][idx].tb == 6)
       learn_phase(int'((preds[sc][idx].tb + 1) % 2), now);
     preds[sc][idx].matched = 1;
+    if (preds[sc][idx].fill && rows[sc].exists(key)) rows[sc][key].maybe_held = 0;
     // the latency of a hit is stated for an empty queue with no victim owed
     if (!preds[sc][idx].fill && preds[sc][idx].ia == preds[sc][idx].ib && preds[sc][idx].quiet) lat = now - preds[sc][idx].tb;
     if (preds[sc][idx].gen == gen && rows[sc].exists(key) && !loose[sc]) bound_check(sc, key, now, preds[sc][idx].early, preds[sc][idx].ia);
@@ -1657,19 +1633,40 @@
     end
   endfunction
 
-  // a fill in its update stage is held when it evicts a dirty way, the write queue is full and
-  // the request queue has no room: 0 goes, 1 held, 2 either
+  // a fill's count at its update stage u: 0 below T, 1 at or above, 2 either. The joins whose
+  // activates issue at least two cycles before the fill's own issue are in it
+  function int fill_reaches(int sc, int ph, int e, longint u);
+    int key;
+    int tot;
+    key = fill_key[sc][e];
+    if (!rows[sc].exists(key)) return 2;
+    // a row that the model has settled already has its request, if any, predicted
+    if (rows[sc][key].st != ST_SETTLE || rows[sc][key].entry != e) return 0;
+    tot = rows[sc][key].base + rows[sc][key].pend;
+    for (int i = rows[sc][key].amb; i >= 1; i--) if (issue_cycle(act_time(sc, key, rows[sc][key].n - i + 1), ph) <= u - 5) tot++;
+    return tot >= rt;
+  endfunction
+
+  // a fill in its update stage that needs a queue entry, for its own request at T or for one that
+  // replaces the write-back of a dirty way, is held when the queue has no room; one at T whose
+  // dirty way finds the write queue full is held whatever the room. 0 goes, 1 held, 2 either
   function int fill_hold_state(int sc, int ph, int e, longint u);
     int a;
     bit busy_;
     bit evict_;
+    bit write_full_;
+    int req;
     int q;
-    if (!fill_dirty[sc][e]) return 0;
     a = slot_activate(sc, ph, u - 3);
     busy_ = a >= 0 ? slot_busy[sc][a] : 0;
     evict_ = a >= 0 ? slot_evict[sc][a] : 0;
-    if (write_level(sc, ph, u) < (evict_ ? WRITE_DEPTH - 1 : WRITE_DEPTH)) return 0;
+    write_full_ = fill_dirty[sc][e] && write_level(sc, ph, u) >= (evict_ ? WRITE_DEPTH - 1 : WRITE_DEPTH);
+    req = fill_reaches(sc, ph, e, u);
+    if (write_full_ && req == 1) return 1;
+    if (!write_full_ && req == 0) return 0;
     q = fill_queue_state(sc, ph, u, busy_);
+    if (write_full_ && req == 2) return q == 1 ? 1 : 2;
+    if (!write_full_ && req == 2) return q == 0 ? 0 : 2;
     return q;
   endfunction
 
@@ -1792,6 +1789,7 @@
         if (held == 2) lose_fills(sc, ph, now, $sformatf("fill of entry %0d may be held (%s)", e, queue_detail(sc, ph, now)));
         if (held == 1) begin
           fill_held[ph][sc][e] = 1;
+          fill_held_at[ph][sc][e] = now;
           if (!phase_ok[1 - ph]) n_fills_held[sc]++;
           if (fill_key[sc][e] == trace_key) trace(sc, fill_key[sc][e], now, $sformatf("fill held, phase %0d", ph));
         end else begin
@@ -1817,12 +1815,9 @@
             end
           end
 
-          // with the phase known the fill's own request is settled here: it is deferred when the
-          // fill replaced its write-back by a request, or when the queue has no room for it
+          // with the phase known the fill's own request is settled here: a fill that goes queues it
           if (!phase_ok[1 - ph] && fill_followed(sc)) begin
-            int a;
-            a = slot_activate(sc, ph, now - 3);
-            land_fill(sc, ph, e, now, replaced ? 1 : fill_queue_state(sc, ph, now, a >= 0 ? slot_busy[sc][a] : 0));
+            land_fill(sc, ph, e, now, 0);
           end
         end
       end
@@ -1832,24 +1827,36 @@
       int a;
       bit used_ [2];
       int e;
+      int nearer;
       a = slot_activate(sc, ph, now);
       used_[0] = a >= 0 && slot_macro[sc][a] == 0;
       used_[1] = a >= 0 && slot_macro[sc][a] == 1;
+      nearer = fill_nearer(sc, ph);
       e = -1;
-      if (fill_candidate[ph][sc][0] >= 0 && !used_[0]) e = fill_candidate[ph][sc][0];
+      if (a < 0 && nearer >= 0) e = fill_candidate[ph][sc][nearer];
+      else if (fill_candidate[ph][sc][0] >= 0 && !used_[0]) e = fill_candidate[ph][sc][0];
       else if (fill_candidate[ph][sc][1] >= 0 && !used_[1]) e = fill_candidate[ph][sc][1];
-      if (e >= 0) fill_issue[ph][sc][e] = now;
+      if (e >= 0) begin
+        fill_issue[ph][sc][e] = now;
+        // the pointer passes a fill that went as the nearer candidate or the only one
+        if (e == fill_candidate[ph][sc][nearer]) fill_pointer[ph][sc] = (e + 1) % MISS_ENTRIES;
+      end
     end
 
     fill_candidate[ph][sc][0] = -1;
     fill_candidate[ph][sc][1] = -1;
     pending = 0;
-    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
+    for (int i = MISS_ENTRIES - 1; i >= 0; i--) begin
       int k;
+      int e;
+      e = (fill_pointer[ph][sc] + i) % MISS_ENTRIES;
       if (fill_ready[sc][e] < 0 || fill_freed[ph][sc][e] >= 0) continue;
       pending = 1;
       if (fill_ready[sc][e] > now || fill_issue[ph][sc][e] >= 0) continue;
-      if (fill_held[ph][sc][e]) begin
+      // a fill held in update stage u is in the fill pipeline through u, and its held mark is set
+      // only at the end of u + 1, so it is offered again in the read slot after, whatever the room
+      if (fill_held[ph][sc][e] && fill_held_at[ph][sc][e] == now) continue;
+      if (fill_held[ph][sc][e] && fill_held_at[ph][sc][e] + 1 < now) begin
         int room;
         room = fill_room_state(sc, ph, now);
         if (room == 2) lose_fills(sc, ph, now, $sformatf("held fill of entry %0d may be a candidate", e));
@@ -1861,6 +1868,14 @@
     if (!pending && !loose[sc]) fill_lost[ph][sc] = 0;
   endfunction
 
+  // the macro whose candidate comes first from the pointer, -1 with none
+  function int fill_nearer(int sc, int ph);
+    int d [2];
+    for (int m = 0; m < 2; m++) d[m] = fill_candidate[ph][sc][m] < 0 ? MISS_ENTRIES : (fill_candidate[ph][sc][m] - fill_pointer[ph][sc] + MISS_ENTRIES) % MISS_ENTRIES;
+    if (d[0] == MISS_ENTRIES && d[1] == MISS_ENTRIES) return -1;
+    return d[1] < d[0] ? 1 : 0;
+  endfunction
+
   // A fill waits for a slot whose activate leaves its cache macro free, and one
   // that needs a queue entry waits while R or fewer are free. A fill is taken as
   // landed once its macro has been free twice and its queues have been nearly
@@ -1891,7 +1906,9 @@
           rows[sc][k].nfree++;
           if (rows[sc][k].nfree == 2) rows[sc][k].t_free = now;
         end
-        if (fill_followed(sc) && rows[sc][k].entry >= 0) if (fill_key[sc][rows[sc][k].entry] == k) continue;
+        // a followed fill lands at its update stage, but one that freed its entry before the phase
+        // was known has not landed and settles here
+        if (fill_followed(sc) && rows[sc][k].entry >= 0) if (fill_key[sc][rows[sc][k].entry] == k && fill_freed[phase_ok[1]][sc][rows[sc][k].entry] < 0) continue;
         if (rows[sc][k].t_rsp + settle <= now && qbusy_until[sc] + settle <= now && rows[sc][k].nfree >= 2 && rows[sc][k].t_free + 16 <= now) due.push_back(k);
       end
       foreach (due[i]) finalize(sc, due[i], now);
@@ -1984,6 +2001,7 @@
     phase_ok[0] = 1;
     phase_ok[1] = 1;
     phase_at = -1;
+    for (int p = 0; p < 2; p++) for (int sc = 0; sc < 2; sc++) fill_pointer[p][sc] = 0;
     window = 0;
     gt = new_gt;
     rt = new_rt;
diff -ru a/tb/act_tracker_tb.sv b/tb/act_tracker_tb.sv
--- a/tb/act_tracker_tb.sv
+++ b/tb/act_tracker_tb.sv
@@ -21,6 +21,12 @@
   localparam int HOLD_LIMIT = 256;
   // releases and blind offers per window and subchannel
   localparam int BLIND_BUDGET = 4;
+  // activates by which a row may pass ROW_THRESHOLD before its request is sent
+  localparam int ROW_MARGIN = 16;
+  // cycles with the request port idle, the throttle low and no victim owed after which no
+  // request is left in the queue, and the age an activate must have to be covered by them
+  localparam int IDLE_CYCLES = 4;
+  localparam int IDLE_AGE = 12;
 
   // clocks and resets
 
@@ -169,6 +175,10 @@
   longint vic_takes [2];
   int thr_run [2];
   int offer_thr_run [2];
+  // throttle cycles since the last offer with the request register empty or taken, the only ones
+  // in which the hold timer can count
+  int hold_run [2];
+  int offer_hold_run [2];
   int releases [2];
   longint release_cycle [2];
   longint last_issue [2];
@@ -204,6 +214,15 @@
   int rsp_cur;
   logic [63:0] tbl_mem [longint];
   bit trr_seen [2];
+  // activates of each row since its last request, and the cycle it passed ROW_THRESHOLD + M
+  int bound_acts [2][int];
+  longint bound_over [2][int];
+  int bound_idle [2];
+  int bound_worst [2];
+  bit blind_window [2];
+  int slow_bank;
+  int slow_group;
+  int slow_latency;
   longint trr_offer_at [2];
   longint trr_wait_max [2];
   int take_delay;
@@ -433,6 +452,9 @@
         for (int sc = 0; sc < 2; sc++) begin
           trr_seen[sc] = 0;
           vic_q[sc].delete();
+          bound_acts[sc].delete();
+          bound_over[sc].delete();
+          blind_window[sc] = 0;
         end
         rd_was_valid = 0;
         wr_offered = 0;
@@ -484,6 +506,10 @@
         lane = tbl_wr_strb == 8'h03 ? 0 : tbl_wr_strb == 8'h0c ? 1 : tbl_wr_strb == 8'h30 ? 2 : 3;
         if (tbl_wr_data[16 * lane + 10 +: 6] == model.window[5:0]) seen_new_write = 1;
         else if (seen_new_write && ws_count > 0) bench_fail($sformatf("write-back of window %0d after a write of window %0d", tbl_wr_data[16 * lane + 10 +: 6], model.window));
+        // a fill never leaves a count at or above T in its way, and only a blind victim's hit can
+        if (tbl_wr_data[16 * lane + 10 +: 6] == model.window[5:0] && tbl_wr_data[16 * lane +: 10] >= model.rt && !blind_window[sc])
+          bench_fail($sformatf("sc%0d write-back of bank %0d row 0x%04h with count %0d, at or above T = %0d, and no blind request in the window",
+                               sc, tbl_wr_addr[19:14], {tbl_wr_addr[13:0], lane[1:0]}, tbl_wr_data[16 * lane +: 10], model.rt));
         model.write(sc, tbl_wr_addr, tbl_wr_data, tbl_wr_strb, c);
         begin
           longint wkey;
@@ -533,9 +559,12 @@
           // a marked activate must match an owed victim; while tracking is off or a window start
           // holds the slices it is ignored but still clears its victim
           // the hold of a window start ends with CLEARING, in cycle B + 268
-          if (!trk_enabled || (ws_state == 1 && c - ws_begin <= 267)) void'(model.marked(sc, act_bank[sc], act_row[sc]));
-          else if (!prev_act[sc] && model.marked(sc, act_bank[sc], act_row[sc])) begin
+          if (!trk_enabled || (ws_state == 1 && c - ws_begin <= 267)) begin
+            if (trk_enabled) bound_act(sc, mkkey(act_bank[sc], act_row[sc]), c);
+            void'(model.marked(sc, act_bank[sc], act_row[sc]));
+          end else if (!prev_act[sc] && model.marked(sc, act_bank[sc], act_row[sc])) begin
             model.activate(sc, act_bank[sc], act_row[sc], c, 1);
+            bound_act(sc, mkkey(act_bank[sc], act_row[sc]), c);
             begin
               int akey;
               akey = mkkey(act_bank[sc], act_row[sc]);
@@ -557,6 +586,7 @@
             perr_cycle = c;
           end else if (trk_enabled) begin
             model.activate(sc, act_bank[sc], act_row[sc], c);
+            bound_act(sc, mkkey(act_bank[sc], act_row[sc]), c);
             begin
               int akey;
               akey = mkkey(act_bank[sc], act_row[sc]);
@@ -603,7 +633,8 @@
         r.data = 0;
         if (tbl_mem.exists(tbl_rd_addr)) r.data = tbl_mem[tbl_rd_addr];
         r.t_rd = c;
-        r.due = c + $urandom_range(lat_max, lat_min);
+        if (slow_bank >= 0 && tbl_rd_addr[19:14] == slow_bank && tbl_rd_addr[13:7] == slow_group) r.due = c + slow_latency;
+        else r.due = c + $urandom_range(lat_max, lat_min);
         rsp_q.push_back(r);
       end
       if (tbl_rd_valid && !tbl_rd_ready) rd_was_valid = 1;
@@ -626,6 +657,9 @@
           if (trr_victim[sc] !== vic || trr_victim_valid[sc] !== vv) bench_fail($sformatf("sc%0d request for row 0x%04h carries victims %016h/%b, expected %016h/%b", sc, row, trr_victim[sc], trr_victim_valid[sc], vic, vv));
           // a request offered while victims are owed means the hold timer released them
           offer_thr_run[sc] = thr_run[sc];
+          offer_hold_run[sc] = hold_run[sc];
+          // the head loaded in the cycle before, which clears the timer
+          hold_run[sc] = 0;
           trr_offer_at[sc] = c;
           if (model.owed_count(sc) > 0) begin
             releases[sc]++;
@@ -636,6 +670,7 @@
             vic_q[sc].delete();
           end
           lat = model.request(sc, trr_bank[sc], trr_row[sc], c);
+          bound_offer(sc, mkkey(trr_bank[sc], trr_row[sc]));
           begin
             int rkey;
             rkey = mkkey(trr_bank[sc], trr_row[sc]);
@@ -655,7 +690,8 @@
           cnt_req[sc]++;
           trr_seen[sc] = 0;
           if (c - trr_offer_at[sc] > trr_wait_max[sc]) trr_wait_max[sc] = c - trr_offer_at[sc];
-          model.take(sc, trr_bank[sc], trr_victim[sc], trr_victim_valid[sc], trk_enabled, model.hold_reached(offer_thr_run[sc], rf_hold), c);
+          model.take(sc, trr_bank[sc], trr_victim[sc], trr_victim_valid[sc], trk_enabled, model.hold_reached(offer_hold_run[sc], rf_hold), c);
+          if (model.hold_reached(offer_hold_run[sc], rf_hold)) blind_window[sc] = 1;
           vic_takes[sc]++;
           vic_q[sc].delete();
           if (vic_auto[sc]) begin
@@ -730,6 +766,7 @@
           ws_enable_start = 0;
           if (ws_after_reset) model.reset(c, rf_gt, rf_rt, rf_tb[15:0], rf_hold);
           model.window_release(c, rf_gt, rf_rt, rf_tb[15:0], rf_hold);
+          bound_restart();
           // the new window counts throttle cycles from F-2, write-backs first offered from F-2,
           // activates, errors and requests taken from the end of F-3 (F: the cycle the throttles fall)
           for (int i = 0; i < 16; i++) begin
@@ -760,12 +797,14 @@
       end
 
       model.tick(c);
+      for (int sc = 0; sc < 2; sc++) bound_idle_check(sc, thr[sc], c);
     end
 
     // throttle edges
     if (mc_rst_n) begin
       for (int sc = 0; sc < 2; sc++) begin
         thr_run[sc] = thr[sc] ? thr_run[sc] + 1 : 0;
+        hold_run[sc] = thr[sc] && (!trr_valid[sc] || trr_ready[sc]) ? hold_run[sc] + 1 : 0;
         if (thr[sc] && !thr_hist[sc][0]) begin
           thr_rise[sc] = c;
           thr_rises[sc]++;
@@ -805,6 +844,50 @@
     cyc = c + 1;
   end
 
+  // row bound: a row gets a request by its T + M-th activate since its last one in the window.
+  // The ports do not show when a request is queued, so a row past the bound fails once the queue
+  // is seen empty with no request for it
+
+  function automatic void bound_act(input int sc, input int key, input longint c);
+    if (!bound_acts[sc].exists(key)) bound_acts[sc][key] = 0;
+    bound_acts[sc][key]++;
+    if (bound_acts[sc][key] > bound_worst[sc]) bound_worst[sc] = bound_acts[sc][key];
+    if (bound_acts[sc][key] == model.rt + ROW_MARGIN + 1 && !bound_over[sc].exists(key)) bound_over[sc][key] = c;
+  endfunction
+
+  function automatic void bound_offer(input int sc, input int key);
+    bound_acts[sc].delete(key);
+    bound_over[sc].delete(key);
+  endfunction
+
+  function automatic void bound_restart();
+    for (int sc = 0; sc < 2; sc++) begin
+      int k;
+      if (bound_acts[sc].first(k)) begin
+        do begin
+          if (!bound_over[sc].exists(k)) bound_acts[sc][k] = 0;
+        end while (bound_acts[sc].next(k));
+      end
+      blind_window[sc] = 0;
+    end
+  endfunction
+
+  function automatic void bound_idle_check(input int sc, input bit thr, input longint c);
+    int k;
+    int late [$];
+    if (trr_valid[sc] || thr || model.owed_count(sc) > 0 || !trk_enabled) bound_idle[sc] = 0;
+    else bound_idle[sc]++;
+    if (bound_idle[sc] < IDLE_CYCLES || !bound_over[sc].first(k)) return;
+    do begin
+      if (bound_over[sc][k] + IDLE_AGE <= c) late.push_back(k);
+    end while (bound_over[sc].next(k));
+    foreach (late[i]) begin
+      bench_fail($sformatf("sc%0d bank %0d row 0x%04h: %0d activates since its last request and none offered with the queue empty (bound T + M = %0d, passed in cycle %0d)",
+                           sc, late[i] >> 16, late[i] & 16'hffff, bound_acts[sc][late[i]], model.rt + ROW_MARGIN, bound_over[sc][late[i]]));
+      bound_over[sc].delete(late[i]);
+    end
+  endfunction
+
   // port trace for failure reports
   bit port_trace;
   always @(posedge mc_clk) begin
@@ -1249,6 +1332,14 @@
       quiesce(4000);
     end
     model.end_check(cyc);
+    for (int sc = 0; sc < 2; sc++) begin
+      int k;
+      if (bound_over[sc].first(k)) begin
+        do bench_fail($sformatf("sc%0d bank %0d row 0x%04h: %0d activates since its last request, none sent by the end of the run (bound T + M = %0d)",
+                                sc, k >> 16, k & 16'hffff, bound_acts[sc][k], model.rt + ROW_MARGIN));
+        while (bound_over[sc].next(k));
+      end
+    end
     check_counters();
     check_status(perr_flag);
     if (model.ambiguous_reads > 0) bench_fail($sformatf("bench: %0d table reads could belong to two rows", model.ambiguous_reads));
@@ -6349,6 +6440,296 @@
     mc_period = period;
   endtask
 
+  // functional ECO 2
+
+  // A row activated only as a victim of one aggressor, in a group whose table reads are slow. Each
+  // round the victims miss, their reads wait while the port stalls and misses of another group
+  // queue requests, so that the victims' fills find the queue at its low mark; then fresh splits of
+  // other banks evict the victims' ways for the next round. T is 8, not the 4 of the fault report:
+  // at 4 the victims' own requests walk along the bank faster than the queue drains and the third
+  // offer condition holds the head to the next window start. The victims' entries start at T - 2,
+  // so that their second fill reaches T. A fill that defers its request leaves the victim with no
+  // request until the margin check fails, in round 25
+  localparam int DV_BANK = 1;
+  localparam int DV_AGGRESSOR = 2662;
+  localparam int DV_LATENCY = 400;
+  localparam int DV_SPLIT_BANK = 10;
+  localparam int DV_QUEUED = 7;
+  localparam int DV_EVICT_BANK = 20;
+  localparam int DV_THRESHOLD = 8;
+  localparam int DV_ROUNDS = 25;
+  // an ordinary miss of the slow group whose fill reaches T
+  localparam int DV_ORDINARY = 2670;
+
+  task automatic run_deferred_victim();
+    int victims [4];
+    int evict_sets [5];
+    int asked [4];
+    int r0;
+    longint t0;
+    longint last_read;
+    wd_limit = 200000;
+    lat_min = 20;
+    lat_max = 20;
+    slow_bank = DV_BANK;
+    slow_group = DV_AGGRESSOR >> 9;
+    slow_latency = DV_LATENCY;
+    bring_up(1, DV_THRESHOLD, 64'd50000000, 16'h0000);
+    victims = '{DV_AGGRESSOR - 2, DV_AGGRESSOR - 1, DV_AGGRESSOR + 1, DV_AGGRESSOR + 2};
+    foreach (victims[i]) preload(0, DV_BANK, victims[i], model.window, model.rt - 2);
+    evict_sets = '{victims[0] & 127, victims[1] & 127, victims[2] & 127, victims[3] & 127, DV_ORDINARY & 127};
+
+    // two hit requests from port cycles of either parity, so that one shows the slot phase
+    for (int i = 0; i < 2; i++) row_at(0, DV_SPLIT_BANK + 2, mkrow(i, 1, 30 + 4 * i), model.rt - 1);
+    act_wait(0, 0);
+    mc_wait(20);
+    t0 = cyc + 4;
+    for (int i = 0; i < 2; i++) act_at(0, DV_SPLIT_BANK + 2, mkrow(i, 1, 30 + 4 * i), t0 + 301 * i);
+    act_wait(0, 0);
+    quiesce(2000);
+    trc_on = 1;
+    fork
+      trc_scheduler(0, TRC_6400);
+    join_none
+
+    for (int round = 0; round < DV_ROUNDS; round++) begin
+      int reads0 [4];
+
+      // the aggressor up to its request, taken at once
+      phase = $sformatf("round %0d: aggressor", round);
+      r0 = requests_of(0, DV_BANK, DV_AGGRESSOR);
+      foreach (victims[i]) reads0[i] = reads_of(0, DV_BANK, victims[i]);
+      t0 = cyc;
+      while (requests_of(0, DV_BANK, DV_AGGRESSOR) == r0 && cyc < t0 + 4000) begin
+        act(0, DV_BANK, DV_AGGRESSOR, 2);
+        act_wait(0, 0);
+        mc_wait(8);
+      end
+      if (requests_of(0, DV_BANK, DV_AGGRESSOR) == r0) begin
+        bench_fail($sformatf("deferred_victim: no request for the aggressor in round %0d", round));
+        break;
+      end
+
+      // its victims at tRC, each a miss that reads the slow group, and an ordinary miss there
+      phase = $sformatf("round %0d: victims", round);
+      preload(0, DV_BANK, DV_ORDINARY, model.window, model.rt - 1);
+      act(0, DV_BANK, DV_ORDINARY, 2);
+      mc_wait(4);
+      while (!trc_idle(0)) @(negedge mc_clk);
+      mc_wait(20);
+      last_read = -1;
+      foreach (victims[i]) if (reads_of(0, DV_BANK, victims[i]) > reads0[i] && rd_take_at[word_addr(0, DV_BANK, victims[i])] > last_read)
+        last_read = rd_take_at[word_addr(0, DV_BANK, victims[i])];
+
+      // the port stalls; one activate splits a group of bank 10 and up to seven miss into rows
+      // whose entries carry this window at T - 1, so their fills queue requests until the
+      // throttle rises at the low mark, and the scheduler then has no more of them to issue
+      phase = $sformatf("round %0d: queue at its low mark", round);
+      trr_mode[0] = 1;
+      act(0, DV_SPLIT_BANK, mkrow(round, 0, 0), 2);
+      act_wait(0, 0);
+      mc_wait(10);
+      for (int k = 0; k < DV_QUEUED && !throttle[0]; k++) begin
+        preload(0, DV_SPLIT_BANK, mkrow(round, 1, 8 + 4 * k), model.window, model.rt - 1);
+        act(0, DV_SPLIT_BANK, mkrow(round, 1, 8 + 4 * k), 2);
+        // each fill queues one request within the read latency and a slot
+        t0 = cyc;
+        while (act_q[0].size() > 0 && cyc < t0 + 60) @(negedge mc_clk);
+        mc_wait(40);
+      end
+
+      // the victims' fills come in with the port still stalled
+      if (!throttle[0]) bench_fail($sformatf("bench: deferred_victim round %0d: queue below its low mark before the victims' fills", round));
+      while (last_read >= 0 && cyc < last_read + DV_LATENCY + 60) @(negedge mc_clk);
+      phase = $sformatf("round %0d: port released", round);
+      trr_mode[0] = 0;
+      act_wait(0, 0);
+      while (!trc_idle(0)) @(negedge mc_clk);
+      quiesce(8000);
+
+      // eight fresh splits of other banks into each victim's set and the ordinary miss's
+      phase = $sformatf("round %0d: evictions", round);
+      foreach (evict_sets[i]) for (int b = 0; b < 8; b++) act(0, DV_EVICT_BANK + b, mkrow((5 * round + i) % 128, 0, evict_sets[i]), 2);
+      act_wait(0, 0);
+      while (!trc_idle(0)) @(negedge mc_clk);
+      quiesce(8000);
+    end
+
+    foreach (victims[i]) asked[i] = requests_of(0, DV_BANK, victims[i]);
+    $display("- sc0: %0d rounds, victims requested %0d, %0d, %0d and %0d times, the ordinary miss %0d times, at most %0d activates of a row without a request",
+             DV_ROUNDS, asked[0], asked[1], asked[2], asked[3], requests_of(0, DV_BANK, DV_ORDINARY), bound_worst[0]);
+
+    trc_on = 0;
+    finish_run();
+  endtask
+
+  // A ready fill of cache macro 1 with FO_BELOW fills of lower entries ready beside it, while an
+  // ordinary miss every four cycles takes macro 1 in one slot and frees the next for a fill, until
+  // the pass counter throttles the misses. The misses re-take the entries below it as they free.
+  // The late fill and the first of those misses reach T, so their requests show the order of the
+  // two fills and when the late one went
+  localparam int FO_BANK = 40;
+  localparam int FO_BELOW = 20;
+  localparam int FO_MISSES = 32;
+  // cycles from the response to a ready entry, and from a fill's issue to its request at the port
+  localparam int FILL_READY = 3;
+  localparam int FILL_OFFER = 5;
+  // the longest wait of a ready fill with no victim activate on its macro, in read slots
+  localparam int FILL_WAIT_SLOTS = PASS_SLOTS + 32 + 2;
+
+  task automatic run_fill_order();
+    int below [$];
+    int tags [$];
+    int misses [$];
+    int late_row;
+    int late_tag;
+    int blocker;
+    longint takes0;
+    longint t0;
+    longint waited;
+    wd_limit = 60000;
+    lat_min = 5;
+    lat_max = 5;
+    bring_up(2, 40, 64'd50000000, 16'h0000);
+    split_eight(0, FO_BANK);
+    blocker = mkrow(1, 0, 121);
+
+    // rows of distinct words and sets on cache macro 1; their reads wait at the far side
+    phase = "entries held";
+    for (int k = 0; k < FO_BELOW; k++) below.push_back(mkrow(k % 8, 1, 1 + 4 * k));
+    for (int k = 0; k < FO_MISSES; k++) misses.push_back(mkrow(k % 8, 3, 1 + 4 * k));
+    late_row = mkrow(0, 2, 81);
+    preload(0, FO_BANK, late_row, model.window, model.rt - 1);
+    rsp_release[0] = 64'h7fff_ffff_ffff;
+    foreach (below[i]) act(0, FO_BANK, below[i], 2);
+    act(0, FO_BANK, late_row, 2);
+    act_wait(0, 0);
+    mc_wait(20);
+    foreach (below[i]) begin
+      int tag;
+      wait_read(0, FO_BANK, below[i], 0, 200, tag);
+      rsp_hold_until[tag] = 64'h7fff_ffff_ffff;
+      tags.push_back(tag);
+    end
+    wait_read(0, FO_BANK, late_row, 0, 200, late_tag);
+    rsp_hold_until[late_tag] = 64'h7fff_ffff_ffff;
+    rsp_release[0] = 0;
+    foreach (tags[i]) if (tags[i] != i) bench_fail($sformatf("bench: fill_order row 0x%04h took entry %0d, not %0d", below[i], tags[i], i));
+    if (late_tag != FO_BELOW) bench_fail($sformatf("bench: fill_order took entry %0d for the late fill, not %0d", late_tag, FO_BELOW));
+    mc_wait(40);
+
+    // the late fill's response first, then those below it one a cycle; three hits on macro 1
+    // keep the first slots until the lower fills are candidates
+    phase = "fills";
+    takes0 = vic_takes[0];
+    t0 = cyc + 10;
+    rsp_hold_until[late_tag] = t0;
+    foreach (tags[i]) rsp_hold_until[tags[i]] = t0 + 1 + i;
+    for (int i = 0; i < 3; i++) act_at(0, FO_BANK, blocker, t0 + 2 + 2 * i);
+    preload(0, FO_BANK, misses[0], model.window, model.rt - 1);
+    act_at(0, FO_BANK, misses[0], t0 + 12);
+    for (int i = 1; i < FO_MISSES; i++) act(0, FO_BANK, misses[i], 4);
+    while (requests_of(0, FO_BANK, late_row) == 0 && cyc < t0 + 2000) begin
+      @(negedge mc_clk);
+      // the first miss took an entry below the late one after that one was ready
+      if (requests_of(0, FO_BANK, misses[0]) > 0 && requests_of(0, FO_BANK, late_row) == 0) begin
+        bench_fail($sformatf("fill_order: the fill of row 0x%04h, a miss of cycle %0d, went before that of entry %0d, ready since cycle %0d",
+                             misses[0], t0 + 12, late_tag, rsp_at[late_tag] + FILL_READY));
+        abandon_run();
+        return;
+      end
+    end
+    if (requests_of(0, FO_BANK, late_row) == 0) bench_fail($sformatf("fill_order: no request for row 0x%04h, whose fill reaches T", late_row));
+    else begin
+      waited = req_at[0][mkkey(FO_BANK, late_row)] - rsp_at[late_tag] - FILL_READY - FILL_OFFER;
+      $display("- sc0: entry %0d ready in cycle %0d, its fill issued about cycle %0d, %0d cycles later (bound %0d)",
+               late_tag, rsp_at[late_tag] + FILL_READY, req_at[0][mkkey(FO_BANK, late_row)] - FILL_OFFER, waited, 2 * FILL_WAIT_SLOTS);
+      if (vic_takes[0] > takes0 + 1) bench_fail("bench: fill_order took other requests during the wait");
+      if (waited > 2 * FILL_WAIT_SLOTS + 1) bench_fail($sformatf("fill_order: ready fill of entry %0d waited %0d cycles, longer than %0d read slots", late_tag, waited, FILL_WAIT_SLOTS));
+    end
+    act_wait(0, 0);
+    finish_run();
+  endtask
+
+  // A fill below T on each cache macro whose victim way is dirty while the write queue and the
+  // port register hold nine write-backs, in an update stage without an activate. Each must replace
+  // the write-back by a request for the victim row; a write-back pushed into the full queue would
+  // overwrite the oldest one
+  localparam int FWF_BANK = 26;
+
+  task automatic run_fill_write_full();
+    int sets [2];
+    int placed [2][$];
+    int fill_rows [2];
+    int victims [2];
+    longint t0;
+    wd_limit = 40000;
+    lat_min = 20;
+    lat_max = 20;
+    bring_up(2, 40, 64'd50000000, 16'h0000);
+
+    // the fill rows' groups split, and two hit requests from port cycles of either parity
+    phase = "rows placed";
+    sets = '{8, 41};
+    for (int m = 0; m < 2; m++) begin
+      fill_rows[m] = mkrow(100 + m, 0, sets[m]);
+      row_at(0, FWF_BANK, mkrow(100 + m, 1, 50 + 4 * m), model.gt);
+    end
+    for (int i = 0; i < 2; i++) row_at(0, FWF_BANK, mkrow(26 + i, 1, 30 + 4 * i), model.rt - 1);
+    act_wait(0, 0);
+    mc_wait(20);
+    t0 = cyc + 4;
+    for (int i = 0; i < 2; i++) act_at(0, FWF_BANK, mkrow(26 + i, 1, 30 + 4 * i), t0 + 301 * i);
+    act_wait(0, 0);
+    quiesce(2000);
+
+    // eight dirty ways in the set of macro 1, then seventeen rows in that of macro 0, whose last
+    // nine evictions fill the write queue and the port register
+    phase = "write queue full";
+    wr_mode = 1;
+    for (int g = 40; g < 48; g++) placed[1].push_back(mkrow(g, 0, sets[1]));
+    for (int g = 48; g < 65; g++) placed[0].push_back(mkrow(g, 0, sets[0]));
+    for (int m = 1; m >= 0; m--) begin
+      foreach (placed[m][i]) begin
+        row_at(0, FWF_BANK, placed[m][i], model.gt);
+        act(0, FWF_BANK, placed[m][i], 2);
+      end
+    end
+    act_wait(0, 0);
+    mc_wait(40);
+    if (model.pending_writes(0) != 9) bench_fail($sformatf("bench: fill_write_full holds %0d write-backs, expected 9", model.pending_writes(0)));
+    victims[1] = placed[1][0];
+    victims[0] = placed[0][9];
+
+    // one miss on each macro; the fills land with the write port still stalled
+    phase = "fills";
+    for (int m = 1; m >= 0; m--) begin
+      act(0, FWF_BANK, fill_rows[m], 2);
+      act_wait(0, 0);
+      t0 = cyc;
+      while (requests_of(0, FWF_BANK, victims[m]) == 0 && cyc < t0 + 200) @(negedge mc_clk);
+      if (requests_of(0, FWF_BANK, victims[m]) == 0)
+        bench_fail($sformatf("fill_write_full: no request for row 0x%04h, the dirty way of the fill of row 0x%04h on macro %0d, with the write queue full",
+                             victims[m], fill_rows[m], m));
+      // the request's victims miss into sets of their own
+      t0 = cyc;
+      while (model.owed_count(0) > 0 && cyc < t0 + 400) @(negedge mc_clk);
+      mc_wait(100);
+    end
+    if (model.pending_writes(0) != 9) bench_fail($sformatf("fill_write_full: %0d write-backs held after the fills, expected 9", model.pending_writes(0)));
+
+    // the port drains; the victims are requested once and never written
+    phase = "ports released";
+    wr_mode = 0;
+    quiesce(4000);
+    for (int m = 0; m < 2; m++)
+      if (writes_of(0, FWF_BANK, victims[m]) != 0 || requests_of(0, FWF_BANK, victims[m]) != 1)
+        bench_fail($sformatf("fill_write_full: row 0x%04h, the dirty way of the fill on macro %0d, written %0d times and requested %0d times, expected 0 and 1",
+                             victims[m], m, writes_of(0, FWF_BANK, victims[m]), requests_of(0, FWF_BANK, victims[m])));
+    $display("- sc0: fills on both macros with the write queue full, dirty ways 0x%04h and 0x%04h requested", victims[0], victims[1]);
+    finish_run();
+  endtask
+
   task automatic run_one(input string name);
     case (name)
       "workload": run_workload();
@@ -6384,6 +6765,9 @@
       "hold_timer": run_hold_timer();
       "hold_trc_spacing": run_hold_trc_spacing();
       "hold_7200": run_hold_7200();
+      "deferred_victim": run_deferred_victim();
+      "fill_order": run_fill_order();
+      "fill_write_full": run_fill_write_full();
       default: begin
         $display("ERROR no run named %s", name);
         $display("BENCH FAIL");
@@ -6465,6 +6849,8 @@
       vic_takes[sc] = 0;
       thr_run[sc] = 0;
       offer_thr_run[sc] = 0;
+      hold_run[sc] = 0;
+      offer_hold_run[sc] = 0;
       releases[sc] = 0;
       release_cycle[sc] = -1;
     end
@@ -6615,7 +7001,15 @@
     for (int sc = 0; sc < 2; sc++) begin
       watch_acts[sc].delete();
       watch_key[sc] = -1;
-    end
+      bound_acts[sc].delete();
+      bound_over[sc].delete();
+      bound_idle[sc] = 0;
+      bound_worst[sc] = 0;
+      blind_window[sc] = 0;
+    end
+    slow_bank = -1;
+    slow_group = 0;
+    slow_latency = 0;
   endtask
 
   initial begin
