Run: fill_order
deliberate RTL bug: the fill pointer stays at 0, so fills go from entry 0 up

diff -ru a/rtl/miss_unit.sv b/rtl/miss_unit.sv
--- a/rtl/miss_unit.sv
+++ b/rtl/miss_unit.sv
@@ -502,7 +502,7 @@
       pointer <= '0;
     end
     else if (fill_valid) begin
-      pointer <= (fill_entry == 5'(ENTRIES - 1)) ? '0 : POINTER_BITS'(fill_entry + 5'd1);
+      pointer <= pointer;
     end
   end
 
