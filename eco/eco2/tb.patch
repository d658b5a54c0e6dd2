diff --git a/tb/armc_tb.sv b/tb/armc_tb.sv
--- a/tb/armc_tb.sv
+++ b/tb/armc_tb.sv
@@ -2114,6 +2114,53 @@ module armc_tb;
     $display("ring: clear against a wrong-slot beat at clk edges -4 to +3 of the landing");
   endtask
 
+  // The overrun of the rec_ queue placed so that its last beat sets
+  // rec_overflow on the given clk edge. Partial words drain one every three
+  // cycles, so the sixteenth beat of the burst falls between two writes and
+  // finds the queue full.
+  task automatic overrun_setting_at(input longint set_edge);
+    while (cycle < set_edge - 18)
+      @(negedge clk);
+    if (cycle != set_edge - 18 || rst_n !== 1'b1 || cycle + 1 < rec_allowed_edge || rec_plan_edge.size() > 0)
+      abort("bench: the timed overrun of the rec_ queue cannot start on its edge");
+    rec_burst = 1;
+    overrun_start = $realtime;
+    overrun_end = clk_edge_time(set_edge);
+    flag_set_window(OVERFLOW_FLAG, overrun_start, overrun_end);
+    rec_burst_left = 16;
+    wait_cycles(20);
+    rec_burst = 0;
+  endtask
+
+  // An overrun whose last overflowing beat sets rec_overflow one clk edge
+  // before the landing of a clear of that flag, on it and one after. The
+  // event wins on the landing edge itself.
+  task automatic clear_overflow_sweep();
+    int          frame;
+    int          offset;
+    longint      byte3;
+    longint      landing;
+    logic [15:0] value;
+
+    for (int point = 0; point < 3; point++) begin
+      offset = point - 1;
+      wait_idle();
+      byte3 = ring_edges + 12 + point;
+      while (load_margin(byte3) < 0.05)
+        byte3++;
+      landing = clear_landing(byte3);
+      ring_send_at(8'h02, 16'h0002, byte3, frame);
+      overrun_setting_at(landing + offset);
+      ring_wait(frame);
+      check_start(frame, byte3);
+      wait_until_ns(ring_edge_time(byte3) + clear_read_delay());
+      expect_flags(flag_state[SLOT_FLAG], (offset >= 0) ? 2 : 0,
+                   $sformatf("with the last overflowing rec_ beat %0d clk edges from the landing edge of a clear taken %0d ring cycles after byte 3",
+                             offset, ring_load_after(byte3) - byte3), value);
+    end
+    $display("ring: clear against an overflowing rec_ beat at clk edges -1 to +1 of the landing");
+  endtask
+
   // Two clears, the first with byte 3 on a load edge so that it waits a
   // round, and the second 5 to 12 ring cycles later. The wrong-slot beat
   // comes after the first landing, or between the writes when the second
@@ -2168,6 +2215,7 @@ module armc_tb;
     ring_write(8'h01, 16'h0003);
     clear_basic();
     clear_event_sweep();
+    clear_overflow_sweep();
     two_clears();
   endtask
 
