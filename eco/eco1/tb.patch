diff --git a/tb/armc_tb.sv b/tb/armc_tb.sv
--- a/tb/armc_tb.sv
+++ b/tb/armc_tb.sv
@@ -24,6 +24,10 @@ module armc_tb;
   localparam int  REC_SPACING = 4;
   localparam int  STRADDLE_CYCLES = 2;         // rec_ beats either side of an acceptance
   localparam int  WATCHDOG_CYCLES = 20000;
+  localparam int  ROUND_CYCLES = 6;             // ring cycles between hold loads
+  localparam int  FIRST_LOAD = 5;               // ring edge of the first load after a ring release
+  localparam int  LANDING_EDGE = 3;             // clk edge after a load that applies a clear
+  localparam real TIME_EPS = 0.0005;
   localparam real RUN_LIMIT_NS = 400000.0;
 
   // TRAFFIC MODES
@@ -413,6 +417,8 @@ module armc_tb;
   bit     inject_sent;
   bit     inject_taken;
   bit     inject_on_port;
+  longint inject_edge;                        // clk edge for the bad beat, or as soon as possible
+  longint inject_taken_edge;
 
   // counts
   int     accepted_total;
@@ -436,6 +442,8 @@ module armc_tb;
   int     class_pairs [4];                    // U-U, U-B, B-U, B-B in acceptance order
 
   real    result_time;                        // last res_ handshake
+  real    overrun_start;
+  real    overrun_end;
 
   longint core_release_edge;
   longint first_rec_after_release;
@@ -449,23 +457,220 @@ module armc_tb;
   // STATUS EXPECTATION
   real    status_time [MAX_EVENTS];
   int     status_count [MAX_EVENTS];
-  bit     status_slot [MAX_EVENTS];
-  int     status_overflow [MAX_EVENTS];   // 0 clear, 1 either, 2 set
+  int     status_slot [MAX_EVENTS];       // 0 clear, 1 either, 2 set
+  int     status_overflow [MAX_EVENTS];
   int     status_events;
-  bit     slot_error_now;
-  int     overflow_now;
   real    ring_release_time;
+  real    ring_fall_time;
+  longint ring_load_first;                // ring edge of the first hold load after the release
 
-  function automatic void status_event(input int count, input bit slot_error);
+  function automatic void status_event(input int count, input int slot, input int overflow);
     if (status_events < MAX_EVENTS) begin
       status_time[status_events] = $realtime;
       status_count[status_events] = count;
-      status_slot[status_events] = slot_error;
-      status_overflow[status_events] = overflow_now;
+      status_slot[status_events] = slot;
+      status_overflow[status_events] = overflow;
       status_events++;
     end
   endfunction
 
