ECO 2, the RTL change: a fill that finds its row's count at ROW_THRESHOLD queues the request or is
held, and fills go in turn from a fill pointer.

Reason: in release 1.2 a fill that found the count at ROW_THRESHOLD while the queue was at its low
mark wrote the count into its way and deferred the request. An eviction wrote the count back and
the row's next miss did the same, so a row activated only as a victim got no request at all.
Separately, each macro's candidate was its ready entry of lowest index, so held fills and new
entries of lower index passed a ready fill without limit and fill_wait_bounded fired. The rules
are those of the specification, sections Miss handling and Fills.

- row_cache: a fill at ROW_THRESHOLD queues its request or is held, and never writes a count at or
  above the threshold into a way (asserted). A fill at the threshold whose dirty victim finds the
  write queue full is held as well, since a lane pushes one request a cycle. The fill's room
  (fill_room, fill_queue) is shared by the lanes, as only one lane holds a fill in a cycle.
- miss_unit: a fill pointer (5 bits, 0 at reset) orders the fills. Each macro's candidate is its
  first ready entry at or after the pointer in cyclic order, and when the slot leaves both macros
  only the nearer one goes, when the slot's activate leaves its macro free. A slot whose activate
  takes that macro carries no fill, so every fill moves the pointer past itself and a held fill
  that retries cannot pass a waiting fill a second time. That compare is registered in the cycle
  before the slot, so the fill's macro select gains at most one gate, and fill_valid takes the
  chosen macro's term. fill_wait_bounded no longer counts the slots whose activate is a victim,
  since those pass the throttle (issue_marked is an input for the assertion only). A new assertion
  checks the registered compare against the slot's candidates and pointer.
- subchannel: wiring.
- mitig_queue is unchanged: a reserved victim that misses releases its queue entry in its update
  stage, as in release 1.2, so the throttle follows only the queue and the pass counters.

Applied by make after the ECO 1 patches to a copy under build/ (patch -p1); rtl/ keeps release
1.1's source.

diff -ru a/rtl/miss_unit.sv b/rtl/miss_unit.sv
--- a/rtl/miss_unit.sv	2026-12-23 04:28:16.640322505 +0000
+++ b/rtl/miss_unit.sv	2026-12-23 04:28:16.644509437 +0000
@@ -12,6 +12,7 @@
   input  logic [9:0]       row_threshold,
   input  logic             issue_valid,
   input  logic             issue_macro,
+  input  logic             issue_marked,
   input  logic [5:0]       lookup_bank,
   input  logic [15:0]      lookup_row,
   input  logic             act_hit,
@@ -61,6 +62,7 @@
   localparam int WAIT_BITS = $clog2(PASS_LIMIT + ENTRIES + 2);
   localparam int JOIN_LIMIT = 8;
   localparam int VICTIM_ENTRIES = 4;
+  localparam int POINTER_BITS = $clog2(ENTRIES);
 
   logic [ENTRIES-1:0]        valid;
   logic [ENTRIES-1:0]        valid_next;
@@ -105,6 +107,10 @@
   logic [1:0][21:0]          candidate_row;
   logic                      fill_hold;
   logic [1:0]                use_lane;
+  logic                      fill_first;
+  logic                      nearer_lane;
+  logic [POINTER_BITS-1:0]   pointer;
+  logic [ENTRIES-1:0]        ahead;
   logic [1:0]                lane_starved;
   logic [4:0]                fill_entry;
   logic                      fill_slot_valid;
@@ -269,14 +275,19 @@
     assign entry_pending[k] = pending;
     assign entry_base[k] = base;
 
-    // read slots a ready fill has waited, for the bound below
+    // read slots a ready fill has waited, for the bound below; victim activates pass the
+    // throttle and are left out, on either macro, since one on the nearer candidate's macro
+    // leaves its slot without a fill
+    logic                 victim_slot;
     logic [WAIT_BITS-1:0] waited;
 
+    assign victim_slot = issue_valid & issue_marked;
+
     always_ff @(posedge clk) begin
       if (!fillable) begin
         waited <= '0;
       end
