Run: hold_register
deliberate RTL bug: HOLD_CYCLES resets to 10'h256 (598), a hex typo for 256

diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -163,7 +163,7 @@
       row_threshold <= 10'd256;
       window_cycles <= 32'd25_600_000;
       table_base <= '0;
-      hold_cycles <= 10'd256;
+      hold_cycles <= 10'h256;
     end else begin
       enable <= enable_next;
       group_threshold <= group_threshold_next;
