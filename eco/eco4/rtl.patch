diff --git a/rtl/armc_expand.sv b/rtl/armc_expand.sv
--- a/rtl/armc_expand.sv
+++ b/rtl/armc_expand.sv
@@ -23,7 +23,10 @@ module armc_expand
   output logic                rel,
   output logic [LANES-1:0]    iss_valid,
   output issue_t [LANES-1:0]  iss,
-  output logic                cu_active
+  output logic                cu_active,
+
+  output logic                desc_error,
+  input  logic                desc_error_clear
 );
 
   // SEQUENCER SPACING
@@ -200,6 +203,35 @@ module armc_expand
     end
   end
 
+  // DESCRIPTOR CHECK
+  logic [9:0] x8;
+  logic [3:0] y8;
+  logic [2:0] wcode;
+  logic [2:0] hcode;
+  logic       desc_illegal;
+
+  assign x8 = desc_q[157:148];
+  assign y8 = desc_q[161:158];
+  assign wcode = desc_q[164:162];
+  assign hcode = desc_q[167:165];
+
+  // An hcode over 4 shifts the one out of the five-bit row sum, so the
+  // second term must catch it.
+  assign desc_illegal = wcode > 3'd4 || hcode > 3'd4
+                        || {1'b0, y8} + (5'd1 << hcode) > 5'd16
+                        || {1'b0, x8} + (11'd1 << wcode) > 11'd1024;
+
+  // ERROR FLAG
+  // On the free clock, because a clear can arrive while the gate is closed.
+  always_ff @(posedge clk) begin
+    if (rst)
+      desc_error <= 1'b0;
+    else if (acc_q && desc_illegal)
+      desc_error <= 1'b1;
+    else if (desc_error_clear)
+      desc_error <= 1'b0;
+  end
+
   // STAGGERED STARTS
   localparam int STAGGER_MAX = stagger(LANES - 1);
 
diff --git a/rtl/armc_ring.sv b/rtl/armc_ring.sv
--- a/rtl/armc_ring.sv
+++ b/rtl/armc_ring.sv
@@ -16,9 +16,10 @@ module armc_ring (
   output logic       cfg_above_en,
   output logic       cfg_left_en,
   output logic       cfg_valid,
-  output logic [1:0] flag_clear,                // STATUS bits to clear, core domain
+  output logic [2:0] flag_clear,                // STATUS bits to clear, core domain
   input  logic       slot_error,
   input  logic       rec_overflow,
+  input  logic       desc_error,
   input  logic [7:0] res_count
 );
 
