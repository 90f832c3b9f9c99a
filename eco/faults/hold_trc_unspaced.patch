Run: hold_trc_spacing
deliberate test bug: the scheduler of the run activates the victims two cycles apart, not at tRC spacing

diff -ru a/tb/act_tracker_tb.sv b/tb/act_tracker_tb.sv
--- a/tb/act_tracker_tb.sv
+++ b/tb/act_tracker_tb.sv
@@ -5900,7 +5900,7 @@
           v.at = due;
           trc_list[sc].push_back(v);
           trc_taken[sc].push_back(cyc - 1);
-          due += spacing;
+          due += 2;
         end
       end
       if (trc_list[sc].size() > 0 && vic_q[sc].size() == 0 && cyc >= trc_list[sc][0].at) begin
