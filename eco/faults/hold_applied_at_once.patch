Run: hold_register
deliberate RTL bug: the live limit follows the pending word in every cycle instead of at a window start or when ENABLE rises

diff -ru a/rtl/window_ctrl.sv b/rtl/window_ctrl.sv
--- a/rtl/window_ctrl.sv
+++ b/rtl/window_ctrl.sv
@@ -166,12 +166,18 @@
       row_threshold <= 10'd256;
       window_cycles <= 32'd25_600_000;
       table_base <= '0;
-      hold_cycles <= 10'd256;
     end else begin
       group_threshold <= pending_group_threshold;
       row_threshold <= pending_row_threshold;
       window_cycles <= pending_window_cycles;
       table_base <= pending_table_base;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hold_cycles <= 10'd256;
+    end else begin
       hold_cycles <= pending_hold_cycles;
     end
   end
