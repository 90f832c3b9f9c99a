ECO 2, the RTL change: a request that a fill finds due is queued or the fill is held, a reserved
victim that misses keeps its queue entry up to its fill, and fills go in turn from a fill pointer.

Reason: in release 1.2 a reserved victim that misses gives its queue entry back in its update
stage. Its fill, which finds the count at ROW_THRESHOLD while the queue is at its low mark, writes
the count into its way and defers the request. An eviction writes the count back and the row's next
miss does the same, so a row activated only as a victim gets no request at all. Separately, each
macro's candidate is its ready entry of lowest index, so held fills and new entries of lower index
pass a ready fill without limit and fill_wait_bounded fires. The rules are those of the
specification, sections Fills, Victim activates, Offering a request and Miss handling.

- miss_unit: a reserved victim that takes a miss entry marks it backed (one flop per entry,
  cleared with the owed bits at the clear pulse and while tracking is disabled), and the fill
  carries the mark into its update stage as fill_backed. A blind victim takes an entry only as an
  ordinary miss does, with more than four free beyond the marked activates in flight, itself
  included, because its fill can now be held and must not hold the entries kept for reserved
  victims. A fill pointer (5 bits, 0 at reset) orders the fills. Each macro's candidate is its
  first ready entry at or after the pointer in cyclic order, and when the slot leaves both macros
  free the nearer one goes. That compare is registered in the cycle before the slot, so the
  fill's macro select gains at most one gate, and fill_valid takes the chosen macro's term. The pointer moves past a fill that went as the
  nearer or the only candidate. fill_wait_bounded no longer counts the slots whose activate is a
  victim on the entry's macro, since those pass the throttle (issue_marked is an input for the
  assertion only). New assertions check the backed marks against the count and the registered
  compare against the slot's candidates and pointer.
- mitig_queue: backed_entries counts the backed miss entries. They count with the queue's used
  entries in queue_room, queue_room_spare and the third offer condition (taken, summed from the
  count registers), and they join the level that the throttle compares (used_left). A reserved
  victim that takes a miss entry keeps its reservation there (update_release), and a backed fill's
  release shows a cycle later, which can keep the throttle up one cycle longer. The count clears
  with the owed bits. The reserve assertions count the backed entries, and a new one checks that a
  backed fill finds its entry in the count. The reservation keeps release 1.2's logic, so that the
  ECO adds no adder on its path into the fill and throttle logic.
- row_cache: a fill at ROW_THRESHOLD queues its request or is held, and never writes a count at or
  above the threshold into a way (asserted). A fill at the threshold whose dirty victim finds the
  write queue full is held as well, since a lane pushes one request a cycle. A backed fill needs
  no room for its own request or for the one that replaces a write-back. The fill's room
  (fill_room, fill_queue) is shared by the lanes, as only one lane holds a fill in a cycle.
- miss_unit, allocation: a blind victim is told apart by act_marked and act_reserved together.
  backed_allocated is the allocation term itself (a miss that joins no entry and may allocate),
  not the OR of the entries' allocate bits, which is the same whenever the free count is right.
- subchannel: wiring.

Applied by make after the ECO 1 patches to a copy under build/ (patch -p1); rtl/ keeps release
1.1's source.

diff -ru a/rtl/miss_unit.sv b/rtl/miss_unit.sv
diff -ru a/rtl/miss_unit.sv b/rtl/miss_unit.sv
--- a/rtl/miss_unit.sv	2026-12-22 07:33:42.078955748 +0000
+++ b/rtl/miss_unit.sv	2026-12-22 09:45:16.718037677 +0000
@@ -5,6 +5,7 @@
   input  logic             rst_n,
   input  logic             scan_en,
   input  logic             read_cycle,
+  input  logic             enable,
   input  logic             hold,
   input  logic             clear,
   input  logic [5:0]       window_number,
@@ -12,6 +13,7 @@
   input  logic [9:0]       row_threshold,
   input  logic             issue_valid,
   input  logic             issue_macro,
+  input  logic             issue_marked,
   input  logic [5:0]       lookup_bank,
   input  logic [15:0]      lookup_row,
   input  logic             act_hit,
@@ -26,7 +28,11 @@
   output logic [15:0]      fill_row,
   output logic [9:0]       fill_count,
   output logic             fill_request,
+  output logic             fill_backed,
   input  logic             fill_done,
