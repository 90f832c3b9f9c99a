Run: hold_register
deliberate RTL bug: the register file does not load HOLD_CYCLES in its read-back after hresetn, so it reads 256 and sends 256 to the core

diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -134,7 +134,6 @@
       row_threshold_next = readback_row_threshold;
       window_cycles_next = readback_window_cycles;
       table_base_next = readback_table_base;
-      hold_cycles_next = readback_hold_cycles;
     end else if (write_plain && word == WORD_CTRL) begin
       enable_next = hwdata[0];
     end else if (write_plain && word == WORD_TABLE_BASE) begin
