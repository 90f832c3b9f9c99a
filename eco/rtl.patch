ECO 1, the RTL change: the hold timer's limit becomes a register, HOLD_CYCLES.

Reason: at DDR5-7200 with 150 ns of table latency a victim's read takes 148 cycles and the longest
fill wait 116, 264 in all, so release 1.1's fixed 256 cycles expire on a normal victim read and
spend one of the B = 4 blind actions of a window (DDR5-7200 grade review, finding S2). The limit is
now written by software (320 at DDR5-7200) and resets to 256, so behaviour after reset is release
1.1's.

- ahb_regs: HOLD_CYCLES at offset 0x14, RW, field [9:0], reset 256, bits 31:10 read 0; a checked
  write like THRESHOLDS and WINDOW_CYCLES: a value outside 256 to 1,023 (any of bits 31:10 set
  included) gets the two-cycle ERROR and changes nothing. Read back after hresetn with the other
  live configuration.
- cfg_cdc: the held word (hclk) and the pending word (mc_clk) gain the 10-bit limit, behind the
  same clock gates and toggle handshake as the other configuration words; the read-back takes it
  from the pending word.
- window_ctrl: the live limit, applied with the thresholds at a window start or when ENABLE
  rises, reset 256.
- subchannel, mitig_queue: the hold timer has 10 bits and acts when it reaches or passes the live
  limit (not on equality), so a limit lowered at a window start under a running count acts at once.
- act_tracker: wiring.

Applied by make to a copy of rtl/ under build/ (patch -p1); rtl/ keeps release 1.1's source.

--- a/rtl/act_tracker.sv
+++ b/rtl/act_tracker.sv
@@ -98,6 +98,7 @@
   logic        events_clear;
   logic [7:0]  group_threshold;
   logic [9:0]  row_threshold;
+  logic [9:0]  hold_cycles;
   logic [15:0] table_base;
   logic [5:0]  window_number;
 
@@ -178,6 +179,7 @@
     .row_threshold   (row_threshold),
     .window_number   (window_number),
     .hold            (hold),
+    .hold_cycles     (hold_cycles),
     .drained         (drained0),
     .clear           (clear),
     .clear_done      (clear_done0),
@@ -228,6 +230,7 @@
     .row_threshold   (row_threshold),
     .window_number   (window_number),
     .hold            (hold),
+    .hold_cycles     (hold_cycles),
     .drained         (drained1),
     .clear           (clear),
     .clear_done      (clear_done1),
@@ -292,6 +295,7 @@
   logic [9:0]  pending_row_threshold;
   logic [31:0] pending_window_cycles;
   logic [15:0] pending_table_base;
+  logic [9:0]  pending_hold_cycles;
   logic        error_clear;
   logic        protocol_error;
   logic [3:0]  counter_select;
@@ -307,6 +311,7 @@
     .pending_row_threshold  (pending_row_threshold),
     .pending_window_cycles  (pending_window_cycles),
     .pending_table_base     (pending_table_base),
+    .pending_hold_cycles    (pending_hold_cycles),
     .drained0               (drained0),
     .drained1               (drained1),
     .clear_done0            (clear_done0),
@@ -318,6 +323,7 @@
     .events_clear           (events_clear),
     .group_threshold        (group_threshold),
     .row_threshold          (row_threshold),
+    .hold_cycles            (hold_cycles),
     .table_base             (table_base),
     .window_number          (window_number)
   );
@@ -341,6 +347,7 @@
   logic [9:0]  rf_row_threshold;
   logic [31:0] rf_window_cycles;
   logic [15:0] rf_table_base;
+  logic [9:0]  rf_hold_cycles;
   logic        config_written;
   logic        error_clear_request;
   logic        config_busy;
@@ -352,6 +359,7 @@
   logic [9:0]  readback_row_threshold;
   logic [31:0] readback_window_cycles;
   logic [15:0] readback_table_base;
+  logic [9:0]  readback_hold_cycles;
   logic        snapshot_start;
   logic [4:0]  snapshot_select;
   logic        snapshot_idle;
@@ -376,6 +384,7 @@
     .row_threshold           (rf_row_threshold),
     .window_cycles           (rf_window_cycles),
     .table_base              (rf_table_base),
+    .hold_cycles             (rf_hold_cycles),
     .config_written          (config_written),
     .error_clear_request     (error_clear_request),
     .config_busy             (config_busy),
