Run: hold_trc_spacing
deliberate RTL bug: the hold timer is cleared only by its own action, so it sums the held cycles of several heads and releases owed victims ahead of a scheduler at tRC spacing

diff -ru a/rtl/mitig_queue.sv b/rtl/mitig_queue.sv
--- a/rtl/mitig_queue.sv
+++ b/rtl/mitig_queue.sv
@@ -209,10 +209,10 @@
       budget_used <= 3'd0;
     end
     else begin
-      if (!(head_held & throttle) || acted) begin
+      if (acted) begin
         hold_count <= 10'd0;
       end
-      else if (!hold_reached) begin
+      else if (head_held & throttle & !hold_reached) begin
         hold_count <= hold_count + 10'd1;
       end
       if (clear) begin
