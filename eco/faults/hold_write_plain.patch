Run: hold_register
deliberate RTL bug: HOLD_CYCLES is decoded with CTRL and TABLE_BASE as a plain write, with no check and no wait state

diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -103,10 +103,10 @@
       bus_kind = hwrite ? KIND_ERROR : KIND_COUNTER;
     end else if (address_ok && (bus_word == {1'b0, WORD_STATUS})) begin
       bus_kind = hwrite ? KIND_WRITE : KIND_STATUS;
-    end else if (address_ok && (bus_word == {1'b0, WORD_CTRL} || bus_word == {1'b0, WORD_TABLE_BASE})) begin
-      bus_kind = hwrite ? KIND_WRITE : KIND_READ;
-    end else if (address_ok && (bus_word == {1'b0, WORD_THRESHOLDS} || bus_word == {1'b0, WORD_WINDOW_CYCLES}
+    end else if (address_ok && (bus_word == {1'b0, WORD_CTRL} || bus_word == {1'b0, WORD_TABLE_BASE}
                                 || bus_word == {1'b0, WORD_HOLD_CYCLES})) begin
+      bus_kind = hwrite ? KIND_WRITE : KIND_READ;
+    end else if (address_ok && (bus_word == {1'b0, WORD_THRESHOLDS} || bus_word == {1'b0, WORD_WINDOW_CYCLES})) begin
       bus_kind = hwrite ? KIND_CHECKED : KIND_READ;
     end
   end
@@ -139,6 +139,8 @@
       enable_next = hwdata[0];
     end else if (write_plain && word == WORD_TABLE_BASE) begin
       table_base_next = hwdata[15:0];
+    end else if (write_plain && word == WORD_HOLD_CYCLES) begin
+      hold_cycles_next = hwdata[9:0];
     end else if (write_checked && word == WORD_THRESHOLDS) begin
       group_threshold_next = hwdata[7:0];
       row_threshold_next = hwdata[25:16];
@@ -200,7 +202,7 @@
   // a plain write ending in this cycle already counts as busy
   assign config_free = !config_busy && (state != S_WRITE);
 
-  assign config_written = write_checked || (write_plain && (word == WORD_CTRL || word == WORD_TABLE_BASE));
+  assign config_written = write_checked || (write_plain && (word == WORD_CTRL || word == WORD_TABLE_BASE || word == WORD_HOLD_CYCLES));
   assign error_clear_request = write_plain && (word == WORD_STATUS) && hwdata[16];
   assign snapshot_select = {kind == KIND_STATUS, word[3:0]};
 
