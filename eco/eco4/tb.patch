diff --git a/tb/armc_tb.sv b/tb/armc_tb.sv
--- a/tb/armc_tb.sv
+++ b/tb/armc_tb.sv
@@ -36,6 +36,7 @@ module armc_tb;
   localparam int PRESENT_RANDOM = 2;
   localparam int PRESENT_SAME = 3;              // where a CU of the same class could go
   localparam int PRESENT_LATE = 4;              // accepted a given number of cycles after the limit
+  localparam int PRESENT_AT = 5;                // on a given clk edge
   localparam int REC_EARLY = 0;
   localparam int REC_AIM = 1;                   // last beat on the expected acceptance
   localparam int REC_RANDOM = 2;
@@ -97,6 +98,7 @@ module armc_tb;
 
   int protocol_errors;
   bit rec_burst;
+  bit res_unchecked;                            // the result on the port is not compared
 
   armc_tb_protocol protocol (
     .clk            (clk),
@@ -117,11 +119,13 @@ module armc_tb;
     .ring_out_valid (ring_out_valid),
     .ring_out_data  (ring_out_data),
     .rec_burst      (rec_burst),
+    .res_unchecked  (res_unchecked),
     .errors         (protocol_errors)
   );
 
   // RUN SETTINGS
   string       test_name;
+  string       then_name;
   string       cases_dir;
   int          seed;
   real         period_ns;
@@ -219,6 +223,31 @@ module armc_tb;
     return desc_bi(desc) && desc[164:162] == 3'd1 && desc[167:165] == 3'd1;
   endfunction
 
+  // The CU must lie inside its CTU row and inside 8,192 columns, with both
+  // size codes at most 4.
+  function automatic bit desc_illegal(input logic [199:0] desc);
+    int x8;
+    int y8;
+    int wcode;
+    int hcode;
+    x8 = int'(desc[157:148]);
+    y8 = int'(desc[161:158]);
+    wcode = int'(desc[164:162]);
+    hcode = int'(desc[167:165]);
+    if (wcode > 4 || hcode > 4)
+      return 1;
+    return 8 * y8 + (8 << hcode) > 128 || 8 * x8 + (8 << wcode) > 8192;
+  endfunction
+
+  function automatic logic [199:0] desc_placed(input logic [199:0] desc, input int x8, input int y8,
+                                               input int wcode, input int hcode);
+    desc[157:148] = 10'(x8);
+    desc[161:158] = 4'(y8);
+    desc[164:162] = 3'(wcode);
+    desc[167:165] = 3'(hcode);
+    return desc;
+  endfunction
+
   function automatic int desc_window_beats(input logic [199:0] desc);
     return (base_dir(desc, 0) == 2'd3 ? 24 : 12) + (base_dir(desc, 1) == 2'd3 ? 24 : 12);
   endfunction
@@ -295,6 +324,8 @@ module armc_tb;
     for (int i = first; i < first + count; i++) begin
       if (cu_word[i][31:20] != 0 || cu_desc[i][199:176] != 0 || cu_expect[i] === '1)
         abort($sformatf("set %s: CU %0d missing or has reserved bits set", name, i - first));
+      if (desc_illegal(cu_desc[i]))
+        abort($sformatf("set %s: CU %0d lies outside its CTU row or the picture", name, i - first));
       cu_win_first[i] = win_loaded + win_total;
       cu_rec_first[i] = rec_loaded + rec_total;
       win_total += cu_win_beats(i);
@@ -377,6 +408,10 @@ module armc_tb;
   int     job_late [MAX_JOBS];
   bit     job_planned [MAX_JOBS];
   bit     job_exact [MAX_JOBS];               // acceptance expected on the limit
+  logic [199:0] job_desc [MAX_JOBS];
+  bit     job_illegal [MAX_JOBS];
+  bit     job_checked [MAX_JOBS];             // result compared with the case's
+  longint job_at [MAX_JOBS];                  // clk edge for PRESENT_AT
   longint job_present_edge [MAX_JOBS];
   longint job_limit_edge [MAX_JOBS];
   longint job_shown_edge [MAX_JOBS];
@@ -430,6 +465,8 @@ module armc_tb;
   int     rec_on_accept;                      // last beat of a group in its acceptance cycle
   int     rec_after_accept;                   // a beat in the cycle after an acceptance
   int     rec_straddles;                      // groups meeting across an acceptance
+  int     illegal_accepts;
+  int     unknown_results;                    // among the results not compared
   int     credit_stalls;
   int     window_stalls;
   longint last_accept_edge;
@@ -447,6 +484,7 @@ module armc_tb;
 
   longint core_release_edge;
   longint first_rec_after_release;
+  longint first_ready_after_release;
 
   function automatic int inflight_at(input longint at_edge);
     if (at_edge < 0)
@@ -459,17 +497,19 @@ module armc_tb;
   int     status_count [MAX_EVENTS];
   int     status_slot [MAX_EVENTS];       // 0 clear, 1 either, 2 set
   int     status_overflow [MAX_EVENTS];
+  int     status_desc [MAX_EVENTS];
   int     status_events;
   real    ring_release_time;
   real    ring_fall_time;
   longint ring_load_first;                // ring edge of the first hold load after the release
 
-  function automatic void status_event(input int count, input int slot, input int overflow);
+  function automatic void status_event(input int count, input int slot, input int overflow, input int desc);
     if (status_events < MAX_EVENTS) begin
       status_time[status_events] = $realtime;
       status_count[status_events] = count;
       status_slot[status_events] = slot;
       status_overflow[status_events] = overflow;
+      status_desc[status_events] = desc;
       status_events++;
     end
   endfunction
@@ -534,6 +574,8 @@ module armc_tb;
   // may never take effect (a clear caught by a ring reset).
   localparam int SLOT_FLAG = 0;
   localparam int OVERFLOW_FLAG = 1;
+  localparam int DESC_FLAG = 2;
+  localparam int FLAGS = 3;
 
   typedef struct {
     real lo;
@@ -544,8 +586,11 @@ module armc_tb;
     real load;
   } flag_op_t;
 
-  flag_op_t flag_ops [2][$];
-  int       flag_state [2];               // 0 clear, 1 either, 2 set
+  // One queue more than there are flags: Verilator 5.046 loses push_back
+  // into an array of three queues, as its bounds check for an array whose
+  // size is no power of two misfires.
+  flag_op_t flag_ops [4][$];
+  int       flag_state [FLAGS];           // 0 clear, 1 either, 2 set
 
   function automatic void flag_add(input int flag, input bit value, input real lo, input real hi,
                                    input bit optional, input real byte3, input real load);
@@ -563,12 +608,12 @@ module armc_tb;
     flag_add(flag, 1, lo, hi, 0, -1.0, -1.0);
   endfunction
 
-  function automatic void flag_clear_write(input logic [1:0] bits, input real byte3, input bit optional);
+  function automatic void flag_clear_write(input logic [2:0] bits, input real byte3, input bit optional);
     longint load;
     longint landing;
     load = ring_load_after(ring_edge_of(byte3));
     landing = clear_landing(ring_edge_of(byte3));
-    for (int flag = 0; flag < 2; flag++)
+    for (int flag = 0; flag < FLAGS; flag++)
       if (bits[flag])
         flag_add(flag, 0, clk_edge_time(landing - 1), clk_edge_time(landing + 1), optional, byte3,
                  ring_edge_time(load));
@@ -623,27 +668,31 @@ module armc_tb;
   function automatic void status_update();
     int slot;
     int overflow;
+    int desc;
     slot = flag_possible(SLOT_FLAG, $realtime);
     overflow = flag_possible(OVERFLOW_FLAG, $realtime);
+    desc = flag_possible(DESC_FLAG, $realtime);
     flag_state[SLOT_FLAG] = slot;
     flag_state[OVERFLOW_FLAG] = overflow;
+    flag_state[DESC_FLAG] = desc;
     if (status_events == 0 || status_count[status_events - 1] != delivered_since_reset ||
-        status_slot[status_events - 1] != slot || status_overflow[status_events - 1] != overflow)
-      status_event(delivered_since_reset, slot, overflow);
+        status_slot[status_events - 1] != slot || status_overflow[status_events - 1] != overflow ||
+        status_desc[status_events - 1] != desc)
+      status_event(delivered_since_reset, slot, overflow, desc);
   endfunction
 