-      else if (read_cycle & ~(fill_valid & (fill_entry == 5'(k)))) begin
+      else if (read_cycle & ~(fill_valid & (fill_entry == 5'(k))) & ~victim_slot) begin
         waited <= waited + WAIT_BITS'(1);
       end
     end
@@ -352,10 +363,19 @@
   // shut out other fills
   assign fill_room = queue_room_spare | write_room_spare;
 
-  // fill candidates, one per cache macro
+  // entries at or after the fill pointer
+  for (genvar k = 0; k < ENTRIES; k++) begin : order
+    assign ahead[k] = POINTER_BITS'(k) >= pointer;
+  end
+
+  // fill candidates, one per cache macro, each the first ready entry from the pointer on
+  logic [1:0][6:0] candidate_place;
+
   for (genvar y = 0; y < 2; y++) begin : candidate
     logic [ENTRIES-1:0] lane_ready;
+    logic [ENTRIES-1:0] lane_ahead;
     logic [ENTRIES-1:0] first_ready;
+    logic               wrapped;
     logic [4:0]         index;
     logic [21:0]        row;
 
@@ -363,7 +383,10 @@
       assign lane_ready[k] = ready[k][y];
     end
 
-    assign first_ready = lane_ready & (~lane_ready + ENTRIES'(1));
+    assign lane_ahead = lane_ready & ahead;
+    assign wrapped = ~(|lane_ahead);
+    assign first_ready = wrapped ? (lane_ready & (~lane_ready + ENTRIES'(1)))
+                                 : (lane_ahead & (~lane_ahead + ENTRIES'(1)));
 
     always_comb begin
       index = 5'd0;
@@ -385,6 +408,9 @@
       candidate_entry[y] <= index;
     end
 
+    // cyclic order from the pointer, no candidate last
+    assign candidate_place[y] = {~(|lane_ready), wrapped, index};
+
     // row selected before the fill picks its macro, which keeps the cache address path short
     always_comb begin
       row = 22'd0;
@@ -429,12 +455,32 @@
     end
   end
 
-  // a fill takes the macro that the slot's activate leaves free
+  // the candidates are compared a cycle ahead of the slot, which keeps the compare off the cache
+  // address path; the pointer only moves in read cycles, so it is the slot's pointer
+  always_ff @(posedge clk) begin
+    nearer_lane <= candidate_place[1] < candidate_place[0];
+  end
+
+  // only the candidate nearer to the pointer goes, when the slot's activate leaves its macro
+  // free. A slot whose activate takes that macro carries no fill, since the other macro's fill
+  // would leave the pointer behind it, and a held fill could then go again and again ahead of a
+  // waiting one
   assign use_lane[0] = candidate_valid[0] & ~(issue_valid & ~issue_macro);
   assign use_lane[1] = candidate_valid[1] & ~(issue_valid & issue_macro);
-  assign fill_valid = read_cycle & ~fill_hold & (|use_lane);
-  assign fill_entry = use_lane[0] ? candidate_entry[0] : candidate_entry[1];
-  assign {fill_bank, fill_row} = use_lane[0] ? candidate_row[0] : candidate_row[1];
+  assign fill_first = use_lane[0] & ~nearer_lane;
+  assign fill_valid = read_cycle & ~fill_hold & (fill_first | (use_lane[1] & nearer_lane));
+  assign fill_entry = fill_first ? candidate_entry[0] : candidate_entry[1];
+  assign {fill_bank, fill_row} = fill_first ? candidate_row[0] : candidate_row[1];
+
+  // every fill moves the pointer past itself
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pointer <= '0;
+    end
+    else if (fill_valid) begin
+      pointer <= (fill_entry == 5'(ENTRIES - 1)) ? '0 : POINTER_BITS'(fill_entry + 5'd1);
+    end
+  end
 
   // a fill passed over too often raises the throttle until its macro has no fill waiting
   assign starved = |lane_starved;
@@ -460,7 +506,7 @@
   always_ff @(posedge clk) begin
     if (read_cycle) begin
       fill_slot_entry <= fill_entry;
-      fill_slot_lane <= ~use_lane[0];
+      fill_slot_lane <= ~fill_first;
     end
   end
 
@@ -541,4 +587,14 @@
   entries_counted : assert property (@(posedge clk) disable iff (!rst_n) free_entries == 6'(ENTRIES - $countones(valid)));
   write_overflow : assert property (@(posedge clk) disable iff (!rst_n) write_used_next <= 4'(WRITE_DEPTH));
 
+  // the compare made a cycle early matches the slot's candidates and pointer
+  logic [1:0][6:0] slot_place;
+
+  for (genvar y = 0; y < 2; y++) begin : slot_order
+    assign slot_place[y] = {~candidate_valid[y], candidate_entry[y] < 5'(pointer), candidate_entry[y]};
+  end
+
+  nearer_current : assert property (@(posedge clk) disable iff (!rst_n)
+    !(read_cycle && nearer_lane != (slot_place[1] < slot_place[0])));
+
 endmodule
diff -ru a/rtl/row_cache.sv b/rtl/row_cache.sv
--- a/rtl/row_cache.sv	2026-12-23 04:28:16.640381034 +0000
+++ b/rtl/row_cache.sv	2026-12-23 04:28:16.644353333 +0000
@@ -56,6 +56,9 @@
   logic [1:0]        act_eviction;
   logic              act_writeback;
   logic              act_busy;
+  logic              fill_room;
+  logic              fill_queue;
+  logic [1:0]        fill_select;
   logic              blind_victim;
 
   assign sweep_here = sweeping & (sweep_word[7:6] == 2'b00);
@@ -64,6 +67,11 @@
   assign act_hit = |hit_update;
   assign act_busy = act_hit | act_miss;
   assign act_writeback = |act_eviction;
+
+  // room for a fill's request; a fill at the threshold whose dirty victim needs a request as
+  // well finds none, since a lane pushes one request a cycle
+  assign fill_room = act_busy ? queue_room_spare : queue_room;
+  assign fill_queue = fill_room & ~(fill_request & (|fill_select));
   assign blind_victim = act_marked & ~act_reserved;
 
   for (genvar y = 0; y < 2; y++) begin : lane
@@ -112,7 +120,6 @@
     logic              hit_request;
     logic              evict_write;
     logic              evict_request;
-    logic              fill_queue;
     logic              fill_push;
     logic              write_enable;
     logic [9:0]        new_count;
@@ -232,12 +239,13 @@
     assign reached = incremented >= row_threshold;
     assign hit_request = hit_update[y] & reached & (~blind_victim | queue_room);
 
-    // a fill never waits for room for its own request; a dirty victim that finds the write
-    // queue full is replaced by a request for its row, and only that can hold the fill
+    // a fill at the threshold queues its request or is held, and never leaves the count in the
+    // way; a dirty victim that finds the write queue full is replaced by a request for its row,
+    // which holds a fill at the threshold since a lane pushes one request a cycle
     assign evict_write = check_writeback & (act_writeback ? write_room_spare : write_room);
     assign evict_request = check_writeback & ~evict_write;
-    assign fill_queue = act_busy ? queue_room_spare : queue_room;
-    assign fill_go[y] = fill_op & ~(evict_request & ~fill_queue);
+    assign fill_select[y] = fill_op & evict_request;
+    assign fill_go[y] = fill_op & ~(evict_request & fill_request) & (fill_room | ~(evict_request | fill_request));
     assign fill_push = fill_request & fill_queue & ~evict_request;
 
     assign write_enable = hit_update[y] | fresh_alloc | fill_go[y];
@@ -309,6 +317,7 @@
     single_access : assert property (@(posedge clk) disable iff (!rst_n) !((act_here || fill_here) && write_enable));
     single_owner : assert property (@(posedge clk) disable iff (!rst_n) !(act_here && fill_here));
     no_allocation_hit : assert property (@(posedge clk) disable iff (!rst_n) !((fill_op || fresh_alloc) && check_hit));
+    fill_not_deferred : assert property (@(posedge clk) disable iff (!rst_n) !(fill_go[y] && new_count >= row_threshold));
 
     for (genvar w = 0; w < 8; w++) begin : unique_way
       for (genvar v = w + 1; v < 8; v++) begin : pair
diff -ru a/rtl/subchannel.sv b/rtl/subchannel.sv
--- a/rtl/subchannel.sv	2026-12-23 04:28:16.640345839 +0000
+++ b/rtl/subchannel.sv	2026-12-23 04:28:16.644400543 +0000
@@ -227,6 +227,7 @@
     .row_threshold    (row_threshold),
     .issue_valid      (issue_valid),
     .issue_macro      (issue_row[0] ^ issue_row[1]),
+    .issue_marked     (issue_marked),
     .lookup_bank      (lookup_bank),
     .lookup_row       (lookup_row),
     .act_hit          (ev_hit),
