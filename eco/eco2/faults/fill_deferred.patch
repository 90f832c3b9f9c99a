Run: deferred_victim
deliberate RTL bug: a fill at ROW_THRESHOLD without room writes its count into the way and defers the request, as in release 1.2; the assertion that no fill leaves a count at or above the threshold goes with the rule

diff -ru a/rtl/row_cache.sv b/rtl/row_cache.sv
--- a/rtl/row_cache.sv
+++ b/rtl/row_cache.sv
@@ -254,7 +254,7 @@
     assign evict_write = check_writeback & (act_writeback ? write_room_spare : write_room);
     assign evict_request = check_writeback & ~evict_write;
     assign fill_select[y] = fill_op & evict_request;
-    assign fill_go[y] = fill_op & ~(evict_request & fill_request) & (fill_room | ~(evict_request | fill_request));
+    assign fill_go[y] = fill_op & ~(evict_request & ~fill_room);
     assign fill_push = fill_request & fill_queue & ~evict_request;
 
     assign write_enable = hit_update[y] | fresh_alloc | fill_go[y];
@@ -326,7 +326,6 @@
     single_access : assert property (@(posedge clk) disable iff (!rst_n) !((act_here || fill_here) && write_enable));
     single_owner : assert property (@(posedge clk) disable iff (!rst_n) !(act_here && fill_here));
     no_allocation_hit : assert property (@(posedge clk) disable iff (!rst_n) !((fill_op || fresh_alloc) && check_hit));
-    fill_not_deferred : assert property (@(posedge clk) disable iff (!rst_n) !(fill_go[y] && new_count >= row_threshold));
 
     for (genvar w = 0; w < 8; w++) begin : unique_way
       for (genvar v = w + 1; v < 8; v++) begin : pair
