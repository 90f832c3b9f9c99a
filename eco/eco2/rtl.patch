ECO 2, the RTL change: a fill that finds its row's count at ROW_THRESHOLD queues the request or is
held, fills go in turn from a fill pointer, a held fill is ready again only with the room that it
lacked, and once the throttle has settled fills may take the queue down to what is kept, the head
is offered without a reservation when the queue lacks the room for its victims, and an unreserved
victim's request that finds no queue room waits in a miss entry.

Reason: in release 1.2 a fill that found the count at ROW_THRESHOLD while the queue was at its low
mark wrote the count into its way and deferred the request. An eviction wrote the count back and
the row's next miss did the same, so a row activated only as a victim got no request at all.
Separately, each macro's candidate was its ready entry of lowest index, so held fills and new
entries of lower index passed a ready fill without limit and fill_wait_bounded fired. A fill held
for room kept its miss entry, and with enough of them held the head's offer lacked the entries for
its victims while the queue could gain room only from that offer; a take whose victims raised
requests could also leave the queue short of the offer's third condition. Either way the throttle
stayed high until the blind budget and the window ran out. And a held fill was ready again
whenever either queue had an entry to spare, so fills at ROW_THRESHOLD that waited for a full
write queue retried in every read slot, held their macro's pass counter at W, and tied the
throttle to the write port of another channel. The rules are those of the specification,
sections Miss handling, Fills, Victim activates and Offering a request.

- row_cache: a fill at ROW_THRESHOLD queues its request or is held, and never writes a count at or
  above the threshold into a way (asserted). A fill at the threshold whose dirty victim finds the
  write queue full is held as well, since a lane pushes one request a cycle; fill_evict_request
  tells the miss unit so. An unreserved victim's hit that reaches the threshold with no queue room
  writes its way invalid and, through act_overflow, takes a miss entry, when one is free
  (overflow_room); with none free it defers as before. The fill's room (fill_room, fill_queue)
  is shared by the lanes, as only one lane holds a fill in a cycle.
- miss_unit: a fill pointer (5 bits, 0 at reset) orders the fills. Each macro's candidate is its
  first ready entry at or after the pointer in cyclic order, and when the slot leaves both macros
  only the nearer one goes, when the slot's activate leaves its macro free. A slot whose activate
  takes that macro carries no fill, so every fill moves the pointer past itself. That compare is
  registered in the cycle before the slot. fill_wait_bounded no longer counts the slots whose
  activate is a victim, since those pass the throttle (issue_marked is an input for the assertion
  only). Each entry marks a fill held while it waits for the write port (held_write, loaded in the
  cycle after the update stage from fill_retry_write); a held fill is ready only with queue room
  to spare, and for a write-port wait also two free write-queue entries. The room of the settled
  throttle ends a hold, for a write-port wait only with a free write-queue entry. An entry taken
  by an unreserved victim's hit, or joined past the cap by an unreserved victim with no queue room,
  is marked (forced), and its fill then requests whatever its count.