+  // CLOCK EDGES
+  function automatic real clk_edge_time(input longint at_edge);
+    return (period_ns - clock_high) + at_edge * period_ns;
+  endfunction
+
+  function automatic longint clk_edge_after(input real when);
+    longint at_edge;
+    at_edge = longint'($floor((when - (period_ns - clock_high)) / period_ns)) + 1;
+    while (at_edge > 0 && clk_edge_time(at_edge - 1) > when + TIME_EPS)
+      at_edge--;
+    while (clk_edge_time(at_edge) <= when + TIME_EPS)
+      at_edge++;
+    return at_edge;
+  endfunction
+
+  function automatic real ring_edge_time(input longint at_edge);
+    return RING_PHASE + at_edge * RING_PERIOD;
+  endfunction
+
+  function automatic longint ring_edge_of(input real when);
+    return longint'($floor((when - RING_PHASE) / RING_PERIOD + 0.5));
+  endfunction
+
+  // HOLD LOADS AND CLEARS
+  function automatic longint ring_load_after(input longint at_edge);
+    if (at_edge < ring_load_first)
+      return ring_load_first;
+    return ring_load_first + ((at_edge - ring_load_first) / ROUND_CYCLES + 1) * ROUND_CYCLES;
+  endfunction
+
+  function automatic longint clear_landing(input longint byte3_edge);
+    return clk_edge_after(ring_edge_time(ring_load_after(byte3_edge))) + LANDING_EDGE - 1;
+  endfunction
+
+  function automatic real clear_latest();
+    return ROUND_CYCLES * RING_PERIOD + (LANDING_EDGE + 1) * period_ns;
+  endfunction
+
+  function automatic real clear_read_delay();
+    return clear_latest() + STATUS_AGE;
+  endfunction
+
+  // Distance from the load edge that takes a clear to the nearest clk edge.
+  // A sweep that needs the exact landing edge keeps clear of a tie.
+  function automatic real load_margin(input longint byte3_edge);
+    real    load_time;
+    longint at_edge;
+    load_time = ring_edge_time(ring_load_after(byte3_edge));
+    at_edge = clk_edge_after(load_time);
+    return (clk_edge_time(at_edge) - load_time < load_time - clk_edge_time(at_edge - 1)) ?
+           clk_edge_time(at_edge) - load_time : load_time - clk_edge_time(at_edge - 1);
+  endfunction
+
+  // FLAG MODEL
+  // Every operation that can still decide a flag: error events set it, and
+  // clears and core resets clear it. Each takes effect at one clk edge inside
+  // [lo, hi], a set winning over a clear on the same edge. An optional one
+  // may never take effect (a clear caught by a ring reset).
+  localparam int SLOT_FLAG = 0;
+  localparam int OVERFLOW_FLAG = 1;
+
+  typedef struct {
+    real lo;
+    real hi;
+    bit  value;
+    bit  optional;
+    real byte3;                           // clears from the ring, else negative
+    real load;
+  } flag_op_t;
+
+  flag_op_t flag_ops [2][$];
+  int       flag_state [2];               // 0 clear, 1 either, 2 set
+
+  function automatic void flag_add(input int flag, input bit value, input real lo, input real hi,
+                                   input bit optional, input real byte3, input real load);
+    flag_op_t op;
+    op.lo = lo;
+    op.hi = hi;
+    op.value = value;
+    op.optional = optional;
+    op.byte3 = byte3;
+    op.load = load;
+    flag_ops[flag].push_back(op);
+  endfunction
+
+  function automatic void flag_set_window(input int flag, input real lo, input real hi);
+    flag_add(flag, 1, lo, hi, 0, -1.0, -1.0);
+  endfunction
+
+  function automatic void flag_clear_write(input logic [1:0] bits, input real byte3, input bit optional);
+    longint load;
+    longint landing;
+    load = ring_load_after(ring_edge_of(byte3));
+    landing = clear_landing(ring_edge_of(byte3));
+    for (int flag = 0; flag < 2; flag++)
+      if (bits[flag])
+        flag_add(flag, 0, clk_edge_time(landing - 1), clk_edge_time(landing + 1), optional, byte3,
+                 ring_edge_time(load));
+  endfunction
+
+  // Values a flag can hold at a clk edge. Operations that surely ended before
+  // the start of the latest one surely done are dropped, except clears that
+  // a core reset may yet stretch.
+  function automatic int flag_possible(input int flag, input real now);
+    int       last;
+    bit       can_clear;
+    bit       can_set;
+    real      last_lo;
+    bit       last_value;
+    flag_op_t kept [$];
+
+    last = -1;
+    foreach (flag_ops[flag][i])
+      if (!flag_ops[flag][i].optional && flag_ops[flag][i].hi <= now + TIME_EPS) begin
+        if (last < 0 || flag_ops[flag][i].lo > flag_ops[flag][last].lo + TIME_EPS ||
+            (flag_ops[flag][i].lo > flag_ops[flag][last].lo - TIME_EPS && flag_ops[flag][i].value &&
+             !flag_ops[flag][last].value))
+          last = i;
+      end
+    can_clear = last < 0;
+    can_set = 0;
+    last_lo = (last < 0) ? -1.0e9 : flag_ops[flag][last].lo;
+    last_value = (last < 0) ? 1'b0 : flag_ops[flag][last].value;
+
+    foreach (flag_ops[flag][i]) begin
+      flag_op_t op;
+      op = flag_ops[flag][i];
+      if (op.lo > now + TIME_EPS) begin
+        kept.push_back(op);
+        continue;
+      end
+      if (op.hi > now + TIME_EPS || i == last || op.hi > last_lo + TIME_EPS ||
+          (op.hi > last_lo - TIME_EPS && op.value >= last_value)) begin
+        if (op.value)
+          can_set = 1;
+        else
+          can_clear = 1;
+        kept.push_back(op);
+      end else if (op.byte3 >= 0.0 && op.byte3 + clear_latest() > now - 1.0) begin
+        kept.push_back(op);
+      end
+    end
+    flag_ops[flag] = kept;
+    return can_set ? (can_clear ? 1 : 2) : 0;
+  endfunction
+
+  function automatic void status_update();
+    int slot;
+    int overflow;
+    slot = flag_possible(SLOT_FLAG, $realtime);
+    overflow = flag_possible(OVERFLOW_FLAG, $realtime);
+    flag_state[SLOT_FLAG] = slot;
+    flag_state[OVERFLOW_FLAG] = overflow;
+    if (status_events == 0 || status_count[status_events - 1] != delivered_since_reset ||
+        status_slot[status_events - 1] != slot || status_overflow[status_events - 1] != overflow)
+      status_event(delivered_since_reset, slot, overflow);
+  endfunction
+
+  // A core reset clears both flags two or three edges after the pin falls.
+  // A clear whose byte 3 came within the latest landing time before the
+  // pin rises may land after the reset, so its window is stretched.
+  always @(negedge rst_n) begin : core_reset_flags
+    longint first;
+    first = clk_edge_after($realtime);
+    for (int flag = 0; flag < 2; flag++)
+      flag_add(flag, 0, clk_edge_time(first + 1), clk_edge_time(first + 2), 0, -1.0, -1.0);
+  end
+
+  always @(posedge rst_n) begin : core_release_flags
+    for (int flag = 0; flag < 2; flag++)
+      foreach (flag_ops[flag][i])
+        if (flag_ops[flag][i].byte3 >= 0.0 && flag_ops[flag][i].byte3 < $realtime &&
+            flag_ops[flag][i].byte3 + clear_latest() > $realtime &&
+            flag_ops[flag][i].hi < flag_ops[flag][i].byte3 + clear_latest())
+          flag_ops[flag][i].hi = flag_ops[flag][i].byte3 + clear_latest();
+  end
+
+  // A ring reset drops the clears that no load has taken. One taken before
+  // the reset acts, two ring edges after the pin falls, may land or not.
+  function automatic void flag_ring_reset(input real fall);
+    flag_op_t kept [$];
+    for (int flag = 0; flag < 2; flag++) begin
+      kept.delete();
+      foreach (flag_ops[flag][i]) begin
+        flag_op_t op;
+        op = flag_ops[flag][i];
+        if (op.byte3 < 0.0 || op.hi <= fall + TIME_EPS) begin
+          kept.push_back(op);
+        end else if (op.load <= fall + 2.0 * RING_PERIOD + TIME_EPS) begin
+          op.optional = 1;
+          kept.push_back(op);
+        end
+      end
+      flag_ops[flag] = kept;
+    end
+  endfunction
+
   // CONFIGURATION EXPECTATION
   logic [1:0] config_value;
   real        config_time;                    // byte 3 of the write that set it
