Run: hold_7200
deliberate RTL bug: the live limit is never loaded from the pending word and stays at 256, so the 320 that software writes at DDR5-7200 does not reach the timer

diff -ru a/rtl/window_ctrl.sv b/rtl/window_ctrl.sv
--- a/rtl/window_ctrl.sv
+++ b/rtl/window_ctrl.sv
@@ -172,7 +172,6 @@
       row_threshold <= pending_row_threshold;
       window_cycles <= pending_window_cycles;
       table_base <= pending_table_base;
-      hold_cycles <= pending_hold_cycles;
     end
   end
 
