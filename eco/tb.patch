ECO 1, the test change: the bench and the reference model take HOLD_CYCLES, and four runs check it.

Reason: ECO 1 maps HOLD_CYCLES at offset 0x14, which release 1.1's bench lists as unmapped, and
makes the hold timer's limit a register, which the bench and the model held at 256.

- act_ref_model: the applied HOLD_CYCLES, set at window starts and at mc_rst_n with the
  thresholds, and hold_reached(), the throttle cycles after which the timer can have acted.
- act_tracker_tb: the bench's copy of the register, the release and blind checks against the
  applied limit, and 0x18 in place of 0x14 where an unmapped offset is wanted. New runs:
  hold_register (reset value, checked writes, a mid-window write applied at the next start or
  when ENABLE rises, read-back after hresetn alone), hold_timer (blind offers and releases at
  256, 320 and 1,023, and a limit lowered at a start under a running count), hold_trc_spacing
  (256 with victims at tRC spacing, no protocol error, every victim counted, no timer action) and
  hold_7200 (mc_clk at 1.111 ns from the run's own +grade_period_ns, which the run needs, since
  +period_ns is the first clock's; 135 cycles of table latency,
  HOLD_CYCLES = 320 and WINDOW_CYCLES = 28,800,000, no timer action on victim reads, throttle low
  at one miss in eight). With +hold_cycles=256, hold_7200 runs at release 1.1's limit and fails.

Applied by make after eco/rtl.patch to the copy under build/ (patch -p1); tb/ and model/ keep
release 1.1's source.

diff -ru a/model/ref/act_ref_model.sv b/model/ref/act_ref_model.sv
--- a/model/ref/act_ref_model.sv
+++ b/model/ref/act_ref_model.sv
@@ -187,6 +187,7 @@
   // applied configuration
   int gt;
   int rt;
+  int hold_cycles;
   int window;
   int gen;
   bit [15:0] tbase;
@@ -248,6 +249,7 @@
   function new();
     gt = 64;
     rt = 256;
+    hold_cycles = 256;
     window = 0;
     gen = 0;
     tbase = 0;
@@ -875,6 +877,15 @@
     clear_owed(sc);
   endfunction
 
+  // The hold timer counts cycles with the throttle high and acts in the cycle in which its count
+  // reaches HOLD_CYCLES, so an offer that it makes or allows follows at least HOLD_CYCLES + 1
+  // throttle cycles. A window start applies the written value a cycle or two before the model's
+  // release, so within the sequence the lower of the two counts.
+  function bit hold_reached(int throttle_cycles, int written);
+    if (in_sequence && written < hold_cycles) return throttle_cycles > written;
+    return throttle_cycles > hold_cycles;
+  endfunction
+
   // queue state over the last cycles: 0 room, 1 no room, 2 either
   function int queue_room_state(int sc, longint from, longint now, int extra);
     int hi;
@@ -1929,10 +1940,11 @@
     in_sequence = 1;
   endfunction
 
-  function void window_release(longint now, int new_gt, int new_rt, bit [15:0] new_base);
+  function void window_release(longint now, int new_gt, int new_rt, bit [15:0] new_base, int new_hold);
     window = (window + 1) % 64;
     gt = new_gt;
     rt = new_rt;
+    hold_cycles = new_hold;
     if (new_base != tbase) begin
       tbase_old = tbase;
       t_base_change = now;
@@ -1947,7 +1959,7 @@
   endfunction
 
   // mc_rst_n: everything but the table is lost
-  function void reset(longint now, int new_gt, int new_rt, bit [15:0] new_base);
+  function void reset(longint now, int new_gt, int new_rt, bit [15:0] new_base, int new_hold);
     clear_tables();
     for (int sc = 0; sc < 2; sc++) begin
       old_rows[sc].delete();
@@ -1975,6 +1987,7 @@
     window = 0;
     gt = new_gt;
     rt = new_rt;
+    hold_cycles = new_hold;
     tbase = new_base;
     in_sequence = 0;
   endfunction
diff -ru a/tb/act_tracker_tb.sv b/tb/act_tracker_tb.sv
--- a/tb/act_tracker_tb.sv
+++ b/tb/act_tracker_tb.sv
@@ -7,6 +7,7 @@
   localparam int A_THRESHOLDS = 32'h08;
   localparam int A_WINDOW = 32'h0C;
   localparam int A_BASE = 32'h10;
+  localparam int A_HOLD = 32'h14;
   localparam int LAG_CORE = 16;
   localparam int LAG_PORT = 3;
   // read slots that a ready fill may be passed over before its throttle rises
@@ -15,7 +16,8 @@
   localparam int STARVED_JOINS = 5;
   // miss entries that only victim activates may take
   localparam int KEPT_ENTRIES = 4;
-  // throttle cycles with the queue head held before the tracker releases owed victims or offers blind
+  // throttle cycles with the queue head held before the tracker releases owed victims or offers
+  // blind, HOLD_CYCLES after reset
   localparam int HOLD_LIMIT = 256;
   // releases and blind offers per window and subchannel
   localparam int BLIND_BUDGET = 4;