@@ -724,8 +929,8 @@ module armc_tb;
     if (inject_on_port) begin
       inject_on_port = 0;
       inject_taken = 1;
-      slot_error_now = 1;
-      status_event(delivered_since_reset, 1);
+      inject_taken_edge = now;
+      flag_set_window(SLOT_FLAG, $realtime, $realtime);
       return;
     end
     if (win_index == 0 && win_job >= SLOTS) begin
@@ -754,7 +959,6 @@ module armc_tb;
     result_time = $realtime;
     delivered_total++;
     delivered_since_reset++;
-    status_event(delivered_since_reset, slot_error_now);
   endfunction
 
   function automatic void flush_core();
@@ -771,14 +975,10 @@ module armc_tb;
     rec_port_job = -1;
     inject_on_port = 0;
     inject_job = -1;
+    inject_edge = -1;
     config_early_job = -1;
     rec_allowed_edge = 64'h7fffffffffffffff;
-    if (delivered_since_reset != 0 || slot_error_now || overflow_now != 0) begin
-      delivered_since_reset = 0;
-      slot_error_now = 0;
-      overflow_now = 0;
-      status_event(0, 0);
-    end
+    delivered_since_reset = 0;
   endfunction
 
   // TRAFFIC ENGINE
@@ -924,10 +1124,12 @@ module armc_tb;
           win_gap--;
         end else if (traffic_on && win_enable && win_job < job_count && (!win_just_in_time || win_job <= desc_next)) begin
           if (win_job == inject_job && win_index == inject_after && !inject_sent) begin
-            win_valid <= 1'b1;
-            win_data <= bad_beat(win_job);
-            inject_sent = 1;
-            inject_on_port = 1;
+            if (inject_edge < 0 || now + 1 >= inject_edge) begin
+              win_valid <= 1'b1;
+              win_data <= bad_beat(win_job);
+              inject_sent = 1;
+              inject_on_port = 1;
+            end
           end else begin
             win_valid <= 1'b1;
             win_data <= window_beat(win_job, win_index);
@@ -952,6 +1154,7 @@ module armc_tb;
     end
 
     inflight_history[now % 4096] = res_pending.size();
+    status_update();
     cycle = now + 1;
   end
 
@@ -999,6 +1202,8 @@ module armc_tb;
   logic [7:0]  status_low;
   real         status_from;
   int          status_reads;
+  int          status_clears;
+  longint      frame_start_at [MAX_FRAMES];   // ring edge of byte 0 of a timed frame
 
   function automatic logic [15:0] register_value(input logic [7:0] address);
     case (address)
@@ -1010,7 +1215,7 @@ module armc_tb;
 
   function automatic void status_check(input logic [15:0] value, input real from, input real upto);
     int count;
-    bit slot;
+    int slot;
     int overflow;
     int low;
     int high;
@@ -1033,8 +1238,8 @@ module armc_tb;
     end
     low = count;
     high = count;
-    slot_clear = !slot;
-    slot_set = slot;
+    slot_clear = slot < 2;
+    slot_set = slot > 0;
     overflow_clear = overflow < 2;
     overflow_set = overflow > 0;
     while (i < status_events && status_time[i] <= upto) begin
@@ -1042,10 +1247,10 @@ module armc_tb;
         low = status_count[i];
       if (status_count[i] > high)
         high = status_count[i];
-      if (status_slot[i])
-        slot_set = 1;
-      else
+      if (status_slot[i] < 2)
         slot_clear = 1;
+      if (status_slot[i] > 0)
+        slot_set = 1;
       if (status_overflow[i] < 2)
         overflow_clear = 1;
       if (status_overflow[i] > 0)
@@ -1066,14 +1271,18 @@ module armc_tb;
     if (value[7:2] != 0)
       fail($sformatf("STATUS read %h: an unused bit set", value));
     if ((value[0] && !slot_set) || (!value[0] && !slot_clear))
-      fail($sformatf("STATUS read %h: slot_error %0d, expected %0d", value, value[0], slot_set));
+      fail($sformatf("STATUS read %h: slot_error %0d, expected %0d", value, value[0], !value[0]));
     if ((value[1] && !overflow_set) || (!value[1] && !overflow_clear))
-      fail($sformatf("STATUS read %h: rec_overflow %0d, expected %0d", value, value[1], overflow_set));
+      fail($sformatf("STATUS read %h: rec_overflow %0d, expected %0d", value, value[1], !value[1]));
     if (!count_ok)
       fail($sformatf("STATUS read %h: %0d results, expected %0d to %0d", value, value[15:8], low, high));
   endfunction
 
   function automatic void ring_apply_write(input logic [7:0] address, input logic [15:0] data);
