Run: settled_stall
deliberate RTL bug: short_ok tied low in mitig_queue, so once the victims of a take have filled the queue past V - 1 free entries the head waits for the third offer condition, which with the blind budget spent holds the throttle high until the window start

diff -ru a/rtl/mitig_queue.sv b/rtl/mitig_queue.sv
--- a/rtl/mitig_queue.sv
+++ b/rtl/mitig_queue.sv
@@ -199,7 +199,7 @@
   // once the throttle has settled, only a take can free a queue entry, so a head that lacks the
   // queue room for its victims goes without a reservation; the requests of its victims then wait
   // in the miss entries that the second condition keeps for them
-  assign short_ok = throttle & closed & ~owing & ~take_owes & entries_ok;
+  assign short_ok = 1'b0;
   assign offer_ok = ~enable | normal_ok | short_ok;
   assign head_held = pending & free_slot & ~offer_ok;
 
