Run: hold_register
deliberate RTL bug: HOLD_CYCLES is decoded from the word address alone, so byte, halfword and unaligned transfers reach it

diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -105,8 +105,8 @@
       bus_kind = hwrite ? KIND_WRITE : KIND_STATUS;
     end else if (address_ok && (bus_word == {1'b0, WORD_CTRL} || bus_word == {1'b0, WORD_TABLE_BASE})) begin
       bus_kind = hwrite ? KIND_WRITE : KIND_READ;
-    end else if (address_ok && (bus_word == {1'b0, WORD_THRESHOLDS} || bus_word == {1'b0, WORD_WINDOW_CYCLES}
-                                || bus_word == {1'b0, WORD_HOLD_CYCLES})) begin
+    end else if ((address_ok && (bus_word == {1'b0, WORD_THRESHOLDS} || bus_word == {1'b0, WORD_WINDOW_CYCLES}))
+                 || bus_word == {1'b0, WORD_HOLD_CYCLES}) begin
       bus_kind = hwrite ? KIND_CHECKED : KIND_READ;
     end
   end