+    if (address == 8'h02 && data[1:0] != 2'd0) begin
+      flag_clear_write(data[1:0], $realtime, 0);
+      status_clears++;
+    end
     if (address == 8'h01 && data[1:0] != config_value) begin
       config_value = data[1:0];
       config_time = $realtime;
@@ -1120,6 +1329,11 @@ module armc_tb;
     now = ring_edges;
 
     if (ring_rst_n !== 1'b1) begin
+      // The node may still take this byte before the reset acts.
+      if (!ring_pin_low && ring_in_valid === 1'b1 && ring_in_prev && ring_in_pos == 2 && ring_in_local &&
+          ring_in_op == 2'd1 && ring_in_addr == 8'h02 && ring_in_low[1:0] != 2'd0 &&
+          ring_edge_time(ring_load_after(now)) <= ring_fall_time + 2.0 * RING_PERIOD + TIME_EPS)
+        flag_clear_write(ring_in_low[1:0], $realtime, 1);
       ring_pin_low = 1;
       ring_lose_frames();
       ring_in_valid <= 1'b0;
@@ -1236,7 +1450,8 @@ module armc_tb;
         frame_done[frames_made] = 0;
         frame_lost[frames_made] = 0;
         ring_start(frames_made, now);
-      end else if (now + 1 >= ring_allowed_edge && ring_queue.size() > 0) begin
+      end else if (now + 1 >= ring_allowed_edge && ring_queue.size() > 0 &&
+                   now + 1 >= frame_start_at[ring_queue[0]]) begin
         ring_start(ring_queue.pop_front(), now);
       end else begin
         ring_in_valid <= 1'b0;
@@ -1258,6 +1473,24 @@ module armc_tb;
     frame_done[frame] = 0;
     frame_lost[frame] = 0;
     frame_start_edge[frame] = -1;
+    frame_start_at[frame] = -1;
+    ring_queue.push_back(frame);
+  endtask
+
+  // A frame whose byte 3 falls on a given ring edge. The port must be free
+  // from a cycle before, so a late start is reported by the caller.
+  task automatic ring_send_at(input logic [7:0] address, input logic [15:0] data, input longint byte3_edge,
+                              output int frame);
+    frames_made++;
+    if (frames_made >= MAX_FRAMES)
+      abort("too many ring frames");
+    frame = frames_made;
+    frame_bytes[frame] = {data[15:8], data[7:0], address, 8'h40};
+    frame_echo[frame] = 0;
+    frame_done[frame] = 0;
+    frame_lost[frame] = 0;
+    frame_start_edge[frame] = -1;
+    frame_start_at[frame] = byte3_edge - 3;
     ring_queue.push_back(frame);
   endtask
 
@@ -1335,6 +1568,8 @@ module armc_tb;
   // CONFIG returns to 0x0003 with a ring reset. A CU that needs it waits
   // for the release plus the settling time, unless the value stays.
   task automatic ring_reset_start();
+    ring_fall_time = $realtime;
+    flag_ring_reset($realtime);
     if (config_value != 2'd3) begin
       config_value = 2'd3;
       config_time = 1.0e12;
@@ -1344,6 +1579,7 @@ module armc_tb;
 
   task automatic ring_reset_end();
     ring_release_time = $realtime;
+    ring_load_first = longint'($floor(($realtime - RING_PHASE) / RING_PERIOD)) + FIRST_LOAD;
     if (config_time > $realtime)
       config_time = $realtime;
   endtask
@@ -1548,14 +1784,15 @@ module armc_tb;
   // rec_ queue on purpose, so the rate rule is off for them.
   task automatic overrun_rec_queue();
     @(negedge clk);
+    while (rst_n !== 1'b1 || cycle + 1 < rec_allowed_edge || rec_plan_edge.size() > 0)
+      @(negedge clk);
     rec_burst = 1;
-    overflow_now = 1;
-    status_event(delivered_since_reset, slot_error_now);
+    overrun_start = $realtime;
+    overrun_end = $realtime + 20 * period_ns;
+    flag_set_window(OVERFLOW_FLAG, overrun_start, overrun_end);
     rec_burst_left = 16;
     wait_cycles(20);
     rec_burst = 0;
-    overflow_now = 2;
-    status_event(delivered_since_reset, slot_error_now);
   endtask
 
   task automatic run_rows();
@@ -1638,7 +1875,7 @@ module armc_tb;
     logic [15:0] value;
     int          frame;
     int          choice;
-    choice = (turn < 11) ? turn : random_below(11);
+    choice = (turn < 12) ? turn : random_below(12);
     case (choice)
       0: begin
         ring_read(8'h00, value);
@@ -1672,6 +1909,7 @@ module armc_tb;
         ring_wait(frame);
       end
       10: config_burst();
+      11: ring_write(8'h02, 16'(random_word()));
       default: begin
         ring_send({2'd3, 6'(random_below(64))}, 8'h01, 8'(random_word()), 8'(random_word()), 0, frame);
         ring_wait(frame);
@@ -1688,6 +1926,503 @@ module armc_tb;
                      value[15:8], delivered_since_reset));
   endtask
 
+
+  // CLEAR TESTS
+  int clear_set;
+  int clear_next_cu;
+
+  function automatic string flag_text(input int state);
+    case (state)
+      0:       return "clear";
+      1:       return "either";
+      default: return "set";
+    endcase
+  endfunction
+
+  function automatic string flag_name(input bit slot);
+    if (slot)
+      return "slot_error";
+    return "rec_overflow";
+  endfunction
+
+  function automatic real max_time(input real a, input real b);
+    return (a > b) ? a : b;
+  endfunction
+
+  task automatic wait_idle();
+    wait_drained();
+    while (ring_queue.size() > 0 || ring_tx_frame >= 0 || ring_flight.size() > 0 || config_write_pending)
+      @(posedge ring_clk);
+  endtask
+
+  // A uni 16x16 CU whose window carries a beat for the wrong slot after
+  // three good beats, on the given clk edge or as soon as it can go.
+  task automatic wrong_slot_at(input longint at_edge);
+    inject_job = job_count;
+    inject_after = 3;
+    inject_sent = 0;
+    inject_taken = 0;
+    inject_edge = at_edge;
+    inject_taken_edge = -1;
+    add_job(set_first[clear_set] + clear_next_cu % set_size[clear_set], PRESENT_EAGER, REC_EARLY, 0);
+    clear_next_cu++;
+    start_traffic();
+  endtask
+
+  task automatic wait_wrong_slot();
+    int waited;
+    waited = 0;
+    while (!inject_taken) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 4000)
+        abort("bench: the wrong-slot beat was never taken");
+    end
+    inject_edge = -1;
+  endtask
+
+  task automatic raise_flags(input bit slot, input bit overflow);
+    wait_drained();
+    if (overflow)
+      overrun_rec_queue();
+    if (slot) begin
+      wrong_slot_at(-1);
+      wait_wrong_slot();
+    end
+    wait_drained();
+  endtask
+
+  task automatic status_write(input logic [15:0] data, output real byte3);
+    int frame;
+    ring_send(8'h40, 8'h02, data[7:0], data[15:8], 0, frame);
+    ring_wait(frame);
+    if (frame_lost[frame])
+      abort("ring write lost outside a ring reset");
+    byte3 = ring_edge_time(frame_start_edge[frame] + 3);
+  endtask
+
+  task automatic check_start(input int frame, input longint byte3_edge);
+    if (frame_start_edge[frame] != byte3_edge - 3)
+      fail($sformatf("bench: a timed ring frame started on edge %0d, not %0d", frame_start_edge[frame],
+                     byte3_edge - 3));
+  endtask
+
+  // 0 clear, 1 either, 2 set
+  task automatic expect_flags(input int slot, input int overflow, input string what, output logic [15:0] value);
+    ring_read(8'h02, value);
+    if ((slot == 0 && value[0] !== 1'b0) || (slot == 2 && value[0] !== 1'b1) ||
+        (overflow == 0 && value[1] !== 1'b0) || (overflow == 2 && value[1] !== 1'b1))
+      fail($sformatf("STATUS %h %s, expected slot_error %s and rec_overflow %s", value, what, flag_text(slot),
+                     flag_text(overflow)));
+  endtask
+
+  // single writes, idle and mid-traffic
+  task automatic clear_basic();
+    real         byte3;
+    logic [15:0] value;
+    logic [15:0] writes [5];
+    int          slot_after [5];
+    int          overflow_after [5];
+    int          first;
+    int          first_delivered;
+    int          results_before;
+    int          frame;
+
+    raise_flags(1, 1);
+    wait_until_ns($realtime + STATUS_AGE + 50.0);
+    expect_flags(2, 2, "with both flags raised", value);
+
+    // frames that only pass or read
+    ring_send(8'h41, 8'h02, 8'h03, 8'h00, 0, frame);
+    ring_send(8'h00, 8'h02, 8'h03, 8'h00, 0, frame);
+    ring_send(8'hC0, 8'h02, 8'h03, 8'h00, 0, frame);
+    ring_send(8'h80, 8'h02, 8'h03, 8'h00, 0, frame);
+    ring_wait(frame);
+    wait_until_ns(ring_edge_time(frame_start_edge[frame] + 3) + clear_read_delay());
+    expect_flags(2, 2, "after frames to STATUS for another node, of operation 0 and 3, and a read", value);
+
+    writes = '{16'h0000, 16'hA500, 16'h0001, 16'hFF00, 16'h5AFE};
+    slot_after = '{2, 2, 0, 0, 0};
+    overflow_after = '{2, 2, 2, 2, 0};
+    for (int i = 0; i < 5; i++) begin
+      status_write(writes[i], byte3);
+      wait_until_ns(byte3 + clear_read_delay());
+      expect_flags(slot_after[i], overflow_after[i], $sformatf("after a write of %h", writes[i]), value);
+      if (value[15:8] !== 8'(delivered_since_reset))
+        fail($sformatf("STATUS counts %0d results after a write of %h, %0d were delivered", value[15:8], writes[i],
+                       delivered_since_reset));
+    end
+
+    // mid-traffic
+    overrun_rec_queue();
+    first = job_count;
+    first_delivered = delivered_total;
+    for (int i = 0; i < 12; i++) begin
+      add_job(set_first[clear_set] + clear_next_cu % set_size[clear_set], PRESENT_EAGER, REC_EARLY, 0);
+      clear_next_cu++;
+    end
+    inject_job = first + 3;
+    inject_after = 3;
+    inject_sent = 0;
+    inject_taken = 0;
+    inject_edge = -1;
+    start_traffic();
+    wait_wrong_slot();
+    wait_accepted(first + 3);
+    results_before = delivered_total;
+    status_write(16'h0003, byte3);
+    if (desc_next >= job_count || delivered_total == results_before)
+      fail("bench: the clear in mid-traffic did not meet CUs in flight");
+    wait_until_ns(byte3 + clear_read_delay());
+    expect_flags(0, 0, "after a clear in mid-traffic", value);
+    wait_drained();
+    $display("ring: STATUS writes of zero, of bits 15:8 and of one flag, and a clear with %0d of 12 results delivered",
+             results_before - first_delivered);
+  endtask
+
+  // A wrong-slot beat on each clk edge from four before the clear's landing
+  // edge to three after. The event wins on the landing edge itself.
+  task automatic clear_event_sweep();
+    int          frame;
+    int          offset;
+    longint      byte3;
+    longint      landing;
+    longint      target;
+    logic [15:0] value;
+
+    for (int point = 0; point < 8; point++) begin
+      offset = point - 4;
+      wait_idle();
+      byte3 = ring_edges + 12 + point % ROUND_CYCLES;
+      while (load_margin(byte3) < 0.05)
+        byte3++;
+      landing = clear_landing(byte3);
+      target = landing + offset;
+      wrong_slot_at(target);
+      ring_send_at(8'h02, 16'h0001, byte3, frame);
+      ring_wait(frame);
+      wait_wrong_slot();
+      wait_drained();
+      check_start(frame, byte3);
+      if (inject_taken_edge != target)
+        fail($sformatf("bench: the wrong-slot beat went on clk edge %0d, not %0d", inject_taken_edge, target));
+      wait_until_ns(ring_edge_time(byte3) + clear_read_delay());
+      expect_flags((offset >= 0) ? 2 : 0, flag_state[OVERFLOW_FLAG],
+                   $sformatf("with a wrong-slot beat %0d clk edges from the landing edge of a clear taken %0d ring cycles after byte 3",
+                             offset, ring_load_after(byte3) - byte3), value);
+    end
+    $display("ring: clear against a wrong-slot beat at clk edges -4 to +3 of the landing");
+  endtask
+
+  // Two clears, the first with byte 3 on a load edge so that it waits a
+  // round, and the second 5 to 12 ring cycles later. The wrong-slot beat
+  // comes after the first landing, or between the writes when the second
+  // joins the first.
+  task automatic two_clears();
+    int          first_frame;
+    int          second_frame;
+    longint      first;
+    longint      second;
+    longint      first_landing;
+    longint      second_landing;
+    longint      event_edge;
+    int          joined;
+    logic [15:0] value;
+
+    joined = 0;
+    for (int point = 0; point < 8; point++) begin
+      wait_idle();
+      first = ring_load_after(ring_edges + 10);
+      second = first + 5 + point;
+      first_landing = clear_landing(first);
+      second_landing = clear_landing(second);
+      if (second_landing > first_landing) begin
+        event_edge = first_landing + 2;
+      end else begin
+        event_edge = clk_edge_after(ring_edge_time(first)) + 20;
+        joined++;
+      end
+      wrong_slot_at(event_edge);
+      ring_send_at(8'h02, 16'h0003, first, first_frame);
+      ring_send_at(8'h02, 16'h0001, second, second_frame);
+      ring_wait(second_frame);
+      wait_wrong_slot();
+      wait_drained();
+      check_start(first_frame, first);
+      check_start(second_frame, second);
+      if (inject_taken_edge != event_edge)
+        fail($sformatf("bench: the wrong-slot beat went on clk edge %0d, not %0d", inject_taken_edge, event_edge));
+      wait_until_ns(ring_edge_time(second) + clear_read_delay());
+      expect_flags(0, 0, $sformatf("363 ns after the second of two clears %0d ring cycles apart, with a wrong-slot beat between them",
+                                   second - first), value);
+    end
+    if (joined != 1)
+      fail($sformatf("bench: %0d of the second clears joined the first", joined));
+    $display("ring: two clears 5 to 12 ring cycles apart, one joined");
+  endtask
+
+  task automatic run_clears();
+    ring_gap_max = 0;
+    config_early = 0;
+    load_set("uni16", clear_set);
+    ring_write(8'h01, 16'h0003);
+    clear_basic();
+    clear_event_sweep();
+    two_clears();
+  endtask
+
+  // flag raised as soon as allowed
+  task automatic early_event(input bit slot, output real lo, output real hi);
+    if (slot) begin
+      wrong_slot_at(-1);
+      wait_wrong_slot();
+      lo = clk_edge_time(inject_taken_edge);
+      hi = lo;
+    end else begin
+      overrun_rec_queue();
+      lo = overrun_start;
+      hi = overrun_end;
+    end
+  endtask
+
+  // clear against an error window
+  function automatic int clear_against(input longint landing, input real lo, input real hi);
+    if (hi < clk_edge_time(landing - 1) - TIME_EPS)
+      return 0;
+    if (lo >= clk_edge_time(landing + 1) - TIME_EPS)
+      return 2;
+    return 1;
+  endfunction
+
+  // ring reset against a clear
+  function automatic int ring_reset_outcome(input longint byte3, input longint load, input longint landing,
+                                            input real fall);
+    real load_time;
+    load_time = ring_edge_time(load);
+    if (fall < ring_edge_time(byte3)) begin
+      if (fall > ring_edge_time(byte3) - RING_PERIOD && load_time <= fall + 2.0 * RING_PERIOD)
+        return 1;
+      return 2;
+    end
+    if (load_time > fall + 2.0 * RING_PERIOD)
+      return 2;
+    if (clk_edge_time(landing + 1) <= fall)
+      return 0;
+    return 1;
+  endfunction
+
+  // Core reset at sixteen points around a clear of both flags, from 26 ns
+  // before its byte 3 to past its latest landing, with one flag raised as
+  // soon as the core is out of reset and the other after the bound.
+  task automatic clear_core_sweep();
+    int          frame;
+    int          expected;
+    int          outcomes [3];
+    bit          slot_early;
+    longint      byte3;
+    longint      landing;
+    real         byte3_time;
+    real         release_time;
+    real         fall;
+    real         bound;
+    real         early_lo;
+    real         early_hi;
+    real         late_lo;
+    real         late_hi;
+    logic [15:0] value;
+
+    outcomes = '{0, 0, 0};
+    for (int point = 0; point < 16; point++) begin
+      slot_early = point % 2 == 0;
+      wait_idle();
+      byte3 = ring_edges + 12 + 2 * (point % 3);
+      byte3_time = ring_edge_time(byte3);
+      landing = clear_landing(byte3);
+      bound = byte3_time + clear_latest();
+      ring_send_at(8'h02, 16'h0003, byte3, frame);
+      fall = clear_of_edges(byte3_time - 26.0 + 6.7 * point - RESET_CYCLES * period_ns);
+      wait_until_ns(fall);
+      rst_n = 1'b0;
+      #(RESET_CYCLES * period_ns);
+      rst_n = 1'b1;
+      release_time = $realtime;
+      early_event(slot_early, early_lo, early_hi);
+      wait_until_ns(max_time(bound, $realtime) + 2.0);
+      early_event(!slot_early, late_lo, late_hi);
+      ring_wait(frame);
+      check_start(frame, byte3);
+      wait_drained();
+      wait_until_ns(max_time(byte3_time + clear_read_delay(), $realtime + STATUS_AGE + 50.0));
+
+      if (release_time <= byte3_time)
+        expected = clear_against(landing, early_lo, early_hi);
+      else if (release_time < bound)
+        expected = (early_lo >= bound) ? 2 : 1;
+      else
+        expected = 2;
+      outcomes[expected]++;
+      expect_flags(slot_early ? expected : 2, slot_early ? 2 : expected,
+                   $sformatf("after a core reset released %0.2f ns from byte 3 of a clear, %s raised %0.2f ns after release",
+                             release_time - byte3_time, flag_name(slot_early), early_lo - release_time), value);
+    end
+    $display("reset_core: 16 core resets across a clear, the early flag clear at %0d, either at %0d and set at %0d points",
+             outcomes[0], outcomes[1], outcomes[2]);
+  endtask
+
+  // Ring reset, or both resets, at sixteen points of a clear of both flags.
+  // The first eight take the clear three ring cycles after byte 3, the
+  // others six. A ring reset alone meets a flag raised before the clear, and
+  // both resets one raised as soon as the core is out of reset. The other
+  // flag rises after the bound and the ring release.
+  task automatic clear_ring_sweep(input bit core);
+    int          frame;
+    int          expected;
+    int          outcomes [3];
+    bit          slot_early;
+    longint      byte3;
+    longint      load;
+    longint      landing;
+    real         byte3_time;
+    real         fall;
+    real         bound;
+    real         early_lo;
+    real         early_hi;
+    real         late_lo;
+    real         late_hi;
+    real         core_release;
+    string       name;
+    logic [15:0] value;
+
+    if (core)
+      name = "both resets";
+    else
+      name = "a ring reset";
+    outcomes = '{0, 0, 0};
+    for (int point = 0; point < 16; point++) begin
+      slot_early = point % 2 == 0;
+      wait_idle();
+      if (!core) begin
+        raise_flags(slot_early, !slot_early);
+        early_lo = slot_early ? clk_edge_time(inject_taken_edge) : overrun_start;
+        early_hi = slot_early ? early_lo : overrun_end;
+        wait_idle();
+      end
+      load = ring_load_after(ring_edges + 12);
+      byte3 = (point < 8) ? load - 3 : load - ROUND_CYCLES;
+      byte3_time = ring_edge_time(byte3);
+      landing = clear_landing(byte3);
+      bound = byte3_time + clear_latest();
+      ring_send_at(8'h02, 16'h0003, byte3, frame);
+      fall = clear_of_edges(byte3_time - 8.0 + ((point < 8) ? 6.3 : 10.3) * (point % 8));
+      wait_until_ns(fall);
+      fork
+        pulse_resets_now(core, 1);
+        if (core) begin
+          #(RESET_CYCLES * period_ns + 0.01);
+          core_release = $realtime;
+          early_event(slot_early, early_lo, early_hi);
+        end
+      join
+      ring_wait(frame);
+      wait_until_ns(max_time(bound, $realtime) + 2.0);
+      early_event(!slot_early, late_lo, late_hi);
+      wait_drained();
+      wait_until_ns(max_time(max_time(byte3_time + clear_read_delay(), $realtime + STATUS_AGE + 50.0),
+                             ring_release_time + 10.0 * RING_PERIOD + STATUS_AGE + 50.0));
+
+      expected = ring_reset_outcome(byte3, load, landing, fall);
+      if (core && expected != 1)
+        expected = 2;
+      else if (core)
+        expected = (byte3_time + clear_latest() > core_release && early_lo < bound) ? 1 : 2;
+      outcomes[expected]++;
+      expect_flags(slot_early ? expected : 2, slot_early ? 2 : expected,
+                   $sformatf("after %s %0.2f ns from byte 3 of a clear taken %0d ring cycles later", name,
+                             fall - byte3_time, load - byte3), value);
+    end
+    $display("%s: 16 resets across a clear, the early flag clear at %0d, either at %0d and set at %0d points",
+             core ? "reset_both" : "reset_ring", outcomes[0], outcomes[1], outcomes[2]);
+  endtask
+
+  // Byte 3 of a clear on the first ring edge after rst_n rises, from a frame
+  // started during the reset. The flags rise as soon as the core is out of
+  // reset, and the clear is taken one or six ring cycles later.
+  task automatic clear_after_core_reset();
+    int          frame;
+    longint      byte3;
+    longint      landing;
+    real         byte3_time;
+    real         fall;
+    logic [15:0] value;
+
+    for (int point = 0; point < 2; point++) begin
+      wait_idle();
+      byte3 = ring_load_after(ring_edges + 12) - ((point == 0) ? 1 : ROUND_CYCLES);
+      byte3_time = ring_edge_time(byte3);
+      landing = clear_landing(byte3);
+      ring_send_at(8'h02, 16'h0003, byte3, frame);
+      fall = clear_of_edges(byte3_time - 0.9 - RESET_CYCLES * period_ns);
+      wait_until_ns(fall);
+      rst_n = 1'b0;
+      #(RESET_CYCLES * period_ns);
+      rst_n = 1'b1;
+      if ($realtime >= byte3_time || $realtime < byte3_time - RING_PERIOD)
+        fail("bench: byte 3 of the clear is not on the first ring edge after the core reset");
+      wrong_slot_at(-1);
+      wait_wrong_slot();
+      if (point == 1)
+        overrun_rec_queue();
+      if (inject_taken_edge >= landing - 1 || (point == 1 && overrun_end >= clk_edge_time(landing - 1)))
+        fail("bench: the flags rose after the clear landed");
+      ring_wait(frame);
+      check_start(frame, byte3);
+      wait_drained();
+      wait_until_ns(byte3_time + clear_read_delay());
+      expect_flags(0, (point == 1) ? 0 : flag_state[OVERFLOW_FLAG],
+                   $sformatf("after a clear with byte 3 on the first ring edge after a core reset, taken %0d ring cycles later",
+                             ring_load_after(byte3) - byte3), value);
+    end
+  endtask
+
+  // A clear in the first frame allowed after a ring reset, or after both
+  // resets, with both flags raised after the release and before it lands.
+  task automatic clear_after_ring_reset(input bit core);
+    int          frame;
+    longint      byte3;
+    longint      landing;
+    logic [15:0] value;
+
+    wait_idle();
+    if (!core)
+      raise_flags(1, 1);
+    @(posedge ring_clk);
+    #(RING_PERIOD * 0.37);
+    ring_send(8'h40, 8'h02, 8'h03, 8'h00, 0, frame);
+    fork
+      pulse_resets_now(core, 1);
+      begin
+        if (core)
+          #(RESET_CYCLES * period_ns + 0.01);
+        else
+          #(RESET_CYCLES * RING_PERIOD + 0.01);
+        raise_flags(1, 1);
+      end
+    join
+    ring_wait(frame);
+    if (frame_lost[frame] || frame_start_edge[frame] != ring_allowed_edge)
+      fail("the clear queued during the ring reset did not go in the first allowed cycle");
+    byte3 = frame_start_edge[frame] + 3;
+    landing = clear_landing(byte3);
+    if (inject_taken_edge >= landing - 1 || overrun_end >= clk_edge_time(landing - 1))
+      fail("bench: the flags rose after the clear landed");
+    wait_drained();
+    wait_until_ns(ring_edge_time(byte3) + clear_read_delay());
+    if (core)
+      expect_flags(0, 0, "after a clear in the first frame allowed after both resets", value);
+    else
+      expect_flags(0, 0, "after a clear in the first frame allowed after a ring reset", value);
+  endtask
+
   task automatic run_ring();
     int set;
     int directed;
@@ -1712,6 +2447,8 @@ module armc_tb;
       fail("no burst of configuration writes was sent");
     $display("ring: %0d frames, %0d configuration writes for CUs, %0d of them during the previous CU, %0d bursts, %0d STATUS reads",
              frames_made, config_writes, config_early_writes, config_bursts, status_reads);
+    run_clears();
+    $display("ring: %0d STATUS reads, %0d clears written", status_reads, status_clears);
   endtask
 
   // The configuration set, started at its first CU that does not use the
@@ -1829,7 +2566,7 @@ module armc_tb;
   endtask
 
   function automatic logic [15:0] status_now();
-    return {8'(delivered_since_reset), 6'd0, overflow_now == 2, slot_error_now};
+    return {8'(delivered_since_reset), 6'd0, flag_state[OVERFLOW_FLAG] == 2, flag_state[SLOT_FLAG] == 2};
   endfunction
 
   // STATUS around a reset at sixteen points after a result, while the new
@@ -1989,6 +2726,12 @@ module armc_tb;
     status_sweep(uni16, 1, 0, CORE_SWEEP_STEP, first_state);
     $display("reset_core: first STATUS read after a core reset gave the count before the last result at %0d, the last count at %0d and zero at %0d of 16 points",
              first_state[0], first_state[1], first_state[2]);
+
+    // clears across a core reset
+    clear_set = uni16;
+    ring_gap_max = 0;
+    clear_after_core_reset();
+    clear_core_sweep();
   endtask
 
   task automatic run_reset_ring();
@@ -2055,6 +2798,12 @@ module armc_tb;
     status_sweep(uni16, 0, 1, RING_SWEEP_STEP, first_state);
     $display("reset_ring: first STATUS read after a ring reset gave zero at %0d, the count before the last result at %0d and the core's value at %0d of 16 points",
              first_state[0], first_state[1], first_state[2]);
+
+    // clears across a ring reset
+    clear_set = uni16;
+    ring_gap_max = 0;
+    clear_after_ring_reset(0);
+    clear_ring_sweep(0);
   endtask
 
   task automatic run_reset_both();
@@ -2165,6 +2914,12 @@ module armc_tb;
     status_sweep(uni16, 1, 1, RING_SWEEP_STEP, first_state);
     $display("reset_both: first STATUS read after both resets gave zero at %0d and a count from before at %0d of 16 points",
              first_state[0], first_state[1] + first_state[2]);
+
+    // clears across both resets
+    clear_set = uni16;
+    ring_gap_max = 0;
+    clear_after_ring_reset(1);
+    clear_ring_sweep(1);
   endtask
 
   task automatic run_random();
@@ -2207,7 +2962,6 @@ module armc_tb;
     rec_port_job = -1;
     rec_burst_left = 0;
     rec_burst = 0;
-    overflow_now = 0;
     core_pin_low = 1;
     core_low_edges = 0;
     inject_job = -1;
@@ -2215,6 +2969,8 @@ module armc_tb;
     inject_sent = 0;
     inject_taken = 0;
     inject_on_port = 0;
+    inject_edge = -1;
+    inject_taken_edge = -1;
     accepted_total = 0;
     delivered_total = 0;
     delivered_since_reset = 0;
@@ -2237,8 +2993,10 @@ module armc_tb;
     foreach (inflight_history[i])
       inflight_history[i] = 0;
     status_events = 0;
-    slot_error_now = 0;
+    flag_state = '{0, 0};
     ring_release_time = 0.0;
+    ring_fall_time = 0.0;
+    ring_load_first = 0;
     config_value = 2'd3;
     config_time = 1.0e12;
     config_write_pending = 0;
@@ -2268,6 +3026,10 @@ module armc_tb;
     ring_out_prev = 0;
     ring_out_pos = 0;
     status_reads = 0;
+    status_clears = 0;
+    clear_next_cu = 0;
+    overrun_start = 0.0;
+    overrun_end = 0.0;
 
     desc_valid = 1'b0;
     desc_data = '0;
