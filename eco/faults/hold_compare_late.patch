Run: hold_timer
deliberate RTL bug: the hold timer acts once its count passes the applied limit, one cycle after it reaches it

diff -ru a/rtl/mitig_queue.sv b/rtl/mitig_queue.sv
--- a/rtl/mitig_queue.sv
+++ b/rtl/mitig_queue.sv
@@ -197,7 +197,7 @@
   // a head held this long with the throttle up releases the owed victims or goes out blind; the
   // timer acts when it reaches or passes the live limit, so a limit lowered at a window start under
   // a running count acts at once
-  assign hold_reached = (hold_count >= hold_cycles);
+  assign hold_reached = (hold_count > hold_cycles);
   assign expired = head_held & throttle & hold_reached & (budget_used != 3'(BUDGET));
   assign release_owed = expired & owing;
   assign blind_offer = expired & ~owing & ~pop;
