Run: held_room
deliberate RTL bug: fill_settled tied low in mitig_queue, so a fill at T has room only while more than R + V - 1 entries are free beyond the reservation; at eight miss entries six such fills held beside six queued requests leave the head two entries, and with the blind budget spent the throttle stays high until the window start

diff -ru a/rtl/mitig_queue.sv b/rtl/mitig_queue.sv
--- a/rtl/mitig_queue.sv
+++ b/rtl/mitig_queue.sv
@@ -246,8 +246,7 @@
   // still take an entry, so a fill may use the entries kept for the others; a request offered
   // normally and not yet taken keeps the V - 1 entries that its take will reserve with its own
   assign offer_pending = trr_valid & ~offered_blind;
-  assign fill_settled = throttle & closed
-                      & ({1'b0, free} > {1'b0, reserved} + {2'b00, in_flight} + (offer_pending ? 5'(VICTIMS - 1) : 5'd0));
+  assign fill_settled = 1'b0;
 
   // the pushes come late, so the compare is split by their number
   assign used_left = used - 4'(pop);