@@ -183,6 +185,7 @@
   int rf_rt;
   longint rf_wc;
   int rf_tb;
+  int rf_hold;
   bit perr_flag;
   longint perr_cycle;
 
@@ -420,7 +423,7 @@
       if (rst_edges == 0) begin
         mc_reset_seen = 1;
         for (int i = 0; i < 16; i++) clr_hi[i] = ring_hi[(c - ((i % 8) < 4 ? LAG_CORE : LAG_PORT)) % 128][i];
-        model.reset(c, rf_gt, rf_rt, rf_tb[15:0]);
+        model.reset(c, rf_gt, rf_rt, rf_tb[15:0], rf_hold);
         rsp_q.delete();
         trk_enabled = 0;
         ws_state = 0;
@@ -627,7 +630,7 @@
           if (model.owed_count(sc) > 0) begin
             releases[sc]++;
             release_cycle[sc] = c;
-            if (thr_run[sc] < HOLD_LIMIT) bench_fail($sformatf("sc%0d request offered with %0d victims owed, after %0d throttle cycles", sc, model.owed_count(sc), thr_run[sc]));
+            if (!model.hold_reached(thr_run[sc], rf_hold)) bench_fail($sformatf("sc%0d request offered with %0d victims owed, after %0d throttle cycles", sc, model.owed_count(sc), thr_run[sc]));
             if (releases[sc] > BLIND_BUDGET) bench_fail($sformatf("sc%0d: %0d victim releases in one window", sc, releases[sc]));
             model.release_owed(sc);
             vic_q[sc].delete();
@@ -652,7 +655,7 @@
           cnt_req[sc]++;
           trr_seen[sc] = 0;
           if (c - trr_offer_at[sc] > trr_wait_max[sc]) trr_wait_max[sc] = c - trr_offer_at[sc];
-          model.take(sc, trr_bank[sc], trr_victim[sc], trr_victim_valid[sc], trk_enabled, offer_thr_run[sc] >= HOLD_LIMIT, c);
+          model.take(sc, trr_bank[sc], trr_victim[sc], trr_victim_valid[sc], trk_enabled, model.hold_reached(offer_thr_run[sc], rf_hold), c);
           vic_takes[sc]++;
           vic_q[sc].delete();
           if (vic_auto[sc]) begin
@@ -725,8 +728,8 @@
             end
           end
           ws_enable_start = 0;
-          if (ws_after_reset) model.reset(c, rf_gt, rf_rt, rf_tb[15:0]);
-          model.window_release(c, rf_gt, rf_rt, rf_tb[15:0]);
+          if (ws_after_reset) model.reset(c, rf_gt, rf_rt, rf_tb[15:0], rf_hold);
+          model.window_release(c, rf_gt, rf_rt, rf_tb[15:0], rf_hold);
           // the new window counts throttle cycles from F-2, write-backs first offered from F-2,
           // activates, errors and requests taken from the end of F-3 (F: the cycle the throttles fall)
           for (int i = 0; i < 16; i++) begin
@@ -993,6 +996,7 @@
         end
         A_WINDOW: rf_wc = value;
         A_BASE: rf_tb = value & 16'hffff;
+        A_HOLD: rf_hold = value;
         default: ;
       endcase
     end
@@ -1181,7 +1185,7 @@
   endtask
 
   // resets at their stated level, then the configuration, then ENABLE
-  task automatic bring_up(input int gt, input int rt, input longint wc, input int tb);
+  task automatic bring_up(input int gt, input int rt, input longint wc, input int tb, input int hold = HOLD_LIMIT);
     mc_rst_n = 0;
     hresetn = 0;
     mc_wait(10);
@@ -1194,6 +1198,7 @@
     cfg_write(A_THRESHOLDS, (rt << 16) | gt);
     cfg_write(A_WINDOW, wc);
     cfg_write(A_BASE, tb);
+    if (hold != HOLD_LIMIT) cfg_write(A_HOLD, hold);
     enable_tracking();
   endtask
 