+  output logic             backed_allocated,
+  output logic             backed_filled,
+  input  logic [3:0]       backed_entries,
   input  logic [1:0]       writeback_push,
   input  logic [1:0][19:0] writeback_index,
   input  logic [1:0][1:0]  writeback_lane,
@@ -61,6 +67,7 @@
   localparam int WAIT_BITS = $clog2(PASS_LIMIT + ENTRIES + 2);
   localparam int JOIN_LIMIT = 8;
   localparam int VICTIM_ENTRIES = 4;
+  localparam int POINTER_BITS = $clog2(ENTRIES);
 
   logic [ENTRIES-1:0]        valid;
   logic [ENTRIES-1:0]        valid_next;
@@ -80,6 +87,7 @@
   logic [ENTRIES-1:0][21:0]  entry_row;
   logic [ENTRIES-1:0][3:0]   entry_pending;
   logic [ENTRIES-1:0][9:0]   entry_base;
+  logic [ENTRIES-1:0]        entry_backed;
   logic [21:0]               lookup;
   logic [3:0]                pending_matched;
   logic [3:0]                pending_next;
@@ -105,6 +113,10 @@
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
@@ -116,6 +128,7 @@
   logic [4:0]                fill_retry_entry;
   logic [9:0]                fill_base;
   logic [3:0]                fill_pending;
+  logic                      fill_marked;
   logic [10:0]               fill_sum;
   logic [9:0]                fill_total;
 
@@ -145,19 +158,23 @@
     end
   end
 
-  // ordinary misses leave four entries for the victims in flight and owed; a victim of a
-  // blind request that finds no room is left uncounted
+  // ordinary misses and blind victims leave four entries for the reserved victims in flight and
+  // owed; a blind victim that finds no room is left uncounted
   assign joined = |match;
   assign capped = pending_matched == 4'(JOIN_LIMIT);
   assign blind_victim = act_marked & ~act_reserved;