@@ -387,6 +396,7 @@
     .readback_row_threshold  (readback_row_threshold),
     .readback_window_cycles  (readback_window_cycles),
     .readback_table_base     (readback_table_base),
+    .readback_hold_cycles    (readback_hold_cycles),
     .snapshot_start          (snapshot_start),
     .snapshot_select         (snapshot_select),
     .snapshot_idle           (snapshot_idle),
@@ -404,6 +414,7 @@
     .rf_row_threshold        (rf_row_threshold),
     .rf_window_cycles        (rf_window_cycles),
     .rf_table_base           (rf_table_base),
+    .rf_hold_cycles          (rf_hold_cycles),
     .config_written          (config_written),
     .error_clear_request     (error_clear_request),
     .config_busy             (config_busy),
@@ -415,6 +426,7 @@
     .readback_row_threshold  (readback_row_threshold),
     .readback_window_cycles  (readback_window_cycles),
     .readback_table_base     (readback_table_base),
+    .readback_hold_cycles    (readback_hold_cycles),
     .snapshot_start          (snapshot_start),
     .snapshot_select         (snapshot_select),
     .snapshot_idle           (snapshot_idle),
@@ -425,6 +437,7 @@
     .pending_row_threshold   (pending_row_threshold),
     .pending_window_cycles   (pending_window_cycles),
     .pending_table_base      (pending_table_base),
+    .pending_hold_cycles     (pending_hold_cycles),
     .error_clear             (error_clear),
     .clearing                (clearing),
     .window_number           (window_number),
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -19,6 +19,7 @@
   output logic [9:0]  row_threshold,
   output logic [31:0] window_cycles,
   output logic [15:0] table_base,
+  output logic [9:0]  hold_cycles,
   output logic        config_written,
   output logic        error_clear_request,
   input  logic        config_busy,
@@ -30,6 +31,7 @@
   input  logic [9:0]  readback_row_threshold,
   input  logic [31:0] readback_window_cycles,
   input  logic [15:0] readback_table_base,
+  input  logic [9:0]  readback_hold_cycles,
   output logic        snapshot_start,
   output logic [4:0]  snapshot_select,
   input  logic        snapshot_idle,
@@ -41,6 +43,7 @@
   localparam logic [4:0] WORD_THRESHOLDS = 5'd2;
   localparam logic [4:0] WORD_WINDOW_CYCLES = 5'd3;
   localparam logic [4:0] WORD_TABLE_BASE = 5'd4;
