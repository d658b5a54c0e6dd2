diff --git a/rtl/armc_fill_queue.sv b/rtl/armc_fill_queue.sv
--- a/rtl/armc_fill_queue.sv
+++ b/rtl/armc_fill_queue.sv
@@ -9,6 +9,7 @@ module armc_fill_queue
   input  logic                          rec_valid,
   input  logic [138:0]                  rec_data,
   output logic                          rec_overflow,
+  input  logic                          rec_overflow_clear,
   output logic                          busy,
 
   // template reads
@@ -153,7 +154,6 @@ module armc_fill_queue
     if (rst) begin
       count_q <= 3'd0;
       entry_visible <= '0;
-      rec_overflow <= 1'b0;
     end else begin
       count_q <= count_q + 3'(push) - 3'(pop);
       for (int i = 0; i < 4; i++) begin
@@ -164,11 +164,22 @@ module armc_fill_queue
         if (push && 3'(i) == count_q - 3'(pop))
           entry_visible[i] <= split_visible_q | acc_q;
       end
-      if (split_valid_q && full)
-        rec_overflow <= 1'b1;
     end
   end
 
+  // OVERFLOW FLAG
+  // On the free clock, because a clear must land while the group gate is
+  // closed. Widening the group gate for it would reload every register
+  // behind that gate.
+  always_ff @(posedge clk) begin
+    if (rst)
+      rec_overflow <= 1'b0;
+    else if (split_valid_q && full)
+      rec_overflow <= 1'b1;
+    else if (rec_overflow_clear)
+      rec_overflow <= 1'b0;
+  end
+
   logic [3:0] entry_whole;
 
   always_ff @(posedge gclk) begin
diff --git a/rtl/armc_fill_slots.sv b/rtl/armc_fill_slots.sv
--- a/rtl/armc_fill_slots.sv
+++ b/rtl/armc_fill_slots.sv
@@ -24,7 +24,8 @@ module armc_fill_slots
   input  logic [LANES-1:0][SLOTS-1:0]   slot_busy,
   output logic [LANES-1:0]              lane_wr_active,
 
-  output logic                          slot_error
+  output logic                          slot_error,
+  input  logic                          slot_error_clear
 );
 
   typedef enum logic [2:0] {
@@ -166,6 +167,8 @@ module armc_fill_slots
       cons_resident <= state_at(state_next, cons_next) == RESIDENT;
       if (drop)
         slot_error <= 1'b1;
+      else if (slot_error_clear)
+        slot_error <= 1'b0;
     end
   end
 
diff --git a/rtl/armc_ring.sv b/rtl/armc_ring.sv
--- a/rtl/armc_ring.sv
+++ b/rtl/armc_ring.sv
@@ -16,6 +16,7 @@ module armc_ring (
   output logic       cfg_above_en,
   output logic       cfg_left_en,
   output logic       cfg_valid,
+  output logic [1:0] flag_clear,                // STATUS bits to clear, core domain
   input  logic       slot_error,
   input  logic       rec_overflow,
   input  logic [7:0] res_count
@@ -98,6 +99,26 @@ module armc_ring (
       config_q <= write_low_q;
   end
 
+  // STATUS CLEARS
+  // A one written to STATUS bit 0 or 1 is kept pending until a hold load
+  // takes it. The load clears only what it took, so a write that lands in the
+  // load's own cycle waits for the next round instead of being lost.
+  logic [1:0] clear_set;
+  logic [1:0] clear_pending;
+  logic hold_load;
+
+  assign clear_set = (ring_in_valid && byte_index == 2'd3 && local_frame && local_write && address_q == ADDR_STATUS)
+                     ? write_low_q : 2'b00;
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst)
+      clear_pending <= 2'b00;
+    else if (hold_load)
+      clear_pending <= clear_set;
+    else
+      clear_pending <= clear_pending | clear_set;
+  end
+
   // RING OUTPUT
   logic [7:0] out_byte;
 
@@ -147,7 +168,7 @@ module armc_ring (
   // running through a reset of either side and the first copy after a reset
   // is never older than one round.
   logic cfg_req;
-  logic [1:0] cfg_hold;
+  logic [3:0] cfg_hold;                         // clears in [3:2], CONFIG in [1:0]
   logic cfg_ack;
   logic cfg_req_core;
   logic cfg_ack_ring;
@@ -163,9 +184,11 @@ module armc_ring (
     end
   end
 
+  assign hold_load = !ring_rst && !cfg_req && !cfg_ack_ring;
+
   always_ff @(posedge ring_clk) begin
-    if (!ring_rst && !cfg_req && !cfg_ack_ring)
-      cfg_hold <= config_q;
+    if (hold_load)
+      cfg_hold <= {clear_pending, config_q};
   end
 
   armc_sync u_cfg_req_sync (
@@ -192,6 +215,9 @@ module armc_ring (
     end
   end
 
+  // Every copy is applied, the first one after a core reset too.
+  assign flag_clear = cfg_copy ? cfg_hold[3:2] : 2'b00;
+
   armc_sync u_cfg_ack_sync (
     .clk (ring_clk),
     .d   (cfg_ack),
diff --git a/rtl/armc_window_fill.sv b/rtl/armc_window_fill.sv
--- a/rtl/armc_window_fill.sv
+++ b/rtl/armc_window_fill.sv
@@ -34,7 +34,8 @@ module armc_window_fill
 
   output logic [TMPL_BITS-1:0]          tmpl,
   output logic                          slot_error,
-  output logic                          rec_overflow
+  output logic                          rec_overflow,
+  input  logic [1:0]                    flag_clear
 );
 
   // WINDOW SLOTS
@@ -57,7 +58,8 @@ module armc_window_fill
     .pop_odd        (pop_odd),
     .slot_busy      (slot_busy),
     .lane_wr_active (lane_wr_active),
-    .slot_error     (slot_error)
+    .slot_error     (slot_error),
+    .slot_error_clear (flag_clear[0])
   );
 
   // CLOCK GATE
@@ -101,6 +103,7 @@ module armc_window_fill
     .rec_valid        (rec_valid),
     .rec_data         (rec_data[138:0]),
     .rec_overflow     (rec_overflow),
+    .rec_overflow_clear (flag_clear[1]),
     .busy             (queue_busy),
     .acc_q            (acc_q),
     .tmpl_second      (tmpl_second),
diff --git a/rtl/fassaite_armc.sv b/rtl/fassaite_armc.sv
--- a/rtl/fassaite_armc.sv
+++ b/rtl/fassaite_armc.sv
@@ -108,6 +108,7 @@ module fassaite_armc
   logic [TMPL_BITS-1:0]          tmpl;
   logic                          slot_error;
   logic                          rec_overflow;
+  logic [1:0]                    flag_clear;
 
   armc_window_fill u_fill (
     .clk            (clk),
@@ -134,7 +135,8 @@ module fassaite_armc
     .lane_wr_active (lane_wr_active),
     .tmpl           (tmpl),
     .slot_error     (slot_error),
-    .rec_overflow   (rec_overflow)
+    .rec_overflow   (rec_overflow),
+    .flag_clear     (flag_clear)
   );
 
   // COST LANES
@@ -216,6 +218,7 @@ module fassaite_armc
     .cfg_above_en   (cfg_above_en),
     .cfg_left_en    (cfg_left_en),
     .cfg_valid      (cfg_valid),
+    .flag_clear     (flag_clear),
     .slot_error     (slot_error),
     .rec_overflow   (rec_overflow),
     .res_count      (res_count)
