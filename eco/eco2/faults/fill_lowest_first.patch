Run: fill_order
deliberate RTL bug: each cache macro offers its ready fill of lowest index, and macro 0 goes first when the slot leaves both free, as in release 1.2

diff -ru a/rtl/miss_unit.sv b/rtl/miss_unit.sv
--- a/rtl/miss_unit.sv
+++ b/rtl/miss_unit.sv
@@ -409,8 +409,7 @@
 
     assign lane_ahead = lane_ready & ahead;
     assign wrapped = ~(|lane_ahead);
-    assign first_ready = wrapped ? (lane_ready & (~lane_ready + ENTRIES'(1)))
-                                 : (lane_ahead & (~lane_ahead + ENTRIES'(1)));
+    assign first_ready = lane_ready & (~lane_ready + ENTRIES'(1));
 
     always_comb begin
       index = 5'd0;
@@ -491,8 +490,8 @@
   // waiting one
   assign use_lane[0] = candidate_valid[0] & ~(issue_valid & ~issue_macro);
   assign use_lane[1] = candidate_valid[1] & ~(issue_valid & issue_macro);
-  assign fill_first = use_lane[0] & ~nearer_lane;
-  assign fill_valid = read_cycle & ~fill_hold & (fill_first | (use_lane[1] & nearer_lane));
+  assign fill_first = use_lane[0];
+  assign fill_valid = read_cycle & ~fill_hold & (|use_lane);
   assign fill_entry = fill_first ? candidate_entry[0] : candidate_entry[1];
   assign {fill_bank, fill_row} = fill_first ? candidate_row[0] : candidate_row[1];
 
