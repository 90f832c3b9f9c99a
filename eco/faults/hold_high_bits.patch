Run: hold_register
deliberate RTL bug: a HOLD_CYCLES write checks the floor only, so a value with one of bits 31:10 set is taken and kept in 10 bits

diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -193,7 +193,7 @@
   assign thresholds_legal = (hwdata[7:0] != 8'd0) && (hwdata[7:0] != 8'd255) && (hwdata[25:16] > {2'd0, hwdata[7:0]});
   assign cycles_legal = |hwdata[31:10];
   // the hold limit's floor is a victim read plus the longest fill wait; bits 31:10 must be 0
-  assign hold_legal = (hwdata[31:10] == 22'd0) && (hwdata[9:8] != 2'd0);
+  assign hold_legal = (hwdata[9:8] != 2'd0);
   assign data_legal = (word == WORD_THRESHOLDS) ? thresholds_legal
                     : (word == WORD_HOLD_CYCLES) ? hold_legal : cycles_legal;
 
