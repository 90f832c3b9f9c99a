ECO 2, the RTL change: a fill that finds its row's count at ROW_THRESHOLD queues the request or is
held, fills go in turn from a fill pointer, and once the throttle has settled a fill may take the
queue entries kept for ordinary activates that can no longer come.

Reason: in release 1.2 a fill that found the count at ROW_THRESHOLD while the queue was at its low
mark wrote the count into its way and deferred the request. An eviction wrote the count back and
the row's next miss did the same, so a row activated only as a victim got no request at all.
Separately, each macro's candidate was its ready entry of lowest index, so held fills and new
entries of lower index passed a ready fill without limit and fill_wait_bounded fired. The rules
are those of the specification, sections Miss handling and Fills. A fill held for room kept its
miss entry, and with enough of them held the head's offer lacked the entries for its victims while
the queue could gain room only from that offer: the throttle stayed high until the blind budget or
the window ran out.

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
- act_intake, subchannel: wiring.
- mitig_queue: fill_settled gives a fill room once the throttle has been high for three cycles
  (act_intake's two throttle flops, now an output, closed) and more than V - 1 entries are free
  beyond the reservation and the activates in flight. No ordinary activate can then arrive beyond
  those in flight, and the entries left are those that the head's offer needs. The row cache's
  fill room takes it beside the old terms, and in the miss unit it clears the entries' held
  marks while the write queue has a free entry, so a held fill is ready again from the next
  cycle; the candidates' ready terms keep their old depth. A fill held for a full write queue
  stays held, since only the write port can end that. A reserved victim
  that misses still releases its queue entry in its update stage, as in release 1.2, so the
  throttle follows only the queue and the pass counters.

Applied by make after the ECO 1 patches to a copy under build/ (patch -p1); rtl/ keeps release
1.1's source.

diff -ru a/rtl/act_intake.sv b/rtl/act_intake.sv
--- a/rtl/act_intake.sv	2026-12-23 17:09:40.230219494 +0000
+++ b/rtl/act_intake.sv	2026-12-23 17:09:40.384048874 +0000
@@ -21,6 +21,7 @@
   output logic            waiting_marked,
   output logic            waiting_reserved,
   output logic            idle,
+  output logic            closed,
   output logic            ev_activate,
   output logic            ev_error
 );
@@ -95,8 +96,9 @@
   assign waiting_marked = held & marked;
   assign waiting_reserved = held & reserved;
 
-  // no activate waits here and none can still arrive legally; marked ones are ignored while held
-  assign idle = ~held & throttle_previous & throttle_earlier;
+  // no ordinary activate can still arrive legally; marked ones are ignored while held
+  assign idle = ~held & closed;
+  assign closed = throttle_previous & throttle_earlier;
 
   single_activate : assert property (@(posedge clk) disable iff (!rst_n) !(accept && held && !read_cycle));
   single_victim : assert property (@(posedge clk) disable iff (!rst_n) $countones(match) <= 1);
diff -ru a/rtl/miss_unit.sv b/rtl/miss_unit.sv
--- a/rtl/miss_unit.sv	2026-12-23 17:09:40.230566094 +0000
+++ b/rtl/miss_unit.sv	2026-12-23 18:39:23.423667641 +0000
@@ -12,6 +12,7 @@
   input  logic [9:0]       row_threshold,
   input  logic             issue_valid,
   input  logic             issue_macro,
+  input  logic             issue_marked,
   input  logic [5:0]       lookup_bank,
   input  logic [15:0]      lookup_row,
   input  logic             act_hit,
@@ -33,6 +34,7 @@
   input  logic [1:0][9:0]  writeback_count,
   input  logic             queue_room,
   input  logic             queue_room_spare,
+  input  logic             fill_settled,
   output logic             write_room,
   output logic             write_room_spare,
   output logic             starved,
@@ -61,6 +63,7 @@
   localparam int WAIT_BITS = $clog2(PASS_LIMIT + ENTRIES + 2);
   localparam int JOIN_LIMIT = 8;
   localparam int VICTIM_ENTRIES = 4;