-  assign may_allocate = act_marked ? (free_entries != 6'd0)
-                                   : (free_entries > {3'b000, marked_in_flight} + 6'(VICTIM_ENTRIES));
+  assign may_allocate = (act_marked & act_reserved) ? (free_entries != 6'd0)
+                                     : (free_entries > {3'b000, marked_in_flight} + 6'(VICTIM_ENTRIES));
   assign cap_request = capped & (~blind_victim | queue_room);
   assign allocate = (act_miss & ~joined & may_allocate) ? first_free : '0;
   assign add = (act_miss & ~capped) ? match : '0;
   assign restart = (act_miss & cap_request) ? match : '0;
   assign fallback = act_miss & (joined ? cap_request : (~act_marked & ~may_allocate));
 
+  // a reserved victim that takes an entry keeps its queue entry there until the fill
+  assign backed_allocated = act_reserved & act_miss & ~joined & may_allocate;
+  assign backed_filled = fill_done & fill_backed;
+
   // a join past the cap asks for a refresh of the row and counts again from 0
   assign pending_next = (|allocate) ? 4'd1 : (capped ? 4'd0 : pending_matched + 4'd1);
 
@@ -196,6 +213,7 @@
     logic        fillable;
     logic        held;
     logic        answered;
+    logic        backed;
     logic        row_clock;
     logic        pending_clock;
     logic        base_clock;
@@ -230,6 +248,7 @@
       issued <= issue_read[k] | (issued & ~allocate[k]);
       loaded <= answered | (loaded & ~allocate[k]);
       held <= (fill_retry_valid & (fill_retry_entry == 5'(k))) | (held & ~allocate[k]);
+      backed <= enable & ~clear & (allocate[k] ? act_reserved : backed);
     end
 
     clock_gate u_row_gate (
@@ -268,15 +287,20 @@
     assign entry_row[k] = row;
     assign entry_pending[k] = pending;
     assign entry_base[k] = base;
+    assign entry_backed[k] = backed;
 
-    // read slots a ready fill has waited, for the bound below
+    // read slots a ready fill has waited, for the bound below; victim activates on its macro
+    // pass the throttle and are left out
+    logic                 victim_slot;
     logic [WAIT_BITS-1:0] waited;
 
+    assign victim_slot = issue_valid & issue_marked & (issue_macro == (row[0] ^ row[1]));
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
@@ -352,10 +376,19 @@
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
 
@@ -363,7 +396,10 @@
       assign lane_ready[k] = ready[k][y];
     end
 
-    assign first_ready = lane_ready & (~lane_ready + ENTRIES'(1));
+    assign lane_ahead = lane_ready & ahead;
+    assign wrapped = ~(|lane_ahead);
+    assign first_ready = wrapped ? (lane_ready & (~lane_ready + ENTRIES'(1)))
+                                 : (lane_ahead & (~lane_ahead + ENTRIES'(1)));
 
     always_comb begin
       index = 5'd0;
@@ -385,6 +421,9 @@
       candidate_entry[y] <= index;
     end
 
+    // cyclic order from the pointer, no candidate last
+    assign candidate_place[y] = {~(|lane_ready), wrapped, index};
+
     // row selected before the fill picks its macro, which keeps the cache address path short
     always_comb begin
       row = 22'd0;
@@ -429,12 +468,31 @@
     end
   end
 
-  // a fill takes the macro that the slot's activate leaves free
+  // the candidates are compared a cycle ahead of the slot, which keeps the compare off the cache
+  // address path; the pointer only moves in read cycles, so it is the slot's pointer
+  always_ff @(posedge clk) begin
+    nearer_lane <= candidate_place[1] < candidate_place[0];
+  end
+
+  // a fill takes the macro that the slot's activate leaves free, and with both free the candidate
+  // nearer to the pointer
   assign use_lane[0] = candidate_valid[0] & ~(issue_valid & ~issue_macro);
   assign use_lane[1] = candidate_valid[1] & ~(issue_valid & issue_macro);
-  assign fill_valid = read_cycle & ~fill_hold & (|use_lane);
-  assign fill_entry = use_lane[0] ? candidate_entry[0] : candidate_entry[1];
-  assign {fill_bank, fill_row} = use_lane[0] ? candidate_row[0] : candidate_row[1];
+  assign fill_first = issue_valid ? use_lane[0] : ~nearer_lane;
+  assign fill_valid = read_cycle & ~fill_hold & (fill_first | use_lane[1]);
+  assign fill_entry = fill_first ? candidate_entry[0] : candidate_entry[1];
+  assign {fill_bank, fill_row} = fill_first ? candidate_row[0] : candidate_row[1];
+
+  // the pointer passes a fill that went as the nearer candidate or the only one, and stays
+  // when the slot's activate forced the other macro's fill
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pointer <= '0;
+    end
+    else if (fill_valid & (fill_first ^ nearer_lane)) begin
+      pointer <= (fill_entry == 5'(ENTRIES - 1)) ? '0 : POINTER_BITS'(fill_entry + 5'd1);
+    end
+  end
 
   // a fill passed over too often raises the throttle until its macro has no fill waiting
   assign starved = |lane_starved;
@@ -442,9 +500,11 @@
   always_comb begin
     fill_base = 10'd0;
     fill_pending = 4'd0;
+    fill_marked = 1'b0;
     for (int k = 0; k < ENTRIES; k++) begin
       fill_base = fill_base | ((fill_slot_entry == 5'(k)) ? entry_base[k] : 10'd0);
       fill_pending = fill_pending | ((fill_slot_entry == 5'(k)) ? entry_pending[k] : 4'd0);
+      fill_marked = fill_marked | ((fill_slot_entry == 5'(k)) & entry_backed[k]);
     end
   end
 
@@ -460,7 +520,7 @@
   always_ff @(posedge clk) begin
     if (read_cycle) begin
       fill_slot_entry <= fill_entry;
-      fill_slot_lane <= ~use_lane[0];
+      fill_slot_lane <= ~fill_first;
     end
   end
 
@@ -485,6 +545,7 @@
     fill_retry_entry <= fill_update_entry;
     fill_request <= fill_total >= row_threshold;
     fill_count <= fill_total;
+    fill_backed <= enable & ~clear & fill_marked;
   end
 
   // write-back queue, two pushes and one pop per cycle
@@ -540,5 +601,18 @@
   hit_without_entry : assert property (@(posedge clk) disable iff (!rst_n) !(act_hit && (|match)));
   entries_counted : assert property (@(posedge clk) disable iff (!rst_n) free_entries == 6'(ENTRIES - $countones(valid)));
   write_overflow : assert property (@(posedge clk) disable iff (!rst_n) write_used_next <= 4'(WRITE_DEPTH));
+  backed_counted : assert property (@(posedge clk) disable iff (!rst_n)
+    6'(backed_entries) == 6'($countones(valid & entry_backed)));
+  backed_current : assert property (@(posedge clk) disable iff (!rst_n) !(|(entry_backed & valid & ~current)));
+
+  // the compare made a cycle early matches the slot's candidates and pointer
+  logic [1:0][6:0] slot_place;
+
+  for (genvar y = 0; y < 2; y++) begin : slot_order
+    assign slot_place[y] = {~candidate_valid[y], candidate_entry[y] < 5'(pointer), candidate_entry[y]};
+  end
+
+  nearer_current : assert property (@(posedge clk) disable iff (!rst_n)
+    !(read_cycle && nearer_lane != (slot_place[1] < slot_place[0])));
 
 endmodule
diff -ru a/rtl/mitig_queue.sv b/rtl/mitig_queue.sv
--- a/rtl/mitig_queue.sv	2026-12-22 07:33:42.085599115 +0000
+++ b/rtl/mitig_queue.sv	2026-12-22 07:48:51.618066738 +0000
@@ -22,6 +22,9 @@
   input  logic [2:0]       in_flight,
   input  logic [2:0]       in_flight_reserved,
   input  logic             update_reserved,
+  input  logic             backed_allocated,
+  input  logic             backed_filled,
+  output logic [3:0]       backed_entries,
   input  logic [3:0]       victim_clear,
   output logic [3:0]       owed,
   output logic             victim_reserve,
@@ -73,6 +76,8 @@
   logic [2:0]        take_reserve;
   logic [3:0]        reserved;
   logic [3:0]        reserved_after;
+  logic              update_release;
+  logic [5:0]        taken;
   logic [4:0]        level;
   logic              queue_low;
 
@@ -190,7 +195,7 @@
   // offer conditions: no victim owed, miss entries and queue entries for the victims
   assign used = stored_count + 4'(trr_valid);
   assign free = 4'(DEPTH) - used;
-  assign normal_ok = ~owing & ~take_owes & entries_ok & ({1'b0, free} >= {2'b00, in_flight} + 5'(VICTIMS - 1));
+  assign normal_ok = ~owing & ~take_owes & entries_ok & (taken + {3'b000, in_flight} <= 6'(DEPTH - VICTIMS + 1));
   assign offer_ok = ~enable | normal_ok;
   assign head_held = pending & free_slot & ~offer_ok;
 
@@ -224,17 +229,37 @@
     end
   end
 
-  // queue entries kept for owed victims and for reserved victims in the pipeline
+  // reserved victims that took a miss entry keep their queue entry up to the fill
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      backed_entries <= 4'd0;
+    end
+    else if (clear | ~enable) begin
+      backed_entries <= 4'd0;
+    end
+    else begin
+      backed_entries <= backed_entries + 4'(backed_allocated) - 4'(backed_filled);
+    end
+  end
+
+  // queue entries kept for owed victims and for reserved victims in the pipeline; those kept for
+  // backed miss entries come off the free count
   assign owed_reserved = blind ? 3'd0 : 3'($countones(owed));
   assign reserved = {1'b0, owed_reserved} + {1'b0, in_flight_reserved};
   assign take_reserve = (take_owes & ~offered_blind) ? 3'($countones(trr_victim_valid)) : 3'd0;
-  assign reserved_after = reserved + {1'b0, take_reserve} - 4'(update_reserved) - (release_owed ? {1'b0, owed_reserved} : 4'd0);
-
-  assign queue_room = {1'b0, free} >= {1'b0, reserved} + 5'(LOW_MARK + 1);
-  assign queue_room_spare = {1'b0, free} >= {1'b0, reserved} + 5'(LOW_MARK + 2);
+  // a reserved victim that takes a miss entry keeps its reservation there, and a backed fill's
+  // release shows a cycle later, which keeps the throttle up at most a cycle longer
+  assign update_release = update_reserved & ~backed_allocated;
+  assign reserved_after = reserved + {1'b0, take_reserve} - 4'(update_release) - (release_owed ? {1'b0, owed_reserved} : 4'd0);
+
+  // entries taken by requests and by backed miss entries; the sums are of the count registers,
+  // which keeps the backed entries off the reservation's path into the fills
+  assign taken = {2'b00, stored_count} + 6'(trr_valid) + {2'b00, backed_entries};
+  assign queue_room = taken + {2'b00, reserved} <= 6'(DEPTH - LOW_MARK - 1);
+  assign queue_room_spare = taken + {2'b00, reserved} <= 6'(DEPTH - LOW_MARK - 2);
 
   // the pushes come late, so the compare is split by their number
-  assign used_left = used - 4'(pop);
+  assign used_left = used - 4'(pop) + backed_entries;
   assign level = {1'b0, used_left} + {1'b0, reserved_after};
   assign queue_low = head_held
                    | (level >= 5'(DEPTH - LOW_MARK))
@@ -255,6 +280,8 @@
   // the reservation after a cycle is what the throttle saw, outside window starts
   logic       reserved_checked;
   logic [3:0] reserved_seen;
+  logic [3:0] backed_seen;
+  logic       filled_seen;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -267,15 +294,18 @@
 
   always_ff @(posedge clk) begin
     reserved_seen <= reserved_after;
+    backed_seen <= backed_entries;
+    filled_seen <= backed_filled;
   end
 
   assign used_next = used + 4'(push[0]) + 4'(push[1]) - 4'(pop);
 
   no_overflow : assert property (@(posedge clk) disable iff (!rst_n) used_next <= 4'(DEPTH));
   reserve_backed : assert property (@(posedge clk) disable iff (!rst_n) !enable || hold || reserved <= free);
+  backed_found : assert property (@(posedge clk) disable iff (!rst_n) !(backed_filled && backed_entries == 4'd0));
   one_request_owes : assert property (@(posedge clk) disable iff (!rst_n) !(owing && trr_valid));
-  reserve_tracked : assert property (@(posedge clk) disable iff (!rst_n) !(reserved_checked && reserved != reserved_seen));
+  reserve_tracked : assert property (@(posedge clk) disable iff (!rst_n) !(reserved_checked && reserved + backed_entries != reserved_seen + backed_seen - 4'(filled_seen)));
   queue_counted : assert property (@(posedge clk) disable iff (!rst_n)
-    queue_low == (head_held || ({1'b0, used_next} + {1'b0, reserved_after} > 5'(DEPTH - LOW_MARK - 1))));
+    queue_low == (head_held || ({2'b00, used_next} + {2'b00, backed_entries} + {2'b00, reserved_after} > 6'(DEPTH - LOW_MARK - 1))));
 
 endmodule
diff -ru a/rtl/row_cache.sv b/rtl/row_cache.sv
--- a/rtl/row_cache.sv	2026-12-22 07:33:42.079300054 +0000
+++ b/rtl/row_cache.sv	2026-12-22 07:33:42.325852317 +0000
@@ -15,6 +15,7 @@
   input  logic [9:0]       row_threshold,
   input  logic [9:0]       fill_count,
   input  logic             fill_request,
+  input  logic             fill_backed,
   input  logic             act_marked,
   input  logic             act_reserved,
   input  logic             fallback,
@@ -56,6 +57,9 @@
   logic [1:0]        act_eviction;
   logic              act_writeback;
   logic              act_busy;
+  logic              fill_room;
+  logic              fill_queue;
+  logic [1:0]        fill_select;
   logic              blind_victim;
 
   assign sweep_here = sweeping & (sweep_word[7:6] == 2'b00);
@@ -64,6 +68,11 @@
   assign act_hit = |hit_update;
   assign act_busy = act_hit | act_miss;
   assign act_writeback = |act_eviction;
+
+  // room for a fill's request: a backed fill has its entry; a fill at the threshold whose dirty
+  // victim needs a request as well finds none, since a lane pushes one request a cycle
+  assign fill_room = fill_backed | (act_busy ? queue_room_spare : queue_room);
+  assign fill_queue = fill_room & ~(fill_request & (|fill_select));
   assign blind_victim = act_marked & ~act_reserved;
 
   for (genvar y = 0; y < 2; y++) begin : lane
@@ -112,7 +121,6 @@
     logic              hit_request;
     logic              evict_write;
     logic              evict_request;
-    logic              fill_queue;
     logic              fill_push;
     logic              write_enable;
     logic [9:0]        new_count;
@@ -232,12 +240,14 @@
     assign reached = incremented >= row_threshold;
     assign hit_request = hit_update[y] & reached & (~blind_victim | queue_room);
 
-    // a fill never waits for room for its own request; a dirty victim that finds the write
-    // queue full is replaced by a request for its row, and only that can hold the fill
+    // a fill at the threshold queues its request or is held, and never leaves the count in the
+    // way; a dirty victim that finds the write queue full is replaced by a request for its row,
+    // which holds a fill at the threshold since a lane pushes one request a cycle; a backed fill
+    // queues either request in the entry that its victim kept
     assign evict_write = check_writeback & (act_writeback ? write_room_spare : write_room);
     assign evict_request = check_writeback & ~evict_write;
-    assign fill_queue = act_busy ? queue_room_spare : queue_room;
-    assign fill_go[y] = fill_op & ~(evict_request & ~fill_queue);
+    assign fill_select[y] = fill_op & evict_request;
+    assign fill_go[y] = fill_op & ~(evict_request & fill_request) & (fill_room | ~(evict_request | fill_request));
     assign fill_push = fill_request & fill_queue & ~evict_request;
 
     assign write_enable = hit_update[y] | fresh_alloc | fill_go[y];
@@ -309,6 +319,7 @@
     single_access : assert property (@(posedge clk) disable iff (!rst_n) !((act_here || fill_here) && write_enable));
     single_owner : assert property (@(posedge clk) disable iff (!rst_n) !(act_here && fill_here));
     no_allocation_hit : assert property (@(posedge clk) disable iff (!rst_n) !((fill_op || fresh_alloc) && check_hit));
+    fill_not_deferred : assert property (@(posedge clk) disable iff (!rst_n) !(fill_go[y] && new_count >= row_threshold));
 
     for (genvar w = 0; w < 8; w++) begin : unique_way
       for (genvar v = w + 1; v < 8; v++) begin : pair
diff -ru a/rtl/subchannel.sv b/rtl/subchannel.sv
--- a/rtl/subchannel.sv	2026-12-22 07:33:42.085839786 +0000
+++ b/rtl/subchannel.sv	2026-12-22 07:33:42.095970656 +0000
@@ -70,7 +70,11 @@
   logic [15:0]      fill_row;
   logic [9:0]       fill_count;
   logic             fill_request;
+  logic             fill_backed;
   logic             fill_done;
+  logic             backed_allocated;
+  logic             backed_filled;
+  logic [3:0]       backed_entries;
   logic             queue_room;
   logic             queue_room_spare;
   logic             write_room;
@@ -188,6 +192,7 @@
     .row_threshold    (row_threshold),
     .fill_count       (fill_count),
     .fill_request     (fill_request),
+    .fill_backed      (fill_backed),
     .act_marked       (stage_marked[3]),
     .act_reserved     (stage_reserved[3]),
     .fallback         (fallback),
@@ -220,6 +225,7 @@
     .rst_n            (rst_n),
     .scan_en          (scan_en),
     .read_cycle       (read_cycle),
+    .enable           (enable),
     .hold             (hold),
     .clear            (clear),
     .window_number    (window_number),
@@ -227,6 +233,7 @@
     .row_threshold    (row_threshold),
     .issue_valid      (issue_valid),
     .issue_macro      (issue_row[0] ^ issue_row[1]),
+    .issue_marked     (issue_marked),
     .lookup_bank      (lookup_bank),
     .lookup_row       (lookup_row),
     .act_hit          (ev_hit),
@@ -241,7 +248,11 @@
     .fill_row         (fill_row),
     .fill_count       (fill_count),
     .fill_request     (fill_request),
+    .fill_backed      (fill_backed),
     .fill_done        (fill_done),
+    .backed_allocated (backed_allocated),
+    .backed_filled    (backed_filled),
+    .backed_entries   (backed_entries),
     .writeback_push   (writeback_push),
     .writeback_index  (writeback_index),
     .writeback_lane   (writeback_lane),
@@ -293,6 +304,9 @@
     .in_flight        (in_flight),
     .in_flight_reserved (reserved_in_flight),
     .update_reserved  (stage_reserved[3]),
+    .backed_allocated (backed_allocated),
+    .backed_filled    (backed_filled),
+    .backed_entries   (backed_entries),
     .victim_clear     (victim_clear),
     .owed             (owed),
     .victim_reserve   (victim_reserve),
