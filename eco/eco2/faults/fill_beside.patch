Run: fill_retry
deliberate RTL bug: with an activate on the nearer candidate's macro the other macro's candidate goes and leaves the fill pointer where it was, as before the nearer-only rule, so a held fill that retries beside such activates passes a waiting fill again and again

diff -ru a/rtl/miss_unit.sv b/rtl/miss_unit.sv
--- a/rtl/miss_unit.sv
+++ b/rtl/miss_unit.sv
@@ -491,8 +491,8 @@
   // waiting one
   assign use_lane[0] = candidate_valid[0] & ~(issue_valid & ~issue_macro);
   assign use_lane[1] = candidate_valid[1] & ~(issue_valid & issue_macro);
-  assign fill_first = use_lane[0] & ~nearer_lane;
-  assign fill_valid = read_cycle & ~fill_hold & (fill_first | (use_lane[1] & nearer_lane));
+  assign fill_first = use_lane[0] & (issue_valid | ~nearer_lane);
+  assign fill_valid = read_cycle & ~fill_hold & (fill_first | use_lane[1]);
   assign fill_entry = fill_first ? candidate_entry[0] : candidate_entry[1];
   assign {fill_bank, fill_row} = fill_first ? candidate_row[0] : candidate_row[1];
 
@@ -501,7 +501,7 @@
     if (!rst_n) begin
       pointer <= '0;
     end
-    else if (fill_valid) begin
+    else if (fill_valid & (fill_first ^ nearer_lane)) begin
       pointer <= (fill_entry == 5'(ENTRIES - 1)) ? '0 : POINTER_BITS'(fill_entry + 5'd1);
     end
   end
