Run: write_stall
deliberate RTL bug: a held fill that waits for the write port is ready again on queue room alone, so with the write port stalled and the queue empty each fill at T goes, is held again and counts for its macro's pass counter, which raises the throttle for as long as the write port stalls

diff -ru a/rtl/miss_unit.sv b/rtl/miss_unit.sv
--- a/rtl/miss_unit.sv
+++ b/rtl/miss_unit.sv
@@ -232,7 +232,7 @@
     assign in_fill = (fill_slot_valid & (fill_slot_entry == 5'(k))) | (fill_update_valid & update_entry[k]);
     assign need_read[k] = current[k] & ~issued;
     assign seeded = allocate[k] & act_overflow;
-    assign retry_room = held_write ? (queue_room_spare & write_room_spare) : queue_room_spare;
+    assign retry_room = queue_room_spare;
     assign fillable = current[k] & loaded & ~in_fill & (~held | retry_room);
     assign ready[k][0] = fillable & ~(row[0] ^ row[1]);
     assign ready[k][1] = fillable & (row[0] ^ row[1]);
