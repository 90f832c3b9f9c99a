Run: settled_stall
deliberate RTL bug: the miss entry that an unreserved victim's hit takes at ROW_THRESHOLD is not marked, so its fill queues a request only when the table count and the pending count reach the threshold again, and the request of the hit is lost

diff -ru a/rtl/miss_unit.sv b/rtl/miss_unit.sv
--- a/rtl/miss_unit.sv
+++ b/rtl/miss_unit.sv
@@ -231,7 +231,7 @@
     assign update_entry[k] = fill_update_entry == 5'(k);
     assign in_fill = (fill_slot_valid & (fill_slot_entry == 5'(k))) | (fill_update_valid & update_entry[k]);
     assign need_read[k] = current[k] & ~issued;
-    assign seeded = allocate[k] & act_overflow;
+    assign seeded = 1'b0;
     assign retry_room = held_write ? (queue_room_spare & write_room_spare) : queue_room_spare;
     assign fillable = current[k] & loaded & ~in_fill & (~held | retry_room);
     assign ready[k][0] = fillable & ~(row[0] ^ row[1]);