+  localparam logic [4:0] WORD_HOLD_CYCLES = 5'd5;
 
   typedef enum logic [2:0] {
     KIND_ERROR,
@@ -102,7 +105,8 @@
       bus_kind = hwrite ? KIND_WRITE : KIND_STATUS;
     end else if (address_ok && (bus_word == {1'b0, WORD_CTRL} || bus_word == {1'b0, WORD_TABLE_BASE})) begin
       bus_kind = hwrite ? KIND_WRITE : KIND_READ;
-    end else if (address_ok && (bus_word == {1'b0, WORD_THRESHOLDS} || bus_word == {1'b0, WORD_WINDOW_CYCLES})) begin
+    end else if (address_ok && (bus_word == {1'b0, WORD_THRESHOLDS} || bus_word == {1'b0, WORD_WINDOW_CYCLES}
+                                || bus_word == {1'b0, WORD_HOLD_CYCLES})) begin
       bus_kind = hwrite ? KIND_CHECKED : KIND_READ;
     end
   end
@@ -113,6 +117,7 @@
   logic [9:0]  row_threshold_next;
   logic [31:0] window_cycles_next;
   logic [15:0] table_base_next;
+  logic [9:0]  hold_cycles_next;
   logic        register_clk;
   logic [31:0] read_value;
 
@@ -122,12 +127,14 @@
     row_threshold_next = row_threshold;
     window_cycles_next = window_cycles;
     table_base_next = table_base;
+    hold_cycles_next = hold_cycles;
     if (readback_load) begin
       enable_next = readback_enable;
       group_threshold_next = readback_group_threshold;
       row_threshold_next = readback_row_threshold;
       window_cycles_next = readback_window_cycles;
       table_base_next = readback_table_base;
+      hold_cycles_next = readback_hold_cycles;
     end else if (write_plain && word == WORD_CTRL) begin
       enable_next = hwdata[0];
     end else if (write_plain && word == WORD_TABLE_BASE) begin
@@ -137,6 +144,8 @@
       row_threshold_next = hwdata[25:16];
     end else if (write_checked && word == WORD_WINDOW_CYCLES) begin
       window_cycles_next = hwdata;
+    end else if (write_checked && word == WORD_HOLD_CYCLES) begin
+      hold_cycles_next = hwdata[9:0];
     end
   end
 
@@ -154,12 +163,14 @@
       row_threshold <= 10'd256;
       window_cycles <= 32'd25_600_000;
       table_base <= '0;
+      hold_cycles <= 10'd256;
     end else begin
       enable <= enable_next;
       group_threshold <= group_threshold_next;
       row_threshold <= row_threshold_next;
       window_cycles <= window_cycles_next;
       table_base <= table_base_next;
+      hold_cycles <= hold_cycles_next;
     end
   end
 
@@ -169,6 +180,7 @@
       WORD_THRESHOLDS: read_value = {6'd0, row_threshold_next, 8'd0, group_threshold_next};
       WORD_WINDOW_CYCLES: read_value = window_cycles_next;
       WORD_TABLE_BASE: read_value = {16'd0, table_base_next};
+      WORD_HOLD_CYCLES: read_value = {22'd0, hold_cycles_next};
       default: read_value = '0;
     endcase
   end
@@ -176,10 +188,14 @@
   // checked write data
   logic thresholds_legal;
   logic cycles_legal;
+  logic hold_legal;
 
   assign thresholds_legal = (hwdata[7:0] != 8'd0) && (hwdata[7:0] != 8'd255) && (hwdata[25:16] > {2'd0, hwdata[7:0]});
   assign cycles_legal = |hwdata[31:10];
-  assign data_legal = (word == WORD_THRESHOLDS) ? thresholds_legal : cycles_legal;
+  // the hold limit's floor is a victim read plus the longest fill wait; bits 31:10 must be 0
+  assign hold_legal = (hwdata[31:10] == 22'd0) && (hwdata[9:8] != 2'd0);
+  assign data_legal = (word == WORD_THRESHOLDS) ? thresholds_legal
+                    : (word == WORD_HOLD_CYCLES) ? hold_legal : cycles_legal;
 
   // a plain write ending in this cycle already counts as busy
   assign config_free = !config_busy && (state != S_WRITE);
--- a/rtl/cfg_cdc.sv
+++ b/rtl/cfg_cdc.sv
@@ -10,6 +10,7 @@
   input  logic [9:0]  rf_row_threshold,
   input  logic [31:0] rf_window_cycles,
   input  logic [15:0] rf_table_base,
+  input  logic [9:0]  rf_hold_cycles,
   input  logic        config_written,
   input  logic        error_clear_request,
   output logic        config_busy,
@@ -21,6 +22,7 @@
   output logic [9:0]  readback_row_threshold,
   output logic [31:0] readback_window_cycles,
   output logic [15:0] readback_table_base,
+  output logic [9:0]  readback_hold_cycles,
   input  logic        snapshot_start,
   input  logic [4:0]  snapshot_select,
   output logic        snapshot_idle,
@@ -32,6 +34,7 @@
   output logic [9:0]  pending_row_threshold,
   output logic [31:0] pending_window_cycles,
   output logic [15:0] pending_table_base,
+  output logic [9:0]  pending_hold_cycles,
   output logic        error_clear,
   input  logic        clearing,
   input  logic [5:0]  window_number,
@@ -50,6 +53,7 @@
   logic [9:0]  held_row_threshold;
   logic [31:0] held_window_cycles;
   logic [15:0] held_table_base;
+  logic [9:0]  held_hold_cycles;
   logic [4:0]  held_select;
 
   // mc_clk: registers launched towards the register file
@@ -176,6 +180,7 @@
     held_row_threshold <= rf_row_threshold;
     held_window_cycles <= rf_window_cycles;
     held_table_base <= rf_table_base;
+    held_hold_cycles <= rf_hold_cycles;
   end
 
   // hclk: read-back of the live configuration after hresetn
@@ -230,6 +235,7 @@
   assign readback_row_threshold = pending_row_threshold;
   assign readback_window_cycles = pending_window_cycles;
   assign readback_table_base = pending_table_base;
+  assign readback_hold_cycles = pending_hold_cycles;
 
   // hclk: snapshot request
   always_ff @(posedge hclk) begin
@@ -318,6 +324,7 @@
     pending_row_threshold <= held_row_threshold;
     pending_window_cycles <= held_window_cycles;
     pending_table_base <= held_table_base;
+    pending_hold_cycles <= held_hold_cycles;
   end
 
   always_ff @(posedge mc_clk) begin
--- a/rtl/mitig_queue.sv
+++ b/rtl/mitig_queue.sv
@@ -15,6 +15,7 @@
   output logic [3:0]       trr_victim_valid,
   input  logic             enable,
   input  logic             hold,
+  input  logic [9:0]       hold_cycles,
   input  logic             clear,
   input  logic             starved,
   input  logic             entries_ok,
@@ -33,7 +34,6 @@
   localparam int DEPTH = 12;
   localparam int VICTIMS = 4;
   localparam int LOW_MARK = RESERVE + VICTIMS - 1;
-  localparam int HOLD_LIMIT = 256;
   localparam int BUDGET = 4;
 
   logic [3:0]        head;
@@ -62,7 +62,8 @@
   logic              normal_ok;
   logic              offer_ok;
   logic              head_held;
-  logic [8:0]        hold_count;
+  logic [9:0]        hold_count;
+  logic              hold_reached;
   logic [2:0]        budget_used;
   logic              expired;
   logic              release_owed;
@@ -193,23 +194,26 @@
   assign offer_ok = ~enable | normal_ok;
   assign head_held = pending & free_slot & ~offer_ok;
 
-  // a head held this long with the throttle up releases the owed victims or goes out blind
-  assign expired = head_held & throttle & (hold_count == 9'(HOLD_LIMIT)) & (budget_used != 3'(BUDGET));
+  // a head held this long with the throttle up releases the owed victims or goes out blind; the
+  // timer acts when it reaches or passes the live limit, so a limit lowered at a window start under
+  // a running count acts at once
+  assign hold_reached = (hold_count >= hold_cycles);
+  assign expired = head_held & throttle & hold_reached & (budget_used != 3'(BUDGET));
   assign release_owed = expired & owing;
   assign blind_offer = expired & ~owing & ~pop;
   assign acted = release_owed | blind_offer;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      hold_count <= 9'd0;
+      hold_count <= 10'd0;
       budget_used <= 3'd0;
     end
     else begin
       if (!(head_held & throttle) || acted) begin
-        hold_count <= 9'd0;
+        hold_count <= 10'd0;
       end
-      else if (hold_count != 9'(HOLD_LIMIT)) begin
-        hold_count <= hold_count + 9'd1;
+      else if (!hold_reached) begin
+        hold_count <= hold_count + 10'd1;
       end
       if (clear) begin
         budget_used <= 3'd0;
--- a/rtl/subchannel.sv
+++ b/rtl/subchannel.sv
@@ -39,6 +39,7 @@
   input  logic [9:0]  row_threshold,
   input  logic [5:0]  window_number,
   input  logic        hold,
+  input  logic [9:0]  hold_cycles,
   output logic        drained,
   input  logic        clear,
   output logic        clear_done,
@@ -285,6 +286,7 @@
     .trr_victim_valid (trr_victim_valid),
     .enable           (enable),
     .hold             (hold),
+    .hold_cycles      (hold_cycles),
     .clear            (clear),
     .starved          (starved),
     .entries_ok       (entries_ok),
--- a/rtl/window_ctrl.sv
+++ b/rtl/window_ctrl.sv
@@ -9,6 +9,7 @@
   input  logic [9:0]  pending_row_threshold,
   input  logic [31:0] pending_window_cycles,
   input  logic [15:0] pending_table_base,
+  input  logic [9:0]  pending_hold_cycles,
 
   input  logic        drained0,
   input  logic        drained1,
@@ -22,6 +23,7 @@
   output logic        events_clear,
   output logic [7:0]  group_threshold,
   output logic [9:0]  row_threshold,
+  output logic [9:0]  hold_cycles,
   output logic [15:0] table_base,
   output logic [5:0]  window_number
 );
@@ -164,11 +166,13 @@
       row_threshold <= 10'd256;
       window_cycles <= 32'd25_600_000;
       table_base <= '0;
+      hold_cycles <= 10'd256;
     end else begin
       group_threshold <= pending_group_threshold;
       row_threshold <= pending_row_threshold;
       window_cycles <= pending_window_cycles;
       table_base <= pending_table_base;
+      hold_cycles <= pending_hold_cycles;
     end
   end
 