@@ -30,7 +31,7 @@ module armc_ring (
   localparam logic [1:0] OP_READ = 2'd2;
   localparam logic [1:0] OP_REPLY = 2'd3;
   localparam logic [1:0] CONFIG_RESET = 2'b11;
-  localparam int STATUS_BITS = 10;
+  localparam int STATUS_BITS = 11;
 
   // FRAME POSITION
   // A byte after a cycle without valid starts a frame.
@@ -52,7 +53,7 @@ module armc_ring (
   logic local_frame;                            // write or read frame for this node
   logic local_write;
   logic [7:0] address_q;
-  logic [1:0] write_low_q;                      // CONFIG bits of data byte 2
+  logic [2:0] write_low_q;                      // CONFIG and STATUS bits of data byte 2
   logic [7:0] read_high_q;                      // high read byte, taken with the low one
   logic [15:0] read_value;
 
@@ -74,7 +75,7 @@ module armc_ring (
     if (ring_in_valid && byte_index == 2'd1)
       address_q <= ring_in_data;
     if (ring_in_valid && byte_index == 2'd2) begin
-      write_low_q <= ring_in_data[1:0];
+      write_low_q <= ring_in_data[2:0];
       read_high_q <= read_value[15:8];
     end
   end
@@ -87,7 +88,7 @@ module armc_ring (
     case (address_q)
       ADDR_ID: read_value = BLOCK_ID;
       ADDR_CONFIG: read_value = {14'd0, config_q};
-      ADDR_STATUS: read_value = {status_q[9:2], 6'd0, status_q[1:0]};
+      ADDR_STATUS: read_value = {status_q[9:2], 5'd0, status_q[10], status_q[1:0]};
       default: read_value = '0;
     endcase
   end
@@ -96,23 +97,23 @@ module armc_ring (
     if (ring_rst)
       config_q <= CONFIG_RESET;
     else if (ring_in_valid && byte_index == 2'd3 && local_frame && local_write && address_q == ADDR_CONFIG)
-      config_q <= write_low_q;
+      config_q <= write_low_q[1:0];
   end
 
   // STATUS CLEARS
-  // A one written to STATUS bit 0 or 1 is kept pending until a hold load
+  // A one written to STATUS bits 0 to 2 is kept pending until a hold load
   // takes it. The load clears only what it took, so a write that lands in the
   // load's own cycle waits for the next round instead of being lost.
-  logic [1:0] clear_set;
-  logic [1:0] clear_pending;
+  logic [2:0] clear_set;
+  logic [2:0] clear_pending;
   logic hold_load;
 
   assign clear_set = (ring_in_valid && byte_index == 2'd3 && local_frame && local_write && address_q == ADDR_STATUS)
-                     ? write_low_q : 2'b00;
+                     ? write_low_q : 3'b000;
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst)
-      clear_pending <= 2'b00;
+      clear_pending <= 3'b000;
     else if (hold_load)
       clear_pending <= clear_set;
     else
@@ -168,7 +169,7 @@ module armc_ring (
   // running through a reset of either side and the first copy after a reset
   // is never older than one round.
   logic cfg_req;
-  logic [3:0] cfg_hold;                         // clears in [3:2], CONFIG in [1:0]
+  logic [4:0] cfg_hold;                         // clears in [4:2], CONFIG in [1:0]
   logic cfg_ack;
   logic cfg_req_core;
   logic cfg_ack_ring;
@@ -216,7 +217,7 @@ module armc_ring (
   end
 
   // Every copy is applied, the first one after a core reset too.
-  assign flag_clear = cfg_copy ? cfg_hold[3:2] : 2'b00;
+  assign flag_clear = cfg_copy ? cfg_hold[4:2] : 3'b000;
 
   armc_sync u_cfg_ack_sync (
     .clk (ring_clk),
@@ -243,9 +244,11 @@ module armc_ring (
     end
   end
 
+  // The descriptor flag is packed on top, so every older bit keeps its flop
+  // in the layout. The read puts it in STATUS bit 2.
   always_ff @(posedge clk) begin
     if (!rst && !status_req && !status_ack_core)
-      status_hold <= {res_count, rec_overflow, slot_error};
+      status_hold <= {desc_error, res_count, rec_overflow, slot_error};
   end
 
   armc_sync u_status_req_sync (
diff --git a/rtl/fassaite_armc.sv b/rtl/fassaite_armc.sv
--- a/rtl/fassaite_armc.sv
+++ b/rtl/fassaite_armc.sv
@@ -72,6 +72,8 @@ module fassaite_armc
   logic [LANES-1:0]              iss_valid;
   issue_t [LANES-1:0]            iss;
   logic                          cu_active;
+  logic                          desc_error;
+  logic [2:0]                    flag_clear;
 
   armc_expand u_expand (
     .clk           (clk),
@@ -92,7 +94,9 @@ module fassaite_armc
     .rel           (rel),
     .iss_valid     (iss_valid),
     .iss           (iss),
-    .cu_active     (cu_active)
+    .cu_active     (cu_active),
+    .desc_error    (desc_error),
+    .desc_error_clear (flag_clear[2])
   );
 
   // WINDOW FILL
@@ -108,7 +112,6 @@ module fassaite_armc
   logic [TMPL_BITS-1:0]          tmpl;
   logic                          slot_error;
   logic                          rec_overflow;
-  logic [1:0]                    flag_clear;
 
   armc_window_fill u_fill (
     .clk            (clk),
@@ -136,7 +139,7 @@ module fassaite_armc
     .tmpl           (tmpl),
     .slot_error     (slot_error),
     .rec_overflow   (rec_overflow),
-    .flag_clear     (flag_clear)
+    .flag_clear     (flag_clear[1:0])
   );
 
   // COST LANES
@@ -221,6 +224,7 @@ module fassaite_armc
     .flag_clear     (flag_clear),
     .slot_error     (slot_error),
     .rec_overflow   (rec_overflow),
+    .desc_error     (desc_error),
     .res_count      (res_count)
   );
 