-  // A core reset clears both flags two or three edges after the pin falls.
+  // A core reset clears every flag two or three edges after the pin falls.
   // A clear whose byte 3 came within the latest landing time before the
   // pin rises may land after the reset, so its window is stretched.
   always @(negedge rst_n) begin : core_reset_flags
     longint first;
     first = clk_edge_after($realtime);
-    for (int flag = 0; flag < 2; flag++)
+    for (int flag = 0; flag < FLAGS; flag++)
       flag_add(flag, 0, clk_edge_time(first + 1), clk_edge_time(first + 2), 0, -1.0, -1.0);
   end
 
   always @(posedge rst_n) begin : core_release_flags
-    for (int flag = 0; flag < 2; flag++)
+    for (int flag = 0; flag < FLAGS; flag++)
       foreach (flag_ops[flag][i])
         if (flag_ops[flag][i].byte3 >= 0.0 && flag_ops[flag][i].byte3 < $realtime &&
             flag_ops[flag][i].byte3 + clear_latest() > $realtime &&
@@ -655,7 +704,7 @@ module armc_tb;
   // the reset acts, two ring edges after the pin falls, may land or not.
   function automatic void flag_ring_reset(input real fall);
     flag_op_t kept [$];
-    for (int flag = 0; flag < 2; flag++) begin
+    for (int flag = 0; flag < FLAGS; flag++) begin
       kept.delete();
       foreach (flag_ops[flag][i]) begin
         flag_op_t op;
@@ -721,6 +770,10 @@ module armc_tb;
     job_win_end[job] = -1;
     job_accept[job] = -1;
     job_first_valid[job] = -1;
+    job_desc[job] = cu_desc[cu];
+    job_illegal[job] = 0;
+    job_checked[job] = 1;
+    job_at[job] = -1;
     job_count = job + 1;
   endtask
 
@@ -783,6 +836,7 @@ module armc_tb;
       PRESENT_LIMIT:  job_present_edge[job] = max2(base, limit);
       PRESENT_SAME:   job_present_edge[job] = max2(base, (job > 0) ? job_accept[job - 1] + N0 * frame_of(cu_bi[job_cu[job - 1]]) : 0);
       PRESENT_LATE:   job_present_edge[job] = max2(base, limit + job_late[job] - 1);
+      PRESENT_AT:     job_present_edge[job] = max2(base, job_at[job]);
       PRESENT_RANDOM: begin
         case (random_below(4))
           0: job_present_edge[job] = max2(base, limit);
@@ -833,13 +887,13 @@ module armc_tb;
       if (latency != wanted)
         fail($sformatf("CU %0d (class %s) first res_valid %0d cycles after acceptance, specified %0d",
                        job, bi ? "B" : "U", latency, wanted));
-      if (cu_uni16[job_cu[job]]) begin
+      if (cu_uni16[job_cu[job]] && job_desc[job] === cu_desc[job_cu[job]]) begin
         if (latency > uni16_latency_max)
           uni16_latency_max = latency;
         if (latency < uni16_latency_min)
           uni16_latency_min = latency;
       end
-      if (cu_bi16[job_cu[job]]) begin
+      if (cu_bi16[job_cu[job]] && job_desc[job] === cu_desc[job_cu[job]]) begin
         if (latency > bi16_latency_max)
           bi16_latency_max = latency;
         if (latency < bi16_latency_min)
@@ -917,6 +971,12 @@ module armc_tb;
       config_early_job = -1;
     end
 
+    // the flag rises on the next edge
+    if (job_illegal[job]) begin
+      flag_set_window(DESC_FLAG, clk_edge_time(now + 1), clk_edge_time(now + 1));
+      illegal_accepts++;
+    end
+
     job_accept[job] = now;
     last_accept_edge = now;
     res_pending.push_back(job);
@@ -953,8 +1013,10 @@ module armc_tb;
   function automatic void take_result(input longint now);
     int job;
     job = res_pending[0];
-    if (res_data !== cu_expect[job_cu[job]])
+    if (job_checked[job] && res_data !== cu_expect[job_cu[job]])
       fail($sformatf("CU %0d result %h, expected %h", job, res_data, cu_expect[job_cu[job]]));
+    if (!job_checked[job] && $isunknown(res_data))
+      unknown_results++;
     void'(res_pending.pop_front());
     result_time = $realtime;
     delivered_total++;
@@ -1004,12 +1066,15 @@ module armc_tb;
       rec_allowed_edge = now + QUIET_CYCLES;
       core_release_edge = now;
       first_rec_after_release = -1;
+      first_ready_after_release = -1;
     end
 
     // Ports are judged here until the reset acts, two edges after the pin
     // falls; from then on the protocol checker holds them low. Before the
     // first reset the outputs mean nothing.
     judged = core_release_edge >= 0 && core_low_edges <= 2;
+    if (rst_n === 1'b1 && core_release_edge >= 0 && desc_ready === 1'b1 && first_ready_after_release < 0)
+      first_ready_after_release = now;
 
     // RESULT PORT
     if (judged && res_valid === 1'b1) begin
@@ -1110,7 +1175,7 @@ module armc_tb;
         if (traffic_on && desc_enable && desc_next < job_count && desc_next < desc_limit &&
             job_planned[desc_next] && now + 1 >= job_present_edge[desc_next] && config_ready(desc_next)) begin
           desc_valid <= 1'b1;
-          desc_data <= cu_desc[job_cu[desc_next]];
+          desc_data <= job_desc[desc_next];
           job_shown_edge[desc_next] = now + 1;
         end
       end
@@ -1154,6 +1219,7 @@ module armc_tb;
     end
 
     inflight_history[now % 4096] = res_pending.size();
+    res_unchecked <= res_pending.size() > 0 && !job_checked[res_pending[0]];
     status_update();
     cycle = now + 1;
   end
@@ -1217,23 +1283,28 @@ module armc_tb;
     int count;
     int slot;
     int overflow;
+    int desc;
     int low;
     int high;
     bit slot_clear;
     bit slot_set;
     bit overflow_clear;
     bit overflow_set;
+    bit desc_clear;
+    bit desc_set;
     bit count_ok;
     int i;
 
     count = 0;
     slot = 0;
     overflow = 0;
+    desc = 0;
     i = 0;
     while (i < status_events && status_time[i] <= from) begin
       count = status_count[i];
       slot = status_slot[i];
       overflow = status_overflow[i];
+      desc = status_desc[i];
       i++;
     end
     low = count;
@@ -1242,6 +1313,8 @@ module armc_tb;
     slot_set = slot > 0;
     overflow_clear = overflow < 2;
     overflow_set = overflow > 0;
+    desc_clear = desc < 2;
+    desc_set = desc > 0;
     while (i < status_events && status_time[i] <= upto) begin
       if (status_count[i] < low)
         low = status_count[i];
@@ -1255,6 +1328,10 @@ module armc_tb;
         overflow_clear = 1;
       if (status_overflow[i] > 0)
         overflow_set = 1;
+      if (status_desc[i] < 2)
+        desc_clear = 1;
+      if (status_desc[i] > 0)
+        desc_set = 1;
       i++;
     end
     // a snapshot restarts from zero after a ring reset
@@ -1262,25 +1339,28 @@ module armc_tb;
       low = 0;
       slot_clear = 1;
       overflow_clear = 1;
+      desc_clear = 1;
     end
     count_ok = 0;
     for (int c = low; c <= high && !count_ok; c++)
       if (8'(c) == value[15:8])
         count_ok = 1;
     status_reads++;
-    if (value[7:2] != 0)
+    if (value[7:3] != 0)
       fail($sformatf("STATUS read %h: an unused bit set", value));
     if ((value[0] && !slot_set) || (!value[0] && !slot_clear))
       fail($sformatf("STATUS read %h: slot_error %0d, expected %0d", value, value[0], !value[0]));
     if ((value[1] && !overflow_set) || (!value[1] && !overflow_clear))
       fail($sformatf("STATUS read %h: rec_overflow %0d, expected %0d", value, value[1], !value[1]));
+    if ((value[2] && !desc_set) || (!value[2] && !desc_clear))
+      fail($sformatf("STATUS read %h: desc_error %0d, expected %0d", value, value[2], !value[2]));
     if (!count_ok)
       fail($sformatf("STATUS read %h: %0d results, expected %0d to %0d", value, value[15:8], low, high));
   endfunction
 
   function automatic void ring_apply_write(input logic [7:0] address, input logic [15:0] data);
-    if (address == 8'h02 && data[1:0] != 2'd0) begin
-      flag_clear_write(data[1:0], $realtime, 0);
+    if (address == 8'h02 && data[2:0] != 3'd0) begin
+      flag_clear_write(data[2:0], $realtime, 0);
       status_clears++;
     end
     if (address == 8'h01 && data[1:0] != config_value) begin
@@ -1331,9 +1411,9 @@ module armc_tb;
     if (ring_rst_n !== 1'b1) begin
       // The node may still take this byte before the reset acts.
       if (!ring_pin_low && ring_in_valid === 1'b1 && ring_in_prev && ring_in_pos == 2 && ring_in_local &&
-          ring_in_op == 2'd1 && ring_in_addr == 8'h02 && ring_in_low[1:0] != 2'd0 &&
+          ring_in_op == 2'd1 && ring_in_addr == 8'h02 && ring_in_low[2:0] != 3'd0 &&
           ring_edge_time(ring_load_after(now)) <= ring_fall_time + 2.0 * RING_PERIOD + TIME_EPS)
-        flag_clear_write(ring_in_low[1:0], $realtime, 1);
+        flag_clear_write(ring_in_low[2:0], $realtime, 1);
       ring_pin_low = 1;
       ring_lose_frames();
       ring_in_valid <= 1'b0;
@@ -2614,7 +2694,8 @@ module armc_tb;
   endtask
 
   function automatic logic [15:0] status_now();
-    return {8'(delivered_since_reset), 6'd0, flag_state[OVERFLOW_FLAG] == 2, flag_state[SLOT_FLAG] == 2};
+    return {8'(delivered_since_reset), 5'd0, flag_state[DESC_FLAG] == 2, flag_state[OVERFLOW_FLAG] == 2,
+            flag_state[SLOT_FLAG] == 2};
   endfunction
 
   // STATUS around a reset at sixteen points after a result, while the new
@@ -2983,6 +3064,588 @@ module armc_tb;
     $display("random: %0d acceptances checked to the cycle", exact_accepts);
   endtask
 
+  // DESCRIPTOR ERROR TESTS
+  int desc_plain [2];                   // cases of class U and B that use no template side
+  int desc_sided [2];                   // uni 16x16 cases that use both sides, y8 0 and above
+  int desc_turn;
+
+  task automatic desc_setup();
+    int classes;
+    int uni16;
+    wait_idle();
+    if (config_value != 2'd3)
+      ring_write(8'h01, 16'h0003);
+    wait_until_ns(config_time + CONFIG_SETTLE);
+    res_mode = RES_HIGH;
+    win_mode = WIN_FULL;
+    ring_gap_max = 0;
+    config_early = 0;
+    desc_turn = 0;
+    load_set("classes", classes);
+    load_set("uni16", uni16);
+    clear_set = uni16;
+    desc_plain = '{-1, -1};
+    for (int i = 0; i < set_size[classes]; i++)
+      if (cu_desc[set_first[classes] + i][169:168] == 2'd0 && desc_plain[cu_bi[set_first[classes] + i]] < 0)
+        desc_plain[cu_bi[set_first[classes] + i]] = set_first[classes] + i;
+    if (desc_plain[0] < 0 || desc_plain[1] < 0)
+      abort("the classes set needs a CU of each class with neither template side available");
+    desc_sided = '{-1, -1};
+    for (int i = 0; i < set_size[uni16]; i++)
+      if (cu_desc[set_first[uni16] + i][169:168] == 2'd3 && cu_config(set_first[uni16] + i) == 3 &&
+          desc_sided[cu_desc[set_first[uni16] + i][161:158] != 4'd0] < 0)
+        desc_sided[cu_desc[set_first[uni16] + i][161:158] != 4'd0] = set_first[uni16] + i;
+    if (desc_sided[0] < 0 || desc_sided[1] < 0)
+      abort("the uni16 set needs CUs with both template sides in use at y8 0 and above");
+  endtask
+
+  // A case moved or resized. Its result is compared only when the copy is
+  // legal and the case uses no template side, since every cost is then zero
+  // wherever the CU lies.
+  // A side is kept only where it reads the words that the case's own side
+  // reads. Words that no beat has written are unknown in simulation, and an
+  // unknown cost makes the sorter's used bits and res_valid unknown, legal
+  // CU or not, which silicon would not show.
+  task automatic add_moved_job(input int cu, input int x8, input int y8, input int wcode, input int hcode,
+                               input int present_mode, input longint at_edge);
+    int job;
+    job = job_count;
+    add_job(cu, present_mode, REC_EARLY, 0);
+    job_desc[job] = desc_placed(cu_desc[cu], x8, y8, wcode, hcode);
+    if (x8 != int'(cu_desc[cu][157:148]) || (wcode != 0 && cu_desc[cu][164:162] == 3'd0))
+      job_desc[job][168] = 1'b0;
+    if (y8 != int'(cu_desc[cu][161:158]) || (hcode != 0 && cu_desc[cu][167:165] == 3'd0))
+      job_desc[job][169] = 1'b0;
+    job_illegal[job] = desc_illegal(job_desc[job]);
+    job_checked[job] = !job_illegal[job] && (cu_desc[cu][169:168] == 2'd0 || job_desc[job] === cu_desc[cu]);
+    job_at[job] = at_edge;
+  endtask
+
+  // A copy of a CU that breaks one rule, or every rule, and stays as close
+  // to the CU as the rule allows.
+  task automatic add_broken_copy(input int cu, input int turn);
+    int x8;
+    int y8;
+    int wcode;
+    int hcode;
+    x8 = int'(cu_desc[cu][157:148]);
+    y8 = int'(cu_desc[cu][161:158]);
+    wcode = int'(cu_desc[cu][164:162]);
+    hcode = int'(cu_desc[cu][167:165]);
+    case (turn % 5)
+      0: wcode = 5 + turn % 3;
+      1: hcode = 5 + turn % 3;
+      2: begin
+        if (y8 == 0)
+          y8 = 1;
+        while (8 * y8 + (8 << hcode) <= 128)
+          hcode++;
+      end
+      3: begin
+        x8 = 1009 + turn % 15;
+        while (8 * x8 + (8 << wcode) <= 8192)
+          wcode++;
+      end
+      default: begin
+        x8 = 1023;
+        y8 = 15;
+        wcode = 7;
+        hcode = 7;
+      end
+    endcase
+    add_moved_job(cu, x8, y8, wcode, hcode, PRESENT_EAGER, -1);
+    if (!job_illegal[job_count - 1])
+      abort("bench: a broken copy breaks no rule");
+  endtask
+
+  function automatic bit flag_matches(input logic value, input int state);
+    if (state == 1)
+      return !$isunknown(value);
+    return value === (state == 2);
+  endfunction
+
+  // 0 clear, 1 either, 2 set; the count must be the results delivered
+  task automatic expect_status(input int slot, input int overflow, input int desc, input string what,
+                               output logic [15:0] value);
+    ring_read(8'h02, value);
+    if (!flag_matches(value[0], slot) || !flag_matches(value[1], overflow) || !flag_matches(value[2], desc) ||
+        value[7:3] !== 5'd0 || value[15:8] !== 8'(delivered_since_reset))
+      fail($sformatf("STATUS %h %s, expected slot_error %s, rec_overflow %s, desc_error %s and %0d results",
+                     value, what, flag_text(slot), flag_text(overflow), flag_text(desc), delivered_since_reset));
+  endtask
+
+  task automatic expect_desc(input int desc, input string what);
+    logic [15:0] value;
+    expect_status(flag_state[SLOT_FLAG], flag_state[OVERFLOW_FLAG], desc, what, value);
+  endtask
+
+  task automatic desc_clear_now();
+    real byte3;
+    status_write(16'h0004, byte3);
+    wait_until_ns(byte3 + clear_latest());
+  endtask
+
+  // A broken descriptor presented at once. After a core reset it must go on
+  // the first edge that desc_ready allows; the flag rises on the next.
+  task automatic desc_error_early(input bit after_reset, output real lo, output real hi);
+    int job;
+    job = job_count;
+    add_moved_job(desc_plain[0], 0, 0, 5, 0, PRESENT_EAGER, -1);
+    start_traffic();
+    wait_accepted(job);
+    if (after_reset && (job_shown_edge[job] >= first_ready_after_release || job_accept[job] != first_ready_after_release))
+      fail($sformatf("bench: the broken descriptor went %0d cycles after desc_ready first rose after the core reset",
+                     job_accept[job] - first_ready_after_release));
+    lo = clk_edge_time(job_accept[job] + 1);
+    hi = lo;
+  endtask
+
+  task automatic desc_error_now();
+    real lo;
+    real hi;
+    desc_error_early(0, lo, hi);
+    wait_drained();
+  endtask
+
+  // One descriptor from a clear flag, which must then show whether it broke
+  // a rule.
+  task automatic desc_case_of(input int cu, input int x8, input int y8, input int wcode, input int hcode);
+    int job;
+    job = job_count;
+    add_moved_job(cu, x8, y8, wcode, hcode, PRESENT_EAGER, -1);
+    start_traffic();
+    wait_drained();
+    wait_until_ns($realtime + STATUS_AGE + 50.0);
+    expect_desc(job_illegal[job] ? 2 : 0,
+                $sformatf("after a CU at x8 %0d, y8 %0d with wcode %0d, hcode %0d and sides %b", x8, y8, wcode,
+                          hcode, job_desc[job][169:168]));
+    if (flag_state[DESC_FLAG] != 0)
+      desc_clear_now();
+  endtask
+
+  // plain U and plain B in turn
+  task automatic desc_case(input int x8, input int y8, input int wcode, input int hcode);
+    desc_case_of(desc_plain[desc_turn % 2], x8, y8, wcode, hcode);
+    desc_turn++;
+  endtask
+
+  task automatic run_desc_rules();
+    int first;
+    int first_job;
+    desc_setup();
+    if (flag_state[DESC_FLAG] != 0)
+      desc_clear_now();
+    first = illegal_accepts;
+    first_job = job_count;
+
+    // legal, on the last row, the last column or both
+    desc_case(0, 0, 4, 4);
+    desc_case(0, 15, 4, 0);
+    desc_case(1023, 0, 0, 4);
+    desc_case(1023, 15, 0, 0);
+    desc_case(1022, 14, 1, 1);
+    desc_case(1020, 12, 2, 2);
+    desc_case(1016, 8, 3, 3);
+    desc_case(1008, 0, 4, 4);
+    desc_case(1008, 15, 4, 0);
+
+    // size codes over 4, where the sizes alone would still fit
+    desc_case(0, 0, 5, 0);
+    desc_case(0, 0, 6, 1);
+    desc_case(0, 0, 7, 0);
+    desc_case(0, 0, 0, 5);
+    desc_case(0, 0, 1, 6);
+    desc_case(0, 0, 0, 7);
+
+    // one row past the CTU row, and one column past 8,192
+    desc_case(0, 15, 0, 1);
+    desc_case(0, 13, 0, 2);
+    desc_case(0, 9, 0, 3);
+    desc_case(0, 1, 0, 4);
+    desc_case(0, 15, 4, 4);
+    desc_case(1023, 0, 1, 0);
+    desc_case(1021, 0, 2, 0);
+    desc_case(1017, 0, 3, 0);
+    desc_case(1009, 0, 4, 0);
+    desc_case(1023, 0, 4, 4);
+
+    // every rule at once
+    desc_case(1023, 15, 7, 7);
+    desc_case(1009, 1, 4, 4);
+    desc_case(1023, 15, 5, 5);
+
+    // in place, with both template sides in use
+    for (int i = 0; i < 2; i++) begin
+      int x8;
+      int y8;
+      x8 = int'(cu_desc[desc_sided[i]][157:148]);
+      y8 = int'(cu_desc[desc_sided[i]][161:158]);
+      desc_case_of(desc_sided[i], x8, y8, 1, 1);
+      desc_case_of(desc_sided[i], x8, y8, 5 + i, 1);
+      desc_case_of(desc_sided[i], x8, y8, 1, 6 + i);
+    end
+    desc_case_of(desc_sided[1], int'(cu_desc[desc_sided[1]][157:148]), int'(cu_desc[desc_sided[1]][161:158]), 1, 4);
+
+    if (illegal_accepts - first != 24)
+      fail($sformatf("bench: %0d broken descriptors taken, the table holds 24", illegal_accepts - first));
+    $display("desc_rules: %0d descriptors, %0d of them broken, %0d unknown results", job_count - first_job,
+             illegal_accepts - first, unknown_results);
+  endtask
+
+  // A broken descriptor placed so that the flag rises from three clk edges
+  // before the landing edge of a clear to two after, twice over, from a plain
+  // U and then a plain B. The rise wins on the landing edge itself, so each
+  // point tells the rise's edge exactly.
+  task automatic desc_clear_sweep();
+    int     frame;
+    int     offset;
+    int     job;
+    longint byte3;
+    longint landing;
+    longint transfer;
+    int     places [4][4];
+
+    // x8, y8, wcode and hcode of a CU that breaks one rule
+    places = '{'{0, 0, 5, 0}, '{0, 15, 0, 1}, '{1023, 0, 1, 0}, '{0, 0, 0, 6}};
+    for (int point = 0; point < 12; point++) begin
+      offset = point % 6 - 3;
+      wait_idle();
+      if (flag_state[DESC_FLAG] != 0)
+        desc_clear_now();
+      byte3 = ring_edges + 12 + (point + point / 6) % ROUND_CYCLES;
+      while (load_margin(byte3) < 0.05)
+        byte3++;
+      landing = clear_landing(byte3);
+      transfer = landing + offset - 1;
+      job = job_count;
+      add_moved_job(desc_plain[point / 6], places[point % 4][0], places[point % 4][1], places[point % 4][2],
+                    places[point % 4][3], PRESENT_AT, transfer);
+      start_traffic();
+      ring_send_at(8'h02, 16'h0004, byte3, frame);
+      ring_wait(frame);
+      wait_drained();
+      check_start(frame, byte3);
+      if (job_accept[job] != transfer)
+        fail($sformatf("bench: the broken descriptor went on clk edge %0d, not %0d", job_accept[job], transfer));
+      wait_until_ns(ring_edge_time(byte3) + clear_read_delay());
+      expect_desc((offset >= 0) ? 2 : 0,
+                  $sformatf("with a broken descriptor taken %0d clk edges from the landing edge of a clear taken %0d ring cycles after byte 3",
+                            offset - 1, ring_load_after(byte3) - byte3));
+    end
+    $display("desc_clears: clear against a broken descriptor taken at clk edges -4 to +1 of the landing");
+  endtask
+
+  // Writes to STATUS with every choice of the three flag bits that matters,
+  // from all three flags set, and frames that must not clear.
+  task automatic desc_clear_bits();
+    int          frame;
+    real         byte3;
+    logic [15:0] value;
+    logic [15:0] writes [6];
+    int          flags_after [6][3];
+
+    wait_idle();
+    raise_flags(1, 1);
+    desc_error_now();
+    wait_until_ns($realtime + STATUS_AGE + 50.0);
+    expect_status(2, 2, 2, "with all three flags raised", value);
+
+    ring_send(8'h41, 8'h02, 8'h07, 8'h00, 0, frame);
+    ring_send(8'h00, 8'h02, 8'h07, 8'h00, 0, frame);
+    ring_send(8'hC0, 8'h02, 8'h07, 8'h00, 0, frame);
+    ring_send(8'h80, 8'h02, 8'h07, 8'h00, 0, frame);
+    ring_send(8'h40, 8'h03, 8'h07, 8'h00, 0, frame);
+    ring_wait(frame);
+    wait_until_ns(ring_edge_time(frame_start_edge[frame] + 3) + clear_read_delay());
+    expect_status(2, 2, 2, "after frames with data 07 for another node, of operation 0 and 3, a read and a write to 03",
+                  value);
+
+    writes = '{16'h0000, 16'hFFF8, 16'h0003, 16'h0004, 16'h0007, 16'h0004};
+    flags_after = '{'{2, 2, 2}, '{2, 2, 2}, '{0, 0, 2}, '{2, 2, 0}, '{0, 0, 0}, '{0, 0, 0}};
+    for (int i = 0; i < 6; i++) begin
+      // flags raised again before the write, or left clear for the last
+      if (i == 3)
+        raise_flags(1, 1);
+      if (i == 4)
+        desc_error_now();
+      status_write(writes[i], byte3);
+      wait_until_ns(byte3 + clear_read_delay());
+      expect_status(flags_after[i][0], flags_after[i][1], flags_after[i][2],
+                    $sformatf("after a write of %h", writes[i]), value);
+    end
+
+    // a clear taken while the flag is clear leaves nothing behind
+    wait_until_ns($realtime + 4.0 * clear_latest());
+    desc_error_now();
+    wait_until_ns($realtime + STATUS_AGE + 50.0);
+    expect_status(0, 0, 2, "after a broken descriptor that followed a clear of a clear flag", value);
+    $display("desc_clears: STATUS writes of each flag, of all three, of none and of bits 15:3");
+  endtask
+
+  task automatic run_desc_clears();
+    desc_setup();
+    desc_clear_sweep();
+    desc_clear_bits();
+  endtask
+
+  // Core reset with desc_error set, then a broken descriptor on the first
+  // edge after the reset that desc_ready allows.
+  task automatic desc_core_first();
+    real lo;
+    real hi;
+    wait_idle();
+    desc_error_now();
+    pulse_core_reset(period_ns * 0.37);
+    wait_until_ns($realtime + STATUS_AGE + 50.0);
+    expect_desc(0, "after a core reset with desc_error set");
+    pulse_core_reset(period_ns * 0.61);
+    desc_error_early(1, lo, hi);
+    wait_drained();
+    wait_until_ns($realtime + STATUS_AGE + 50.0);
+    expect_desc(2, "after a broken descriptor on the first edge allowed after a core reset");
+  endtask
+
+  // Core reset at eight points around a clear of desc_error, released from
+  // 60 ns before its byte 3 to past its latest landing, with the flag set
+  // before and a broken descriptor on the first edge allowed after it.
+  task automatic desc_core_sweep();
+    int     frame;
+    int     expected;
+    int     outcomes [3];
+    longint byte3;
+    longint landing;
+    real    byte3_time;
+    real    release_time;
+    real    bound;
+    real    lo;
+    real    hi;
+
+    outcomes = '{0, 0, 0};
+    for (int point = 0; point < 8; point++) begin
+      wait_idle();
+      desc_error_now();
+      byte3 = ring_edges + 16 + 2 * (point % 3);
+      byte3_time = ring_edge_time(byte3);
+      landing = clear_landing(byte3);
+      bound = byte3_time + clear_latest();
+      ring_send_at(8'h02, 16'h0004, byte3, frame);
+      wait_until_ns(clear_of_edges(byte3_time - 60.0 + 18.0 * point - RESET_CYCLES * period_ns));
+      rst_n = 1'b0;
+      #(RESET_CYCLES * period_ns);
+      rst_n = 1'b1;
+      release_time = $realtime;
+      desc_error_early(1, lo, hi);
+      ring_wait(frame);
+      check_start(frame, byte3);
+      wait_drained();
+      wait_until_ns(max_time(byte3_time + clear_read_delay(), $realtime + STATUS_AGE + 50.0));
+
+      if (release_time <= byte3_time)
+        expected = clear_against(landing, lo, hi);
+      else if (release_time < bound)
+        expected = (lo >= bound) ? 2 : 1;
+      else
+        expected = 2;
+      outcomes[expected]++;
+      expect_desc(expected, $sformatf("after a core reset released %0.2f ns from byte 3 of a clear, desc_error raised %0.2f ns after release",
+                                      release_time - byte3_time, lo - release_time));
+    end
+    $display("desc_resets: 8 core resets across a clear, desc_error clear at %0d, either at %0d and set at %0d points",
+             outcomes[0], outcomes[1], outcomes[2]);
+  endtask
+
+  // Ring reset with desc_error set and no clear: a STATUS read queued during
+  // the reset goes in the first frame allowed, and the core keeps the flag.
+  // Then a clear queued during a second ring reset, which lands as usual.
+  task automatic desc_ring_first();
+    int  read_frame;
+    int  frame;
+    real byte3;
+    wait_idle();
+    desc_error_now();
+    @(posedge ring_clk);
+    #(RING_PERIOD * 0.37);
+    fork
+      pulse_resets_now(0, 1);
+      begin
+        #(RING_PERIOD);
+        ring_send(8'h80, 8'h02, 8'h00, 8'h00, 0, read_frame);
+      end
+    join
+    ring_wait(read_frame);
+    if (frame_lost[read_frame] || frame_start_edge[read_frame] != ring_allowed_edge)
+      fail("the STATUS read queued during the ring reset did not go in the first allowed cycle");
+    wait_until_ns(ring_release_time + 10.0 * RING_PERIOD + STATUS_AGE + 50.0);
+    expect_desc(2, "after a ring reset with desc_error set");
+
+    @(posedge ring_clk);
+    #(RING_PERIOD * 0.53);
+    fork
+      pulse_resets_now(0, 1);
+      begin
+        #(RING_PERIOD);
+        ring_send(8'h40, 8'h02, 8'h04, 8'h00, 0, frame);
+      end
+    join
+    ring_wait(frame);
+    if (frame_lost[frame] || frame_start_edge[frame] != ring_allowed_edge)
+      fail("the clear queued during the ring reset did not go in the first allowed cycle");
+    byte3 = ring_edge_time(frame_start_edge[frame] + 3);
+    wait_until_ns(max_time(byte3 + clear_read_delay(), ring_release_time + 10.0 * RING_PERIOD + STATUS_AGE + 50.0));
+    expect_desc(0, "after a clear in the first frame allowed after a ring reset");
+  endtask
+
+  // Ring reset, or both resets, at eight points of a clear of desc_error
+  // with the flag set. The first four take the clear three ring cycles after
+  // byte 3, the others six. After both resets a broken descriptor goes on the
+  // first edge allowed, and a STATUS read queued during the reset goes first.
+  task automatic desc_ring_sweep(input bit core);
+    int     frame;
+    int     read_frame;
+    int     expected;
+    int     outcomes [3];
+    longint byte3;
+    longint load;
+    longint landing;
+    real    byte3_time;
+    real    fall;
+    real    bound;
+    real    lo;
+    real    hi;
+    real    core_release;
+    string  name;
+
+    name = core ? "both resets" : "a ring reset";
+    outcomes = '{0, 0, 0};
+    for (int point = 0; point < 8; point++) begin
+      wait_idle();
+      desc_error_now();
+      wait_idle();
+      load = ring_load_after(ring_edges + 12);
+      byte3 = (point < 4) ? load - 3 : load - ROUND_CYCLES;
+      byte3_time = ring_edge_time(byte3);
+      landing = clear_landing(byte3);
+      bound = byte3_time + clear_latest();
+      ring_send_at(8'h02, 16'h0004, byte3, frame);
+      fall = clear_of_edges(byte3_time - 8.0 + ((point < 4) ? 16.0 : 25.0) * (point % 4));
+      wait_until_ns(fall);
+      core_release = 0.0;
+      fork
+        pulse_resets_now(core, 1);
+        begin
+          #(RING_PERIOD * 1.5);
+          ring_send(8'h80, 8'h02, 8'h00, 8'h00, 0, read_frame);
+        end
+        if (core) begin
+          #(RESET_CYCLES * period_ns + 0.01);
+          core_release = $realtime;
+          desc_error_early(1, lo, hi);
+        end
+      join
+      ring_wait(read_frame);
+      if (frame_lost[read_frame] || frame_start_edge[read_frame] != ring_allowed_edge)
+        fail($sformatf("the STATUS read queued during %s did not go in the first allowed cycle", name));
+      ring_wait(frame);
+      wait_drained();
+      wait_until_ns(max_time(max_time(byte3_time + clear_read_delay(), $realtime + STATUS_AGE + 50.0),
+                             ring_release_time + 10.0 * RING_PERIOD + STATUS_AGE + 50.0));
+
+      expected = ring_reset_outcome(byte3, load, landing, fall);
+      if (core && expected != 1)
+        expected = 2;
+      else if (core)
+        expected = (byte3_time + clear_latest() > core_release && lo < bound) ? 1 : 2;
+      outcomes[expected]++;
+      expect_desc(expected, $sformatf("after %s %0.2f ns from byte 3 of a clear taken %0d ring cycles later", name,
+                                      fall - byte3_time, load - byte3));
+    end
+    $display("desc_resets: 8 times %s across a clear, desc_error clear at %0d, either at %0d and set at %0d points",
+             name, outcomes[0], outcomes[1], outcomes[2]);
+  endtask
+
+  task automatic run_desc_resets();
+    desc_setup();
+    desc_core_first();
+    desc_core_sweep();
+    desc_ring_first();
+    desc_ring_sweep(0);
+    desc_ring_sweep(1);
+  endtask
+
+  // The classes set as a sustained stream with broken copies ahead of some
+  // CUs, one or two at a time, and clears of desc_error throughout. Every
+  // legal result is compared and every latency and acceptance is checked to
+  // the cycle, so a broken descriptor may neither take nor give time.
+  task automatic run_desc_workload();
+    int          set;
+    int          copies;
+    int          first;
+    int          turn;
+    real         byte3;
+    logic [15:0] value;
+
+    desc_setup();
+    load_set("classes", set);
+    first = illegal_accepts;
+    copies = 0;
+    for (int i = 0; i < set_size[set]; i++) begin
+      for (int k = 0; k < ((i % 4 == 1) ? 1 : (i % 4 == 3) ? 2 : 0); k++) begin
+        add_broken_copy(set_first[set] + i, copies);
+        copies++;
+      end
+      add_job(set_first[set] + i, PRESENT_EAGER, REC_EARLY, 0);
+    end
+    start_traffic();
+    turn = 0;
+    while (desc_next < job_count || res_pending.size() > 0) begin
+      if (turn % 2 == 0)
+        status_write(16'h0004, byte3);
+      else
+        ring_read(8'h02, value);
+      turn++;
+      repeat (random_below(8)) @(posedge ring_clk);
+    end
+    wait_idle();
+    wait_until_ns($realtime + clear_read_delay());
+    expect_desc(flag_state[DESC_FLAG], "after the stream");
+    desc_error_now();
+    wait_until_ns($realtime + STATUS_AGE + 50.0);
+    expect_desc(2, "after a broken descriptor at the end of the stream");
+    desc_clear_now();
+    wait_until_ns($realtime + STATUS_AGE + 50.0);
+    expect_desc(0, "after a clear at the end of the stream");
+    if (illegal_accepts - first != copies + 1)
+      fail($sformatf("bench: %0d broken descriptors taken, %0d sent", illegal_accepts - first, copies + 1));
+    $display("desc_workload: %0d CUs with %0d broken copies, %0d acceptances checked to the cycle, %0d unknown results, %0d STATUS reads",
+             set_size[set], copies, exact_accepts, unknown_results, status_reads);
+  endtask
+
+  // A run may name a second test with +then=, which starts once the first
+  // has ended, so the bench keeps within its count of runs.
+  task automatic run_test(input string name);
+    case (name)
+      "workload":     run_workload();
+      "bi16":         run_bi16();
+      "classes":      begin
+        run_classes();
+        run_backpressure();
+      end
+      "slots":        run_slots();
+      "rows":         run_rows();
+      "straddle":     run_straddle();
+      "ring":         run_ring();
+      "reset_core":   run_reset_core();
+      "reset_ring":   run_reset_ring();
+      "reset_both":   run_reset_both();
+      "random":       run_random();
+      "desc_rules":   run_desc_rules();
+      "desc_clears":  run_desc_clears();
+      "desc_resets":  run_desc_resets();
+      "desc_workload": run_desc_workload();
+      default:        abort($sformatf("unknown test '%s'", name));
+    endcase
+  endtask
+
   // MAIN
   initial begin : main
     errors = 0;
@@ -3028,6 +3691,8 @@ module armc_tb;
     rec_on_accept = 0;
     rec_after_accept = 0;
     rec_straddles = 0;
+    illegal_accepts = 0;
+    unknown_results = 0;
     credit_stalls = 0;
     window_stalls = 0;
     last_accept_edge = -1;
@@ -3041,7 +3706,7 @@ module armc_tb;
     foreach (inflight_history[i])
       inflight_history[i] = 0;
     status_events = 0;
-    flag_state = '{0, 0};
+    flag_state = '{0, 0, 0};
     ring_release_time = 0.0;
     ring_fall_time = 0.0;
     ring_load_first = 0;
@@ -3099,6 +3764,7 @@ module armc_tb;
     core_release_edge = -1;
     result_time = 0.0;
     first_rec_after_release = -1;
+    first_ready_after_release = -1;
     if (!$value$plusargs("cases=%s", cases_dir))
       cases_dir = "tests/cases";
     if (!$value$plusargs("seed=%d", seed))
@@ -3108,26 +3774,14 @@ module armc_tb;
       random_state = 1;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
+    if (!$value$plusargs("then=%s", then_name))
+      then_name = "";
 
     power_up();
 
-    case (test_name)
-      "workload":     run_workload();
-      "bi16":         run_bi16();
-      "classes":      begin
-        run_classes();
-        run_backpressure();
-      end
-      "slots":        run_slots();
-      "rows":         run_rows();
-      "straddle":     run_straddle();
-      "ring":         run_ring();
-      "reset_core":   run_reset_core();
-      "reset_ring":   run_reset_ring();
-      "reset_both":   run_reset_both();
-      "random":       run_random();
-      default:        abort($sformatf("unknown test '%s'", test_name));
-    endcase
+    run_test(test_name);
+    if (then_name != "")
+      run_test(then_name);
 
     wait_cycles(20);
     if (test_name == "workload") begin
diff --git a/tb/armc_tb_protocol.sv b/tb/armc_tb_protocol.sv
--- a/tb/armc_tb_protocol.sv
+++ b/tb/armc_tb_protocol.sv
@@ -19,6 +19,7 @@ module armc_tb_protocol (
   input  logic         ring_out_valid,
   input  logic [7:0]   ring_out_data,
   input  logic         rec_burst,               // deliberate overrun, rate rule off
+  input  logic         res_unchecked,           // result not compared, any value
   output int           errors
 );
 
@@ -106,7 +107,7 @@ module armc_tb_protocol (
     if (settled) begin
       if ($isunknown(desc_ready) || $isunknown(win_ready) || $isunknown(res_valid))
         complain("unknown handshake output after reset");
-      if (res_valid === 1'b1 && $isunknown(res_data))
+      if (res_valid === 1'b1 && !res_unchecked && $isunknown(res_data))
         complain("unknown res_data with res_valid high");
     end
 