+  localparam int POINTER_BITS = $clog2(ENTRIES);
 
   logic [ENTRIES-1:0]        valid;
   logic [ENTRIES-1:0]        valid_next;
@@ -105,6 +108,10 @@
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
@@ -225,11 +232,13 @@
       end
     end
 
+    // room once the throttle has settled ends the hold, off the path of the candidates; not with
+    // the write queue full, which only the write port can end
     always_ff @(posedge clk) begin
       stale <= clear | (stale & ~allocate[k]);
       issued <= issue_read[k] | (issued & ~allocate[k]);
       loaded <= answered | (loaded & ~allocate[k]);
-      held <= (fill_retry_valid & (fill_retry_entry == 5'(k))) | (held & ~allocate[k]);
+      held <= ~(fill_settled & write_room) & ((fill_retry_valid & (fill_retry_entry == 5'(k))) | (held & ~allocate[k]));
     end
 
     clock_gate u_row_gate (
@@ -269,14 +278,19 @@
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
@@ -348,14 +362,22 @@
     end
   end
 
-  // a held fill retries only once it would go through beside an activate, so that it cannot
-  // shut out other fills
+  // a held fill retries only once it would go through beside an activate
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
 
@@ -363,7 +385,10 @@
       assign lane_ready[k] = ready[k][y];
     end
 
-    assign first_ready = lane_ready & (~lane_ready + ENTRIES'(1));
+    assign lane_ahead = lane_ready & ahead;
+    assign wrapped = ~(|lane_ahead);
+    assign first_ready = wrapped ? (lane_ready & (~lane_ready + ENTRIES'(1)))
+                                 : (lane_ahead & (~lane_ahead + ENTRIES'(1)));
 
     always_comb begin
       index = 5'd0;
@@ -385,6 +410,9 @@
       candidate_entry[y] <= index;
     end
 
+    // cyclic order from the pointer, no candidate last
+    assign candidate_place[y] = {~(|lane_ready), wrapped, index};
+
     // row selected before the fill picks its macro, which keeps the cache address path short
     always_comb begin
       row = 22'd0;
@@ -429,12 +457,32 @@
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
@@ -460,7 +508,7 @@
   always_ff @(posedge clk) begin
     if (read_cycle) begin
       fill_slot_entry <= fill_entry;
-      fill_slot_lane <= ~use_lane[0];
+      fill_slot_lane <= ~fill_first;
     end
   end
 
@@ -541,4 +589,14 @@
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
diff -ru a/rtl/mitig_queue.sv b/rtl/mitig_queue.sv
--- a/rtl/mitig_queue.sv	2026-12-23 17:09:40.230423697 +0000
+++ b/rtl/mitig_queue.sv	2026-12-23 17:09:40.384812055 +0000
@@ -20,6 +20,7 @@
   input  logic             starved,
   input  logic             entries_ok,
   input  logic [2:0]       in_flight,
+  input  logic             closed,
   input  logic [2:0]       in_flight_reserved,
   input  logic             update_reserved,
   input  logic [3:0]       victim_clear,
@@ -27,6 +28,7 @@
   output logic             victim_reserve,
   output logic             queue_room,
   output logic             queue_room_spare,
+  output logic             fill_settled,
   output logic             throttle,
   output logic             ev_request
 );
@@ -233,6 +235,13 @@
   assign queue_room = {1'b0, free} >= {1'b0, reserved} + 5'(LOW_MARK + 1);
   assign queue_room_spare = {1'b0, free} >= {1'b0, reserved} + 5'(LOW_MARK + 2);
 
+  // once the throttle has been high for three cycles the activates in flight are all that can
+  // still take an entry, so a fill may use the entries kept for the others. It leaves V - 1
+  // beyond them for the head's offer, which a fill held for room would otherwise block by
+  // keeping the miss entries that the offer needs
+  assign fill_settled = throttle & closed
+                      & ({2'b00, free} >= {2'b00, reserved} + {3'b000, in_flight} + 6'(VICTIMS));
+
   // the pushes come late, so the compare is split by their number
   assign used_left = used - 4'(pop);
   assign level = {1'b0, used_left} + {1'b0, reserved_after};
diff -ru a/rtl/row_cache.sv b/rtl/row_cache.sv
--- a/rtl/row_cache.sv	2026-12-23 17:09:40.230691379 +0000
+++ b/rtl/row_cache.sv	2026-12-23 17:09:40.385307234 +0000
@@ -20,6 +20,7 @@
   input  logic             fallback,
   input  logic             queue_room,
   input  logic             queue_room_spare,
+  input  logic             fill_settled,
   input  logic             write_room,
   input  logic             write_room_spare,
   input  logic             clear,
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
+  // room for a fill's request; a fill at the threshold whose dirty victim needs a request as
+  // well finds none, since a lane pushes one request a cycle
+  assign fill_room = fill_settled | (act_busy ? queue_room_spare : queue_room);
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
@@ -232,12 +240,13 @@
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
@@ -309,6 +318,7 @@
     single_access : assert property (@(posedge clk) disable iff (!rst_n) !((act_here || fill_here) && write_enable));
     single_owner : assert property (@(posedge clk) disable iff (!rst_n) !(act_here && fill_here));
     no_allocation_hit : assert property (@(posedge clk) disable iff (!rst_n) !((fill_op || fresh_alloc) && check_hit));
+    fill_not_deferred : assert property (@(posedge clk) disable iff (!rst_n) !(fill_go[y] && new_count >= row_threshold));
 
     for (genvar w = 0; w < 8; w++) begin : unique_way
       for (genvar v = w + 1; v < 8; v++) begin : pair
diff -ru a/rtl/subchannel.sv b/rtl/subchannel.sv
--- a/rtl/subchannel.sv	2026-12-23 17:09:40.230607501 +0000
+++ b/rtl/subchannel.sv	2026-12-23 17:09:42.472445254 +0000
@@ -60,6 +60,7 @@
   logic [5:0]       issue_bank;
   logic [15:0]      issue_row;
   logic             intake_idle;
+  logic             intake_closed;
   logic             split;
   logic             fresh;
   logic             sweeping;
@@ -73,6 +74,7 @@
   logic             fill_done;
   logic             queue_room;
   logic             queue_room_spare;
+  logic             fill_settled;
   logic             write_room;
   logic             write_room_spare;
   logic             starved;
@@ -127,6 +129,7 @@
     .waiting_marked   (waiting_marked),
     .waiting_reserved (waiting_reserved),
     .idle             (intake_idle),
+    .closed           (intake_closed),
     .ev_activate      (ev_activate),
     .ev_error         (ev_error)
   );
@@ -193,6 +196,7 @@
     .fallback         (fallback),
     .queue_room       (queue_room),
     .queue_room_spare (queue_room_spare),
+    .fill_settled     (fill_settled),
     .write_room       (write_room),
     .write_room_spare (write_room_spare),
     .clear            (clear),
@@ -227,6 +231,7 @@
     .row_threshold    (row_threshold),
     .issue_valid      (issue_valid),
     .issue_macro      (issue_row[0] ^ issue_row[1]),
+    .issue_marked     (issue_marked),
     .lookup_bank      (lookup_bank),
     .lookup_row       (lookup_row),
     .act_hit          (ev_hit),
@@ -248,6 +253,7 @@
     .writeback_count  (writeback_count),
     .queue_room       (queue_room),
     .queue_room_spare (queue_room_spare),
+    .fill_settled     (fill_settled),
     .write_room       (write_room),
     .write_room_spare (write_room_spare),
     .starved          (starved),
@@ -291,6 +297,7 @@
     .starved          (starved),
     .entries_ok       (entries_ok),
     .in_flight        (in_flight),
+    .closed           (intake_closed),
     .in_flight_reserved (reserved_in_flight),
     .update_reserved  (stage_reserved[3]),
     .victim_clear     (victim_clear),
@@ -298,6 +305,7 @@
     .victim_reserve   (victim_reserve),
     .queue_room       (queue_room),
     .queue_room_spare (queue_room_spare),
+    .fill_settled     (fill_settled),
     .throttle         (throttle),
     .ev_request       (ev_request)
   );