- mitig_queue: fill_settled gives a fill room once the throttle has been high for three cycles
  (act_intake's two throttle flops, closed) and more entries are free than the reservation, the
  activates in flight and, while a normally offered request waits at the port, the V - 1 that its
  take will reserve. Under the same settled throttle the head is offered without a reservation
  when the third offer condition fails (short_ok); offered_blind now marks every request offered
  without a reservation, blind or not, and such a request uses no budget and holds no head.
- act_intake, subchannel: wiring.

Applied by make after the ECO 1 patches to a copy under build/ (patch -p1); rtl/ keeps release
1.1's source.

--- a/rtl/act_intake.sv
+++ b/rtl/act_intake.sv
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
--- a/rtl/miss_unit.sv
+++ b/rtl/miss_unit.sv
@@ -12,12 +12,14 @@
   input  logic [9:0]       row_threshold,
   input  logic             issue_valid,
   input  logic             issue_macro,
+  input  logic             issue_marked,
   input  logic [5:0]       lookup_bank,
   input  logic [15:0]      lookup_row,
   input  logic             act_hit,
   input  logic             act_miss,
   input  logic             act_marked,
   input  logic             act_reserved,
+  input  logic             act_overflow,
   input  logic [2:0]       marked_in_flight,
   output logic             fallback,
   output logic [5:0]       free_entries,
@@ -27,12 +29,14 @@
   output logic [9:0]       fill_count,
   output logic             fill_request,
   input  logic             fill_done,
+  input  logic             fill_evict_request,
   input  logic [1:0]       writeback_push,
   input  logic [1:0][19:0] writeback_index,
   input  logic [1:0][1:0]  writeback_lane,
   input  logic [1:0][9:0]  writeback_count,
   input  logic             queue_room,
   input  logic             queue_room_spare,
+  input  logic             fill_settled,
   output logic             write_room,
   output logic             write_room_spare,
   output logic             starved,
@@ -61,6 +65,7 @@
   localparam int WAIT_BITS = $clog2(PASS_LIMIT + ENTRIES + 2);
   localparam int JOIN_LIMIT = 8;
   localparam int VICTIM_ENTRIES = 4;
+  localparam int POINTER_BITS = $clog2(ENTRIES);
 
   logic [ENTRIES-1:0]        valid;
   logic [ENTRIES-1:0]        valid_next;
@@ -88,11 +93,11 @@
   logic                      blind_victim;
   logic                      may_allocate;
   logic                      cap_request;
+  logic                      owe_join;
   logic [5:0]                kept_count;
   logic [5:0]                used_count;
   logic                      taking;
   logic                      fill_held;
-  logic                      fill_room;
 
   logic                      answer_valid;
   logic [4:0]                answer_entry;
@@ -105,6 +110,10 @@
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
@@ -114,6 +123,9 @@
   logic [4:0]                fill_update_entry;
   logic                      fill_retry_valid;
   logic [4:0]                fill_retry_entry;
+  logic                      fill_retry_write;
+  logic                      fill_forced;
+  logic [ENTRIES-1:0]        entry_forced;
   logic [9:0]                fill_base;
   logic [3:0]                fill_pending;
   logic [10:0]               fill_sum;
@@ -145,15 +157,17 @@
     end
   end
 
-  // ordinary misses leave four entries for the victims in flight and owed; a victim of a
-  // blind request that finds no room is left uncounted
+  // ordinary misses leave four entries for the victims in flight and owed. An unreserved victim
+  // whose request finds no queue room leaves it to a miss entry's fill: a hit takes a new entry,
+  // which reads the table like a miss, and a join past the cap marks its entry
   assign joined = |match;
   assign capped = pending_matched == 4'(JOIN_LIMIT);
   assign blind_victim = act_marked & ~act_reserved;
   assign may_allocate = act_marked ? (free_entries != 6'd0)
                                    : (free_entries > {3'b000, marked_in_flight} + 6'(VICTIM_ENTRIES));
   assign cap_request = capped & (~blind_victim | queue_room);
-  assign allocate = (act_miss & ~joined & may_allocate) ? first_free : '0;
+  assign owe_join = act_miss & capped & ~cap_request;
+  assign allocate = (((act_miss & ~joined) | act_overflow) & may_allocate) ? first_free : '0;
   assign add = (act_miss & ~capped) ? match : '0;
   assign restart = (act_miss & cap_request) ? match : '0;
   assign fallback = act_miss & (joined ? cap_request : (~act_marked & ~may_allocate));
@@ -195,6 +209,13 @@
     logic        in_fill;
     logic        fillable;
     logic        held;
+    logic        held_write;
+    logic        retry_here;
+    logic        retry_write;
+    logic        retry_room;
+    logic        hold_ends;
+    logic        seeded;
+    logic        forced;
     logic        answered;
     logic        row_clock;
     logic        pending_clock;
@@ -210,7 +231,9 @@
     assign update_entry[k] = fill_update_entry == 5'(k);
     assign in_fill = (fill_slot_valid & (fill_slot_entry == 5'(k))) | (fill_update_valid & update_entry[k]);
     assign need_read[k] = current[k] & ~issued;
-    assign fillable = current[k] & loaded & ~in_fill & (~held | fill_room);
+    assign seeded = allocate[k] & act_overflow;
+    assign retry_room = held_write ? (queue_room_spare & write_room_spare) : queue_room_spare;
+    assign fillable = current[k] & loaded & ~in_fill & (~held | retry_room);
     assign ready[k][0] = fillable & ~(row[0] ^ row[1]);
     assign ready[k][1] = fillable & (row[0] ^ row[1]);
     assign kept[k] = valid[k] & ~retire[k] & ~update_entry[k];
@@ -225,13 +248,24 @@
       end
     end
 
+    // a fill is held again from the cycle after its update stage, with the room that it lacked;
+    // room once the throttle has settled ends the hold, off the path of the candidates, and for a
+    // fill that also waits for the write port only with a write-queue entry free
+    assign retry_here = fill_retry_valid & (fill_retry_entry == 5'(k));
+    assign retry_write = retry_here ? fill_retry_write : held_write;
+    assign hold_ends = fill_settled & (~retry_write | write_room);
+
     always_ff @(posedge clk) begin
       stale <= clear | (stale & ~allocate[k]);
       issued <= issue_read[k] | (issued & ~allocate[k]);
       loaded <= answered | (loaded & ~allocate[k]);
-      held <= (fill_retry_valid & (fill_retry_entry == 5'(k))) | (held & ~allocate[k]);
+      held <= ~hold_ends & (retry_here | (held & ~allocate[k]));
+      held_write <= retry_write;
+      forced <= seeded | (owe_join & match[k]) | (forced & ~allocate[k]);
     end
 
+    assign entry_forced[k] = forced;
+
     clock_gate u_row_gate (
       .clk       (clk),
       .enable    (allocate[k]),
@@ -269,14 +303,19 @@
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
@@ -348,14 +387,19 @@
     end
   end
 
-  // a held fill retries only once it would go through beside an activate, so that it cannot
-  // shut out other fills
-  assign fill_room = queue_room_spare | write_room_spare;
+  // entries at or after the fill pointer
+  for (genvar k = 0; k < ENTRIES; k++) begin : order
+    assign ahead[k] = POINTER_BITS'(k) >= pointer;
+  end
+
+  // fill candidates, one per cache macro, each the first ready entry from the pointer on
+  logic [1:0][6:0] candidate_place;
 
-  // fill candidates, one per cache macro
   for (genvar y = 0; y < 2; y++) begin : candidate
     logic [ENTRIES-1:0] lane_ready;
+    logic [ENTRIES-1:0] lane_ahead;
     logic [ENTRIES-1:0] first_ready;
+    logic               wrapped;
     logic [4:0]         index;
     logic [21:0]        row;
 
@@ -363,7 +407,10 @@
       assign lane_ready[k] = ready[k][y];
     end
 
-    assign first_ready = lane_ready & (~lane_ready + ENTRIES'(1));
+    assign lane_ahead = lane_ready & ahead;
+    assign wrapped = ~(|lane_ahead);
+    assign first_ready = wrapped ? (lane_ready & (~lane_ready + ENTRIES'(1)))
+                                 : (lane_ahead & (~lane_ahead + ENTRIES'(1)));
 
     always_comb begin
       index = 5'd0;
@@ -385,6 +432,9 @@
       candidate_entry[y] <= index;
     end
 
+    // cyclic order from the pointer, no candidate last
+    assign candidate_place[y] = {~(|lane_ready), wrapped, index};
+
     // row selected before the fill picks its macro, which keeps the cache address path short
     always_comb begin
       row = 22'd0;
@@ -429,12 +479,32 @@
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
@@ -442,9 +512,11 @@
   always_comb begin
     fill_base = 10'd0;
     fill_pending = 4'd0;
+    fill_forced = 1'b0;
     for (int k = 0; k < ENTRIES; k++) begin
       fill_base = fill_base | ((fill_slot_entry == 5'(k)) ? entry_base[k] : 10'd0);
       fill_pending = fill_pending | ((fill_slot_entry == 5'(k)) ? entry_pending[k] : 4'd0);
+      fill_forced = fill_forced | ((fill_slot_entry == 5'(k)) & entry_forced[k]);
     end
   end
 
@@ -460,7 +532,7 @@
   always_ff @(posedge clk) begin
     if (read_cycle) begin
       fill_slot_entry <= fill_entry;
-      fill_slot_lane <= ~use_lane[0];
+      fill_slot_lane <= ~fill_first;
     end
   end
 
@@ -479,11 +551,13 @@
     end
   end
 
-  // a held fill is marked one cycle after its update stage, which is before it can issue again
+  // a held fill is marked one cycle after its update stage, which is before it can issue again;
+  // an entry that holds a request owes it at its fill, whatever its base
   always_ff @(posedge clk) begin
     fill_update_entry <= fill_slot_entry;
     fill_retry_entry <= fill_update_entry;
-    fill_request <= fill_total >= row_threshold;
+    fill_retry_write <= fill_request & fill_evict_request;
+    fill_request <= fill_forced | (fill_total >= row_threshold);
     fill_count <= fill_total;
   end
 
@@ -537,8 +611,19 @@
 
   entry_available : assert property (@(posedge clk) disable iff (!rst_n) !(taking && !(|first_free)));
   victim_entry : assert property (@(posedge clk) disable iff (!rst_n) !(act_miss && act_reserved && !joined && !may_allocate));
+  overflow_allocated : assert property (@(posedge clk) disable iff (!rst_n) !(act_overflow && !(act_marked && !act_reserved && may_allocate)));
   hit_without_entry : assert property (@(posedge clk) disable iff (!rst_n) !(act_hit && (|match)));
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
--- a/rtl/mitig_queue.sv
+++ b/rtl/mitig_queue.sv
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
@@ -60,6 +62,8 @@
   logic              offered_blind;
   logic              take_owes;
   logic              normal_ok;
+  logic              short_ok;
+  logic              offer_pending;
   logic              offer_ok;
   logic              head_held;
   logic [9:0]        hold_count;
@@ -159,7 +163,7 @@
         trr_row <= head_row;
         trr_victim <= neighbour;
         trr_victim_valid <= reach;
-        offered_blind <= ~offer_ok;
+        offered_blind <= enable & ~normal_ok;
       end
     end
   end
@@ -191,7 +195,12 @@
   assign used = stored_count + 4'(trr_valid);
   assign free = 4'(DEPTH) - used;
   assign normal_ok = ~owing & ~take_owes & entries_ok & ({1'b0, free} >= {2'b00, in_flight} + 5'(VICTIMS - 1));
-  assign offer_ok = ~enable | normal_ok;
+
+  // once the throttle has settled, only a take can free a queue entry, so a head that lacks the
+  // queue room for its victims goes without a reservation; the requests of its victims then wait
+  // in the miss entries that the second condition keeps for them
+  assign short_ok = throttle & closed & ~owing & ~take_owes & entries_ok;
+  assign offer_ok = ~enable | normal_ok | short_ok;
   assign head_held = pending & free_slot & ~offer_ok;
 
   // a head held this long with the throttle up releases the owed victims or goes out blind; the
@@ -233,6 +242,13 @@
   assign queue_room = {1'b0, free} >= {1'b0, reserved} + 5'(LOW_MARK + 1);
   assign queue_room_spare = {1'b0, free} >= {1'b0, reserved} + 5'(LOW_MARK + 2);
 
+  // once the throttle has been high for three cycles the activates in flight are all that can
+  // still take an entry, so a fill may use the entries kept for the others; a request offered
+  // normally and not yet taken keeps the V - 1 entries that its take will reserve with its own
+  assign offer_pending = trr_valid & ~offered_blind;
+  assign fill_settled = throttle & closed
+                      & ({1'b0, free} > {1'b0, reserved} + {2'b00, in_flight} + (offer_pending ? 5'(VICTIMS - 1) : 5'd0));
+
   // the pushes come late, so the compare is split by their number
   assign used_left = used - 4'(pop);
   assign level = {1'b0, used_left} + {1'b0, reserved_after};
--- a/rtl/row_cache.sv
+++ b/rtl/row_cache.sv
@@ -20,8 +20,10 @@
   input  logic             fallback,
   input  logic             queue_room,
   input  logic             queue_room_spare,
+  input  logic             fill_settled,
   input  logic             write_room,
   input  logic             write_room_spare,
+  input  logic             overflow_room,
   input  logic             clear,
   input  logic             sweeping,
   input  logic [7:0]       sweep_word,
@@ -30,6 +32,8 @@
   output logic             act_hit,
   output logic             act_miss,
   output logic             fill_done,
+  output logic             fill_evict_request,
+  output logic             act_overflow,
   output logic [1:0]       request_push,
   output logic [1:0][5:0]  request_bank,
   output logic [1:0][15:0] request_row,
@@ -51,11 +55,15 @@
   logic [1:0][14:0]  stage_tags;
   logic [1:0][5:0]   stage_words;
   logic [1:0]        hit_update;
+  logic [1:0]        hit_overflow;
   logic [1:0]        miss;
   logic [1:0]        fill_go;
   logic [1:0]        act_eviction;
   logic              act_writeback;
   logic              act_busy;
+  logic              fill_room;
+  logic              fill_queue;
+  logic [1:0]        fill_select;
   logic              blind_victim;
 
   assign sweep_here = sweeping & (sweep_word[7:6] == 2'b00);
@@ -64,6 +72,11 @@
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
@@ -112,7 +125,6 @@
     logic              hit_request;
     logic              evict_write;
     logic              evict_request;
-    logic              fill_queue;
     logic              fill_push;
     logic              write_enable;
     logic [9:0]        new_count;
@@ -232,12 +244,17 @@
     assign reached = incremented >= row_threshold;
     assign hit_request = hit_update[y] & reached & (~blind_victim | queue_room);
 
-    // a fill never waits for room for its own request; a dirty victim that finds the write
-    // queue full is replaced by a request for its row, and only that can hold the fill
+    // an unreserved victim's request that finds no room waits in a miss entry, which takes the
+    // row from its way; with no entry free the way keeps the count and the request is deferred
+    assign hit_overflow[y] = hit_update[y] & reached & blind_victim & ~queue_room & overflow_room;
+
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
@@ -247,7 +264,7 @@
 
     for (genvar w = 0; w < 8; w++) begin : merge
       assign new_word[w] = check_target[w]
-                         ? {1'b1, new_dirty, stage_tag, new_count, 3'd0}
+                         ? {~hit_overflow[y], new_dirty, stage_tag, new_count, 3'd0}
                          : {word[w][29:3], (way_rank[w] < check_rank) ? way_rank[w] + 3'd1 : way_rank[w]};
       assign macro_wdata[y][32*w+31] = new_word[w][29] & ~sweeping;
       assign macro_wdata[y][32*w+5 +: 26] = new_word[w][28:3];
@@ -309,6 +326,7 @@
     single_access : assert property (@(posedge clk) disable iff (!rst_n) !((act_here || fill_here) && write_enable));
     single_owner : assert property (@(posedge clk) disable iff (!rst_n) !(act_here && fill_here));
     no_allocation_hit : assert property (@(posedge clk) disable iff (!rst_n) !((fill_op || fresh_alloc) && check_hit));
+    fill_not_deferred : assert property (@(posedge clk) disable iff (!rst_n) !(fill_go[y] && new_count >= row_threshold));
 
     for (genvar w = 0; w < 8; w++) begin : unique_way
       for (genvar v = w + 1; v < 8; v++) begin : pair
@@ -343,6 +361,8 @@
 
   assign act_miss = |miss;
   assign fill_done = |fill_go;
+  assign fill_evict_request = |fill_select;
+  assign act_overflow = |hit_overflow;
   assign idle = ~|busy;
 
 endmodule
--- a/rtl/subchannel.sv
+++ b/rtl/subchannel.sv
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
@@ -92,6 +94,9 @@
   logic [2:0]       reserved_in_flight;
   logic             fallback;
   logic [5:0]       free_entries;
+  logic             overflow_room;
+  logic             act_overflow;
+  logic             fill_evict_request;
   logic             entries_ok;
   logic [5:0]       lookup_bank;
   logic [15:0]      lookup_row;
@@ -127,6 +132,7 @@
     .waiting_marked   (waiting_marked),
     .waiting_reserved (waiting_reserved),
     .idle             (intake_idle),
+    .closed           (intake_closed),
     .ev_activate      (ev_activate),
     .ev_error         (ev_error)
   );
@@ -152,6 +158,7 @@
   assign marked_in_flight = 3'(waiting_marked) + 3'(stage_marked[1]) + 3'(stage_marked[2]) + 3'(stage_marked[3]);
   assign reserved_in_flight = 3'(waiting_reserved) + 3'(stage_reserved[1]) + 3'(stage_reserved[2]) + 3'(stage_reserved[3]);
   assign entries_ok = free_entries >= {3'b000, marked_in_flight} + 6'd4;
+  assign overflow_room = free_entries != 6'd0;
 
   group_pipe u_group (
     .clk             (clk),
@@ -193,8 +200,10 @@
     .fallback         (fallback),
     .queue_room       (queue_room),
     .queue_room_spare (queue_room_spare),
+    .fill_settled     (fill_settled),
     .write_room       (write_room),
     .write_room_spare (write_room_spare),
+    .overflow_room    (overflow_room),
     .clear            (clear),
     .sweeping         (sweeping),
     .sweep_word       (sweep_word),
@@ -203,6 +212,8 @@
     .act_hit          (ev_hit),
     .act_miss         (ev_miss),
     .fill_done        (fill_done),
+    .fill_evict_request (fill_evict_request),
+    .act_overflow     (act_overflow),
     .request_push     (request_push),
     .request_bank     (request_bank),
     .request_row      (request_row),
@@ -227,12 +238,14 @@
     .row_threshold    (row_threshold),
     .issue_valid      (issue_valid),
     .issue_macro      (issue_row[0] ^ issue_row[1]),
+    .issue_marked     (issue_marked),
     .lookup_bank      (lookup_bank),
     .lookup_row       (lookup_row),
     .act_hit          (ev_hit),
     .act_miss         (ev_miss),
     .act_marked       (stage_marked[3]),
     .act_reserved     (stage_reserved[3]),
+    .act_overflow     (act_overflow),
     .marked_in_flight (marked_in_flight),
     .fallback         (fallback),
     .free_entries     (free_entries),
@@ -242,12 +255,14 @@
     .fill_count       (fill_count),
     .fill_request     (fill_request),
     .fill_done        (fill_done),
+    .fill_evict_request (fill_evict_request),
     .writeback_push   (writeback_push),
     .writeback_index  (writeback_index),
     .writeback_lane   (writeback_lane),
     .writeback_count  (writeback_count),
     .queue_room       (queue_room),
     .queue_room_spare (queue_room_spare),
+    .fill_settled     (fill_settled),
     .write_room       (write_room),
     .write_room_spare (write_room_spare),
     .starved          (starved),
@@ -291,6 +306,7 @@
     .starved          (starved),
     .entries_ok       (entries_ok),
     .in_flight        (in_flight),
+    .closed           (intake_closed),
     .in_flight_reserved (reserved_in_flight),
     .update_reserved  (stage_reserved[3]),
     .victim_clear     (victim_clear),
@@ -298,6 +314,7 @@
     .victim_reserve   (victim_reserve),
     .queue_room       (queue_room),
     .queue_room_spare (queue_room_spare),
+    .fill_settled     (fill_settled),
     .throttle         (throttle),
     .ev_request       (ev_request)
   );
