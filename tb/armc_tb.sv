`timescale 1ns/1ps

module armc_tb;
  import armc_pkg::*;

  // SIZES
  localparam int MAX_SETS = 8;
  localparam int MAX_CUS = 2048;
  localparam int MAX_WIN = 65536;
  localparam int MAX_REC = 32768;
  localparam int MAX_JOBS = 2048;
  localparam int MAX_FRAMES = 16384;
  localparam int MAX_EVENTS = 16384;

  // TIMING
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.217;           // first ring edge, off the clk grid
  localparam real CONFIG_SETTLE = 300.0;        // write to dependent CU, ns
  localparam real STATUS_AGE = 300.0;
  localparam real CORE_SWEEP_STEP = 5.3;        // one ring period at sixteen phases over 80 ns
  localparam real RING_SWEEP_STEP = 10.6;       // sixteen ring edges, each at its own phase
  localparam int  RESET_CYCLES = 8;
  localparam int  QUIET_CYCLES = 6;
  localparam int  REC_SPACING = 4;
  localparam int  STRADDLE_CYCLES = 2;         // rec_ beats either side of an acceptance
  localparam int  WATCHDOG_CYCLES = 20000;
  localparam int  ROUND_CYCLES = 6;             // ring cycles between hold loads
  localparam int  FIRST_LOAD = 5;               // ring edge of the first load after a ring release
  localparam int  LANDING_EDGE = 3;             // clk edge after a load that applies a clear
  localparam real TIME_EPS = 0.0005;
  localparam int  BOTH_POINTS = 36;             // resets of both pins over one handshake round
  localparam real BOTH_STEP = 1.69;             // 36 steps over 60.8 ns
  localparam int  STATUS_POINTS = 768;          // 32 points of the STATUS round at 24 lengths
  localparam real STATUS_STEP = 1.9;            // 32 steps over 60.8 ns
  localparam real RUN_LIMIT_NS = 1000000.0;

  // TRAFFIC MODES
  localparam int PRESENT_EAGER = 0;             // as soon as the previous CU is taken
  localparam int PRESENT_LIMIT = 1;             // first cycle the sequencer allows
  localparam int PRESENT_RANDOM = 2;
  localparam int PRESENT_SAME = 3;              // where a CU of the same class could go
  localparam int PRESENT_LATE = 4;              // accepted a given number of cycles after the limit
  localparam int PRESENT_AT = 5;                // on a given clk edge
  localparam int REC_EARLY = 0;
  localparam int REC_AIM = 1;                   // last beat on the expected acceptance
  localparam int REC_RANDOM = 2;
  localparam int REC_SENT = 3;                  // group sent for an earlier job of the CU
  localparam int WIN_FULL = 0;
  localparam int WIN_RANDOM = 1;
  localparam int RES_HIGH = 0;
  localparam int RES_RANDOM = 1;
  localparam int RES_BURSTS = 2;
  localparam int RES_HOLD = 3;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [199:0] desc_data;
  logic         win_valid;
  logic         win_ready;
  logic [255:0] win_data;
  logic         rec_valid;
  logic [159:0] rec_data;
  logic         res_valid;
  logic         res_ready;
  logic [79:0]  res_data;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  fassaite_armc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_data       (win_data),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int protocol_errors;
  bit rec_burst;
  bit res_unchecked;                            // the result on the port is not compared

  armc_tb_protocol protocol (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_data       (win_data),
    .rec_valid      (rec_valid),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .rec_burst      (rec_burst),
    .res_unchecked  (res_unchecked),
    .errors         (protocol_errors)
  );

  // RUN SETTINGS
  string       test_name;
  string       then_name;
  string       cases_dir;
  int          seed;
  real         period_ns;
  real         clock_high;
  int          errors;
  int unsigned random_state;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic abort(input string text);
    fail(text);
    $display("BENCH FAIL: %0d errors", errors + protocol_errors);
    $finish;
  endtask

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic longint max2(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  // Pin changes are kept 70 ps clear of either clock's rising edge.
  function automatic real clear_of_edges(input real when);
    real first;
    real phase;
    first = period_ns - clock_high;
    phase = when - first - $floor((when - first) / period_ns) * period_ns;
    if (phase < 0.03 || phase > period_ns - 0.03)
      when += 0.07;
    phase = when - RING_PHASE - $floor((when - RING_PHASE) / RING_PERIOD) * RING_PERIOD;
    if (phase < 0.03 || phase > RING_PERIOD - 0.03)
      when += 0.07;
    return when;
  endfunction

  // SPECIFIED TIMING
  function automatic int frame_of(input bit bi);
    return bi ? FRAME_B : FRAME_U;
  endfunction

  function automatic int accept_gap(input bit previous_bi, input bit bi);
    if (previous_bi == bi)
      return N0 * frame_of(previous_bi);
    return (N0 + 1) * frame_of(previous_bi);
  endfunction

  function automatic int last_stagger();
    int worst;
    worst = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_count(lane) == N0 && stagger(lane) > worst)
        worst = stagger(lane);
    return worst;
  endfunction

  function automatic int latency_of(input bit bi);
    return (N0 + 1) * frame_of(bi) + last_stagger() + 12;
  endfunction

  function automatic int release_delay(input bit bi);
    return (N0 + 1) * frame_of(bi) + 5;
  endfunction

  // DESCRIPTOR FIELDS
  function automatic logic [1:0] base_dir(input logic [199:0] desc, input int base);
    logic [1:0] dir;
    dir = (base == 0) ? desc[1:0] : desc[75:74];
    return (dir == 2'd0) ? 2'd1 : dir;
  endfunction

  function automatic bit desc_bi(input logic [199:0] desc);
    return base_dir(desc, 0) == 2'd3 || base_dir(desc, 1) == 2'd3;
  endfunction

  function automatic bit desc_uni16(input logic [199:0] desc);
    return !desc_bi(desc) && desc[164:162] == 3'd1 && desc[167:165] == 3'd1;
  endfunction

  function automatic bit desc_bi16(input logic [199:0] desc);
    return desc_bi(desc) && desc[164:162] == 3'd1 && desc[167:165] == 3'd1;
  endfunction

  // The CU must lie inside its CTU row and inside 8,192 columns, with both
  // size codes at most 4.
  function automatic bit desc_illegal(input logic [199:0] desc);
    int x8;
    int y8;
    int wcode;
    int hcode;
    x8 = int'(desc[157:148]);
    y8 = int'(desc[161:158]);
    wcode = int'(desc[164:162]);
    hcode = int'(desc[167:165]);
    if (wcode > 4 || hcode > 4)
      return 1;
    return 8 * y8 + (8 << hcode) > 128 || 8 * x8 + (8 << wcode) > 8192;
  endfunction

  function automatic logic [199:0] desc_placed(input logic [199:0] desc, input int x8, input int y8,
                                               input int wcode, input int hcode);
    desc[157:148] = 10'(x8);
    desc[161:158] = 4'(y8);
    desc[164:162] = 3'(wcode);
    desc[167:165] = 3'(hcode);
    return desc;
  endfunction

  function automatic int desc_window_beats(input logic [199:0] desc);
    return (base_dir(desc, 0) == 2'd3 ? 24 : 12) + (base_dir(desc, 1) == 2'd3 ? 24 : 12);
  endfunction

  // VECTORS
  logic [31:0]  cu_word   [MAX_CUS];
  logic [199:0] cu_desc   [MAX_CUS];
  logic [79:0]  cu_expect [MAX_CUS];
  logic [255:0] win_mem   [MAX_WIN];
  logic [159:0] rec_mem   [MAX_REC];
  int           cu_win_first [MAX_CUS];
  int           cu_rec_first [MAX_CUS];
  bit           cu_bi [MAX_CUS];
  bit           cu_uni16 [MAX_CUS];
  bit           cu_bi16 [MAX_CUS];
  string        set_names [MAX_SETS];
  int           set_first [MAX_SETS];
  int           set_size [MAX_SETS];
  int           sets_loaded;
  int           cus_loaded;
  int           win_loaded;
  int           rec_loaded;
  int           line_max_column [MAX_SETS];  // highest line-buffer column written
  int           line_partial [MAX_SETS];     // line-buffer beats that fill part of a word

  function automatic int cu_config(input int cu);
    return int'(cu_word[cu][17:16]);
  endfunction

  function automatic int cu_rec_beats(input int cu);
    return int'(cu_word[cu][15:8]);
  endfunction

  function automatic int cu_win_beats(input int cu);
    return int'(cu_word[cu][7:0]);
  endfunction

  task automatic load_set(input string name, output int set);
    logic [31:0] meta [1];
    string       folder;
    int          count;
    int          first;
    int          win_total;
    int          rec_total;

    folder = {cases_dir, "/", name};
    for (int s = 0; s < sets_loaded; s++)
      if (set_names[s] == name) begin
        set = s;
        return;
      end
    set = sets_loaded;
    meta[0] = '1;
    $readmemh({folder, "/meta.hex"}, meta);
    count = int'(meta[0]);
    if (meta[0] === '1 || count <= 0 || cus_loaded + count >= MAX_CUS) begin
      abort($sformatf("set %s: unreadable or oversized meta.hex", name));
      return;
    end
    first = cus_loaded;

    // sentinels show short files
    for (int i = first; i <= first + count && i < MAX_CUS; i++) begin
      cu_word[i] = '1;
      cu_desc[i] = '1;
      cu_expect[i] = '1;
    end
    $readmemh({folder, "/cu.hex"}, cu_word, first);
    $readmemh({folder, "/desc.hex"}, cu_desc, first);
    $readmemh({folder, "/exp.hex"}, cu_expect, first);

    win_total = 0;
    rec_total = 0;
    for (int i = first; i < first + count; i++) begin
      if (cu_word[i][31:20] != 0 || cu_desc[i][199:176] != 0 || cu_expect[i] === '1)
        abort($sformatf("set %s: CU %0d missing or has reserved bits set", name, i - first));
      if (desc_illegal(cu_desc[i]))
        abort($sformatf("set %s: CU %0d lies outside its CTU row or the picture", name, i - first));
      cu_win_first[i] = win_loaded + win_total;
      cu_rec_first[i] = rec_loaded + rec_total;
      win_total += cu_win_beats(i);
      rec_total += cu_rec_beats(i);
      cu_bi[i] = desc_bi(cu_desc[i]);
      cu_uni16[i] = desc_uni16(cu_desc[i]);
      cu_bi16[i] = desc_bi16(cu_desc[i]);
      if (cu_word[i][18] != cu_bi[i])
        abort($sformatf("set %s: CU %0d class flag disagrees with its descriptor", name, i - first));
      if (cu_word[i][19] != cu_uni16[i])
        abort($sformatf("set %s: CU %0d 16x16 flag disagrees with its descriptor", name, i - first));
      if (cu_win_beats(i) != desc_window_beats(cu_desc[i]))
        abort($sformatf("set %s: CU %0d has %0d window beats, its bases need %0d", name, i - first,
                        cu_win_beats(i), desc_window_beats(cu_desc[i])));
    end
    if (cus_loaded + count < MAX_CUS && cu_word[first + count] !== '1)
      abort($sformatf("set %s: cu.hex is longer than meta.hex says", name));
    if (win_loaded + win_total >= MAX_WIN || rec_loaded + rec_total >= MAX_REC)
      abort($sformatf("set %s: too many beats for the bench memories", name));

    for (int i = win_loaded; i <= win_loaded + win_total; i++)
      win_mem[i] = '1;
    for (int i = rec_loaded; i <= rec_loaded + rec_total; i++)
      rec_mem[i] = '1;
    if (win_total > 0)
      $readmemh({folder, "/win.hex"}, win_mem, win_loaded);
    if (rec_total > 0)
      $readmemh({folder, "/rec.hex"}, rec_mem, rec_loaded);
    if (win_mem[win_loaded + win_total] !== '1)
      abort($sformatf("set %s: win.hex is longer than cu.hex says", name));
    if (rec_mem[rec_loaded + rec_total] !== '1)
      abort($sformatf("set %s: rec.hex is longer than cu.hex says", name));

    // beat formats
    line_max_column[set] = -1;
    line_partial[set] = 0;
    for (int i = first; i < first + count; i++) begin
      for (int b = 0; b < cu_win_beats(i); b++) begin
        logic [255:0] beat;
        beat = win_mem[cu_win_first[i] + b];
        if (beat[255:250] != 0 || beat[242:240] != 3'((i - first) % SLOTS) || beat[247:246] == 2'd3 ||
            beat[249] != (b == cu_win_beats(i) - 1))
          abort($sformatf("set %s: CU %0d window beat %0d is malformed", name, i - first, b));
      end
      for (int b = 0; b < cu_rec_beats(i); b++) begin
        logic [159:0] beat;
        int           position;
        int           samples;
        beat = rec_mem[cu_rec_first[i] + b];
        position = int'(beat[133:120]);
        samples = int'(beat[137:134]);
        if (beat[159:139] != 0 || samples < 1 || samples > 12 ||
            (!beat[138] && position % 12 + samples > 12) ||
            (beat[138] && (position % 16 + samples > 16 || position + samples > 128)))
          abort($sformatf("set %s: CU %0d rec beat %0d is malformed", name, i - first, b));
        if (!beat[138]) begin
          if (position + samples - 1 > line_max_column[set])
            line_max_column[set] = position + samples - 1;
          if (samples < 12)
            line_partial[set]++;
        end
      end
    end

    set_names[set] = name;
    set_first[set] = first;
    set_size[set] = count;
    sets_loaded++;
    cus_loaded += count;
    win_loaded += win_total;
    rec_loaded += rec_total;
    $display("set %s: %0d CUs, %0d window beats, %0d rec beats", name, count, win_total, rec_total);
  endtask

  // TRAFFIC STATE
  int     job_cu [MAX_JOBS];
  int     job_present_mode [MAX_JOBS];
  int     job_rec_mode [MAX_JOBS];
  int     job_rec_offset [MAX_JOBS];
  int     job_late [MAX_JOBS];
  bit     job_planned [MAX_JOBS];
  bit     job_exact [MAX_JOBS];               // acceptance expected on the limit
  logic [199:0] job_desc [MAX_JOBS];
  bit     job_illegal [MAX_JOBS];
  bit     job_checked [MAX_JOBS];             // result compared with the case's
  logic [79:0] job_result [MAX_JOBS];
  longint job_at [MAX_JOBS];                  // clk edge for PRESENT_AT
  longint job_present_edge [MAX_JOBS];
  longint job_limit_edge [MAX_JOBS];
  longint job_shown_edge [MAX_JOBS];
  longint job_rec_end [MAX_JOBS];
  longint job_win_end [MAX_JOBS];
  longint job_accept [MAX_JOBS];
  longint job_first_valid [MAX_JOBS];
  int     job_count;
  int     desc_next;
  int     desc_limit;                         // jobs from here on wait
  bit     desc_enable;
  bit     desc_early;                         // descriptors go without waiting for CONFIG
  bit     win_enable;
  bit     win_just_in_time;                   // a window starts once the CU before it is taken
  bit     win_after_desc;                     // the next window waits for a descriptor
  bit     together;                           // +together: the stream's first window waits too
  bit     traffic_on;
  int     win_job;
  int     win_index;
  int     win_gap;
  int     win_mode;
  int     res_mode;
  int     res_burst;
  int     res_pending [$];
  longint rec_plan_edge [$];
  int     rec_plan_beat [$];
  int     rec_plan_job [$];
  longint rec_last_edge;
  longint rec_allowed_edge;
  int     rec_burst_left;
  int     rec_port_job;                       // group of the beat now on the port
  bit     core_pin_low;
  int     core_low_edges;
  longint cycle;
  longint progress_edge;
  int     inflight_history [4096];

  // bad beat
  int     inject_job;
  int     inject_after;
  bit     inject_sent;
  bit     inject_taken;
  bit     inject_on_port;
  longint inject_edge;                        // clk edge for the bad beat, or as soon as possible
  longint inject_taken_edge;

  // counts
  int     accepted_total;
  int     delivered_total;
  int     delivered_since_reset;
  int     exact_accepts;
  int     limit_change_accepts;
  int     late_accepts;                       // same class, 1 to P-1 cycles late
  int     rec_on_accept;                      // last beat of a group in its acceptance cycle
  int     rec_after_accept;                   // a beat in the cycle after an acceptance
  int     rec_straddles;                      // groups meeting across an acceptance
  int     illegal_accepts;
  int     unknown_results;                    // among the results not compared
  int     credit_stalls;
  int     window_stalls;
  longint last_accept_edge;
  int     uni16_interval_max;
  int     uni16_latency_max;
  int     uni16_latency_min;
  int     bi16_interval_max;
  int     bi16_latency_max;
  int     bi16_latency_min;
  int     class_pairs [4];                    // U-U, U-B, B-U, B-B in acceptance order

  real    result_time;                        // last res_ handshake
  real    overrun_start;
  real    overrun_end;

  longint core_release_edge;
  longint first_rec_after_release;
  longint first_ready_after_release;

  function automatic int inflight_at(input longint at_edge);
    if (at_edge < 0)
      return 0;
    return inflight_history[at_edge % 4096];
  endfunction

  // STATUS EXPECTATION
  real    status_time [MAX_EVENTS];
  int     status_count [MAX_EVENTS];
  int     status_slot [MAX_EVENTS];       // 0 clear, 1 either, 2 set
  int     status_overflow [MAX_EVENTS];
  int     status_desc [MAX_EVENTS];
  int     status_events;
  real    ring_release_time;
  real    ring_fall_time;
  longint ring_load_first;                // ring edge of the first hold load after the release

  function automatic void status_event(input int count, input int slot, input int overflow, input int desc);
    if (status_events < MAX_EVENTS) begin
      status_time[status_events] = $realtime;
      status_count[status_events] = count;
      status_slot[status_events] = slot;
      status_overflow[status_events] = overflow;
      status_desc[status_events] = desc;
      status_events++;
    end
  endfunction

  // CLOCK EDGES
  function automatic real clk_edge_time(input longint at_edge);
    return (period_ns - clock_high) + at_edge * period_ns;
  endfunction

  function automatic longint clk_edge_after(input real when);
    longint at_edge;
    at_edge = longint'($floor((when - (period_ns - clock_high)) / period_ns)) + 1;
    while (at_edge > 0 && clk_edge_time(at_edge - 1) > when + TIME_EPS)
      at_edge--;
    while (clk_edge_time(at_edge) <= when + TIME_EPS)
      at_edge++;
    return at_edge;
  endfunction

  function automatic real ring_edge_time(input longint at_edge);
    return RING_PHASE + at_edge * RING_PERIOD;
  endfunction

  function automatic longint ring_edge_of(input real when);
    return longint'($floor((when - RING_PHASE) / RING_PERIOD + 0.5));
  endfunction

  // HOLD LOADS AND CLEARS
  function automatic longint ring_load_after(input longint at_edge);
    if (at_edge < ring_load_first)
      return ring_load_first;
    return ring_load_first + ((at_edge - ring_load_first) / ROUND_CYCLES + 1) * ROUND_CYCLES;
  endfunction

  function automatic longint clear_landing(input longint byte3_edge);
    return clk_edge_after(ring_edge_time(ring_load_after(byte3_edge))) + LANDING_EDGE - 1;
  endfunction

  function automatic real clear_latest();
    return ROUND_CYCLES * RING_PERIOD + (LANDING_EDGE + 1) * period_ns;
  endfunction

  function automatic real clear_read_delay();
    return clear_latest() + STATUS_AGE;
  endfunction

  // Distance from the load edge that takes a clear to the nearest clk edge.
  // A sweep that needs the exact landing edge keeps clear of a tie.
  function automatic real load_margin(input longint byte3_edge);
    real    load_time;
    longint at_edge;
    load_time = ring_edge_time(ring_load_after(byte3_edge));
    at_edge = clk_edge_after(load_time);
    return (clk_edge_time(at_edge) - load_time < load_time - clk_edge_time(at_edge - 1)) ?
           clk_edge_time(at_edge) - load_time : load_time - clk_edge_time(at_edge - 1);
  endfunction

  // FLAG MODEL
  // Every operation that can still decide a flag: error events set it, and
  // clears and core resets clear it. Each takes effect at one clk edge inside
  // [lo, hi], a set winning over a clear on the same edge. An optional one
  // may never take effect (a clear caught by a ring reset).
  localparam int SLOT_FLAG = 0;
  localparam int OVERFLOW_FLAG = 1;
  localparam int DESC_FLAG = 2;
  localparam int FLAGS = 3;

  typedef struct {
    real lo;
    real hi;
    bit  value;
    bit  optional;
    real byte3;                           // clears from the ring, else negative
    real load;
  } flag_op_t;

  // One queue more than there are flags: Verilator 5.046 loses push_back
  // into an array of three queues, as its bounds check for an array whose
  // size is no power of two misfires.
  flag_op_t flag_ops [4][$];
  int       flag_state [FLAGS];           // 0 clear, 1 either, 2 set

  function automatic void flag_add(input int flag, input bit value, input real lo, input real hi,
                                   input bit optional, input real byte3, input real load);
    flag_op_t op;
    op.lo = lo;
    op.hi = hi;
    op.value = value;
    op.optional = optional;
    op.byte3 = byte3;
    op.load = load;
    flag_ops[flag].push_back(op);
  endfunction

  function automatic void flag_set_window(input int flag, input real lo, input real hi);
    flag_add(flag, 1, lo, hi, 0, -1.0, -1.0);
  endfunction

  function automatic void flag_clear_write(input logic [2:0] bits, input real byte3, input bit optional);
    longint load;
    longint landing;
    load = ring_load_after(ring_edge_of(byte3));
    landing = clear_landing(ring_edge_of(byte3));
    for (int flag = 0; flag < FLAGS; flag++)
      if (bits[flag])
        flag_add(flag, 0, clk_edge_time(landing - 1), clk_edge_time(landing + 1), optional, byte3,
                 ring_edge_time(load));
  endfunction

  // Values a flag can hold at a clk edge. Operations that surely ended before
  // the start of the latest one surely done are dropped, except clears that
  // a core reset may yet stretch.
  function automatic int flag_possible(input int flag, input real now);
    int       last;
    bit       can_clear;
    bit       can_set;
    real      last_lo;
    bit       last_value;
    flag_op_t kept [$];

    last = -1;
    foreach (flag_ops[flag][i])
      if (!flag_ops[flag][i].optional && flag_ops[flag][i].hi <= now + TIME_EPS) begin
        if (last < 0 || flag_ops[flag][i].lo > flag_ops[flag][last].lo + TIME_EPS ||
            (flag_ops[flag][i].lo > flag_ops[flag][last].lo - TIME_EPS && flag_ops[flag][i].value &&
             !flag_ops[flag][last].value))
          last = i;
      end
    can_clear = last < 0;
    can_set = 0;
    last_lo = (last < 0) ? -1.0e9 : flag_ops[flag][last].lo;
    last_value = (last < 0) ? 1'b0 : flag_ops[flag][last].value;

    foreach (flag_ops[flag][i]) begin
      flag_op_t op;
      op = flag_ops[flag][i];
      if (op.lo > now + TIME_EPS) begin
        kept.push_back(op);
        continue;
      end
      if (op.hi > now + TIME_EPS || i == last || op.hi > last_lo + TIME_EPS ||
          (op.hi > last_lo - TIME_EPS && op.value >= last_value)) begin
        if (op.value)
          can_set = 1;
        else
          can_clear = 1;
        kept.push_back(op);
      end else if (op.byte3 >= 0.0 && op.byte3 + clear_latest() > now - 1.0) begin
        kept.push_back(op);
      end
    end
    flag_ops[flag] = kept;
    return can_set ? (can_clear ? 1 : 2) : 0;
  endfunction

  function automatic void status_update();
    int slot;
    int overflow;
    int desc;
    slot = flag_possible(SLOT_FLAG, $realtime);
    overflow = flag_possible(OVERFLOW_FLAG, $realtime);
    desc = flag_possible(DESC_FLAG, $realtime);
    flag_state[SLOT_FLAG] = slot;
    flag_state[OVERFLOW_FLAG] = overflow;
    flag_state[DESC_FLAG] = desc;
    if (status_events == 0 || status_count[status_events - 1] != delivered_since_reset ||
        status_slot[status_events - 1] != slot || status_overflow[status_events - 1] != overflow ||
        status_desc[status_events - 1] != desc)
      status_event(delivered_since_reset, slot, overflow, desc);
  endfunction

  // A core reset clears every flag two or three edges after the pin falls.
  // A clear whose byte 3 came within the latest landing time before the
  // pin rises may land after the reset, so its window is stretched.
  always @(negedge rst_n) begin : core_reset_flags
    longint first;
    first = clk_edge_after($realtime);
    for (int flag = 0; flag < FLAGS; flag++)
      flag_add(flag, 0, clk_edge_time(first + 1), clk_edge_time(first + 2), 0, -1.0, -1.0);
  end

  always @(posedge rst_n) begin : core_release_flags
    for (int flag = 0; flag < FLAGS; flag++)
      foreach (flag_ops[flag][i])
        if (flag_ops[flag][i].byte3 >= 0.0 && flag_ops[flag][i].byte3 < $realtime &&
            flag_ops[flag][i].byte3 + clear_latest() > $realtime &&
            flag_ops[flag][i].hi < flag_ops[flag][i].byte3 + clear_latest())
          flag_ops[flag][i].hi = flag_ops[flag][i].byte3 + clear_latest();
  end

  // A ring reset drops the clears that no load has taken. One taken before
  // the reset acts, two ring edges after the pin falls, may land or not.
  function automatic void flag_ring_reset(input real fall);
    flag_op_t kept [$];
    for (int flag = 0; flag < FLAGS; flag++) begin
      kept.delete();
      foreach (flag_ops[flag][i]) begin
        flag_op_t op;
        op = flag_ops[flag][i];
        if (op.byte3 < 0.0 || op.hi <= fall + TIME_EPS) begin
          kept.push_back(op);
        end else if (op.load <= fall + 2.0 * RING_PERIOD + TIME_EPS) begin
          op.optional = 1;
          kept.push_back(op);
        end
      end
      flag_ops[flag] = kept;
    end
  endfunction

  // CONFIGURATION EXPECTATION
  logic [1:0] config_value;
  real        config_time;                    // byte 3 of the write that set it
  bit         config_write_pending;
  logic [1:0] config_write_value;
  int         config_write_frame;
  int         config_writes;
  bit         config_early;                   // land writes during the previous CU
  real        config_write_after;
  int         config_early_job;
  bit         config_early_landed;
  int         config_early_writes;
  int         config_bursts;

  function automatic bit config_ready(input int job);
    logic [1:0] wanted;
    wanted = 2'(cu_config(job_cu[job]));
    if (config_value != wanted) begin
      if (!config_write_pending) begin
        config_write_pending = 1;
        config_write_value = wanted;
        config_write_frame = -1;
        config_write_after = 0.0;
      end
      return 0;
    end
    return !config_write_pending && $realtime >= config_time + CONFIG_SETTLE;
  endfunction

  // JOBS
  task automatic add_job(input int cu, input int present_mode, input int rec_mode, input int rec_offset);
    int job;
    progress_edge = cycle;
    if (job_count >= MAX_JOBS)
      abort("job list full");
    job = job_count;
    job_cu[job] = cu;
    job_present_mode[job] = present_mode;
    job_rec_mode[job] = rec_mode;
    job_rec_offset[job] = rec_offset;
    job_late[job] = 0;
    job_planned[job] = 0;
    job_exact[job] = 0;
    job_present_edge[job] = -1;
    job_limit_edge[job] = -1;
    job_shown_edge[job] = -1;
    job_rec_end[job] = -1;
    job_win_end[job] = -1;
    job_accept[job] = -1;
    job_first_valid[job] = -1;
    job_desc[job] = cu_desc[cu];
    job_illegal[job] = 0;
    job_checked[job] = 1;
    job_at[job] = -1;
    job_count = job + 1;
  endtask

  task automatic add_set(input int set, input int present_mode, input int rec_mode);
    for (int i = 0; i < set_size[set]; i++)
      add_job(set_first[set] + i, present_mode, rec_mode, 0);
  endtask

  // Plans the rec_ group of a job once the previous CU is accepted. Group n
  // goes after CU n-1's acceptance and ends no later than CU n's, so the
  // descriptor is raised no earlier than the group's last beat, unless that
  // beat comes before the earliest acceptance the sequencer allows.
  function automatic void plan_group(input int job, input longint now);
    int     cu;
    int     beats;
    longint start;
    longint beat_edge;
    longint last;
    longint first_edge;
    longint limit;
    longint base;

    cu = job_cu[job];
    beats = (job_rec_mode[job] == REC_SENT) ? 0 : cu_rec_beats(cu);
    limit = (job > 0) ? job_accept[job - 1] + accept_gap(cu_bi[job_cu[job - 1]], cu_bi[cu]) : -1;
    start = max2(max2(now + 1, rec_allowed_edge), rec_last_edge + REC_SPACING);
    if (rec_plan_edge.size() > 0)
      start = max2(start, rec_plan_edge[$] + REC_SPACING);

    last = -1;
    first_edge = -1;
    if (beats > 0) begin
      if (job_rec_mode[job] == REC_AIM && limit >= 0) begin
        last = max2(start + REC_SPACING * (beats - 1), limit - job_rec_offset[job]);
        beat_edge = last - REC_SPACING * (beats - 1);
        first_edge = beat_edge;
        for (int i = 0; i < beats; i++) begin
          rec_plan_edge.push_back(beat_edge + REC_SPACING * i);
          rec_plan_beat.push_back(cu_rec_first[cu] + i);
          rec_plan_job.push_back(job);
        end
      end else begin
        beat_edge = start;
        first_edge = start;
        for (int i = 0; i < beats; i++) begin
          if (i > 0)
            beat_edge += REC_SPACING + ((job_rec_mode[job] == REC_RANDOM) ? random_below(7) : 0);
          rec_plan_edge.push_back(beat_edge);
          rec_plan_beat.push_back(cu_rec_first[cu] + i);
          rec_plan_job.push_back(job);
        end
        last = beat_edge;
      end
    end

    base = (job > 0) ? job_accept[job - 1] + 1 : now + 1;
    if (beats > 0 && (limit < 0 || last > limit))
      base = max2(base, last);
    case (job_present_mode[job])
      PRESENT_LIMIT:  job_present_edge[job] = max2(base, limit);
      PRESENT_SAME:   job_present_edge[job] = max2(base, (job > 0) ? job_accept[job - 1] + N0 * frame_of(cu_bi[job_cu[job - 1]]) : 0);
      PRESENT_LATE:   job_present_edge[job] = max2(base, limit + job_late[job] - 1);
      PRESENT_AT:     job_present_edge[job] = max2(base, job_at[job]);
      PRESENT_RANDOM: begin
        case (random_below(4))
          0: job_present_edge[job] = max2(base, limit);
          1: job_present_edge[job] = max2(base, (job > 0) ? job_accept[job - 1] + N0 * frame_of(cu_bi[job_cu[job - 1]]) : 0);
          2: job_present_edge[job] = base + random_below(120);
          default: job_present_edge[job] = base;
        endcase
      end
      default:        job_present_edge[job] = base;
    endcase
    // groups that meet in the rec_ queue across the template cycles
    if (job > 0 && job_rec_end[job - 1] == job_accept[job - 1] - STRADDLE_CYCLES &&
        first_edge == job_accept[job - 1] + STRADDLE_CYCLES)
      rec_straddles++;

    job_rec_end[job] = last;
    job_limit_edge[job] = limit;
    job_planned[job] = 1;
  endfunction

  function automatic logic [255:0] window_beat(input int job, input int index);
    logic [255:0] beat;
    beat = win_mem[cu_win_first[job_cu[job]] + index];
    beat[242:240] = 3'(job % SLOTS);
    return beat;
  endfunction

  // A copy of a beat already written to the slot being filled, with its
  // samples inverted and the previous slot's number. Writing it to either
  // slot would corrupt a resident window.
  function automatic logic [255:0] bad_beat(input int job);
    logic [255:0] beat;
    beat = window_beat(job, 0);
    beat[239:0] = ~beat[239:0];
    beat[242:240] = 3'((job + SLOTS - 1) % SLOTS);
    beat[249] = 1'b0;
    return beat;
  endfunction

  function automatic void check_latency(input int job, input longint now);
    int  latency;
    int  wanted;
    bit  bi;
    latency = int'(now - job_accept[job]);
    bi = cu_bi[job_cu[job]];
    wanted = latency_of(bi);
    if (res_mode == RES_HIGH) begin
      if (latency != wanted)
        fail($sformatf("CU %0d (class %s) first res_valid %0d cycles after acceptance, specified %0d",
                       job, bi ? "B" : "U", latency, wanted));
      if (cu_uni16[job_cu[job]] && job_desc[job] === cu_desc[job_cu[job]]) begin
        if (latency > uni16_latency_max)
          uni16_latency_max = latency;
        if (latency < uni16_latency_min)
          uni16_latency_min = latency;
      end
      if (cu_bi16[job_cu[job]] && job_desc[job] === cu_desc[job_cu[job]]) begin
        if (latency > bi16_latency_max)
          bi16_latency_max = latency;
        if (latency < bi16_latency_min)
          bi16_latency_min = latency;
      end
    end else if (latency < wanted) begin
      fail($sformatf("CU %0d result valid %0d cycles after acceptance, before the specified %0d",
                     job, latency, wanted));
    end
  endfunction

  function automatic void accept(input int job, input longint now);
    int     cu;
    int     gap;
    longint limit;

    cu = job_cu[job];
    if (job > 0) begin
      gap = int'(now - job_accept[job - 1]);
      if (gap < accept_gap(cu_bi[job_cu[job - 1]], cu_bi[cu]))
        fail($sformatf("CU %0d accepted %0d cycles after CU %0d, the sequencer needs %0d", job, gap, job - 1,
                       accept_gap(cu_bi[job_cu[job - 1]], cu_bi[cu])));
      class_pairs[2 * cu_bi[job_cu[job - 1]] + cu_bi[cu]]++;
      if (cu_uni16[cu] && cu_uni16[job_cu[job - 1]] && job >= 6 && gap > uni16_interval_max)
        uni16_interval_max = gap;
      if (cu_bi16[cu] && cu_bi16[job_cu[job - 1]] && job >= 6 && gap > bi16_interval_max)
        bi16_interval_max = gap;
    end

    // The acceptance cycle is checked whenever every other condition of
    // desc_ready held: window long written and a credit free. A descriptor
    // seen a cycle before the limit goes on the limit. One raised later is
    // first taken for the other class, so it goes once that spacing is met
    // or a cycle after it was raised.
    limit = job_limit_edge[job];
    if (job > 0 && limit >= 0 && job_shown_edge[job] > job_accept[job - 1]) begin
      longint expected;
      longint other;
      other = job_accept[job - 1] + (N0 + 1) * frame_of(cu_bi[job_cu[job - 1]]);
      if (job_shown_edge[job] <= limit - 1)
        expected = limit;
      else if (job_shown_edge[job] >= other)
        expected = job_shown_edge[job];
      else
        expected = job_shown_edge[job] + 1;
      job_exact[job] = now - expected < 4000 && job_win_end[job] >= 0 && job_win_end[job] + 150 <= expected &&
                       inflight_at(expected - 1) <= 2;
      if (job_exact[job]) begin
        exact_accepts++;
        if (now != expected)
          fail($sformatf("CU %0d accepted %0d cycles after CU %0d, expected %0d (class %s after %s, raised at %0d)",
                         job, now - job_accept[job - 1], job - 1, expected - job_accept[job - 1],
                         cu_bi[cu] ? "B" : "U", cu_bi[job_cu[job - 1]] ? "B" : "U",
                         job_shown_edge[job] - job_accept[job - 1]));
        else if (cu_bi[job_cu[job - 1]] != cu_bi[cu] && job_shown_edge[job] == limit)
          limit_change_accepts++;
        else if (cu_bi[job_cu[job - 1]] == cu_bi[cu] && now > limit && now < limit + frame_of(cu_bi[cu]))
          late_accepts++;
      end
    end

    if (inflight_at(now - 1) > 2)
      fail($sformatf("CU %0d accepted with %0d results outstanding", job, inflight_at(now - 1)));
    if (job_win_end[job] < 0 || job_win_end[job] >= now)
      fail($sformatf("CU %0d accepted before its window was written", job));
    if (job_rec_end[job] > now)
      fail($sformatf("CU %0d accepted before its rec_ group ended", job));
    if (rec_valid && rec_port_job == job && job_rec_end[job] == now)
      rec_on_accept++;
    if (job == config_early_job) begin
      if (config_early_landed)
        fail($sformatf("CU %0d accepted after the configuration write meant to follow it", job));
      else
        config_early_writes++;
      config_early_job = -1;
    end

    // the flag rises on the next edge
    if (job_illegal[job]) begin
      flag_set_window(DESC_FLAG, clk_edge_time(now + 1), clk_edge_time(now + 1));
      illegal_accepts++;
    end

    job_accept[job] = now;
    last_accept_edge = now;
    res_pending.push_back(job);
    accepted_total++;
    desc_next = job + 1;
  endfunction

  function automatic void take_window_beat(input longint now);
    int older;
    if (inject_on_port) begin
      inject_on_port = 0;
      inject_taken = 1;
      inject_taken_edge = now;
      flag_set_window(SLOT_FLAG, $realtime, $realtime);
      return;
    end
    if (win_index == 0 && win_job >= SLOTS) begin
      older = win_job - SLOTS;
      if (job_accept[older] < 0)
        fail($sformatf("window %0d taken while slot %0d still holds CU %0d's unused window",
                       win_job, win_job % SLOTS, older));
      else if (now < job_accept[older] + release_delay(cu_bi[job_cu[older]]))
        fail($sformatf("window %0d taken %0d cycles after CU %0d's acceptance, its slot is released after %0d",
                       win_job, now - job_accept[older], older, release_delay(cu_bi[job_cu[older]])));
    end
    win_index++;
    if (win_index == cu_win_beats(job_cu[win_job])) begin
      job_win_end[win_job] = now;
      win_job++;
      win_index = 0;
    end
  endfunction

  function automatic void take_result(input longint now);
    int job;
    job = res_pending[0];
    if (job_checked[job] && res_data !== cu_expect[job_cu[job]])
      fail($sformatf("CU %0d result %h, expected %h", job, res_data, cu_expect[job_cu[job]]));
    if (!job_checked[job] && $isunknown(res_data))
      unknown_results++;
    job_result[job] = res_data;
    void'(res_pending.pop_front());
    result_time = $realtime;
    delivered_total++;
    delivered_since_reset++;
  endfunction

  function automatic void flush_core();
    traffic_on = 0;
    res_pending.delete();
    rec_plan_edge.delete();
    rec_plan_beat.delete();
    rec_plan_job.delete();
    job_count = 0;
    desc_next = 0;
    win_job = 0;
    win_index = 0;
    win_gap = 0;
    rec_port_job = -1;
    inject_on_port = 0;
    inject_job = -1;
    inject_edge = -1;
    config_early_job = -1;
    rec_allowed_edge = 64'h7fffffffffffffff;
    delivered_since_reset = 0;
  endfunction

  // TRAFFIC ENGINE
  // One process drives and checks every clk port, so that the order of
  // events inside a cycle is fixed. Inputs change after the edge that
  // samples them, and outputs are read as they stood before the edge.
  always @(posedge clk) begin : traffic
    longint now;
    bit     accepted_now;
    bit     window_now;
    bit     judged;

    now = cycle;
    accepted_now = 0;
    window_now = 0;

    if (rst_n !== 1'b1) begin
      core_pin_low = 1;
      core_low_edges++;
    end else if (core_pin_low) begin
      core_pin_low = 0;
      core_low_edges = 0;
      rec_allowed_edge = now + QUIET_CYCLES;
      core_release_edge = now;
      first_rec_after_release = -1;
      first_ready_after_release = -1;
    end

    // Ports are judged here until the reset acts, two edges after the pin
    // falls; from then on the protocol checker holds them low. Before the
    // first reset the outputs mean nothing.
    judged = core_release_edge >= 0 && core_low_edges <= 2;
    if (rst_n === 1'b1 && core_release_edge >= 0 && desc_ready === 1'b1 && first_ready_after_release < 0)
      first_ready_after_release = now;

    // RESULT PORT
    if (judged && res_valid === 1'b1) begin
      if (res_pending.size() == 0) begin
        fail("res_valid high with no CU in flight");
      end else begin
        if (job_first_valid[res_pending[0]] < 0) begin
          job_first_valid[res_pending[0]] = now;
          check_latency(res_pending[0], now);
        end
        if (res_ready) begin
          take_result(now);
          progress_edge = now;
        end
      end
    end

    // DESCRIPTOR PORT
    if (judged && desc_valid && desc_ready === 1'b1) begin
      accept(desc_next, now);
      accepted_now = 1;
      progress_edge = now;
    end else if (desc_valid && inflight_at(now - 1) >= 3) begin
      credit_stalls++;
    end

    // WINDOW PORT
    if (judged && win_valid && win_ready === 1'b1) begin
      take_window_beat(now);
      window_now = 1;
      progress_edge = now;
    end else if (win_valid && win_job >= SLOTS && win_index == 0) begin
      window_stalls++;
    end

    if (rec_valid && now == last_accept_edge + 1 && last_accept_edge >= 0)
      rec_after_accept++;

    if (rst_n !== 1'b1) begin
      if (core_low_edges >= 2)
        flush_core();
      desc_valid <= 1'b0;
      win_valid <= 1'b0;
      rec_valid <= 1'b0;
      res_ready <= res_mode != RES_HOLD;
    end else begin
      // plan
      if (traffic_on && desc_next < job_count && !job_planned[desc_next])
        plan_group(desc_next, now);

      // REC DRIVE
      rec_port_job = -1;
      rec_valid <= 1'b0;
      if (rec_burst_left > 0) begin
        rec_valid <= 1'b1;
        rec_data <= {21'd0, 1'b0, 4'd2, 14'(12 * rec_burst_left + 5), 120'd0};
        rec_burst_left--;
        rec_last_edge = now + 1;
      end else if (rec_plan_edge.size() > 0) begin
        if (rec_plan_edge[0] <= now) begin
          fail("bench: a rec_ beat missed its planned cycle");
          void'(rec_plan_edge.pop_front());
          void'(rec_plan_beat.pop_front());
          void'(rec_plan_job.pop_front());
        end else if (rec_plan_edge[0] == now + 1) begin
          rec_valid <= 1'b1;
          rec_data <= rec_mem[rec_plan_beat[0]];
          rec_port_job = rec_plan_job[0];
          rec_last_edge = now + 1;
          if (first_rec_after_release < 0)
            first_rec_after_release = now + 1;
          void'(rec_plan_edge.pop_front());
          void'(rec_plan_beat.pop_front());
          void'(rec_plan_job.pop_front());
        end
      end

      // An early write is timed to land just after the acceptance that
      // the sequencer allows next, so that it crosses while that CU and
      // its neighbours are in flight.
      if (config_early && traffic_on && !config_write_pending && desc_valid && !accepted_now &&
          desc_next > 0 && desc_next + 1 < job_count && job_limit_edge[desc_next] > now &&
          job_limit_edge[desc_next] - now <= 90 &&
          job_shown_edge[desc_next] <= job_limit_edge[desc_next] - 1 &&
          job_win_end[desc_next] >= 0 && job_win_end[desc_next] + 150 <= job_limit_edge[desc_next] &&
          cu_config(job_cu[desc_next]) == config_value && cu_config(job_cu[desc_next + 1]) != config_value) begin
        config_write_pending = 1;
        config_write_value = 2'(cu_config(job_cu[desc_next + 1]));
        config_write_frame = -1;
        config_write_after = $realtime + (job_limit_edge[desc_next] - now) * period_ns + 0.2;
        config_early_job = desc_next;
        config_early_landed = 0;
      end

      // DESCRIPTOR DRIVE
      if (!desc_valid || accepted_now) begin
        desc_valid <= 1'b0;
        if (traffic_on && desc_enable && desc_next < job_count && desc_next < desc_limit &&
            job_planned[desc_next] && now + 1 >= job_present_edge[desc_next] &&
            (desc_early || config_ready(desc_next))) begin
          desc_valid <= 1'b1;
          desc_data <= job_desc[desc_next];
          job_shown_edge[desc_next] = now + 1;
          win_after_desc = 0;
        end
      end

      // WINDOW DRIVE
      if (!win_valid || window_now) begin
        win_valid <= 1'b0;
        if (window_now && win_mode == WIN_RANDOM && random_below(3) == 0)
          win_gap = 1 + random_below(3);
        if (win_gap > 0) begin
          win_gap--;
        end else if (traffic_on && win_enable && !win_after_desc && win_job < job_count &&
                     (!win_just_in_time || win_job <= desc_next)) begin
          if (win_job == inject_job && win_index == inject_after && !inject_sent) begin
            if (inject_edge < 0 || now + 1 >= inject_edge) begin
              win_valid <= 1'b1;
              win_data <= bad_beat(win_job);
              inject_sent = 1;
              inject_on_port = 1;
            end
          end else begin
            win_valid <= 1'b1;
            win_data <= window_beat(win_job, win_index);
          end
        end
      end

      // RESULT READY
      case (res_mode)
        RES_RANDOM: res_ready <= random_below(4) != 0;
        RES_HOLD:   res_ready <= 1'b0;
        RES_BURSTS: begin
          if (res_burst > 0) begin
            res_burst--;
          end else begin
            res_ready <= !res_ready;
            res_burst = res_ready ? 50 + random_below(350) : 5 + random_below(60);
          end
        end
        default: res_ready <= 1'b1;
      endcase
    end

    inflight_history[now % 4096] = res_pending.size();
    res_unchecked <= res_pending.size() > 0 && !job_checked[res_pending[0]];
    status_update();
    cycle = now + 1;
  end

  // WATCHDOG
  always @(posedge clk) begin : watchdog
    if ((desc_next < job_count || res_pending.size() > 0) && cycle - progress_edge > WATCHDOG_CYCLES)
      abort($sformatf("watchdog: no transfer for %0d cycles with %0d CUs to present and %0d results due",
                      WATCHDOG_CYCLES, job_count - desc_next, res_pending.size()));
    if ($realtime > RUN_LIMIT_NS)
      abort("watchdog: run time limit reached");
  end

  // RING STATE
  logic [31:0] frame_bytes [MAX_FRAMES];      // byte 0 in bits 7:0
  bit          frame_echo [MAX_FRAMES];       // byte 2 takes the CONFIG value when sent
  bit          frame_done [MAX_FRAMES];
  bit          frame_lost [MAX_FRAMES];
  logic [31:0] frame_reply [MAX_FRAMES];
  longint      frame_start_edge [MAX_FRAMES];
  int          frames_made;
  int          ring_queue [$];
  int          ring_tx_frame;
  int          ring_tx_pos;
  int          ring_gap;
  int          ring_gap_max;
  int          ring_port_frame;               // frame of the byte now on ring_in
  longint      ring_edges;
  longint      ring_allowed_edge;
  bit          ring_pin_low;
  bit          ring_expect_on;
  bit          ring_expect_valid;
  logic [7:0]  ring_expect_byte;
  int          ring_expect_kind;              // 1 and 2: STATUS low and high byte
  bit          ring_in_prev;
  int          ring_in_pos;
  bit          ring_in_local;
  logic [1:0]  ring_in_op;
  logic [7:0]  ring_in_addr;
  logic [7:0]  ring_in_low;
  logic [15:0] ring_in_value;
  int          ring_flight [$];
  bit          ring_out_prev;
  int          ring_out_pos;
  logic [31:0] ring_out_bytes;
  logic [7:0]  status_low;
  real         status_from;
  int          status_reads;
  int          status_clears;
  longint      frame_start_at [MAX_FRAMES];   // ring edge of byte 0 of a timed frame

  function automatic logic [15:0] register_value(input logic [7:0] address);
    case (address)
      8'h00:   return 16'h0A7C;
      8'h01:   return {14'd0, config_value};
      default: return 16'h0000;
    endcase
  endfunction

  function automatic void status_check(input logic [15:0] value, input real from, input real upto);
    int count;
    int slot;
    int overflow;
    int desc;
    int low;
    int high;
    bit slot_clear;
    bit slot_set;
    bit overflow_clear;
    bit overflow_set;
    bit desc_clear;
    bit desc_set;
    bit count_ok;
    int i;

    count = 0;
    slot = 0;
    overflow = 0;
    desc = 0;
    i = 0;
    while (i < status_events && status_time[i] <= from) begin
      count = status_count[i];
      slot = status_slot[i];
      overflow = status_overflow[i];
      desc = status_desc[i];
      i++;
    end
    low = count;
    high = count;
    slot_clear = slot < 2;
    slot_set = slot > 0;
    overflow_clear = overflow < 2;
    overflow_set = overflow > 0;
    desc_clear = desc < 2;
    desc_set = desc > 0;
    while (i < status_events && status_time[i] <= upto) begin
      if (status_count[i] < low)
        low = status_count[i];
      if (status_count[i] > high)
        high = status_count[i];
      if (status_slot[i] < 2)
        slot_clear = 1;
      if (status_slot[i] > 0)
        slot_set = 1;
      if (status_overflow[i] < 2)
        overflow_clear = 1;
      if (status_overflow[i] > 0)
        overflow_set = 1;
      if (status_desc[i] < 2)
        desc_clear = 1;
      if (status_desc[i] > 0)
        desc_set = 1;
      i++;
    end
    // a snapshot restarts from zero after a ring reset
    if (ring_release_time > from) begin
      low = 0;
      slot_clear = 1;
      overflow_clear = 1;
      desc_clear = 1;
    end
    count_ok = 0;
    for (int c = low; c <= high && !count_ok; c++)
      if (8'(c) == value[15:8])
        count_ok = 1;
    status_reads++;
    if (value[7:3] != 0)
      fail($sformatf("STATUS read %h: an unused bit set", value));
    if ((value[0] && !slot_set) || (!value[0] && !slot_clear))
      fail($sformatf("STATUS read %h: slot_error %0d, expected %0d", value, value[0], !value[0]));
    if ((value[1] && !overflow_set) || (!value[1] && !overflow_clear))
      fail($sformatf("STATUS read %h: rec_overflow %0d, expected %0d", value, value[1], !value[1]));
    if ((value[2] && !desc_set) || (!value[2] && !desc_clear))
      fail($sformatf("STATUS read %h: desc_error %0d, expected %0d", value, value[2], !value[2]));
    if (!count_ok)
      fail($sformatf("STATUS read %h: %0d results, expected %0d to %0d", value, value[15:8], low, high));
  endfunction

  function automatic void ring_apply_write(input logic [7:0] address, input logic [15:0] data);
    if (address == 8'h02 && data[2:0] != 3'd0) begin
      flag_clear_write(data[2:0], $realtime, 0);
      status_clears++;
    end
    if (address == 8'h01 && data[1:0] != config_value) begin
      config_value = data[1:0];
      config_time = $realtime;
    end
    if (ring_port_frame == config_write_frame && config_write_frame >= 0) begin
      if (config_early_job >= 0)
        config_early_landed = 1;
      config_write_pending = 0;
      config_write_frame = -1;
      config_writes++;
    end
  endfunction

  function automatic void ring_lose_frames();
    if (ring_tx_frame >= 0) begin
      frame_lost[ring_tx_frame] = 1;
      frame_done[ring_tx_frame] = 1;
    end
    foreach (ring_flight[i]) begin
      frame_lost[ring_flight[i]] = 1;
      frame_done[ring_flight[i]] = 1;
    end
    ring_flight.delete();
    ring_tx_frame = -1;
    ring_port_frame = -1;
    if (config_write_frame >= 0)
      config_write_frame = -1;
  endfunction

  task automatic ring_start(input int frame, input longint now);
    logic [7:0] first;
    ring_tx_frame = frame;
    ring_tx_pos = 0;
    frame_start_edge[frame] = now + 1;
    first = frame_bytes[frame][7:0];
    ring_in_valid <= 1'b1;
    ring_in_data <= first;
    ring_port_frame = frame;
  endtask

  // RING AGENT
  always @(posedge ring_clk) begin : ring_agent
    longint now;
    now = ring_edges;

    if (ring_rst_n !== 1'b1) begin
      // The node may still take this byte before the reset acts.
      if (!ring_pin_low && ring_in_valid === 1'b1 && ring_in_prev && ring_in_pos == 2 && ring_in_local &&
          ring_in_op == 2'd1 && ring_in_addr == 8'h02 && ring_in_low[2:0] != 3'd0 &&
          ring_edge_time(ring_load_after(now)) <= ring_fall_time + 2.0 * RING_PERIOD + TIME_EPS)
        flag_clear_write(ring_in_low[2:0], $realtime, 1);
      ring_pin_low = 1;
      ring_lose_frames();
      ring_in_valid <= 1'b0;
      ring_expect_on = 0;
      ring_in_prev = 0;
      ring_out_prev = 0;
      ring_gap = 0;
      ring_allowed_edge = 64'h7fffffffffffffff;
    end else begin
      if (ring_pin_low) begin
        ring_pin_low = 0;
        ring_allowed_edge = now + QUIET_CYCLES;
      end

      // OUTPUT CHECK
      if (ring_expect_on) begin
        if (ring_out_valid !== ring_expect_valid) begin
          fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_expect_valid));
        end else if (ring_expect_valid) begin
          case (ring_expect_kind)
            1: status_low = ring_out_data;
            2: status_check({ring_out_data, status_low}, status_from, $realtime);
            default:
              if (ring_out_data !== ring_expect_byte)
                fail($sformatf("ring_out_data %h, expected %h", ring_out_data, ring_expect_byte));
          endcase
        end
      end
      if (ring_out_valid === 1'b1) begin
        ring_out_pos = ring_out_prev ? ring_out_pos + 1 : 0;
        ring_out_bytes[8 * (ring_out_pos % 4) +: 8] = ring_out_data;
        if (ring_out_pos == 3 && ring_flight.size() > 0) begin
          frame_reply[ring_flight[0]] = ring_out_bytes;
          frame_done[ring_flight[0]] = 1;
          void'(ring_flight.pop_front());
        end
      end
      ring_out_prev = ring_out_valid === 1'b1;

      // INPUT DECODE
      ring_expect_valid = ring_in_valid;
      ring_expect_kind = 0;
      if (ring_in_valid) begin
        logic [7:0] in_byte;
        in_byte = ring_in_data;
        ring_in_pos = ring_in_prev ? ring_in_pos + 1 : 0;
        case (ring_in_pos)
          0: begin
            ring_in_op = in_byte[7:6];
            ring_in_local = (in_byte[7:6] == 2'd1 || in_byte[7:6] == 2'd2) && in_byte[5:0] == 0;
            if (ring_in_local)
              ring_expect_byte = 8'hC0;
            else if (in_byte[7:6] == 2'd1 || in_byte[7:6] == 2'd2)
              ring_expect_byte = {in_byte[7:6], in_byte[5:0] - 6'd1};
            else
              ring_expect_byte = in_byte;
            ring_flight.push_back(ring_port_frame);
          end
          1: begin
            ring_in_addr = in_byte;
            ring_in_value = register_value(in_byte);
            ring_expect_byte = in_byte;
            status_from = $realtime - STATUS_AGE;
          end
          2: begin
            ring_in_low = in_byte;
            ring_expect_byte = in_byte;
            if (ring_in_local && ring_in_op == 2'd2) begin
              ring_expect_byte = ring_in_value[7:0];
              if (ring_in_addr == 8'h02)
                ring_expect_kind = 1;
            end
          end
          default: begin
            ring_expect_byte = in_byte;
            if (ring_in_local && ring_in_op == 2'd2) begin
              ring_expect_byte = ring_in_value[15:8];
              if (ring_in_addr == 8'h02)
                ring_expect_kind = 2;
            end
            if (ring_in_local && ring_in_op == 2'd1)
              ring_apply_write(ring_in_addr, {in_byte, ring_in_low});
          end
        endcase
      end
      ring_in_prev = ring_in_valid;
      ring_expect_on = 1;

      // DRIVE
      if (ring_tx_frame >= 0) begin
        ring_tx_pos++;
        if (ring_tx_pos == 4) begin
          ring_tx_frame = -1;
          ring_port_frame = -1;
          ring_in_valid <= 1'b0;
          ring_gap = random_below(ring_gap_max + 1);
        end else begin
          logic [7:0] next_byte;
          next_byte = frame_bytes[ring_tx_frame][8 * ring_tx_pos +: 8];
          if (ring_tx_pos == 2 && frame_echo[ring_tx_frame])
            next_byte = {6'b101001, config_value};
          ring_in_data <= next_byte;
        end
      end else if (ring_gap > 0) begin
        ring_gap--;
        ring_in_valid <= 1'b0;
        ring_port_frame = -1;
      end else if (now + 1 >= ring_allowed_edge && config_write_pending && config_write_frame < 0 &&
                   RING_PHASE + (now + 4) * RING_PERIOD >= config_write_after) begin
        frames_made++;
        config_write_frame = frames_made;
        frame_bytes[frames_made] = {8'h00, 6'd0, config_write_value, 8'h01, 8'h40};
        frame_echo[frames_made] = 0;
        frame_done[frames_made] = 0;
        frame_lost[frames_made] = 0;
        ring_start(frames_made, now);
      end else if (now + 1 >= ring_allowed_edge && ring_queue.size() > 0 &&
                   now + 1 >= frame_start_at[ring_queue[0]]) begin
        ring_start(ring_queue.pop_front(), now);
      end else begin
        ring_in_valid <= 1'b0;
        ring_port_frame = -1;
      end
    end
    ring_edges = now + 1;
  end

  // RING CALLS
  task automatic ring_send(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2, input logic [7:0] b3,
                           input bit echo, output int frame);
    frames_made++;
    if (frames_made >= MAX_FRAMES)
      abort("too many ring frames");
    frame = frames_made;
    frame_bytes[frame] = {b3, b2, b1, b0};
    frame_echo[frame] = echo;
    frame_done[frame] = 0;
    frame_lost[frame] = 0;
    frame_start_edge[frame] = -1;
    frame_start_at[frame] = -1;
    ring_queue.push_back(frame);
  endtask

  // A frame whose byte 3 falls on a given ring edge. The port must be free
  // from a cycle before, so a late start is reported by the caller.
  task automatic ring_send_at(input logic [7:0] address, input logic [15:0] data, input longint byte3_edge,
                              output int frame);
    frames_made++;
    if (frames_made >= MAX_FRAMES)
      abort("too many ring frames");
    frame = frames_made;
    frame_bytes[frame] = {data[15:8], data[7:0], address, 8'h40};
    frame_echo[frame] = 0;
    frame_done[frame] = 0;
    frame_lost[frame] = 0;
    frame_start_edge[frame] = -1;
    frame_start_at[frame] = byte3_edge - 3;
    ring_queue.push_back(frame);
  endtask

  // A read whose byte 2 falls on a given ring edge. The port must be free
  // from a cycle before, so a late start is reported by the caller.
  task automatic ring_read_at(input logic [7:0] address, input longint byte2_edge, output int frame);
    frames_made++;
    if (frames_made >= MAX_FRAMES)
      abort("too many ring frames");
    frame = frames_made;
    frame_bytes[frame] = {8'h00, 8'h00, address, 8'h80};
    frame_echo[frame] = 0;
    frame_done[frame] = 0;
    frame_lost[frame] = 0;
    frame_start_edge[frame] = -1;
    frame_start_at[frame] = byte2_edge - 2;
    ring_queue.push_back(frame);
  endtask

  task automatic ring_wait(input int frame);
    int waited;
    waited = 0;
    while (!frame_done[frame]) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400)
        abort($sformatf("ring frame %0d got no reply", frame));
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    int frame;
    ring_send(8'h80, address, 8'h00, 8'h00, 0, frame);
    ring_wait(frame);
    if (frame_lost[frame])
      abort("ring read lost outside a ring reset");
    value = frame_reply[frame][31:16];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    int frame;
    ring_send(8'h40, address, data[7:0], data[15:8], 0, frame);
    ring_wait(frame);
    if (frame_lost[frame])
      abort("ring write lost outside a ring reset");
  endtask

  // CLOCKS
  initial begin : core_clock
    real period;
    real high;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period) || period <= 0.0)
      period = 0.709;
    high = $floor(period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin : ring_clock
    ring_clk = 1'b0;
    #(RING_PHASE) ring_clk = 1'b1;
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD / 2.0) ring_clk = 1'b1;
    end
  end

  // RESETS
  // A reset pin changes a fixed time after a clock edge, never on one.
  task automatic pulse_core_reset(input real after_edge);
    @(posedge clk);
    #(after_edge);
    rst_n = 1'b0;
    #(RESET_CYCLES * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input real after_edge);
    @(posedge ring_clk);
    #(after_edge);
    ring_rst_n = 1'b0;
    ring_reset_start();
    #(RESET_CYCLES * RING_PERIOD);
    ring_rst_n = 1'b1;
    ring_reset_end();
  endtask

  // CONFIG returns to 0x0003 with a ring reset. A CU that needs it waits
  // for the release plus the settling time, unless the value stays.
  task automatic ring_reset_start();
    ring_fall_time = $realtime;
    flag_ring_reset($realtime);
    if (config_value != 2'd3) begin
      config_value = 2'd3;
      config_time = 1.0e12;
    end
    config_write_frame = -1;
  endtask

  task automatic ring_reset_end();
    ring_release_time = $realtime;
    ring_load_first = longint'($floor(($realtime - RING_PHASE) / RING_PERIOD)) + FIRST_LOAD;
    if (config_time > $realtime)
      config_time = $realtime;
  endtask

  // The pins fall just after time zero, so that the asynchronous clears
  // see an edge even when every register starts unknown.
  task automatic power_up();
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_reset_start();
    config_value = 2'd3;
    config_time = 1.0e12;
    fork
      begin
        #(RESET_CYCLES * period_ns + period_ns / 3.0);
        rst_n = 1'b1;
      end
      begin
        #(RESET_CYCLES * RING_PERIOD + 1.3);
        ring_rst_n = 1'b1;
        ring_reset_end();
      end
    join
  endtask

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_ns(input real target);
    if (target > $realtime)
      #(target - $realtime);
  endtask

  task automatic wait_accepted(input int job);
    while (desc_next <= job)
      @(negedge clk);
  endtask

  task automatic wait_drained();
    while (desc_next < job_count || res_pending.size() > 0)
      @(negedge clk);
  endtask

  task automatic start_traffic();
    @(negedge clk);
    traffic_on = 1;
  endtask

  // With +together the first window waits for the first descriptor, which
  // waits for the configuration. Otherwise the windows fill the slots while
  // the descriptors wait, and each descriptor then waits for its window.
  task automatic start_stream();
    win_after_desc = together;
    start_traffic();
  endtask

  // TESTS
  // A sustained stream takes a CU every N0 frames, as whole candidates per
  // lane allow.
  task automatic run_workload();
    int set;
    load_set("uni16", set);
    add_set(set, PRESENT_EAGER, REC_EARLY);
    start_stream();
    wait_drained();
    if (uni16_interval_max < 0)
      fail("no steady-state interval between uni 16x16 CUs was measured");
    else if (uni16_interval_max > N0 * FRAME_U)
      fail($sformatf("uni 16x16 CUs accepted every %0d cycles, more than %0d", uni16_interval_max, N0 * FRAME_U));
    if (uni16_latency_max < 0)
      fail("no uni 16x16 latency was measured");
  endtask

  task automatic run_bi16();
    int set;
    int bound;
    load_set("bi16", set);
    add_set(set, PRESENT_EAGER, REC_EARLY);
    start_stream();
    wait_drained();
    bound = N0 * FRAME_B;
    if (bi16_interval_max < 0)
      fail("no steady-state interval between bi 16x16 CUs was measured");
    else if (bi16_interval_max > bound)
      fail($sformatf("bi 16x16 CUs accepted every %0d cycles, more than %0d", bi16_interval_max, bound));
    if (bi16_latency_max < 0)
      fail("no bi 16x16 latency was measured");
    else if (bi16_latency_max != bi16_latency_min)
      fail($sformatf("bi 16x16 latency ranges from %0d to %0d cycles", bi16_latency_min, bi16_latency_max));
  endtask

  task automatic run_classes();
    int set;
    int changes;
    int repeats;
    load_set("classes", set);
    changes = 0;
    repeats = 0;
    for (int i = 0; i < set_size[set]; i++) begin
      int cu;
      int mode;
      int late;
      cu = set_first[set] + i;
      mode = PRESENT_EAGER;
      late = 0;
      if (i > 0 && cu_bi[cu] != cu_bi[cu - 1]) begin
        case (changes % 3)
          0: mode = PRESENT_LIMIT;
          1: mode = PRESENT_SAME;
          default: mode = PRESENT_EAGER;
        endcase
        changes++;
      end else if (i > 0) begin
        // same class: on the limit, or 1 to P-1 cycles late
        late = repeats % frame_of(cu_bi[cu]);
        mode = (late == 0) ? PRESENT_EAGER : PRESENT_LATE;
        repeats++;
      end
      add_job(cu, mode, REC_EARLY, 0);
      job_late[job_count - 1] = late;
    end
    start_traffic();
    wait_drained();
    for (int pair = 0; pair < 4; pair++)
      if (class_pairs[pair] == 0)
        fail($sformatf("the classes set has no %s CU followed by a %s CU",
                       pair / 2 ? "B" : "U", pair % 2 ? "B" : "U"));
    if (limit_change_accepts == 0)
      fail("no descriptor raised on the first allowed cycle after a class change was accepted there");
    if (late_accepts == 0)
      fail("no CU of the same class was accepted a few cycles after the limit");
    $display("classes: %0d acceptances checked to the cycle, %0d raised on the limit after a class change, %0d late by 1 to P-1",
             exact_accepts, limit_change_accepts, late_accepts);
  endtask

  task automatic run_slots();
    int          first;
    int          settle_min;
    int          settle_max;
    int          set;
    int          count;
    logic [15:0] status;
    longint      held_from;
    load_set("uni16", set);
    count = (set_size[set] < 12) ? set_size[set] : 12;
    if (count < 8)
      abort("the uni16 set is too short for the slot test");
    for (int i = 0; i < count; i++)
      add_job(set_first[set] + i, PRESENT_EAGER, REC_EARLY, 0);
    inject_job = 7;
    inject_after = 3;
    desc_enable = 0;
    start_traffic();

    // five windows in, the sixth waits
    while (!(win_job == SLOTS && win_valid))
      @(negedge clk);
    held_from = cycle;
    ring_read(8'h02, status);
    wait_cycles(300);
    if (win_job != SLOTS || win_index != 0)
      fail("a sixth window beat was taken with all five slots full");
    if (window_stalls < 300)
      fail($sformatf("the sixth window was offered for only %0d cycles", window_stalls));
    $display("slots: sixth window held off for %0d cycles", cycle - held_from);

    desc_enable = 1;
    wait_drained();
    if (!inject_taken)
      fail("the beat with a wrong slot field was never taken");
    wait_until_ns($realtime + STATUS_AGE + 50.0);
    ring_read(8'h02, status);
    if (status[0] !== 1'b1)
      fail("STATUS.slot_error not set after a beat for the wrong slot");

    // Windows just in time: each descriptor waits at the port while its
    // window streams in behind the previous CU's lane reads.
    win_just_in_time = 1;
    first = job_count;
    for (int i = 0; i < 8; i++)
      add_job(set_first[set] + (count + i) % set_size[set], PRESENT_EAGER, REC_EARLY, 0);
    wait_drained();
    win_just_in_time = 0;
    settle_min = 1000000;
    settle_max = 0;
    for (int job = first; job < job_count; job++) begin
      if (job_accept[job] - job_win_end[job] < settle_min)
        settle_min = int'(job_accept[job] - job_win_end[job]);
      if (job_accept[job] - job_win_end[job] > settle_max)
        settle_max = int'(job_accept[job] - job_win_end[job]);
    end
    $display("slots: windows just in time, accepted %0d to %0d cycles after their last beat", settle_min, settle_max);

    overrun_rec_queue();
    wait_until_ns($realtime + STATUS_AGE + 50.0);
    ring_read(8'h02, status);
    if (status[1] !== 1'b1)
      fail("STATUS.rec_overflow not set after an overrun of the rec_ queue");

    // both error bits stay until a core reset
    pulse_core_reset(period_ns * 0.5);
    wait_until_ns($realtime + STATUS_AGE + 50.0);
    ring_read(8'h02, status);
    if (status !== 16'h0000)
      fail($sformatf("STATUS %h after a core reset, expected 0000", status));
  endtask

  // Sixteen partial line-buffer beats on consecutive cycles overrun the
  // rec_ queue on purpose, so the rate rule is off for them.
  task automatic overrun_rec_queue();
    @(negedge clk);
    while (rst_n !== 1'b1 || cycle + 1 < rec_allowed_edge || rec_plan_edge.size() > 0)
      @(negedge clk);
    rec_burst = 1;
    overrun_start = $realtime;
    overrun_end = $realtime + 20 * period_ns;
    flag_set_window(OVERFLOW_FLAG, overrun_start, overrun_end);
    rec_burst_left = 16;
    wait_cycles(20);
    rec_burst = 0;
  endtask

  task automatic run_rows();
    int set;
    int pattern [6];
    pattern = '{1, 0, 2, 0, 3, 4};
    load_set("rows", set);
    for (int i = 0; i < set_size[set]; i++) begin
      int step;
      step = pattern[i % 6];
      add_job(set_first[set] + i, PRESENT_EAGER, step == 0 ? REC_EARLY : REC_AIM, step == 0 ? 0 : step - 1);
    end
    start_traffic();
    wait_drained();
    if (rec_on_accept == 0)
      fail("no rec_ group ended in its CU's acceptance cycle");
    if (rec_after_accept == 0)
      fail("no rec_ beat came in the cycle after an acceptance");
    if (line_max_column[set] < 8191 || line_partial[set] == 0)
      fail($sformatf("the rows set reaches column %0d with %0d partial line-buffer beats, not a whole 8,192-sample row",
                     line_max_column[set], line_partial[set]));
    $display("rows: %0d groups ended on the acceptance cycle, %0d beats right after one, %0d partial line-buffer beats",
             rec_on_accept, rec_after_accept, line_partial[set]);
  endtask

  // Flat class B CUs that tie on every cost, then pairs of CUs at one column:
  // the first group ends just before its CU's acceptance and the second starts
  // just after it, so the second CU's first beat, which rewrites the first
  // CU's word, waits in the queue behind a partial word held up by the
  // template cycles.
  task automatic run_straddle();
    int set;
    int ties;
    load_set("ties", ties);
    load_set("straddle", set);
    add_set(ties, PRESENT_EAGER, REC_EARLY);
    for (int i = 0; i < set_size[set]; i++)
      add_job(set_first[set] + i, PRESENT_EAGER, (i % 2 == 0) ? REC_AIM : REC_EARLY,
              (i % 2 == 0) ? STRADDLE_CYCLES : 0);
    start_traffic();
    wait_drained();
    if (rec_straddles < set_size[set] / 2)
      fail($sformatf("only %0d of %0d rec_ group pairs met across an acceptance", rec_straddles,
                     set_size[set] / 2));
    $display("straddle: %0d rec_ group pairs met across an acceptance", rec_straddles);
  endtask

  task automatic run_backpressure();
    int set;
    load_set("classes", set);
    res_mode = RES_BURSTS;
    add_set(set, PRESENT_EAGER, REC_EARLY);
    start_traffic();
    wait_drained();
    if (credit_stalls == 0)
      fail("the three result credits never ran out");
    $display("backpressure: %0d cycles with a descriptor held by the result credits", credit_stalls);
  endtask

  // CONFIG changes only while no descriptor waits at the port, and the
  // last write of a burst sets what the next CU needs, so that CU shows
  // whether the last value arrived.
  task automatic config_burst();
    int          frame;
    logic [1:0]  final_value;
    if (desc_next >= job_count)
      return;
    desc_limit = desc_next;
    while (desc_valid)
      @(negedge clk);
    final_value = 2'(cu_config(job_cu[desc_next]));
    for (int i = 1; i <= 4; i++)
      ring_send(8'h40, 8'h01, {6'd0, final_value ^ 2'(i)}, 8'h00, 0, frame);
    ring_wait(frame);
    desc_limit = MAX_JOBS;
    config_bursts++;
  endtask

  task automatic ring_exercise(input int turn);
    logic [15:0] value;
    int          frame;
    int          choice;
    choice = (turn < 12) ? turn : random_below(12);
    case (choice)
      0: begin
        ring_read(8'h00, value);
        if (value !== 16'h0A7C)
          fail($sformatf("ID read %h", value));
      end
      1: ring_read(8'h01, value);
      2: ring_read(8'h02, value);
      3: begin
        ring_send(8'h40, 8'h01, 8'h00, 8'hA5, 1, frame);
        ring_wait(frame);
      end
      4: begin
        ring_write(8'h00, 16'h1234);
        ring_read(8'h00, value);
      end
      5: begin
        ring_write(8'h05, 16'hBEEF);
        ring_read(8'h05, value);
      end
      6: begin
        ring_send({2'd1, 6'(1 + random_below(63))}, 8'h01, {6'd0, ~config_value}, 8'h00, 0, frame);
        ring_wait(frame);
      end
      7: begin
        ring_send({2'd2, 6'(1 + random_below(63))}, 8'h00, 8'h12, 8'h34, 0, frame);
        ring_wait(frame);
      end
      8: begin
        ring_send({2'd0, 6'(random_below(64))}, 8'h01, 8'(random_word()), 8'(random_word()), 0, frame);
        ring_wait(frame);
      end
      10: config_burst();
      11: ring_write(8'h02, 16'(random_word()));
      default: begin
        ring_send({2'd3, 6'(random_below(64))}, 8'h01, 8'(random_word()), 8'(random_word()), 0, frame);
        ring_wait(frame);
      end
    endcase
  endtask

  task automatic quiet_status_check();
    logic [15:0] value;
    wait_until_ns($realtime + STATUS_AGE + 50.0);
    ring_read(8'h02, value);
    if (value[15:8] !== 8'(delivered_since_reset))
      fail($sformatf("STATUS counts %0d results, %0d were delivered since the core reset",
                     value[15:8], delivered_since_reset));
  endtask


  // CLEAR TESTS
  int clear_set;
  int clear_next_cu;

  function automatic string flag_text(input int state);
    case (state)
      0:       return "clear";
      1:       return "either";
      default: return "set";
    endcase
  endfunction

  function automatic string flag_name(input bit slot);
    if (slot)
      return "slot_error";
    return "rec_overflow";
  endfunction

  function automatic real max_time(input real a, input real b);
    return (a > b) ? a : b;
  endfunction

  task automatic wait_idle();
    wait_drained();
    while (ring_queue.size() > 0 || ring_tx_frame >= 0 || ring_flight.size() > 0 || config_write_pending)
      @(posedge ring_clk);
  endtask

  // A uni 16x16 CU whose window carries a beat for the wrong slot after
  // three good beats, on the given clk edge or as soon as it can go.
  task automatic wrong_slot_at(input longint at_edge);
    inject_job = job_count;
    inject_after = 3;
    inject_sent = 0;
    inject_taken = 0;
    inject_edge = at_edge;
    inject_taken_edge = -1;
    add_job(set_first[clear_set] + clear_next_cu % set_size[clear_set], PRESENT_EAGER, REC_EARLY, 0);
    clear_next_cu++;
    start_traffic();
  endtask

  task automatic wait_wrong_slot();
    int waited;
    waited = 0;
    while (!inject_taken) begin
      @(negedge clk);
      waited++;
      if (waited > 4000)
        abort("bench: the wrong-slot beat was never taken");
    end
    inject_edge = -1;
  endtask

  task automatic raise_flags(input bit slot, input bit overflow);
    wait_drained();
    if (overflow)
      overrun_rec_queue();
    if (slot) begin
      wrong_slot_at(-1);
      wait_wrong_slot();
    end
    wait_drained();
  endtask

  task automatic status_write(input logic [15:0] data, output real byte3);
    int frame;
    ring_send(8'h40, 8'h02, data[7:0], data[15:8], 0, frame);
    ring_wait(frame);
    if (frame_lost[frame])
      abort("ring write lost outside a ring reset");
    byte3 = ring_edge_time(frame_start_edge[frame] + 3);
  endtask

  task automatic check_start(input int frame, input longint byte3_edge);
    if (frame_start_edge[frame] != byte3_edge - 3)
      fail($sformatf("bench: a timed ring frame started on edge %0d, not %0d", frame_start_edge[frame],
                     byte3_edge - 3));
  endtask

  // 0 clear, 1 either, 2 set
  task automatic expect_flags(input int slot, input int overflow, input string what, output logic [15:0] value);
    ring_read(8'h02, value);
    if ((slot == 0 && value[0] !== 1'b0) || (slot == 2 && value[0] !== 1'b1) ||
        (overflow == 0 && value[1] !== 1'b0) || (overflow == 2 && value[1] !== 1'b1))
      fail($sformatf("STATUS %h %s, expected slot_error %s and rec_overflow %s", value, what, flag_text(slot),
                     flag_text(overflow)));
  endtask

  // single writes, idle and mid-traffic
  task automatic clear_basic();
    real         byte3;
    logic [15:0] value;
    logic [15:0] writes [5];
    int          slot_after [5];
    int          overflow_after [5];
    int          first;
    int          first_delivered;
    int          results_before;
    int          frame;

    raise_flags(1, 1);
    wait_until_ns($realtime + STATUS_AGE + 50.0);
    expect_flags(2, 2, "with both flags raised", value);

    // frames that only pass or read
    ring_send(8'h41, 8'h02, 8'h03, 8'h00, 0, frame);
    ring_send(8'h00, 8'h02, 8'h03, 8'h00, 0, frame);
    ring_send(8'hC0, 8'h02, 8'h03, 8'h00, 0, frame);
    ring_send(8'h80, 8'h02, 8'h03, 8'h00, 0, frame);
    ring_wait(frame);
    wait_until_ns(ring_edge_time(frame_start_edge[frame] + 3) + clear_read_delay());
    expect_flags(2, 2, "after frames to STATUS for another node, of operation 0 and 3, and a read", value);

    writes = '{16'h0000, 16'hA500, 16'h0001, 16'hFF00, 16'h5AFE};
    slot_after = '{2, 2, 0, 0, 0};
    overflow_after = '{2, 2, 2, 2, 0};
    for (int i = 0; i < 5; i++) begin
      status_write(writes[i], byte3);
      wait_until_ns(byte3 + clear_read_delay());
      expect_flags(slot_after[i], overflow_after[i], $sformatf("after a write of %h", writes[i]), value);
      if (value[15:8] !== 8'(delivered_since_reset))
        fail($sformatf("STATUS counts %0d results after a write of %h, %0d were delivered", value[15:8], writes[i],
                       delivered_since_reset));
    end

    // mid-traffic
    overrun_rec_queue();
    first = job_count;
    first_delivered = delivered_total;
    for (int i = 0; i < 12; i++) begin
      add_job(set_first[clear_set] + clear_next_cu % set_size[clear_set], PRESENT_EAGER, REC_EARLY, 0);
      clear_next_cu++;
    end
    inject_job = first + 3;
    inject_after = 3;
    inject_sent = 0;
    inject_taken = 0;
    inject_edge = -1;
    start_traffic();
    wait_wrong_slot();
    wait_accepted(first + 3);
    results_before = delivered_total;
    status_write(16'h0003, byte3);
    if (desc_next >= job_count || delivered_total == results_before)
      fail("bench: the clear in mid-traffic did not meet CUs in flight");
    wait_until_ns(byte3 + clear_read_delay());
    expect_flags(0, 0, "after a clear in mid-traffic", value);
    wait_drained();
    $display("ring: STATUS writes of zero, of bits 15:8 and of one flag, and a clear with %0d of 12 results delivered",
             results_before - first_delivered);
  endtask

  // A wrong-slot beat on each clk edge from four before the clear's landing
  // edge to three after. The event wins on the landing edge itself.
  task automatic clear_event_sweep();
    int          frame;
    int          offset;
    longint      byte3;
    longint      landing;
    longint      target;
    logic [15:0] value;

    for (int point = 0; point < 8; point++) begin
      offset = point - 4;
      wait_idle();
      byte3 = ring_edges + 12 + point % ROUND_CYCLES;
      while (load_margin(byte3) < 0.05)
        byte3++;
      landing = clear_landing(byte3);
      target = landing + offset;
      wrong_slot_at(target);
      ring_send_at(8'h02, 16'h0001, byte3, frame);
      ring_wait(frame);
      wait_wrong_slot();
      wait_drained();
      check_start(frame, byte3);
      if (inject_taken_edge != target)
        fail($sformatf("bench: the wrong-slot beat went on clk edge %0d, not %0d", inject_taken_edge, target));
      wait_until_ns(ring_edge_time(byte3) + clear_read_delay());
      expect_flags((offset >= 0) ? 2 : 0, flag_state[OVERFLOW_FLAG],
                   $sformatf("with a wrong-slot beat %0d clk edges from the landing edge of a clear taken %0d ring cycles after byte 3",
                             offset, ring_load_after(byte3) - byte3), value);
    end
    $display("ring: clear against a wrong-slot beat at clk edges -4 to +3 of the landing");
  endtask

  // The overrun of the rec_ queue placed so that its last beat sets
  // rec_overflow on the given clk edge. Partial words drain one every three
  // cycles, so the sixteenth beat of the burst falls between two writes and
  // finds the queue full.
  task automatic overrun_setting_at(input longint set_edge);
    while (cycle < set_edge - 18)
      @(negedge clk);
    if (cycle != set_edge - 18 || rst_n !== 1'b1 || cycle + 1 < rec_allowed_edge || rec_plan_edge.size() > 0)
      abort("bench: the timed overrun of the rec_ queue cannot start on its edge");
    rec_burst = 1;
    overrun_start = $realtime;
    overrun_end = clk_edge_time(set_edge);
    flag_set_window(OVERFLOW_FLAG, overrun_start, overrun_end);
    rec_burst_left = 16;
    wait_cycles(20);
    rec_burst = 0;
  endtask

  // An overrun whose last overflowing beat sets rec_overflow one clk edge
  // before the landing of a clear of that flag, on it and one after. The
  // event wins on the landing edge itself.
  task automatic clear_overflow_sweep();
    int          frame;
    int          offset;
    longint      byte3;
    longint      landing;
    logic [15:0] value;

    for (int point = 0; point < 3; point++) begin
      offset = point - 1;
      wait_idle();
      byte3 = ring_edges + 12 + point;
      while (load_margin(byte3) < 0.05)
        byte3++;
      landing = clear_landing(byte3);
      ring_send_at(8'h02, 16'h0002, byte3, frame);
      overrun_setting_at(landing + offset);
      ring_wait(frame);
      check_start(frame, byte3);
      wait_until_ns(ring_edge_time(byte3) + clear_read_delay());
      expect_flags(flag_state[SLOT_FLAG], (offset >= 0) ? 2 : 0,
                   $sformatf("with the last overflowing rec_ beat %0d clk edges from the landing edge of a clear taken %0d ring cycles after byte 3",
                             offset, ring_load_after(byte3) - byte3), value);
    end
    $display("ring: clear against an overflowing rec_ beat at clk edges -1 to +1 of the landing");
  endtask

  // Two clears, the first with byte 3 on a load edge so that it waits a
  // round, and the second 5 to 12 ring cycles later. The wrong-slot beat
  // comes after the first landing, or between the writes when the second
  // joins the first.
  task automatic two_clears();
    int          first_frame;
    int          second_frame;
    longint      first;
    longint      second;
    longint      first_landing;
    longint      second_landing;
    longint      event_edge;
    int          joined;
    logic [15:0] value;

    joined = 0;
    for (int point = 0; point < 8; point++) begin
      wait_idle();
      first = ring_load_after(ring_edges + 10);
      second = first + 5 + point;
      first_landing = clear_landing(first);
      second_landing = clear_landing(second);
      if (second_landing > first_landing) begin
        event_edge = first_landing + 2;
      end else begin
        event_edge = clk_edge_after(ring_edge_time(first)) + 20;
        joined++;
      end
      wrong_slot_at(event_edge);
      ring_send_at(8'h02, 16'h0003, first, first_frame);
      ring_send_at(8'h02, 16'h0001, second, second_frame);
      ring_wait(second_frame);
      wait_wrong_slot();
      wait_drained();
      check_start(first_frame, first);
      check_start(second_frame, second);
      if (inject_taken_edge != event_edge)
        fail($sformatf("bench: the wrong-slot beat went on clk edge %0d, not %0d", inject_taken_edge, event_edge));
      wait_until_ns(ring_edge_time(second) + clear_read_delay());
      expect_flags(0, 0, $sformatf("363 ns after the second of two clears %0d ring cycles apart, with a wrong-slot beat between them",
                                   second - first), value);
    end
    if (joined != 1)
      fail($sformatf("bench: %0d of the second clears joined the first", joined));
    $display("ring: two clears 5 to 12 ring cycles apart, one joined");
  endtask

  task automatic run_clears();
    ring_gap_max = 0;
    config_early = 0;
    load_set("uni16", clear_set);
    ring_write(8'h01, 16'h0003);
    clear_basic();
    clear_event_sweep();
    clear_overflow_sweep();
    two_clears();
  endtask

  // flag raised as soon as allowed
  task automatic early_event(input bit slot, output real lo, output real hi);
    if (slot) begin
      wrong_slot_at(-1);
      wait_wrong_slot();
      lo = clk_edge_time(inject_taken_edge);
      hi = lo;
    end else begin
      overrun_rec_queue();
      lo = overrun_start;
      hi = overrun_end;
    end
  endtask

  // clear against an error window
  function automatic int clear_against(input longint landing, input real lo, input real hi);
    if (hi < clk_edge_time(landing - 1) - TIME_EPS)
      return 0;
    if (lo >= clk_edge_time(landing + 1) - TIME_EPS)
      return 2;
    return 1;
  endfunction

  // ring reset against a clear
  function automatic int ring_reset_outcome(input longint byte3, input longint load, input longint landing,
                                            input real fall);
    real load_time;
    load_time = ring_edge_time(load);
    if (fall < ring_edge_time(byte3)) begin
      if (fall > ring_edge_time(byte3) - RING_PERIOD && load_time <= fall + 2.0 * RING_PERIOD)
        return 1;
      return 2;
    end
    if (load_time > fall + 2.0 * RING_PERIOD)
      return 2;
    if (clk_edge_time(landing + 1) <= fall)
      return 0;
    return 1;
  endfunction

  // Core reset at sixteen points around a clear of both flags, from 26 ns
  // before its byte 3 to past its latest landing, with one flag raised as
  // soon as the core is out of reset and the other after the bound.
  task automatic clear_core_sweep();
    int          frame;
    int          expected;
    int          outcomes [3];
    bit          slot_early;
    longint      byte3;
    longint      landing;
    real         byte3_time;
    real         release_time;
    real         fall;
    real         bound;
    real         early_lo;
    real         early_hi;
    real         late_lo;
    real         late_hi;
    logic [15:0] value;

    outcomes = '{0, 0, 0};
    for (int point = 0; point < 16; point++) begin
      slot_early = point % 2 == 0;
      wait_idle();
      byte3 = ring_edges + 12 + 2 * (point % 3);
      byte3_time = ring_edge_time(byte3);
      landing = clear_landing(byte3);
      bound = byte3_time + clear_latest();
      ring_send_at(8'h02, 16'h0003, byte3, frame);
      fall = clear_of_edges(byte3_time - 26.0 + 6.7 * point - RESET_CYCLES * period_ns);
      wait_until_ns(fall);
      rst_n = 1'b0;
      #(RESET_CYCLES * period_ns);
      rst_n = 1'b1;
      release_time = $realtime;
      early_event(slot_early, early_lo, early_hi);
      wait_until_ns(max_time(bound, $realtime) + 2.0);
      early_event(!slot_early, late_lo, late_hi);
      ring_wait(frame);
      check_start(frame, byte3);
      wait_drained();
      wait_until_ns(max_time(byte3_time + clear_read_delay(), $realtime + STATUS_AGE + 50.0));

      if (release_time <= byte3_time)
        expected = clear_against(landing, early_lo, early_hi);
      else if (release_time < bound)
        expected = (early_lo >= bound) ? 2 : 1;
      else
        expected = 2;
      outcomes[expected]++;
      expect_flags(slot_early ? expected : 2, slot_early ? 2 : expected,
                   $sformatf("after a core reset released %0.2f ns from byte 3 of a clear, %s raised %0.2f ns after release",
                             release_time - byte3_time, flag_name(slot_early), early_lo - release_time), value);
    end
    $display("reset_core: 16 core resets across a clear, the early flag clear at %0d, either at %0d and set at %0d points",
             outcomes[0], outcomes[1], outcomes[2]);
  endtask

  // Ring reset, or both resets, at sixteen points of a clear of both flags.
  // The first eight take the clear three ring cycles after byte 3, the
  // others six. A ring reset alone meets a flag raised before the clear, and
  // both resets one raised as soon as the core is out of reset. The other
  // flag rises after the bound and the ring release.
  task automatic clear_ring_sweep(input bit core);
    int          frame;
    int          expected;
    int          outcomes [3];
    bit          slot_early;
    longint      byte3;
    longint      load;
    longint      landing;
    real         byte3_time;
    real         fall;
    real         bound;
    real         early_lo;
    real         early_hi;
    real         late_lo;
    real         late_hi;
    real         core_release;
    string       name;
    logic [15:0] value;

    if (core)
      name = "both resets";
    else
      name = "a ring reset";
    outcomes = '{0, 0, 0};
    for (int point = 0; point < 16; point++) begin
      slot_early = point % 2 == 0;
      wait_idle();
      if (!core) begin
        raise_flags(slot_early, !slot_early);
        early_lo = slot_early ? clk_edge_time(inject_taken_edge) : overrun_start;
        early_hi = slot_early ? early_lo : overrun_end;
        wait_idle();
      end
      load = ring_load_after(ring_edges + 12);
      byte3 = (point < 8) ? load - 3 : load - ROUND_CYCLES;
      byte3_time = ring_edge_time(byte3);
      landing = clear_landing(byte3);
      bound = byte3_time + clear_latest();
      ring_send_at(8'h02, 16'h0003, byte3, frame);
      fall = clear_of_edges(byte3_time - 8.0 + ((point < 8) ? 6.3 : 10.3) * (point % 8));
      wait_until_ns(fall);
      fork
        pulse_resets_now(core, 1);
        if (core) begin
          #(RESET_CYCLES * period_ns + 0.01);
          core_release = $realtime;
          early_event(slot_early, early_lo, early_hi);
        end
      join
      ring_wait(frame);
      wait_until_ns(max_time(bound, $realtime) + 2.0);
      early_event(!slot_early, late_lo, late_hi);
      wait_drained();
      wait_until_ns(max_time(max_time(byte3_time + clear_read_delay(), $realtime + STATUS_AGE + 50.0),
                             ring_release_time + 10.0 * RING_PERIOD + STATUS_AGE + 50.0));

      expected = ring_reset_outcome(byte3, load, landing, fall);
      if (core && expected != 1)
        expected = 2;
      else if (core)
        expected = (byte3_time + clear_latest() > core_release && early_lo < bound) ? 1 : 2;
      outcomes[expected]++;
      expect_flags(slot_early ? expected : 2, slot_early ? 2 : expected,
                   $sformatf("after %s %0.2f ns from byte 3 of a clear taken %0d ring cycles later", name,
                             fall - byte3_time, load - byte3), value);
    end
    $display("%s: 16 resets across a clear, the early flag clear at %0d, either at %0d and set at %0d points",
             core ? "reset_both" : "reset_ring", outcomes[0], outcomes[1], outcomes[2]);
  endtask

  // Byte 3 of a clear on the first ring edge after rst_n rises, from a frame
  // started during the reset. The flags rise as soon as the core is out of
  // reset, and the clear is taken one or six ring cycles later.
  task automatic clear_after_core_reset();
    int          frame;
    longint      byte3;
    longint      landing;
    real         byte3_time;
    real         fall;
    logic [15:0] value;

    for (int point = 0; point < 2; point++) begin
      wait_idle();
      byte3 = ring_load_after(ring_edges + 12) - ((point == 0) ? 1 : ROUND_CYCLES);
      byte3_time = ring_edge_time(byte3);
      landing = clear_landing(byte3);
      ring_send_at(8'h02, 16'h0003, byte3, frame);
      fall = clear_of_edges(byte3_time - 0.9 - RESET_CYCLES * period_ns);
      wait_until_ns(fall);
      rst_n = 1'b0;
      #(RESET_CYCLES * period_ns);
      rst_n = 1'b1;
      if ($realtime >= byte3_time || $realtime < byte3_time - RING_PERIOD)
        fail("bench: byte 3 of the clear is not on the first ring edge after the core reset");
      wrong_slot_at(-1);
      wait_wrong_slot();
      if (point == 1)
        overrun_rec_queue();
      if (inject_taken_edge >= landing - 1 || (point == 1 && overrun_end >= clk_edge_time(landing - 1)))
        fail("bench: the flags rose after the clear landed");
      ring_wait(frame);
      check_start(frame, byte3);
      wait_drained();
      wait_until_ns(byte3_time + clear_read_delay());
      expect_flags(0, (point == 1) ? 0 : flag_state[OVERFLOW_FLAG],
                   $sformatf("after a clear with byte 3 on the first ring edge after a core reset, taken %0d ring cycles later",
                             ring_load_after(byte3) - byte3), value);
    end
  endtask

  // A clear in the first frame allowed after a ring reset, or after both
  // resets, with both flags raised after the release and before it lands.
  task automatic clear_after_ring_reset(input bit core);
    int          frame;
    longint      byte3;
    longint      landing;
    logic [15:0] value;

    wait_idle();
    if (!core)
      raise_flags(1, 1);
    @(posedge ring_clk);
    #(RING_PERIOD * 0.37);
    ring_send(8'h40, 8'h02, 8'h03, 8'h00, 0, frame);
    fork
      pulse_resets_now(core, 1);
      begin
        if (core)
          #(RESET_CYCLES * period_ns + 0.01);
        else
          #(RESET_CYCLES * RING_PERIOD + 0.01);
        raise_flags(1, 1);
      end
    join
    ring_wait(frame);
    if (frame_lost[frame] || frame_start_edge[frame] != ring_allowed_edge)
      fail("the clear queued during the ring reset did not go in the first allowed cycle");
    byte3 = frame_start_edge[frame] + 3;
    landing = clear_landing(byte3);
    if (inject_taken_edge >= landing - 1 || overrun_end >= clk_edge_time(landing - 1))
      fail("bench: the flags rose after the clear landed");
    wait_drained();
    wait_until_ns(ring_edge_time(byte3) + clear_read_delay());
    if (core)
      expect_flags(0, 0, "after a clear in the first frame allowed after both resets", value);
    else
      expect_flags(0, 0, "after a clear in the first frame allowed after a ring reset", value);
  endtask

  task automatic run_ring();
    int set;
    int directed;
    int turn;
    load_set("config", set);
    load_set("bench_config", directed);
    ring_gap_max = 3;
    config_early = 1;
    add_set(set, PRESENT_EAGER, REC_EARLY);
    add_set(directed, PRESENT_EAGER, REC_EARLY);
    start_traffic();
    turn = 0;
    while (desc_next < job_count || res_pending.size() > 0) begin
      ring_exercise(turn);
      turn++;
      repeat (random_below(5)) @(posedge ring_clk);
    end
    quiet_status_check();
    if (config_early_writes == 0)
      fail("no configuration write landed while the CU before it was in flight");
    if (config_bursts == 0)
      fail("no burst of configuration writes was sent");
    $display("ring: %0d frames, %0d configuration writes for CUs, %0d of them during the previous CU, %0d bursts, %0d STATUS reads",
             frames_made, config_writes, config_early_writes, config_bursts, status_reads);
    run_clears();
    $display("ring: %0d STATUS reads, %0d clears written", status_reads, status_clears);
  endtask

  // The configuration set, started at its first CU that does not use the
  // reset value, so a CU taken before the configuration crosses would differ.
  task automatic add_config_rotation(input int set);
    int start;
    start = 0;
    for (int i = 0; i < set_size[set]; i++)
      if (cu_config(set_first[set] + i) != 3) begin
        start = i;
        break;
      end
    for (int i = 0; i < set_size[set]; i++)
      add_job(set_first[set] + (start + i) % set_size[set], PRESENT_EAGER, REC_EARLY, 0);
  endtask

  // CUs of the directed set by CONFIG value. Their results differ between
  // CONFIG 0 and any other value.
  task automatic sort_directed(input int set, ref int by_config [4][$]);
    for (int i = 0; i < set_size[set]; i++)
      by_config[cu_config(set_first[set] + i)].push_back(set_first[set] + i);
    for (int value = 0; value < 4; value++)
      if (by_config[value].size() == 0)
        abort($sformatf("the directed set has no CU for CONFIG %0d", value));
  endtask

  // Either reset pin or both, from now, for the minimum length.
  task automatic pulse_resets_now(input bit core, input bit ring);
    if (core)
      rst_n = 1'b0;
    if (ring) begin
      ring_rst_n = 1'b0;
      ring_reset_start();
    end
    fork
      begin
        if (core) begin
          #(RESET_CYCLES * period_ns);
          rst_n = 1'b1;
        end
      end
      begin
        if (ring) begin
          #(RESET_CYCLES * RING_PERIOD);
          ring_rst_n = 1'b1;
          ring_reset_end();
        end
      end
    join
  endtask

  // Ring reset at sixteen points of a CONFIG write and its crossing. The
  // reset acts on ring edges, so the points fall on eight consecutive edges,
  // from the frame's third byte to a little more than one handshake round
  // after its last, each time at another phase of the ring period. The
  // second eight send the write three ring cycles later, so that it meets
  // the handshake at another point of its round. Before the write the core
  // holds neither the written nor the reset value, and the CU after the
  // reset gives a different result under each of the four values.
  task automatic config_ring_sweep(input int set);
    int          by_config [4][$];
    int          frame;
    int          landed;
    int          lost;
    logic [1:0]  held;
    logic [1:0]  written;
    real         byte3_time;
    real         target;
    logic [15:0] value;
    sort_directed(set, by_config);

    landed = 0;
    lost = 0;
    for (int phase = 0; phase < 16; phase++) begin
      held = 2'(phase % 3);
      written = 2'((phase + 1) % 3);
      ring_write(8'h01, {14'd0, held});
      wait_until_ns(config_time + CONFIG_SETTLE);

      repeat (3 * (phase / 8)) @(posedge ring_clk);
      ring_send(8'h40, 8'h01, {6'd0, written}, 8'h00, 0, frame);
      while (frame_start_edge[frame] < 0)
        @(posedge ring_clk);
      byte3_time = RING_PHASE + (frame_start_edge[frame] + 3) * RING_PERIOD;
      target = clear_of_edges(byte3_time - 2.0 * RING_PERIOD + 0.37 + (RING_SWEEP_STEP - RING_PERIOD) * phase +
                              RING_PERIOD * (phase % 8));
      wait_until_ns(target);
      if (config_value == written)
        landed++;
      pulse_resets_now(0, 1);
      ring_wait(frame);
      if (frame_lost[frame])
        lost++;

      ring_read(8'h01, value);
      if (value !== 16'h0003)
        fail($sformatf("CONFIG read %h after a ring reset %0.2f ns from byte 3 of a write of %0d, expected 0003",
                       value, target - byte3_time, written));
      if (config_value != 2'd3 || config_write_pending)
        fail("bench: CONFIG not back to its reset value after the ring reset");
      add_job(by_config[3][phase % by_config[3].size()], PRESENT_EAGER, REC_EARLY, 0);
      start_traffic();
      wait_drained();
    end

    // the crossing still carries a write
    add_job(by_config[0][0], PRESENT_EAGER, REC_EARLY, 0);
    start_traffic();
    wait_drained();
    quiet_status_check();
    if (landed == 0 || landed == 16)
      fail($sformatf("bench: the write landed before the ring reset at %0d of 16 points", landed));
    $display("reset_ring: 16 ring resets across a CONFIG write, which landed before %0d of them, %0d replies lost",
             landed, lost);
  endtask

  function automatic logic [15:0] status_now();
    return {8'(delivered_since_reset), 5'd0, flag_state[DESC_FLAG] == 2, flag_state[OVERFLOW_FLAG] == 2,
            flag_state[SLOT_FLAG] == 2};
  endfunction

  // STATUS around a reset at sixteen points after a result, while the new
  // count crosses to the ring. Both error bits are set beforehand, again
  // after every core reset. Every read until the snapshot has settled must
  // be one of the listed states, taken in order, so an older snapshot never
  // follows a newer one.
  task automatic status_sweep(input int set, input bit core, input bit ring, input real step,
                              ref int first_state [4]);
    string       name;
    string       listed;
    logic [15:0] states [4];
    logic [15:0] earlier;
    int          state_count;
    int          state;
    int          reads;
    int          first_errors;
    real         target;
    real         settled;
    logic [15:0] value;
    bit          found;
    int          next_cu;
    name = core ? (ring ? "core and ring" : "core") : "ring";
    next_cu = 0;

    for (int phase = 0; phase < 16; phase++) begin
      first_errors = errors;

      // error bits and a count
      if (core || phase == 0) begin
        overrun_rec_queue();
        inject_job = job_count;
        inject_after = 3;
        inject_sent = 0;
        inject_taken = 0;
        add_job(set_first[set] + next_cu % set_size[set], PRESENT_EAGER, REC_EARLY, 0);
        next_cu++;
        start_traffic();
        wait_drained();
        if (!inject_taken)
          fail("bench: the beat with a wrong slot field was never taken");
        wait_until_ns($realtime + STATUS_AGE + 50.0);
        ring_read(8'h02, value);
        if (value !== status_now())
          fail($sformatf("STATUS %h before the %s reset at point %0d, expected %h", value, name, phase,
                         status_now()));
      end
      earlier = status_now();

      // the next count crosses as the reset comes
      add_job(set_first[set] + next_cu % set_size[set], PRESENT_EAGER, REC_EARLY, 0);
      next_cu++;
      start_traffic();
      wait_drained();
      target = clear_of_edges(result_time + 0.37 + step * phase);
      if (target < $realtime)
        fail("bench: the reset point has already passed");
      state_count = 0;
      if (ring)
        states[state_count++] = 16'h0000;
      states[state_count++] = earlier;
      states[state_count++] = status_now();
      if (core)
        states[state_count++] = 16'h0000;
      listed = "";
      for (int i = 0; i < state_count; i++)
        listed = {listed, $sformatf(" %h", states[i])};
      wait_until_ns(target);
      pulse_resets_now(core, ring);
      settled = $realtime + STATUS_AGE + 50.0;

      state = 0;
      reads = 0;
      do begin
        ring_read(8'h02, value);
        found = 0;
        for (int i = state; i < state_count && !found; i++)
          if (value === states[i]) begin
            found = 1;
            state = i;
          end
        if (!found)
          fail($sformatf("STATUS %h after the %s reset at point %0d, expected one of%s from state %0d on",
                         value, name, phase, listed, state));
        if (reads == 0)
          first_state[state]++;
        reads++;
      end while ($realtime < settled);
      if (value !== states[state_count - 1])
        fail($sformatf("STATUS %h %0.0f ns after the %s reset at point %0d, expected %h", value,
                       $realtime - target, name, phase, states[state_count - 1]));
      if (value !== status_now())
        fail("bench: the last STATUS state disagrees with the bench's counts");
      if (errors > first_errors)
        $display("the errors above are from the %s reset at point %0d, %0.2f ns after the result",
                 name, phase, target - result_time);
    end
  endtask

  task automatic run_reset_core();
    int held;
    int set;
    int directed;
    int uni16;
    int by_config [4][$];
    int first_state [4];
    int frame;
    load_set("config", set);
    load_set("bench_config", directed);
    sort_directed(directed, by_config);

    // traffic, ending on CONFIG 0
    for (int i = 0; i < 4; i++)
      add_job(set_first[set] + i, PRESENT_EAGER, REC_EARLY, 0);
    add_job(by_config[0][0], PRESENT_EAGER, REC_EARLY, 0);
    add_job(by_config[0][1 % by_config[0].size()], PRESENT_EAGER, REC_EARLY, 0);
    add_job(by_config[3][0], PRESENT_EAGER, REC_EARLY, 0);
    desc_limit = 6;
    start_traffic();
    wait_accepted(5);

    // A result is held so that the reset meets res_valid high, and
    // desc_ready too when the next slot is resident.
    res_mode = RES_HOLD;
    held = 0;
    while (held < 200 && !(res_valid === 1'b1 && desc_ready === 1'b1)) begin
      @(negedge clk);
      held++;
    end
    if (res_valid !== 1'b1)
      fail("no result waiting when the core reset came");
    $display("reset_core: reset with res_valid %b, desc_ready %b, win_ready %b", res_valid, desc_ready, win_ready);

    // A ring read spans the core reset. The first CU after it needs
    // CONFIG 0, which the core must take from the ring before accepting.
    ring_send(8'h80, 8'h00, 8'h00, 8'h00, 0, frame);
    while (frame_start_edge[frame] < 0)
      @(posedge ring_clk);
    pulse_core_reset(period_ns * 0.37);
    res_mode = RES_HIGH;
    desc_limit = MAX_JOBS;
    add_job(by_config[0][0], PRESENT_EAGER, REC_EARLY, 0);
    add_config_rotation(set);
    start_traffic();
    ring_wait(frame);
    if (frame_lost[frame] || frame_reply[frame][31:16] !== 16'h0A7C)
      fail("ring read across the core reset failed");
    wait_drained();
    if (first_rec_after_release != core_release_edge + QUIET_CYCLES)
      fail($sformatf("first rec_ beat %0d cycles after release, not in the first allowed cycle",
                     first_rec_after_release - core_release_edge + 1));
    quiet_status_check();

    // core reset across a STATUS transfer
    load_set("uni16", uni16);
    first_state = '{0, 0, 0, 0};
    status_sweep(uni16, 1, 0, CORE_SWEEP_STEP, first_state);
    $display("reset_core: first STATUS read after a core reset gave the count before the last result at %0d, the last count at %0d and zero at %0d of 16 points",
             first_state[0], first_state[1], first_state[2]);

    // clears across a core reset
    clear_set = uni16;
    ring_gap_max = 0;
    clear_after_core_reset();
    clear_core_sweep();
  endtask

  task automatic run_reset_ring();
    int          set;
    int          directed;
    int          uni16;
    int          by_config [4][$];
    int          first_state [4];
    int          frame;
    int          first_three;
    logic [15:0] value;
    load_set("config", set);
    load_set("bench_config", directed);
    sort_directed(directed, by_config);
    ring_gap_max = 1;

    // reset value kept: traffic runs through
    for (int i = 0; i < set_size[set]; i++)
      if (cu_config(set_first[set] + i) == 3)
        add_job(set_first[set] + i, PRESENT_EAGER, REC_EARLY, 0);
    add_job(by_config[3][0], PRESENT_EAGER, REC_EARLY, 0);
    if (job_count < 3)
      abort("the config set needs two CUs with CONFIG 0x0003");
    start_traffic();
    wait_accepted(1);
    ring_send(8'h80, 8'h02, 8'h00, 8'h00, 0, frame);
    while (frame_start_edge[frame] < 0)
      @(posedge ring_clk);
    pulse_ring_reset(RING_PERIOD * 0.41);
    if (!frame_lost[frame])
      fail("bench: the frame in flight survived the ring reset");
    ring_send(8'h80, 8'h01, 8'h00, 8'h00, 0, frame);
    ring_wait(frame);
    if (frame_lost[frame] || frame_reply[frame][31:16] !== 16'h0003)
      fail($sformatf("CONFIG read %h after the ring reset, expected 0003", frame_reply[frame][31:16]));
    if (frame_start_edge[frame] != ring_allowed_edge)
      fail("the first frame after the ring reset missed the first allowed cycle");
    wait_drained();

    // CONFIG 0 in force and CUs in flight: the reset value must reach the core
    add_job(by_config[0][0], PRESENT_EAGER, REC_EARLY, 0);
    add_job(by_config[0][1 % by_config[0].size()], PRESENT_EAGER, REC_EARLY, 0);
    first_three = job_count;
    add_job(by_config[3][0], PRESENT_EAGER, REC_EARLY, 0);
    add_job(by_config[3][1 % by_config[3].size()], PRESENT_EAGER, REC_EARLY, 0);
    desc_limit = first_three;
    wait_accepted(first_three - 1);
    wait_cycles(5);
    if (res_pending.size() == 0)
      fail("nothing in flight when the ring reset came");
    pulse_ring_reset(RING_PERIOD * 0.73);
    desc_limit = MAX_JOBS;
    ring_read(8'h01, value);
    if (value !== 16'h0003)
      fail($sformatf("CONFIG read %h after the second ring reset, expected 0003", value));
    wait_drained();
    quiet_status_check();

    config_ring_sweep(set);

    // ring reset across a STATUS transfer
    load_set("uni16", uni16);
    first_state = '{0, 0, 0, 0};
    status_sweep(uni16, 0, 1, RING_SWEEP_STEP, first_state);
    $display("reset_ring: first STATUS read after a ring reset gave zero at %0d, the count before the last result at %0d and the core's value at %0d of 16 points",
             first_state[0], first_state[1], first_state[2]);

    // clears across a ring reset
    clear_set = uni16;
    ring_gap_max = 0;
    clear_after_ring_reset(0);
    clear_ring_sweep(0);
  endtask

  task automatic run_reset_both();
    int          set;
    int          directed;
    int          uni16;
    int          by_config [4][$];
    int          first_state [4];
    int          frame;
    real         target;
    real         hold_end;
    logic [1:0]  wanted;
    load_set("config", set);
    load_set("bench_config", directed);
    sort_directed(directed, by_config);

    // after the random start
    add_job(by_config[3][0], PRESENT_EAGER, REC_EARLY, 0);
    add_job(set_first[set], PRESENT_EAGER, REC_EARLY, 0);
    start_traffic();
    wait_drained();

    // both resets together in mid-traffic, CONFIG 0 before
    for (int i = 0; i < set_size[set] && i < 4; i++)
      add_job(set_first[set] + i, PRESENT_EAGER, REC_EARLY, 0);
    add_job(by_config[0][0], PRESENT_EAGER, REC_EARLY, 0);
    add_job(by_config[0][1 % by_config[0].size()], PRESENT_EAGER, REC_EARLY, 0);
    desc_limit = job_count;
    start_traffic();
    wait_accepted(job_count - 1);
    wait_cycles(11);
    if (res_pending.size() == 0)
      fail("nothing in flight when both resets came");
    @(posedge ring_clk);
    wait_until_ns(clear_of_edges($realtime + RING_PERIOD * 0.58));
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_reset_start();
    fork
      begin
        #(RESET_CYCLES * period_ns);
        rst_n = 1'b1;
      end
      begin
        #(RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
        ring_reset_end();
      end
    join
    desc_limit = MAX_JOBS;
    add_job(by_config[3][0], PRESENT_EAGER, REC_EARLY, 0);
    add_job(by_config[3][1 % by_config[3].size()], PRESENT_EAGER, REC_EARLY, 0);
    start_traffic();
    wait_drained();

    // A core reset inside a long ring reset: no configuration can cross
    // until the ring side is released.
    @(posedge ring_clk);
    #(RING_PERIOD * 0.29);
    ring_rst_n = 1'b0;
    ring_reset_start();
    #(100.0);
    pulse_core_reset(period_ns * 0.21);
    add_job(by_config[3][0], PRESENT_EAGER, REC_EARLY, 0);
    start_traffic();
    hold_end = clear_of_edges($realtime + 400.0);
    while ($realtime + period_ns < hold_end) begin
      @(negedge clk);
      if (desc_ready === 1'b1)
        fail("desc_ready high after a core reset while the ring side is in reset");
    end
    wait_until_ns(hold_end);
    ring_rst_n = 1'b1;
    ring_reset_end();
    while ($realtime < ring_release_time + 4.0 * RING_PERIOD) begin
      @(negedge clk);
      if (desc_ready === 1'b1)
        fail("desc_ready high within four ring cycles of the ring release");
    end
    wait_drained();

    // Core reset at sixteen points of a transfer: 5.3 ns steps cover one
    // ring period at sixteen phases and about 80 ns of the handshake.
    // CONFIG alternates between 0 and another value, so every CU after a
    // reset shows which value the core took.
    for (int phase = 0; phase < 16; phase++) begin
      wanted = (phase % 2 == 0) ? 2'd0 : 2'((phase / 2) % 3 == 0 ? 3 : (phase / 2) % 3);
      ring_send(8'h40, 8'h01, {6'd0, wanted}, 8'h00, 0, frame);
      while (frame_start_edge[frame] < 0)
        @(posedge ring_clk);
      target = RING_PHASE + (frame_start_edge[frame] + 3) * RING_PERIOD + 0.37 + CORE_SWEEP_STEP * phase;
      wait_until_ns(clear_of_edges(target));
      rst_n = 1'b0;
      #(RESET_CYCLES * period_ns);
      rst_n = 1'b1;
      ring_wait(frame);
      if (config_value != wanted)
        fail("bench: the configuration write did not land");
      add_job(by_config[wanted][phase % by_config[wanted].size()], PRESENT_EAGER, REC_EARLY, 0);
      start_traffic();
      wait_drained();
    end
    quiet_status_check();

    // both resets across a STATUS transfer
    load_set("uni16", uni16);
    first_state = '{0, 0, 0, 0};
    status_sweep(uni16, 1, 1, RING_SWEEP_STEP, first_state);
    $display("reset_both: first STATUS read after both resets gave zero at %0d and a count from before at %0d of 16 points",
             first_state[0], first_state[1] + first_state[2]);

    // clears across both resets
    clear_set = uni16;
    ring_gap_max = 0;
    clear_after_ring_reset(1);
    clear_ring_sweep(1);
  endtask

  task automatic run_random();
    int set;
    load_set("random", set);
    win_mode = WIN_RANDOM;
    res_mode = RES_RANDOM;
    ring_gap_max = 4;
    add_set(set, PRESENT_RANDOM, REC_RANDOM);
    start_traffic();
    wait_drained();
    quiet_status_check();
    $display("random: %0d acceptances checked to the cycle", exact_accepts);
  endtask

  // DESCRIPTOR ERROR TESTS
  int desc_plain [2];                   // cases of class U and B that use no template side
  int desc_sided [2];                   // uni 16x16 cases that use both sides, y8 0 and above
  int desc_turn;

  task automatic desc_setup();
    int classes;
    int uni16;
    wait_idle();
    if (config_value != 2'd3)
      ring_write(8'h01, 16'h0003);
    wait_until_ns(config_time + CONFIG_SETTLE);
    res_mode = RES_HIGH;
    win_mode = WIN_FULL;
    ring_gap_max = 0;
    config_early = 0;
    desc_turn = 0;
    load_set("classes", classes);
    load_set("uni16", uni16);
    clear_set = uni16;
    desc_plain = '{-1, -1};
    for (int i = 0; i < set_size[classes]; i++)
      if (cu_desc[set_first[classes] + i][169:168] == 2'd0 && desc_plain[cu_bi[set_first[classes] + i]] < 0)
        desc_plain[cu_bi[set_first[classes] + i]] = set_first[classes] + i;
    if (desc_plain[0] < 0 || desc_plain[1] < 0)
      abort("the classes set needs a CU of each class with neither template side available");
    desc_sided = '{-1, -1};
    for (int i = 0; i < set_size[uni16]; i++)
      if (cu_desc[set_first[uni16] + i][169:168] == 2'd3 && cu_config(set_first[uni16] + i) == 3 &&
          desc_sided[cu_desc[set_first[uni16] + i][161:158] != 4'd0] < 0)
        desc_sided[cu_desc[set_first[uni16] + i][161:158] != 4'd0] = set_first[uni16] + i;
    if (desc_sided[0] < 0 || desc_sided[1] < 0)
      abort("the uni16 set needs CUs with both template sides in use at y8 0 and above");
  endtask

  // A case moved or resized. Its result is compared only when the copy is
  // legal and the case uses no template side, since every cost is then zero
  // wherever the CU lies.
  // A side is kept only where it reads the words that the case's own side
  // reads. Words that no beat has written are unknown in simulation, and an
  // unknown cost makes the sorter's used bits and res_valid unknown, legal
  // CU or not, which silicon would not show.
  task automatic add_moved_job(input int cu, input int x8, input int y8, input int wcode, input int hcode,
                               input int present_mode, input longint at_edge);
    int job;
    job = job_count;
    add_job(cu, present_mode, REC_EARLY, 0);
    job_desc[job] = desc_placed(cu_desc[cu], x8, y8, wcode, hcode);
    if (x8 != int'(cu_desc[cu][157:148]) || (wcode != 0 && cu_desc[cu][164:162] == 3'd0))
      job_desc[job][168] = 1'b0;
    if (y8 != int'(cu_desc[cu][161:158]) || (hcode != 0 && cu_desc[cu][167:165] == 3'd0))
      job_desc[job][169] = 1'b0;
    job_illegal[job] = desc_illegal(job_desc[job]);
    job_checked[job] = !job_illegal[job] && (cu_desc[cu][169:168] == 2'd0 || job_desc[job] === cu_desc[cu]);
    job_at[job] = at_edge;
  endtask

  // A copy of a CU that breaks one rule, or every rule, and stays as close
  // to the CU as the rule allows.
  task automatic add_broken_copy(input int cu, input int turn);
    int x8;
    int y8;
    int wcode;
    int hcode;
    x8 = int'(cu_desc[cu][157:148]);
    y8 = int'(cu_desc[cu][161:158]);
    wcode = int'(cu_desc[cu][164:162]);
    hcode = int'(cu_desc[cu][167:165]);
    case (turn % 5)
      0: wcode = 5 + turn % 3;
      1: hcode = 5 + turn % 3;
      2: begin
        if (y8 == 0)
          y8 = 1;
        while (8 * y8 + (8 << hcode) <= 128)
          hcode++;
      end
      3: begin
        x8 = 1009 + turn % 15;
        while (8 * x8 + (8 << wcode) <= 8192)
          wcode++;
      end
      default: begin
        x8 = 1023;
        y8 = 15;
        wcode = 7;
        hcode = 7;
      end
    endcase
    add_moved_job(cu, x8, y8, wcode, hcode, PRESENT_EAGER, -1);
    if (!job_illegal[job_count - 1])
      abort("bench: a broken copy breaks no rule");
  endtask

  function automatic bit flag_matches(input logic value, input int state);
    if (state == 1)
      return !$isunknown(value);
    return value === (state == 2);
  endfunction

  // 0 clear, 1 either, 2 set; the count must be the results delivered
  task automatic expect_status(input int slot, input int overflow, input int desc, input string what,
                               output logic [15:0] value);
    ring_read(8'h02, value);
    if (!flag_matches(value[0], slot) || !flag_matches(value[1], overflow) || !flag_matches(value[2], desc) ||
        value[7:3] !== 5'd0 || value[15:8] !== 8'(delivered_since_reset))
      fail($sformatf("STATUS %h %s, expected slot_error %s, rec_overflow %s, desc_error %s and %0d results",
                     value, what, flag_text(slot), flag_text(overflow), flag_text(desc), delivered_since_reset));
  endtask

  task automatic expect_desc(input int desc, input string what);
    logic [15:0] value;
    expect_status(flag_state[SLOT_FLAG], flag_state[OVERFLOW_FLAG], desc, what, value);
  endtask

  task automatic desc_clear_now();
    real byte3;
    status_write(16'h0004, byte3);
    wait_until_ns(byte3 + clear_latest());
  endtask

  // A broken descriptor presented at once. After a core reset it must go on
  // the first edge that desc_ready allows; the flag rises on the next.
  task automatic desc_error_early(input bit after_reset, output real lo, output real hi);
    int job;
    job = job_count;
    add_moved_job(desc_plain[0], 0, 0, 5, 0, PRESENT_EAGER, -1);
    start_traffic();
    wait_accepted(job);
    if (after_reset && (job_shown_edge[job] >= first_ready_after_release || job_accept[job] != first_ready_after_release))
      fail($sformatf("bench: the broken descriptor went %0d cycles after desc_ready first rose after the core reset",
                     job_accept[job] - first_ready_after_release));
    lo = clk_edge_time(job_accept[job] + 1);
    hi = lo;
  endtask

  task automatic desc_error_now();
    real lo;
    real hi;
    desc_error_early(0, lo, hi);
    wait_drained();
  endtask

  // One descriptor from a clear flag, which must then show whether it broke
  // a rule.
  task automatic desc_case_of(input int cu, input int x8, input int y8, input int wcode, input int hcode);
    int job;
    job = job_count;
    add_moved_job(cu, x8, y8, wcode, hcode, PRESENT_EAGER, -1);
    start_traffic();
    wait_drained();
    wait_until_ns($realtime + STATUS_AGE + 50.0);
    expect_desc(job_illegal[job] ? 2 : 0,
                $sformatf("after a CU at x8 %0d, y8 %0d with wcode %0d, hcode %0d and sides %b", x8, y8, wcode,
                          hcode, job_desc[job][169:168]));
    if (flag_state[DESC_FLAG] != 0)
      desc_clear_now();
  endtask

  // plain U and plain B in turn
  task automatic desc_case(input int x8, input int y8, input int wcode, input int hcode);
    desc_case_of(desc_plain[desc_turn % 2], x8, y8, wcode, hcode);
    desc_turn++;
  endtask

  task automatic run_desc_rules();
    int first;
    int first_job;
    desc_setup();
    if (flag_state[DESC_FLAG] != 0)
      desc_clear_now();
    first = illegal_accepts;
    first_job = job_count;

    // legal, on the last row, the last column or both
    desc_case(0, 0, 4, 4);
    desc_case(0, 15, 4, 0);
    desc_case(1023, 0, 0, 4);
    desc_case(1023, 15, 0, 0);
    desc_case(1022, 14, 1, 1);
    desc_case(1020, 12, 2, 2);
    desc_case(1016, 8, 3, 3);
    desc_case(1008, 0, 4, 4);
    desc_case(1008, 15, 4, 0);

    // size codes over 4, where the sizes alone would still fit
    desc_case(0, 0, 5, 0);
    desc_case(0, 0, 6, 1);
    desc_case(0, 0, 7, 0);
    desc_case(0, 0, 0, 5);
    desc_case(0, 0, 1, 6);
    desc_case(0, 0, 0, 7);

    // one row past the CTU row, and one column past 8,192
    desc_case(0, 15, 0, 1);
    desc_case(0, 13, 0, 2);
    desc_case(0, 9, 0, 3);
    desc_case(0, 1, 0, 4);
    desc_case(0, 15, 4, 4);
    desc_case(1023, 0, 1, 0);
    desc_case(1021, 0, 2, 0);
    desc_case(1017, 0, 3, 0);
    desc_case(1009, 0, 4, 0);
    desc_case(1023, 0, 4, 4);

    // every rule at once
    desc_case(1023, 15, 7, 7);
    desc_case(1009, 1, 4, 4);
    desc_case(1023, 15, 5, 5);

    // in place, with both template sides in use
    for (int i = 0; i < 2; i++) begin
      int x8;
      int y8;
      x8 = int'(cu_desc[desc_sided[i]][157:148]);
      y8 = int'(cu_desc[desc_sided[i]][161:158]);
      desc_case_of(desc_sided[i], x8, y8, 1, 1);
      desc_case_of(desc_sided[i], x8, y8, 5 + i, 1);
      desc_case_of(desc_sided[i], x8, y8, 1, 6 + i);
    end
    desc_case_of(desc_sided[1], int'(cu_desc[desc_sided[1]][157:148]), int'(cu_desc[desc_sided[1]][161:158]), 1, 4);

    if (illegal_accepts - first != 24)
      fail($sformatf("bench: %0d broken descriptors taken, the table holds 24", illegal_accepts - first));
    $display("desc_rules: %0d descriptors, %0d of them broken, %0d unknown results", job_count - first_job,
             illegal_accepts - first, unknown_results);
  endtask

  // A broken descriptor placed so that the flag rises from three clk edges
  // before the landing edge of a clear to two after, twice over, from a plain
  // U and then a plain B. The rise wins on the landing edge itself, so each
  // point tells the rise's edge exactly.
  task automatic desc_clear_sweep();
    int     frame;
    int     offset;
    int     job;
    longint byte3;
    longint landing;
    longint transfer;
    int     places [4][4];

    // x8, y8, wcode and hcode of a CU that breaks one rule
    places = '{'{0, 0, 5, 0}, '{0, 15, 0, 1}, '{1023, 0, 1, 0}, '{0, 0, 0, 6}};
    for (int point = 0; point < 12; point++) begin
      offset = point % 6 - 3;
      wait_idle();
      if (flag_state[DESC_FLAG] != 0)
        desc_clear_now();
      byte3 = ring_edges + 12 + (point + point / 6) % ROUND_CYCLES;
      while (load_margin(byte3) < 0.05)
        byte3++;
      landing = clear_landing(byte3);
      transfer = landing + offset - 1;
      job = job_count;
      add_moved_job(desc_plain[point / 6], places[point % 4][0], places[point % 4][1], places[point % 4][2],
                    places[point % 4][3], PRESENT_AT, transfer);
      start_traffic();
      ring_send_at(8'h02, 16'h0004, byte3, frame);
      ring_wait(frame);
      wait_drained();
      check_start(frame, byte3);
      if (job_accept[job] != transfer)
        fail($sformatf("bench: the broken descriptor went on clk edge %0d, not %0d", job_accept[job], transfer));
      wait_until_ns(ring_edge_time(byte3) + clear_read_delay());
      expect_desc((offset >= 0) ? 2 : 0,
                  $sformatf("with a broken descriptor taken %0d clk edges from the landing edge of a clear taken %0d ring cycles after byte 3",
                            offset - 1, ring_load_after(byte3) - byte3));
    end
    $display("desc_clears: clear against a broken descriptor taken at clk edges -4 to +1 of the landing");
  endtask

  // Writes to STATUS with every choice of the three flag bits that matters,
  // from all three flags set, and frames that must not clear.
  task automatic desc_clear_bits();
    int          frame;
    real         byte3;
    logic [15:0] value;
    logic [15:0] writes [6];
    int          flags_after [6][3];

    wait_idle();
    raise_flags(1, 1);
    desc_error_now();
    wait_until_ns($realtime + STATUS_AGE + 50.0);
    expect_status(2, 2, 2, "with all three flags raised", value);

    ring_send(8'h41, 8'h02, 8'h07, 8'h00, 0, frame);
    ring_send(8'h00, 8'h02, 8'h07, 8'h00, 0, frame);
    ring_send(8'hC0, 8'h02, 8'h07, 8'h00, 0, frame);
    ring_send(8'h80, 8'h02, 8'h07, 8'h00, 0, frame);
    ring_send(8'h40, 8'h03, 8'h07, 8'h00, 0, frame);
    ring_wait(frame);
    wait_until_ns(ring_edge_time(frame_start_edge[frame] + 3) + clear_read_delay());
    expect_status(2, 2, 2, "after frames with data 07 for another node, of operation 0 and 3, a read and a write to 03",
                  value);

    writes = '{16'h0000, 16'hFFF8, 16'h0003, 16'h0004, 16'h0007, 16'h0004};
    flags_after = '{'{2, 2, 2}, '{2, 2, 2}, '{0, 0, 2}, '{2, 2, 0}, '{0, 0, 0}, '{0, 0, 0}};
    for (int i = 0; i < 6; i++) begin
      // flags raised again before the write, or left clear for the last
      if (i == 3)
        raise_flags(1, 1);
      if (i == 4)
        desc_error_now();
      status_write(writes[i], byte3);
      wait_until_ns(byte3 + clear_read_delay());
      expect_status(flags_after[i][0], flags_after[i][1], flags_after[i][2],
                    $sformatf("after a write of %h", writes[i]), value);
    end

    // a clear taken while the flag is clear leaves nothing behind
    wait_until_ns($realtime + 4.0 * clear_latest());
    desc_error_now();
    wait_until_ns($realtime + STATUS_AGE + 50.0);
    expect_status(0, 0, 2, "after a broken descriptor that followed a clear of a clear flag", value);
    $display("desc_clears: STATUS writes of each flag, of all three, of none and of bits 15:3");
  endtask

  task automatic run_desc_clears();
    desc_setup();
    desc_clear_sweep();
    desc_clear_bits();
  endtask

  // Core reset with desc_error set, then a broken descriptor on the first
  // edge after the reset that desc_ready allows.
  task automatic desc_core_first();
    real lo;
    real hi;
    wait_idle();
    desc_error_now();
    pulse_core_reset(period_ns * 0.37);
    wait_until_ns($realtime + STATUS_AGE + 50.0);
    expect_desc(0, "after a core reset with desc_error set");
    pulse_core_reset(period_ns * 0.61);
    desc_error_early(1, lo, hi);
    wait_drained();
    wait_until_ns($realtime + STATUS_AGE + 50.0);
    expect_desc(2, "after a broken descriptor on the first edge allowed after a core reset");
  endtask

  // Core reset at eight points around a clear of desc_error, released from
  // 60 ns before its byte 3 to past its latest landing, with the flag set
  // before and a broken descriptor on the first edge allowed after it.
  task automatic desc_core_sweep();
    int     frame;
    int     expected;
    int     outcomes [3];
    longint byte3;
    longint landing;
    real    byte3_time;
    real    release_time;
    real    bound;
    real    lo;
    real    hi;

    outcomes = '{0, 0, 0};
    for (int point = 0; point < 8; point++) begin
      wait_idle();
      desc_error_now();
      byte3 = ring_edges + 16 + 2 * (point % 3);
      byte3_time = ring_edge_time(byte3);
      landing = clear_landing(byte3);
      bound = byte3_time + clear_latest();
      ring_send_at(8'h02, 16'h0004, byte3, frame);
      wait_until_ns(clear_of_edges(byte3_time - 60.0 + 18.0 * point - RESET_CYCLES * period_ns));
      rst_n = 1'b0;
      #(RESET_CYCLES * period_ns);
      rst_n = 1'b1;
      release_time = $realtime;
      desc_error_early(1, lo, hi);
      ring_wait(frame);
      check_start(frame, byte3);
      wait_drained();
      wait_until_ns(max_time(byte3_time + clear_read_delay(), $realtime + STATUS_AGE + 50.0));

      if (release_time <= byte3_time)
        expected = clear_against(landing, lo, hi);
      else if (release_time < bound)
        expected = (lo >= bound) ? 2 : 1;
      else
        expected = 2;
      outcomes[expected]++;
      expect_desc(expected, $sformatf("after a core reset released %0.2f ns from byte 3 of a clear, desc_error raised %0.2f ns after release",
                                      release_time - byte3_time, lo - release_time));
    end
    $display("desc_resets: 8 core resets across a clear, desc_error clear at %0d, either at %0d and set at %0d points",
             outcomes[0], outcomes[1], outcomes[2]);
  endtask

  // Ring reset with desc_error set and no clear: a STATUS read queued during
  // the reset goes in the first frame allowed, and the core keeps the flag.
  // Then a clear queued during a second ring reset, which lands as usual.
  task automatic desc_ring_first();
    int  read_frame;
    int  frame;
    real byte3;
    wait_idle();
    desc_error_now();
    @(posedge ring_clk);
    #(RING_PERIOD * 0.37);
    fork
      pulse_resets_now(0, 1);
      begin
        #(RING_PERIOD);
        ring_send(8'h80, 8'h02, 8'h00, 8'h00, 0, read_frame);
      end
    join
    ring_wait(read_frame);
    if (frame_lost[read_frame] || frame_start_edge[read_frame] != ring_allowed_edge)
      fail("the STATUS read queued during the ring reset did not go in the first allowed cycle");
    wait_until_ns(ring_release_time + 10.0 * RING_PERIOD + STATUS_AGE + 50.0);
    expect_desc(2, "after a ring reset with desc_error set");

    @(posedge ring_clk);
    #(RING_PERIOD * 0.53);
    fork
      pulse_resets_now(0, 1);
      begin
        #(RING_PERIOD);
        ring_send(8'h40, 8'h02, 8'h04, 8'h00, 0, frame);
      end
    join
    ring_wait(frame);
    if (frame_lost[frame] || frame_start_edge[frame] != ring_allowed_edge)
      fail("the clear queued during the ring reset did not go in the first allowed cycle");
    byte3 = ring_edge_time(frame_start_edge[frame] + 3);
    wait_until_ns(max_time(byte3 + clear_read_delay(), ring_release_time + 10.0 * RING_PERIOD + STATUS_AGE + 50.0));
    expect_desc(0, "after a clear in the first frame allowed after a ring reset");
  endtask

  // Ring reset, or both resets, at eight points of a clear of desc_error
  // with the flag set. The first four take the clear three ring cycles after
  // byte 3, the others six. After both resets a broken descriptor goes on the
  // first edge allowed, and a STATUS read queued during the reset goes first.
  task automatic desc_ring_sweep(input bit core);
    int     frame;
    int     read_frame;
    int     expected;
    int     outcomes [3];
    longint byte3;
    longint load;
    longint landing;
    real    byte3_time;
    real    fall;
    real    bound;
    real    lo;
    real    hi;
    real    core_release;
    string  name;

    name = core ? "both resets" : "a ring reset";
    outcomes = '{0, 0, 0};
    for (int point = 0; point < 8; point++) begin
      wait_idle();
      desc_error_now();
      wait_idle();
      load = ring_load_after(ring_edges + 12);
      byte3 = (point < 4) ? load - 3 : load - ROUND_CYCLES;
      byte3_time = ring_edge_time(byte3);
      landing = clear_landing(byte3);
      bound = byte3_time + clear_latest();
      ring_send_at(8'h02, 16'h0004, byte3, frame);
      fall = clear_of_edges(byte3_time - 8.0 + ((point < 4) ? 16.0 : 25.0) * (point % 4));
      wait_until_ns(fall);
      core_release = 0.0;
      fork
        pulse_resets_now(core, 1);
        begin
          #(RING_PERIOD * 1.5);
          ring_send(8'h80, 8'h02, 8'h00, 8'h00, 0, read_frame);
        end
        if (core) begin
          #(RESET_CYCLES * period_ns + 0.01);
          core_release = $realtime;
          desc_error_early(1, lo, hi);
        end
      join
      ring_wait(read_frame);
      if (frame_lost[read_frame] || frame_start_edge[read_frame] != ring_allowed_edge)
        fail($sformatf("the STATUS read queued during %s did not go in the first allowed cycle", name));
      ring_wait(frame);
      wait_drained();
      wait_until_ns(max_time(max_time(byte3_time + clear_read_delay(), $realtime + STATUS_AGE + 50.0),
                             ring_release_time + 10.0 * RING_PERIOD + STATUS_AGE + 50.0));

      expected = ring_reset_outcome(byte3, load, landing, fall);
      if (core && expected != 1)
        expected = 2;
      else if (core)
        expected = (byte3_time + clear_latest() > core_release && lo < bound) ? 1 : 2;
      outcomes[expected]++;
      expect_desc(expected, $sformatf("after %s %0.2f ns from byte 3 of a clear taken %0d ring cycles later", name,
                                      fall - byte3_time, load - byte3));
    end
    $display("desc_resets: 8 times %s across a clear, desc_error clear at %0d, either at %0d and set at %0d points",
             name, outcomes[0], outcomes[1], outcomes[2]);
  endtask

  task automatic run_desc_resets();
    desc_setup();
    desc_core_first();
    desc_core_sweep();
    desc_ring_first();
    desc_ring_sweep(0);
    desc_ring_sweep(1);
  endtask

  // The classes set as a sustained stream with broken copies ahead of some
  // CUs, one or two at a time, and clears of desc_error throughout. Every
  // legal result is compared and every latency and acceptance is checked to
  // the cycle, so a broken descriptor may neither take nor give time.
  task automatic run_desc_workload();
    int          set;
    int          copies;
    int          first;
    int          turn;
    real         byte3;
    logic [15:0] value;

    desc_setup();
    load_set("classes", set);
    first = illegal_accepts;
    copies = 0;
    for (int i = 0; i < set_size[set]; i++) begin
      for (int k = 0; k < ((i % 4 == 1) ? 1 : (i % 4 == 3) ? 2 : 0); k++) begin
        add_broken_copy(set_first[set] + i, copies);
        copies++;
      end
      add_job(set_first[set] + i, PRESENT_EAGER, REC_EARLY, 0);
    end
    start_traffic();
    turn = 0;
    while (desc_next < job_count || res_pending.size() > 0) begin
      if (turn % 2 == 0)
        status_write(16'h0004, byte3);
      else
        ring_read(8'h02, value);
      turn++;
      repeat (random_below(8)) @(posedge ring_clk);
    end
    wait_idle();
    wait_until_ns($realtime + clear_read_delay());
    expect_desc(flag_state[DESC_FLAG], "after the stream");
    desc_error_now();
    wait_until_ns($realtime + STATUS_AGE + 50.0);
    expect_desc(2, "after a broken descriptor at the end of the stream");
    desc_clear_now();
    wait_until_ns($realtime + STATUS_AGE + 50.0);
    expect_desc(0, "after a clear at the end of the stream");
    if (illegal_accepts - first != copies + 1)
      fail($sformatf("bench: %0d broken descriptors taken, %0d sent", illegal_accepts - first, copies + 1));
    $display("desc_workload: %0d CUs with %0d broken copies, %0d acceptances checked to the cycle, %0d unknown results, %0d STATUS reads",
             set_size[set], copies, exact_accepts, unknown_results, status_reads);
  endtask

  // BOTH RESETS AND THE FIRST CU
  // Pin changes stay clear of the rising edges of the clock that samples them.
  function automatic bit near_edge(input real when, input real first, input real period);
    real phase;
    phase = when - first - $floor((when - first) / period) * period;
    return phase < 0.03 || phase > period - 0.03;
  endfunction

  // Both resets at 36 points of one handshake round, from the same instant
  // or with either pin one to four clk cycles ahead, each pin low for its
  // minimum length. CONFIG holds 0, 1 or 2 before. A uni 16x16 CU that uses
  // both template sides has its window on the port into slot 0 and its
  // descriptor waiting from the first cycle after the core reset. The same
  // CU runs just before under the old value: that leaves its template in the
  // line buffer and edge store, and shows the result a stale CONFIG gives.
  // A CU whose result does not tell the two values apart is passed over.
  task automatic run_reset_both_config();
    int          set;
    int          sided [$];
    int          next_sided;
    int          tries;
    int          cu;
    int          job;
    int          order;
    int          lead;
    int          first_errors;
    int          early;
    int          before_ring;
    int          stale;
    logic [1:0]  held;
    logic [79:0] old_result;
    longint      earliest;
    real         load_time;
    real         start;
    real         fall;
    real         core_fall;
    real         ring_fall;
    real         ready_after;
    real         ready_min;
    real         ready_max;
    string       pins;

    load_set("uni16", set);
    for (int i = 0; i < set_size[set]; i++)
      if (cu_config(set_first[set] + i) == 3 && cu_desc[set_first[set] + i][169:168] == 2'b11)
        sided.push_back(set_first[set] + i);
    if (sided.size() == 0)
      abort("the uni16 set needs CUs with both template sides in use under CONFIG 0003");
    res_mode = RES_HIGH;
    win_mode = WIN_FULL;
    ring_gap_max = 0;
    config_early = 0;
    early = 0;
    before_ring = 0;
    stale = 0;
    ready_min = 1.0e9;
    ready_max = 0.0;
    next_sided = 0;

    for (int point = 0; point < BOTH_POINTS; point++) begin
      held = 2'(point % 3);
      order = (point / 3) % 3;
      lead = (order == 0) ? 0 : 1 + (point / 9) % 4;
      first_errors = errors;

      // the CU under the old value
      wait_idle();
      ring_write(8'h01, {14'd0, held});
      wait_until_ns(config_time + CONFIG_SETTLE);
      desc_early = 1;
      tries = 0;
      do begin
        cu = sided[next_sided % sided.size()];
        next_sided++;
        tries++;
        job = job_count;
        add_job(cu, PRESENT_EAGER, REC_EARLY, 0);
        job_checked[job] = 0;
        start_traffic();
        wait_drained();
        old_result = job_result[job];
      end while (old_result === cu_expect[cu] && tries < sided.size());
      if (old_result === cu_expect[cu])
        abort($sformatf("bench: no CU of the uni16 set tells CONFIG %0d from 0003", held));

      // both pins, the first at a stepped point after a hold load
      load_time = ring_edge_time(ring_load_after(ring_edges + 1));
      start = load_time + BOTH_STEP * point;
      do begin
        start += 0.07;
        core_fall = start + ((order == 2) ? lead * period_ns : 0.0);
        ring_fall = start + ((order == 1) ? lead * period_ns : 0.0);
      end while (near_edge(core_fall, period_ns - clock_high, period_ns) ||
                 near_edge(ring_fall, RING_PHASE, RING_PERIOD));
      fall = start;
      case (order)
        0:       pins = "both pins together";
        1:       pins = $sformatf("rst_n %0d clk cycles ahead", lead);
        default: pins = $sformatf("ring_rst_n %0d clk cycles ahead", lead);
      endcase
      fork
        begin
          wait_until_ns(core_fall);
          rst_n = 1'b0;
          #(RESET_CYCLES * period_ns + 0.001);
          rst_n = 1'b1;
          job = job_count;
          add_job(cu, PRESENT_EAGER, REC_SENT, 0);
          traffic_on = 1;
        end
        begin
          wait_until_ns(ring_fall);
          ring_rst_n = 1'b0;
          ring_reset_start();
          #(RESET_CYCLES * RING_PERIOD + 0.001);
          ring_rst_n = 1'b1;
          ring_reset_end();
        end
      join
      if (job != 0)
        abort("bench: the core reset left jobs behind");
      wait_drained();
      desc_early = 0;

      // The copy of the first load after the ring release lands on the
      // third clk edge after the load, or on the second in silicon.
      // desc_ready rises on the edge after that, so no CU can go before the
      // fourth edge.
      earliest = clk_edge_after(ring_edge_time(ring_load_first)) + LANDING_EDGE;
      ready_after = clk_edge_time(first_ready_after_release) - fall;
      if (ready_after < ready_min)
        ready_min = ready_after;
      if (ready_after > ready_max)
        ready_max = ready_after;
      if (first_ready_after_release < earliest) begin
        early++;
        if (clk_edge_time(first_ready_after_release) < ring_release_time)
          before_ring++;
        fail($sformatf("desc_ready high %0.2f ns after both resets fell (%s), before CONFIG 0003 can cross at %0.2f ns%s",
                       ready_after, pins, clk_edge_time(earliest) - fall,
                       (clk_edge_time(first_ready_after_release) < ring_release_time) ? ", with ring_rst_n still low" : ""));
      end
      if (job_result[job] === old_result)
        stale++;
      if (errors > first_errors)
        $display("the errors above are from both resets at point %0d: %s, the first %0.2f ns after a hold load, CONFIG %0d before",
                 point, pins, fall - load_time, held);
    end
    quiet_status_check();
    $display("reset_both_config: %0d resets of both pins over one handshake round, desc_ready first high %0.1f to %0.1f ns after the first pin fell, %0d too early, %0d results from the old CONFIG",
             BOTH_POINTS, ready_min, ready_max, early, stale);
    if (early > 0 || stale > 0)
      fail($sformatf("%0d of %0d resets of both pins took a CU before CONFIG 0003 crossed (%0d with ring_rst_n still low), %0d gave the old CONFIG's result",
                     early, BOTH_POINTS, before_ring, stale));
  endtask

  // STATUS CROSSING UNDER CORE RESETS
  // A snapshot passes the ring's two-flop synchronizer before the ring copies
  // it, and a read returns the copy held at the edge of its byte 2. Even with
  // the synchronizer one edge early, a hold load at time t is read from the
  // third ring edge after t on. The core can load the hold register from the
  // fourth clk edge after rst_n rises, so a read whose byte 2 falls on the
  // second ring edge after that must show the snapshot from before the reset.
  // Showing the one after it means that the core reloaded the hold register
  // while the ring copied it.
  //
  // Core resets of 8 to 31 cycles at 100 points of the STATUS round. Before
  // each, rec_overflow is set and read back from the ring, so the snapshot
  // before the reset differs from the one after it (0000). The first ten
  // faulty resets are listed and the rest counted.
  task automatic run_status_core();
    int          frame;
    int          polls;
    int          length;
    int          early;
    longint      byte2;
    real         fall;
    real         release_time;
    real         reload;
    logic [15:0] value;

    wait_idle();
    ring_gap_max = 0;
    early = 0;
    for (int point = 0; point < STATUS_POINTS; point++) begin
      overrun_rec_queue();
      polls = 0;
      do begin
        ring_read(8'h02, value);
        polls++;
      end while (value[1] !== 1'b1 && polls < 8);
      if (value[1] !== 1'b1)
        abort("bench: rec_overflow did not reach the ring within eight STATUS reads");

      // the reset, and a read timed against its release
      length = RESET_CYCLES + point % 24;
      fall = clear_of_edges($realtime + 2.0 * RING_PERIOD + STATUS_STEP * (point / 24));
      release_time = fall + length * period_ns;
      reload = clk_edge_time(clk_edge_after(release_time) + 3);
      byte2 = longint'($floor((reload - RING_PHASE) / RING_PERIOD)) + 2;
      ring_read_at(8'h02, byte2, frame);
      wait_until_ns(fall);
      rst_n = 1'b0;
      #(length * period_ns);
      rst_n = 1'b1;
      ring_wait(frame);
      if (frame_start_edge[frame] != byte2 - 2)
        fail($sformatf("bench: a timed STATUS read started on ring edge %0d, not %0d", frame_start_edge[frame],
                       byte2 - 2));
      value = frame_reply[frame][31:16];
      if (value[1] !== 1'b1) begin
        early++;
        if (early <= 10)
          fail($sformatf("STATUS %h read at %0.2f ns, %0.2f ns after a core reset of %0d cycles could first reload the hold register: the ring copied a snapshot taken after it had caught the request",
                         value, ring_edge_time(byte2), ring_edge_time(byte2) - reload, length));
      end
    end
    quiet_status_check();
    $display("status_core: %0d core resets of %0d to %0d cycles over the STATUS round, %0d showed a snapshot taken after the reset at the second ring edge",
             STATUS_POINTS, RESET_CYCLES, RESET_CYCLES + 23, early);
    if (early > 0)
      fail($sformatf("%0d of %0d core resets reloaded the STATUS hold register while the ring copied it", early,
                     STATUS_POINTS));
  endtask

  // A run may name a second test with +then=, which starts once the first
  // has ended, so the bench keeps within its count of runs.
  task automatic run_test(input string name);
    case (name)
      "workload":     run_workload();
      "bi16":         run_bi16();
      "classes":      begin
        run_classes();
        run_backpressure();
      end
      "slots":        run_slots();
      "rows":         run_rows();
      "straddle":     run_straddle();
      "ring":         run_ring();
      "reset_core":   run_reset_core();
      "reset_ring":   run_reset_ring();
      "reset_both":   run_reset_both();
      "random":       run_random();
      "desc_rules":   run_desc_rules();
      "desc_clears":  run_desc_clears();
      "desc_resets":  run_desc_resets();
      "desc_workload": run_desc_workload();
      "reset_both_config": run_reset_both_config();
      "status_core":  run_status_core();
      default:        abort($sformatf("unknown test '%s'", name));
    endcase
  endtask

  // MAIN
  initial begin : main
    errors = 0;
    cycle = 0;
    progress_edge = 0;
    sets_loaded = 0;
    cus_loaded = 0;
    win_loaded = 0;
    rec_loaded = 0;
    job_count = 0;
    desc_next = 0;
    desc_limit = MAX_JOBS;
    desc_enable = 1;
    desc_early = 0;
    win_enable = 1;
    win_just_in_time = 0;
    win_after_desc = 0;
    together = $test$plusargs("together");
    traffic_on = 0;
    win_job = 0;
    win_index = 0;
    win_gap = 0;
    win_mode = WIN_FULL;
    res_mode = RES_HIGH;
    res_burst = 0;
    rec_last_edge = -100;
    rec_allowed_edge = 64'h7fffffffffffffff;
    rec_port_job = -1;
    rec_burst_left = 0;
    rec_burst = 0;
    core_pin_low = 1;
    core_low_edges = 0;
    inject_job = -1;
    inject_after = 0;
    inject_sent = 0;
    inject_taken = 0;
    inject_on_port = 0;
    inject_edge = -1;
    inject_taken_edge = -1;
    accepted_total = 0;
    delivered_total = 0;
    delivered_since_reset = 0;
    exact_accepts = 0;
    limit_change_accepts = 0;
    late_accepts = 0;
    rec_on_accept = 0;
    rec_after_accept = 0;
    rec_straddles = 0;
    illegal_accepts = 0;
    unknown_results = 0;
    credit_stalls = 0;
    window_stalls = 0;
    last_accept_edge = -1;
    uni16_interval_max = -1;
    uni16_latency_max = -1;
    uni16_latency_min = 1000000;
    bi16_interval_max = -1;
    bi16_latency_max = -1;
    bi16_latency_min = 1000000;
    class_pairs = '{0, 0, 0, 0};
    foreach (inflight_history[i])
      inflight_history[i] = 0;
    status_events = 0;
    flag_state = '{0, 0, 0};
    ring_release_time = 0.0;
    ring_fall_time = 0.0;
    ring_load_first = 0;
    config_value = 2'd3;
    config_time = 1.0e12;
    config_write_pending = 0;
    config_write_value = 2'd3;
    config_write_frame = -1;
    config_writes = 0;
    config_early = 0;
    config_write_after = 0.0;
    config_early_job = -1;
    config_early_landed = 0;
    config_early_writes = 0;
    config_bursts = 0;
    frames_made = 0;
    ring_tx_frame = -1;
    ring_tx_pos = 0;
    ring_gap = 0;
    ring_gap_max = 2;
    ring_port_frame = -1;
    ring_edges = 0;
    ring_allowed_edge = 64'h7fffffffffffffff;
    ring_pin_low = 1;
    ring_expect_on = 0;
    ring_expect_valid = 0;
    ring_expect_kind = 0;
    ring_in_prev = 0;
    ring_in_pos = 0;
    ring_out_prev = 0;
    ring_out_pos = 0;
    status_reads = 0;
    status_clears = 0;
    clear_next_cu = 0;
    overrun_start = 0.0;
    overrun_end = 0.0;

    desc_valid = 1'b0;
    desc_data = '0;
    win_valid = 1'b0;
    win_data = '0;
    rec_valid = 1'b0;
    rec_data = '0;
    res_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      period_ns = 0.709;
    clock_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_release_edge = -1;
    result_time = 0.0;
    first_rec_after_release = -1;
    first_ready_after_release = -1;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("then=%s", then_name))
      then_name = "";

    power_up();

    run_test(test_name);
    if (then_name != "")
      run_test(then_name);

    wait_cycles(20);
    if (test_name == "workload") begin
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE uni16_interval %0d", uni16_interval_max);
    end
    if (uni16_latency_max >= 0) begin
      $display("FIGURE uni16_latency_max %0d", uni16_latency_max);
      $display("FIGURE uni16_latency_min %0d", uni16_latency_min);
    end
    if (test_name == "bi16") begin
      $display("FIGURE bi16_interval %0d", bi16_interval_max);
      $display("FIGURE bi16_latency_max %0d", bi16_latency_max);
      $display("FIGURE bi16_latency_min %0d", bi16_latency_min);
    end
    if (errors + protocol_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors + protocol_errors);
    $finish;
  end

endmodule
