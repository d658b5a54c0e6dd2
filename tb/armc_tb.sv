`timescale 1ns/1ps

module armc_tb;
  import armc_pkg::*;

  // SIZES
  localparam int MAX_SETS = 8;
  localparam int MAX_CUS = 2048;
  localparam int MAX_WIN = 65536;
  localparam int MAX_REC = 32768;
  localparam int MAX_JOBS = 2048;
  localparam int MAX_FRAMES = 4096;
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
  localparam real RUN_LIMIT_NS = 400000.0;

  // TRAFFIC MODES
  localparam int PRESENT_EAGER = 0;             // as soon as the previous CU is taken
  localparam int PRESENT_LIMIT = 1;             // first cycle the sequencer allows
  localparam int PRESENT_RANDOM = 2;
  localparam int PRESENT_SAME = 3;              // where a CU of the same class could go
  localparam int PRESENT_LATE = 4;              // accepted a given number of cycles after the limit
  localparam int REC_EARLY = 0;
  localparam int REC_AIM = 1;                   // last beat on the expected acceptance
  localparam int REC_RANDOM = 2;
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
    .errors         (protocol_errors)
  );

  // RUN SETTINGS
  string       test_name;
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
  bit     win_enable;
  bit     win_just_in_time;                   // a window starts once the CU before it is taken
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

  longint core_release_edge;
  longint first_rec_after_release;

  function automatic int inflight_at(input longint at_edge);
    if (at_edge < 0)
      return 0;
    return inflight_history[at_edge % 4096];
  endfunction

  // STATUS EXPECTATION
  real    status_time [MAX_EVENTS];
  int     status_count [MAX_EVENTS];
  bit     status_slot [MAX_EVENTS];
  int     status_overflow [MAX_EVENTS];   // 0 clear, 1 either, 2 set
  int     status_events;
  bit     slot_error_now;
  int     overflow_now;
  real    ring_release_time;

  function automatic void status_event(input int count, input bit slot_error);
    if (status_events < MAX_EVENTS) begin
      status_time[status_events] = $realtime;
      status_count[status_events] = count;
      status_slot[status_events] = slot_error;
      status_overflow[status_events] = overflow_now;
      status_events++;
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
    beats = cu_rec_beats(cu);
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
      if (cu_uni16[job_cu[job]]) begin
        if (latency > uni16_latency_max)
          uni16_latency_max = latency;
        if (latency < uni16_latency_min)
          uni16_latency_min = latency;
      end
      if (cu_bi16[job_cu[job]]) begin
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
      slot_error_now = 1;
      status_event(delivered_since_reset, 1);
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
    if (res_data !== cu_expect[job_cu[job]])
      fail($sformatf("CU %0d result %h, expected %h", job, res_data, cu_expect[job_cu[job]]));
    void'(res_pending.pop_front());
    result_time = $realtime;
    delivered_total++;
    delivered_since_reset++;
    status_event(delivered_since_reset, slot_error_now);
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
    config_early_job = -1;
    rec_allowed_edge = 64'h7fffffffffffffff;
    if (delivered_since_reset != 0 || slot_error_now || overflow_now != 0) begin
      delivered_since_reset = 0;
      slot_error_now = 0;
      overflow_now = 0;
      status_event(0, 0);
    end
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
    end

    // Ports are judged here until the reset acts, two edges after the pin
    // falls; from then on the protocol checker holds them low. Before the
    // first reset the outputs mean nothing.
    judged = core_release_edge >= 0 && core_low_edges <= 2;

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
            job_planned[desc_next] && now + 1 >= job_present_edge[desc_next] && config_ready(desc_next)) begin
          desc_valid <= 1'b1;
          desc_data <= cu_desc[job_cu[desc_next]];
          job_shown_edge[desc_next] = now + 1;
        end
      end

      // WINDOW DRIVE
      if (!win_valid || window_now) begin
        win_valid <= 1'b0;
        if (window_now && win_mode == WIN_RANDOM && random_below(3) == 0)
          win_gap = 1 + random_below(3);
        if (win_gap > 0) begin
          win_gap--;
        end else if (traffic_on && win_enable && win_job < job_count && (!win_just_in_time || win_job <= desc_next)) begin
          if (win_job == inject_job && win_index == inject_after && !inject_sent) begin
            win_valid <= 1'b1;
            win_data <= bad_beat(win_job);
            inject_sent = 1;
            inject_on_port = 1;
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

  function automatic logic [15:0] register_value(input logic [7:0] address);
    case (address)
      8'h00:   return 16'h0A7C;
      8'h01:   return {14'd0, config_value};
      default: return 16'h0000;
    endcase
  endfunction

  function automatic void status_check(input logic [15:0] value, input real from, input real upto);
    int count;
    bit slot;
    int overflow;
    int low;
    int high;
    bit slot_clear;
    bit slot_set;
    bit overflow_clear;
    bit overflow_set;
    bit count_ok;
    int i;

    count = 0;
    slot = 0;
    overflow = 0;
    i = 0;
    while (i < status_events && status_time[i] <= from) begin
      count = status_count[i];
      slot = status_slot[i];
      overflow = status_overflow[i];
      i++;
    end
    low = count;
    high = count;
    slot_clear = !slot;
    slot_set = slot;
    overflow_clear = overflow < 2;
    overflow_set = overflow > 0;
    while (i < status_events && status_time[i] <= upto) begin
      if (status_count[i] < low)
        low = status_count[i];
      if (status_count[i] > high)
        high = status_count[i];
      if (status_slot[i])
        slot_set = 1;
      else
        slot_clear = 1;
      if (status_overflow[i] < 2)
        overflow_clear = 1;
      if (status_overflow[i] > 0)
        overflow_set = 1;
      i++;
    end
    // a snapshot restarts from zero after a ring reset
    if (ring_release_time > from) begin
      low = 0;
      slot_clear = 1;
      overflow_clear = 1;
    end
    count_ok = 0;
    for (int c = low; c <= high && !count_ok; c++)
      if (8'(c) == value[15:8])
        count_ok = 1;
    status_reads++;
    if (value[7:2] != 0)
      fail($sformatf("STATUS read %h: an unused bit set", value));
    if ((value[0] && !slot_set) || (!value[0] && !slot_clear))
      fail($sformatf("STATUS read %h: slot_error %0d, expected %0d", value, value[0], slot_set));
    if ((value[1] && !overflow_set) || (!value[1] && !overflow_clear))
      fail($sformatf("STATUS read %h: rec_overflow %0d, expected %0d", value, value[1], overflow_set));
    if (!count_ok)
      fail($sformatf("STATUS read %h: %0d results, expected %0d to %0d", value, value[15:8], low, high));
  endfunction

  function automatic void ring_apply_write(input logic [7:0] address, input logic [15:0] data);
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
      end else if (now + 1 >= ring_allowed_edge && ring_queue.size() > 0) begin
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
    if (config_value != 2'd3) begin
      config_value = 2'd3;
      config_time = 1.0e12;
    end
    config_write_frame = -1;
  endtask

  task automatic ring_reset_end();
    ring_release_time = $realtime;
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

  // TESTS
  task automatic run_workload();
    int set;
    load_set("uni16", set);
    add_set(set, PRESENT_EAGER, REC_EARLY);
    start_traffic();
    wait_drained();
    if (uni16_interval_max < 0)
      fail("no steady-state interval between uni 16x16 CUs was measured");
    if (uni16_latency_max < 0)
      fail("no uni 16x16 latency was measured");
  endtask

  // Same measurement as the workload on a class B stream, bound by two
  // uni-predicted CU times.
  task automatic run_bi16();
    int set;
    int bound;
    load_set("bi16", set);
    add_set(set, PRESENT_EAGER, REC_EARLY);
    start_traffic();
    wait_drained();
    bound = 2 * ((256 + LANES - 1) / LANES);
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
    rec_burst = 1;
    overflow_now = 1;
    status_event(delivered_since_reset, slot_error_now);
    rec_burst_left = 16;
    wait_cycles(20);
    rec_burst = 0;
    overflow_now = 2;
    status_event(delivered_since_reset, slot_error_now);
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
    choice = (turn < 11) ? turn : random_below(11);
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
    return {8'(delivered_since_reset), 6'd0, overflow_now == 2, slot_error_now};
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
    win_enable = 1;
    win_just_in_time = 0;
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
    overflow_now = 0;
    core_pin_low = 1;
    core_low_edges = 0;
    inject_job = -1;
    inject_after = 0;
    inject_sent = 0;
    inject_taken = 0;
    inject_on_port = 0;
    accepted_total = 0;
    delivered_total = 0;
    delivered_since_reset = 0;
    exact_accepts = 0;
    limit_change_accepts = 0;
    late_accepts = 0;
    rec_on_accept = 0;
    rec_after_accept = 0;
    rec_straddles = 0;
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
    slot_error_now = 0;
    ring_release_time = 0.0;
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
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";

    power_up();

    case (test_name)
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
      default:        abort($sformatf("unknown test '%s'", test_name));
    endcase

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
