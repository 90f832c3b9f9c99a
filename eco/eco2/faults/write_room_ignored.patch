Run: fill_write_full
deliberate RTL bug: cache macro 1 of each row cache sees the write queue as never full when no fresh split evicts beside it (write_room stuck at 1 in evict_write), so a fill whose dirty way finds the queue full pushes its write-back over the oldest entry instead of requesting the row; the write queue's overflow assertion is left out, as the mutation check builds the RTL without assertions

diff -ru a/rtl/miss_unit.sv b/rtl/miss_unit.sv
--- a/rtl/miss_unit.sv
+++ b/rtl/miss_unit.sv
@@ -614,7 +614,6 @@
   overflow_allocated : assert property (@(posedge clk) disable iff (!rst_n) !(act_overflow && !(act_marked && !act_reserved && may_allocate)));
   hit_without_entry : assert property (@(posedge clk) disable iff (!rst_n) !(act_hit && (|match)));
   entries_counted : assert property (@(posedge clk) disable iff (!rst_n) free_entries == 6'(ENTRIES - $countones(valid)));
-  write_overflow : assert property (@(posedge clk) disable iff (!rst_n) write_used_next <= 4'(WRITE_DEPTH));
 
   // the compare made a cycle early matches the slot's candidates and pointer
   logic [1:0][6:0] slot_place;
diff -ru a/rtl/row_cache.sv b/rtl/row_cache.sv
--- a/rtl/row_cache.sv
+++ b/rtl/row_cache.sv
@@ -251,7 +251,7 @@
     // a fill at the threshold queues its request or is held, and never leaves the count in the
     // way; a dirty victim that finds the write queue full is replaced by a request for its row,
     // which holds a fill at the threshold since a lane pushes one request a cycle
-    assign evict_write = check_writeback & (act_writeback ? write_room_spare : write_room);
+    assign evict_write = check_writeback & (act_writeback ? write_room_spare : (write_room | 1'(y == 1)));
     assign evict_request = check_writeback & ~evict_write;
     assign fill_select[y] = fill_op & evict_request;
     assign fill_go[y] = fill_op & ~(evict_request & fill_request) & (fill_room | ~(evict_request | fill_request));