@@ -3248,9 +3253,9 @@
     ahb_check(0, 32'h0A, 0, 3'b010, 1, 0, 0, d);
     ahb_check(1, 32'h03, 32'h1, 3'b010, 1, 0, 0, d);
     ahb_check(1, 32'h42, 32'h1, 3'b010, 1, 0, 0, d);
-    for (int i = 0; i < 7; i++) begin
-      bit [31:0] unmapped [7];
-      unmapped = '{32'h14, 32'h18, 32'h20, 32'h3C, 32'h80, 32'hC0, 32'hFC};
+    for (int i = 0; i < 6; i++) begin
+      bit [31:0] unmapped [6];
+      unmapped = '{32'h18, 32'h20, 32'h3C, 32'h80, 32'hC0, 32'hFC};
       ahb_check(0, unmapped[i], 0, 3'b010, 1, 0, 0, d);
       ahb_check(1, unmapped[i], 32'hffff_ffff, 3'b010, 1, 0, 0, d);
     end
@@ -3608,7 +3613,7 @@
     if (!hreadyout || hresp) bench_fail("BUSY transfer not answered with a zero-wait OKAY");
     hsel = 0;
     htrans = 2'b10;
-    haddr = 32'h14;
+    haddr = 32'h18;
     @(negedge hclk);
     if (!hreadyout || hresp) bench_fail("transfer without hsel not answered with a zero-wait OKAY");
     htrans = 2'b00;
@@ -3854,6 +3859,7 @@
     rf_rt = 256;
     rf_wc = 25600000;
     rf_tb = 0;
+    rf_hold = HOLD_LIMIT;
     ctrl_enable = 0;
     trk_enabled = 0;
     mc_rst_n = 1;
@@ -5175,7 +5181,7 @@
       if (!err && (d < tot_lo[i] - clr_lo[i] || d > tot_hi[i] - clr_hi[i])) bench_fail($sformatf("counter read in the first cycle after hresetn returns %0d, expected %0d to %0d", d, tot_lo[i] - clr_lo[i], tot_hi[i] - clr_hi[i]));
     end
     fabric_reset_start();
-    xfer_at_release(0, 32'h14, 0, 1, d, err, done);
+    xfer_at_release(0, 32'h18, 0, 1, d, err, done);
     if (!err || done > limit) bench_fail($sformatf("unmapped read in the first cycle after hresetn: %s at hclk edge %0d", err ? "ERROR" : "OKAY", done));
   endtask
 
@@ -5422,6 +5428,7 @@
     rf_rt = 256;
     rf_wc = 25600000;
     rf_tb = 0;
+    rf_hold = HOLD_LIMIT;
     ctrl_enable = 0;
     trk_enabled = 0;
     mc_rst_n = 1;
@@ -5460,6 +5467,7 @@
     rf_rt = 256;
     rf_wc = 25600000;
     rf_tb = 0;
+    rf_hold = HOLD_LIMIT;
     ahb_check(0, A_THRESHOLDS, 0, 3'b010, 0, 0, FIRST_XFER_EDGES, d);
     if (d !== 32'h0100_0040) bench_fail($sformatf("THRESHOLDS reads 0x%08h after a core reset during the read-back", d));
     reg_expect(A_BASE, 0);
@@ -5815,6 +5823,532 @@
     finish_run();
   endtask
 
+  // hold limit, from ECO 1
+
+  localparam int HOLD_MAX = 1023;
+  // cycles past the applied limit from the throttle's rise to the offer, for a blind offer and for
+  // the offer after a release, as built
+  localparam int HOLD_BLIND_DELAY = 1;
+  localparam int HOLD_RELEASE_DELAY = 2;
+  // cycle of a timer start's sequence in which a limit that it lowers under a running count lets
+  // the head out, the first in which the throttles could fall, as built
+  localparam int HOLD_LOWERED_OFFER = 269;
+  localparam int HOLD_WINDOW_CYCLES = 6000;
+  // victims of a take, the first five cycles after it and then one every tRC
+  localparam int TRC_FIRST = 5;
+  localparam int TRC_6400 = 38;
+  localparam int TRC_7200 = 43;
+  localparam int TRC_PAIRS = 6;
+  // DDR5-7200 grade: a table round trip of 150 ns, and what software writes; mc_clk's period
+  // (1.111 ns) comes from the run's own +grade_period_ns, since +period_ns is the first clock's
+  localparam int LATENCY_7200 = 135;
+  localparam int HOLD_7200 = 320;
+  localparam longint WINDOW_7200 = 28800000;
+  localparam int WAIT_ROUNDS = 4;
+
+  bit hold_watch_on;
+  int hold_actions [2];
+  longint hold_longest [2];
+
+  // timer actions seen at the port: offers made after the throttle has been high for longer than
+  // the applied limit
+  task automatic hold_watch();
+    longint seen [2];
+    for (int sc = 0; sc < 2; sc++) begin
+      seen[sc] = trr_offer_at[sc];
+      hold_actions[sc] = 0;
+      hold_longest[sc] = 0;
+    end
+    while (hold_watch_on) begin
+      @(posedge mc_clk);
+      #0.1;
+      for (int sc = 0; sc < 2; sc++) begin
+        if (trr_offer_at[sc] != seen[sc]) begin
+          seen[sc] = trr_offer_at[sc];
+          if (offer_thr_run[sc] > hold_longest[sc]) hold_longest[sc] = offer_thr_run[sc];
+          if (model.hold_reached(offer_thr_run[sc], rf_hold)) hold_actions[sc]++;
+        end
+      end
+    end
+  endtask
+
+  bit trc_on;
+  act_item_t trc_list [2][$];
+  longint trc_taken [2][$];
+  longint trc_last [2];
+
+  // victims of each take at tRC spacing, the first TRC_FIRST cycles after the take; this scheduler
+  // cannot see a release and activates every victim it was given, so an early release shows as
+  // protocol errors. The victims leave vic_q in the cycle of their take, before the driver runs.
+  task automatic trc_scheduler(input int sc, input int spacing);
+    longint takes;
+    longint due;
+    takes = vic_takes[sc];
+    trc_list[sc].delete();
+    trc_taken[sc].delete();
+    trc_last[sc] = -1;
+    due = -1;
+    while (trc_on) begin
+      @(posedge mc_clk);
+      #0.1;
+      if (vic_takes[sc] != takes) begin
+        takes = vic_takes[sc];
+        if (due < cyc - 1 + TRC_FIRST) due = cyc - 1 + TRC_FIRST;
+        while (vic_q[sc].size() > 0) begin
+          act_item_t v;
+          v = vic_q[sc].pop_front();
+          v.at = due;
+          trc_list[sc].push_back(v);
+          trc_taken[sc].push_back(cyc - 1);
+          due += spacing;
+        end
+      end
+      if (trc_list[sc].size() > 0 && vic_q[sc].size() == 0 && cyc >= trc_list[sc][0].at) begin
+        act_item_t v;
+        v = trc_list[sc].pop_front();
+        trc_last[sc] = cyc - trc_taken[sc].pop_front();
+        v.at = -1;
+        vic_q[sc].push_back(v);
+      end
+    end
+  endtask
+
+  function automatic bit trc_idle(input int sc);
+    return trc_list[sc].size() == 0 && vic_q[sc].size() == 0;
+  endfunction
+
+  // Every miss entry waits at the far side, so the request of B, queued behind the taken one of A,
+  // is held for entries until the timer offers it blind. B reaches T at cycle at, or once A's
+  // victims are in.
+  task automatic held_blind(input int sc, input int bank, input longint at, output longint delay, output longint offer);
+    int tags [$];
+    int a;
+    int b;
+    int r0;
+    longint t0;
+    a = mkrow(8, 1, 40);
+    b = mkrow(9, 1, 60);
+    delay = -1;
+    offer = -1;
+    held_entries(sc, bank, 28, tags);
+    row_at(sc, bank, a, model.rt - 1);
+    row_at(sc, bank, b, model.rt - 1);
+    act_wait(sc, 0);
+    mc_wait(40);
+
+    // the far side stalls, so the victims of A keep the last four entries
+    rsp_release[sc] = 64'h7fff_ffff_ffff;
+    act(sc, bank, a, 2);
+    act_wait(sc, 0);
+    t0 = cyc;
+    while (requests_of(sc, bank, a) == 0 && cyc < t0 + 200) @(negedge mc_clk);
+    while (vic_q[sc].size() > 0) @(negedge mc_clk);
+    mc_wait(20);
+    while (cyc < at) @(negedge mc_clk);
+
+    r0 = requests_of(sc, bank, b);
+    act(sc, bank, b, 2);
+    act_wait(sc, 0);
+    t0 = cyc;
+    while (requests_of(sc, bank, b) == r0 && cyc < t0 + 2 * HOLD_MAX + 400) @(negedge mc_clk);
+    if (requests_of(sc, bank, b) == r0) bench_fail($sformatf("sc%0d: held request for row 0x%04h not offered in %0d cycles", sc, b, cyc - t0));
+    else begin
+      offer = req_at[sc][mkkey(bank, b)];
+      delay = offer - thr_rise[sc];
+    end
+    while (vic_q[sc].size() > 0) @(negedge mc_clk);
+    mc_wait(40);
+    rsp_release[sc] = 0;
+    foreach (tags[i]) rsp_hold_until[tags[i]] = 0;
+  endtask
+
+  // the victims of A withheld, so that the timer releases them; B's own stay owed until ENABLE falls
+  task automatic held_release(input int sc, input int bank, output longint delay);
+    int a;
+    int b;
+    longint t0;
+    a = mkrow(8, 1, 40);
+    b = mkrow(9, 1, 60);
+    delay = -1;
+    row_at(sc, bank, a, model.rt - 1);
+    row_at(sc, bank, b, model.rt - 1);
+    act_wait(sc, 0);
+    mc_wait(40);
+    vic_auto[sc] = 0;
+    act(sc, bank, a, 2);
+    act(sc, bank, b, 2);
+    act_wait(sc, 0);
+    t0 = cyc;
+    while (requests_of(sc, bank, b) == 0 && cyc < t0 + HOLD_MAX + 400) @(negedge mc_clk);
+    if (requests_of(sc, bank, b) == 0) bench_fail($sformatf("sc%0d: request for row 0x%04h not offered in %0d cycles with victims withheld", sc, b, cyc - t0));
+    else delay = req_at[sc][mkkey(bank, b)] - thr_rise[sc];
+    mc_wait(4);
+    vic_auto[sc] = 1;
+  endtask
+
+  task automatic hold_delays(input string what, input int limit, input int extra, input longint delay [2]);
+    for (int sc = 0; sc < 2; sc++) begin
+      $display("- sc%0d: %s at HOLD_CYCLES %0d, offer %0d cycles after the throttle rose", sc, what, limit, delay[sc]);
+      if (delay[sc] != limit + extra) bench_fail($sformatf("sc%0d: %s at HOLD_CYCLES %0d offered %0d cycles after the throttle rose, expected %0d", sc, what, limit, delay[sc], limit + extra));
+    end
+  endtask
+
+  task automatic run_hold_register();
+    bit [31:0] d;
+    bit [31:0] refused [6];
+    bit [31:0] taken [3];
+    longint delay [2];
+    longint offer [2];
+    wd_limit = 60000;
+    lat_min = 60;
+    lat_max = 60;
+    mc_rst_n = 0;
+    hresetn = 0;
+    mc_wait(10);
+    hresetn = 1;
+    mc_rst_n = 1;
+    mc_wait(40);
+    wait_release(200);
+
+    // reset value
+    ahb_check(0, A_HOLD, 0, 3'b010, 0, 0, 0, d);
+    if (d !== HOLD_LIMIT) bench_fail($sformatf("HOLD_CYCLES resets to 0x%08h", d));
+
+    // checked writes, each refused value against each accepted one
+    refused = '{32'd255, 32'd1024, 32'h8000_0100, 32'd0, 32'h0000_0500, 32'hFFFF_FFFF};
+    taken = '{32'd1023, 32'd256, 32'd677};
+    foreach (taken[k]) begin
+      bit [31:0] current;
+      reg_read(A_HOLD, current);
+      foreach (refused[i]) begin
+        ahb_check(1, A_HOLD, refused[i], 3'b010, 1, 1, 13, d);
+        reg_expect(A_HOLD, current);
+      end
+      ahb_check(1, A_HOLD, taken[k], 3'b010, 0, 1, 13, d);
+      reg_expect(A_HOLD, taken[k]);
+    end
+
+    // sizes and alignment
+    ahb_check(1, A_HOLD, 32'd300, 3'b001, 1, 0, 0, d);
+    ahb_check(0, A_HOLD, 0, 3'b000, 1, 0, 0, d);
+    ahb_check(1, A_HOLD + 2, 32'd300, 3'b010, 1, 0, 0, d);
+    reg_expect(A_HOLD, 677);
+
+    // pipelined write and read
+    write_then_read(A_HOLD, 32'd700, 0, 32'd700);
+    write_then_read(A_HOLD, 32'd100, 1, 32'd700);
+    write_then_read(A_HOLD, 32'h0000_0700, 1, 32'd700);
+    write_then_read(A_HOLD, HOLD_LIMIT, 0, HOLD_LIMIT);
+
+    // tracking, with window starts from the timer
+    phase = "mid-window write";
+    cfg_write(A_THRESHOLDS, (20 << 16) | 2);
+    cfg_write(A_WINDOW, HOLD_WINDOW_CYCLES);
+    enable_tracking();
+    ws_periodic = 1;
+    ws_wc = rf_wc;
+    ws_lo = ws_last_begin + rf_wc;
+    ws_hi = ws_lo;
+
+    // a write in mid-window, applied at the next start
+    cfg_write(A_HOLD, HOLD_MAX);
+    fork
+      held_blind(0, 20, 0, delay[0], offer[0]);
+      held_blind(1, 21, 0, delay[1], offer[1]);
+    join
+    hold_delays("blind offer before the next start", HOLD_LIMIT, HOLD_BLIND_DELAY, delay);
+    wait_window(HOLD_WINDOW_CYCLES + 1000);
+    fork
+      held_blind(0, 22, 0, delay[0], offer[0]);
+      held_blind(1, 23, 0, delay[1], offer[1]);
+    join
+    hold_delays("blind offer after the start", HOLD_MAX, HOLD_BLIND_DELAY, delay);
+
+    // a write applied when ENABLE rises
+    phase = "write applied by ENABLE";
+    cfg_write(A_HOLD, HOLD_7200);
+    restart_window();
+    fork
+      held_blind(0, 24, 0, delay[0], offer[0]);
+      held_blind(1, 25, 0, delay[1], offer[1]);
+    join
+    hold_delays("blind offer after ENABLE rose", HOLD_7200, HOLD_BLIND_DELAY, delay);
+
+    // hresetn alone: the register file reads the live value back and the core keeps it. The write
+    // is given time to cross first, since hresetn drops a write that has not been sent.
+    phase = "hresetn alone";
+    quiesce(4000);
+    cfg_write(A_HOLD, 600);
+    mc_wait(40);
+    fabric_reset_start();
+    @(negedge hclk);
+    hresetn = 1;
+    reg_expect(A_HOLD, 600);
+    wait_window(HOLD_WINDOW_CYCLES + 1000);
+    fork
+      held_blind(0, 26, 0, delay[0], offer[0]);
+      held_blind(1, 27, 0, delay[1], offer[1]);
+    join
+    hold_delays("blind offer after hresetn", 600, HOLD_BLIND_DELAY, delay);
+    finish_run();
+  endtask
+
+  task automatic run_hold_timer();
+    int limits [3];
+    longint delay [2];
+    longint offer [2];
+    longint start;
+    wd_limit = 80000;
+    lat_min = 60;
+    lat_max = 60;
+    bring_up(2, 20, 64'd50000000, 16'h0000);
+
+    // both ends of the range and the DDR5-7200 setting
+    limits = '{HOLD_LIMIT, HOLD_7200, HOLD_MAX};
+    foreach (limits[k]) begin
+      if (limits[k] != model.hold_cycles) begin
+        cfg_write(A_HOLD, limits[k]);
+        restart_window();
+      end
+      phase = $sformatf("blind offer at %0d", limits[k]);
+      fork
+        held_blind(0, 20 + 4 * k, 0, delay[0], offer[0]);
+        held_blind(1, 21 + 4 * k, 0, delay[1], offer[1]);
+      join
+      hold_delays("blind offer", limits[k], HOLD_BLIND_DELAY, delay);
+      $display("FIGURE hold_blind_offer_cycles_%0d %0d", limits[k], delay[0] > delay[1] ? delay[0] : delay[1]);
+      phase = $sformatf("release at %0d", limits[k]);
+      fork
+        held_release(0, 22 + 4 * k, delay[0]);
+        held_release(1, 23 + 4 * k, delay[1]);
+      join
+      hold_delays("release of owed victims", limits[k], HOLD_RELEASE_DELAY, delay);
+      $display("FIGURE hold_release_offer_cycles_%0d %0d", limits[k], delay[0] > delay[1] ? delay[0] : delay[1]);
+      restart_window();
+    end
+
+    // a start that lowers the limit under a running count; the count begins 600 cycles before the
+    // start and stands near 870 when the new limit applies
+    phase = "limit lowered under a running count";
+    cfg_write(A_WINDOW, HOLD_WINDOW_CYCLES);
+    restart_window();
+    ws_periodic = 1;
+    ws_wc = rf_wc;
+    ws_lo = ws_last_begin + rf_wc;
+    ws_hi = ws_lo;
+    cfg_write(A_HOLD, HOLD_LIMIT);
+    start = ws_lo;
+    fork
+      held_blind(0, 32, start - 600, delay[0], offer[0]);
+      held_blind(1, 33, start - 600, delay[1], offer[1]);
+    join
+    for (int sc = 0; sc < 2; sc++) begin
+      $display("- sc%0d: head held from cycle %0d, window start in cycle %0d, offer in cycle %0d", sc, offer[sc] - delay[sc], ws_last_begin, offer[sc]);
+      if (offer[sc] - start != HOLD_LOWERED_OFFER)
+        bench_fail($sformatf("sc%0d: limit lowered at the start in cycle %0d, offer in cycle %0d, expected %0d", sc, start, offer[sc], start + HOLD_LOWERED_OFFER));
+    end
+    $display("FIGURE hold_lowered_offer_cycles %0d", (offer[0] > offer[1] ? offer[0] : offer[1]) - start);
+    finish_run();
+  endtask
+
+  // pairs of rows at T - 1 that cross T together, the second request waiting behind the first
+  // one's victims
+  task automatic trc_pairs(input int sc, input int bank, input int pairs);
+    for (int p = 0; p < pairs; p++) begin
+      int a;
+      int b;
+      longint t0;
+      a = mkrow(8 + 2 * p, 1, 40);
+      b = mkrow(9 + 2 * p, 1, 60);
+      row_at(sc, bank, a, model.rt - 1);
+      row_at(sc, bank, b, model.rt - 1);
+      act_wait(sc, 0);
+      mc_wait(40);
+      act(sc, bank, a, 2);
+      act(sc, bank, b, 2);
+      act_wait(sc, 0);
+      t0 = cyc;
+      while (requests_of(sc, bank, b) == 0 && cyc < t0 + 1000) @(negedge mc_clk);
+      mc_wait(4);
+      while (!trc_idle(sc)) @(negedge mc_clk);
+      mc_wait(lat_max + 40);
+    end
+  endtask
+
+  task automatic run_hold_trc_spacing();
+    longint perr0 [2];
+    longint uncounted0 [2];
+    longint marked0 [2];
+    longint issued0 [2];
+    wd_limit = 60000;
+    bring_up(2, 20, 64'd50000000, 16'h0000);
+    reg_expect(A_HOLD, HOLD_LIMIT);
+    for (int sc = 0; sc < 2; sc++) begin
+      perr0[sc] = cnt_perr[sc];
+      uncounted0[sc] = model.n_uncounted[sc];
+      marked0[sc] = model.n_marked[sc];
+      issued0[sc] = vic_issued[sc];
+    end
+    trc_on = 1;
+    hold_watch_on = 1;
+    fork
+      trc_scheduler(0, TRC_6400);
+      trc_scheduler(1, TRC_6400);
+      hold_watch();
+    join_none
+
+    // the held head waits for the victim round
+    phase = "victims at tRC spacing";
+    fork
+      trc_pairs(0, 40, TRC_PAIRS);
+      trc_pairs(1, 41, TRC_PAIRS);
+    join
+    hold_watch_on = 0;
+
+    // then for the round and the last victim's read, the other entries waiting at the far side
+    phase = "victim reads behind a held head";
+    fork
+      victim_waits(0, 42, WAIT_ROUNDS);
+      victim_waits(1, 43, WAIT_ROUNDS);
+    join
+    trc_on = 0;
+    mc_wait(4);
+    for (int sc = 0; sc < 2; sc++) begin
+      longint victims;
+      victims = vic_issued[sc] - issued0[sc];
+      $display("- sc%0d: %0d victim activates, %0d counted, %0d protocol errors, fourth victim %0d cycles after its take, longest hold %0d cycles for the round, %0d with the read",
+               sc, victims, model.n_marked[sc] - marked0[sc], cnt_perr[sc] - perr0[sc], trc_last[sc], hold_longest[sc], wait_longest[sc]);
+      if (cnt_perr[sc] != perr0[sc]) bench_fail($sformatf("hold_trc_spacing: sc%0d %0d protocol errors", sc, cnt_perr[sc] - perr0[sc]));
+      if (model.n_marked[sc] - marked0[sc] != victims) bench_fail($sformatf("hold_trc_spacing: sc%0d %0d of %0d victims counted", sc, model.n_marked[sc] - marked0[sc], victims));
+      if (model.n_uncounted[sc] != uncounted0[sc]) bench_fail($sformatf("hold_trc_spacing: sc%0d %0d victims found no entry", sc, model.n_uncounted[sc] - uncounted0[sc]));
+      if (hold_actions[sc] != 0 || wait_actions[sc] != 0 || releases[sc] != 0) bench_fail($sformatf("hold_trc_spacing: sc%0d %0d timer actions, %0d releases", sc, hold_actions[sc] + wait_actions[sc], releases[sc]));
+      if (trc_last[sc] != TRC_FIRST + 3 * TRC_6400) bench_fail($sformatf("bench: sc%0d fourth victim %0d cycles after its take", sc, trc_last[sc]));
+    end
+    $display("FIGURE hold_trc_fourth_victim_cycles %0d", trc_last[0] > trc_last[1] ? trc_last[0] : trc_last[1]);
+    $display("FIGURE hold_trc_round_hold_cycles %0d", hold_longest[0] > hold_longest[1] ? hold_longest[0] : hold_longest[1]);
+    $display("FIGURE hold_trc_read_hold_cycles %0d", wait_longest[0] > wait_longest[1] ? wait_longest[0] : wait_longest[1]);
+    $display("FIGURE hold_trc_protocol_errors %0d", cnt_perr[0] - perr0[0] + cnt_perr[1] - perr0[1]);
+    finish_run();
+  endtask
+
+  int wait_actions [2];
+  longint wait_longest [2];
+
+  // The ordinary miss entries wait at the far side, so a request behind a taken one waits for the
+  // taken one's victims and then for their reads, at the table's own latency. An offer before every
+  // victim read of the round has its response, or after the throttle has been high for longer than
+  // the applied limit, is the timer's action.
+  task automatic victim_waits(input int sc, input int bank, input int rounds);
+    int tags [$];
+    wait_actions[sc] = 0;
+    wait_longest[sc] = 0;
+    held_entries(sc, bank, 28, tags);
+    for (int r = 0; r < rounds; r++) begin
+      int a;
+      int b;
+      int unanswered;
+      longint t0;
+      longint take;
+      longint offer;
+      a = mkrow(8 + 2 * r, 1, 40);
+      b = mkrow(9 + 2 * r, 1, 60);
+      row_at(sc, bank, a, model.rt - 1);
+      row_at(sc, bank, b, model.rt - 1);
+      act_wait(sc, 0);
+      mc_wait(40);
+      act(sc, bank, a, 2);
+      act(sc, bank, b, 2);
+      act_wait(sc, 0);
+      t0 = cyc;
+      while (requests_of(sc, bank, b) == 0 && cyc < t0 + 2000) @(negedge mc_clk);
+      if (requests_of(sc, bank, a) == 0 || requests_of(sc, bank, b) == 0) continue;
+      take = req_at[sc][mkkey(bank, a)];
+      offer = req_at[sc][mkkey(bank, b)];
+      unanswered = 0;
+      for (int i = rd_log_at.size() - 1; i >= 0 && rd_log_at[i] > take; i--)
+        if (rd_log_tag[i] / 32 == sc && rd_log_at[i] < offer && (rsp_at[rd_log_tag[i]] < rd_log_at[i] || rsp_at[rd_log_tag[i]] >= offer)) unanswered++;
+      if (offer - thr_rise[sc] > wait_longest[sc]) wait_longest[sc] = offer - thr_rise[sc];
+      if (unanswered > 0 || model.hold_reached(offer - thr_rise[sc], rf_hold)) begin
+        wait_actions[sc]++;
+        $display("- sc%0d: request for row 0x%04h offered %0d cycles after the throttle rose, %0d victim reads unanswered", sc, b, offer - thr_rise[sc], unanswered);
+      end
+      mc_wait(4);
+      while (!trc_idle(sc)) @(negedge mc_clk);
+      mc_wait(lat_max + 60);
+    end
+    foreach (tags[i]) rsp_hold_until[tags[i]] = 0;
+  endtask
+
+  task automatic run_hold_7200();
+    real period;
+    real grade_period;
+    int limit;
+    real share;
+    real rate;
+    longint acts;
+    wd_limit = 120000;
+    limit = HOLD_7200;
+    if ($value$plusargs("hold_cycles=%d", limit)) begin
+    end
+    if (!$value$plusargs("grade_period_ns=%f", grade_period)) begin
+      bench_fail("hold_7200: no +grade_period_ns, the DDR5-7200 grade's mc_clk period");
+      $display("BENCH FAIL");
+      $finish;
+    end
+
+    // the grade's clock, whatever period the command line gave, from the first falling edge on
+    @(negedge mc_clk);
+    period = mc_period;
+    mc_period = grade_period;
+    lat_min = LATENCY_7200;
+    lat_max = LATENCY_7200;
+    bring_up(4, 64, WINDOW_7200, 16'h0123, limit);
+    reg_expect(A_HOLD, limit);
+    reg_expect(A_WINDOW, WINDOW_7200);
+
+    // victim reads behind a held head
+    phase = "victim reads behind a held head";
+    trc_on = 1;
+    fork
+      trc_scheduler(0, TRC_7200);
+      trc_scheduler(1, TRC_7200);
+    join_none
+    fork
+      victim_waits(0, 30, WAIT_ROUNDS);
+      victim_waits(1, 31, WAIT_ROUNDS);
+    join
+    trc_on = 0;
+    mc_wait(4);
+    for (int sc = 0; sc < 2; sc++)
+      $display("- sc%0d: %0d requests taken, %0d victim activates, fourth victim %0d cycles after its take, longest hold %0d cycles, %0d timer actions",
+               sc, vic_takes[sc], vic_issued[sc], trc_last[sc], wait_longest[sc], wait_actions[sc]);
+    $display("FIGURE hold_7200_blind_actions %0d", wait_actions[0] + wait_actions[1]);
+    $display("FIGURE hold_7200_victim_wait_cycles %0d", wait_longest[0] > wait_longest[1] ? wait_longest[0] : wait_longest[1]);
+    if (wait_actions[0] + wait_actions[1] != 0) bench_fail($sformatf("hold_7200: %0d blind actions on victim reads of normal latency at HOLD_CYCLES %0d", wait_actions[0] + wait_actions[1], limit));
+    quiesce(4000);
+
+    // one activate every two cycles, one miss in eight
+    phase = "workload";
+    wl_barrier = 0;
+    fork
+      wl_stream(0);
+      wl_stream(1);
+    join
+    mc_wait(20);
+    acts = meas_acts[0] + meas_acts[1];
+    rate = (meas_miss1[0] - meas_miss0[0] + meas_miss1[1] - meas_miss0[1]) * 1.0
+           / (meas_hit1[0] - meas_hit0[0] + meas_hit1[1] - meas_hit0[1] + meas_miss1[0] - meas_miss0[0] + meas_miss1[1] - meas_miss0[1]);
+    share = meas_thr * 1.0 / (meas_end - meas_start + 1);
+    $display("- workload at %0.3f ns: %0d activates in cycles %0d to %0d, miss rate %0.4f, %0d throttle cycles, fill latency %0d cycles",
+             mc_period, acts, meas_start, meas_end, rate, meas_thr, meas_lat_min);
+    $display("FIGURE hold_7200_throttle_share %0.4f", share);
+    $display("FIGURE hold_7200_fill_latency_cycles %0d", meas_lat_min);
+    if (meas_thr != 0) bench_fail($sformatf("hold_7200: throttle high in %0d measured cycles", meas_thr));
+    if (meas_gap != 2) bench_fail($sformatf("hold_7200: activate spacing reached %0d cycles", meas_gap));
+    finish_run();
+    mc_period = period;
+  endtask
+
   task automatic run_one(input string name);
     case (name)
       "workload": run_workload();
@@ -5846,6 +6380,10 @@
       "victim_cascade": run_victim_cascade();
       "queue_level": run_queue_level();
       "held_fill_order": run_held_fill_order();
+      "hold_register": run_hold_register();
+      "hold_timer": run_hold_timer();
+      "hold_trc_spacing": run_hold_trc_spacing();
+      "hold_7200": run_hold_7200();
       default: begin
         $display("ERROR no run named %s", name);
         $display("BENCH FAIL");
@@ -5987,6 +6525,7 @@
     rf_rt = 256;
     rf_wc = 25600000;
     rf_tb = 0;
+    rf_hold = HOLD_LIMIT;
     perr_flag = 0;
     perr_cycle = 0;
     rst_edges = 0;
