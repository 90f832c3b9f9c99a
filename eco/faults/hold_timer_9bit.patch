Run: hold_timer
deliberate RTL bug: the hold timer keeps release 1.1's nine bits, so it never reaches a limit above 511

diff -ru a/rtl/mitig_queue.sv b/rtl/mitig_queue.sv
--- a/rtl/mitig_queue.sv
+++ b/rtl/mitig_queue.sv
@@ -62,7 +62,7 @@
   logic              normal_ok;
   logic              offer_ok;
   logic              head_held;
-  logic [9:0]        hold_count;
+  logic [8:0]        hold_count;
   logic              hold_reached;
   logic [2:0]        budget_used;
   logic              expired;
