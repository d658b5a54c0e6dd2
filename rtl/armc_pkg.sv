// Shared sizes, the lane table and the issue record of fassaite-armc.
package armc_pkg;

  // SIZES
  localparam int LANES = 5;                     // cost lanes, 2 to 6
  localparam int CANDS = 64;
  localparam int N0 = (CANDS + LANES - 1) / LANES;
  localparam int SLOTS = 5;
  // At six lanes a CU leaves only 20 cycles without a window beat, too few for
  // four-word write queues to catch up after a lane's own reads held its port.
  localparam int QUEUE_WORDS = (LANES > 5) ? 6 : 4;   // words in each lane write queue
  localparam int SCAN_CHAINS = 17;             // 16 on clk, chain 16 on ring_clk
  localparam int SAMPLE_BITS = 10;
  localparam int COST_BITS = 15;
  localparam int MV_BITS = 18;
  localparam int TMPL_BITS = 32 * SAMPLE_BITS;  // 16 above, then 16 left samples
  localparam int WORD_SAMPLES = 12;
  localparam int WORD_BITS = WORD_SAMPLES * SAMPLE_BITS;

  // FRAMES
  localparam int FRAME_U = 4;
  localparam int FRAME_B = 8;

  // ISSUE RECORD
  typedef struct packed {
    logic              on;
    logic              list;
    logic signed [2:0] dx;
    logic [3:0]        fx;
    logic signed [2:0] dy;
    logic [3:0]        fy;
  } pass_t;

  typedef struct packed {
    logic       first;                          // first candidate of its CU in this lane
    logic       bi;                             // class B, 8-cycle frames
    logic [5:0] cidx;
    logic [2:0] slot;
    logic       base;
    pass_t      pass0;
    pass_t      pass1;
    logic       above_on;
    logic       left_on;
    logic       above16;
    logic       left16;
  } issue_t;

  // LANE TABLE
  function automatic int lane_count(input int lane);
    int extra;
    extra = CANDS % LANES;
    if (extra == 0)
      return CANDS / LANES;
    if (lane < extra)
      return CANDS / LANES + 1;
    return CANDS / LANES;
  endfunction

  // With an even lane count, each base takes half of the long runs and half
  // of the short ones, because a lane that served both would take the window
  // writes of both. At six lanes the runs go to lanes 0, 1, 4, 2, 3 and 5.
  function automatic int lane_place(input int lane);
    int long_lanes;
    int short_lanes;
    long_lanes = (CANDS % LANES == 0) ? LANES : CANDS % LANES;
    short_lanes = LANES - long_lanes;
    if (LANES % 2 != 0 || lane < long_lanes / 2)
      return lane;
    if (lane < long_lanes)
      return lane + short_lanes / 2;
    if (lane < long_lanes + short_lanes / 2)
      return lane - long_lanes / 2;
    return lane;
  endfunction

  function automatic int lane_start(input int lane);
    int start;
    start = 0;
    for (int other = 0; other < LANES; other++)
      if (lane_place(other) < lane_place(lane))
        start += lane_count(other);
    return start;
  endfunction

  function automatic logic lane_serves(input int lane, input int base);
    int first;
    int last;
    first = lane_start(lane);
    last = first + lane_count(lane) - 1;
    if (base == 0)
      return first < 32;
    return last >= 32;
  endfunction

  function automatic int stagger(input int lane);
    return lane / 2;
  endfunction

  // Candidate index at sequence position q. Each base runs four direction
  // pairs; the first direction takes distances 3 to 0, the second 0 to 3.
  function automatic logic [5:0] seq_cand(input int q);
    int base;
    int pair;
    int place;
    int first_dir;
    int second_dir;
    int dir;
    int distance;
    base = q / 32;
    pair = (q % 32) / 8;
    place = q % 8;
    if (base == 0) begin
      first_dir = (pair == 0) ? 5 : (pair == 1) ? 7 : (pair == 2) ? 3 : 1;
    end else begin
      first_dir = (pair == 0) ? 1 : (pair == 1) ? 3 : (pair == 2) ? 5 : 7;
    end
    second_dir = first_dir - 1;
    if (place < 4) begin
      dir = first_dir;
      distance = 3 - place;
    end else begin
      dir = second_dir;
      distance = place - 4;
    end
    return 6'(base * 32 + dir * 4 + distance);
  endfunction

  // Candidate index of the k-th candidate of a lane.
  function automatic logic [5:0] lane_cand(input int lane, input int k);
    return seq_cand(lane_start(lane) + k);
  endfunction

endpackage
