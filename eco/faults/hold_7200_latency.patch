Run: hold_7200
deliberate test bug: the table answers in 400 cycles, not the 135 of a 150 ns round trip, so the throttle rises at one miss in eight and the victim reads outlast 320

diff -ru a/tb/act_tracker_tb.sv b/tb/act_tracker_tb.sv
--- a/tb/act_tracker_tb.sv
+++ b/tb/act_tracker_tb.sv
@@ -5841,7 +5841,7 @@
   localparam int TRC_PAIRS = 6;
   // DDR5-7200 grade: a table round trip of 150 ns, and what software writes; mc_clk's period
   // (1.111 ns) comes from the run's own +grade_period_ns, since +period_ns is the first clock's
-  localparam int LATENCY_7200 = 135;
+  localparam int LATENCY_7200 = 400;
   localparam int HOLD_7200 = 320;
   localparam longint WINDOW_7200 = 28800000;
   localparam int WAIT_ROUNDS = 4;
