Run: held_room
deliberate RTL bug: fill_settled tied low in mitig_queue, so a fill at T has room only while more than R + V - 1 entries are free beyond the reservation; at eight miss entries six such fills held beside six queued requests leave the head two entries, and with the blind budget spent the throttle stays high until the window start

diff -ru a/rtl/mitig_queue.sv b/rtl/mitig_queue.sv
--- a/rtl/mitig_queue.sv
+++ b/rtl/mitig_queue.sv
@@ -239,8 +239,7 @@
   // still take an entry, so a fill may use the entries kept for the others. It leaves V - 1
   // beyond them for the head's offer, which a fill held for room would otherwise block by
   // keeping the miss entries that the offer needs
-  assign fill_settled = throttle & closed
-                      & ({2'b00, free} >= {2'b00, reserved} + {3'b000, in_flight} + 6'(VICTIMS));
+  assign fill_settled = 1'b0;
 
   // the pushes come late, so the compare is split by their number
   assign used_left = used - 4'(pop);
