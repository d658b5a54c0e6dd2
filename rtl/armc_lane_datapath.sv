// Sample selection, bilinear interpolation, averaging and SAD of one chunk a cycle.
module armc_lane_datapath
  import armc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           compute_valid,      // a chunk is computed two cycles later
  input  logic [2:0]                     compute_step,       // its cycle in the compute frame
  // The slot and base of the candidate are not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  issue_t                         compute_candidate,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0][21*SAMPLE_BITS-1:0] line_even,
  input  logic [3:0][21*SAMPLE_BITS-1:0] line_odd,
  input  logic [TMPL_BITS-1:0]           tmpl,
  output logic                           cost_valid,
  output logic [COST_BITS-1:0]           cost,
  output logic [5:0]                     cost_cidx
);

  localparam int SPAN = 13;                       // samples a chunk can touch in one line
  localparam int TAPS = 9;
  localparam int OUTS = 8;
  localparam int ALONG_BITS = SAMPLE_BITS + 4;
  localparam int LOW_FRAC = 1;                    // fraction bits applied in selection
  localparam int HIGH_FRAC = 4 - LOW_FRAC;
  localparam int SLOPE_SPLIT = 5;                 // where the rows of a' - a are cut
  localparam int STEP_SPLIT = 8;                  // where the rows of h1 - h0 are cut

  typedef logic [SAMPLE_BITS-1:0] sample_t;
  typedef logic [ALONG_BITS-1:0] along_t;

  // Horizontal interpolation starts in the selection cycle, which forms a' - a and adds the
  // row of the lowest fraction bit, and ends in stage 1 with the other rows. Each row of a
  // product is cut in two, and each part has its own copy of the fraction or weight, so
  // that no copy drives a whole row.
  typedef struct packed {
    along_t               partial;               // 16a + (low bits of f) * (a' - a)
    logic [SAMPLE_BITS:0] slope;                 // a' - a
  } along_part_t;

  function automatic along_part_t start_along(input sample_t left, input sample_t right,
                                              input logic [LOW_FRAC-1:0] frac_low,
                                              input logic [LOW_FRAC-1:0] frac_high);
    logic signed [SAMPLE_BITS:0] slope;
    logic signed [SAMPLE_BITS:0] row;
    along_part_t                 part;
    slope = signed'({1'b0, right}) - signed'({1'b0, left});
    part.slope = slope;
    part.partial = {left, 4'b0};
    for (int k = 0; k < LOW_FRAC; k++) begin
      row = {slope[SAMPLE_BITS:SLOPE_SPLIT] & {(SAMPLE_BITS + 1 - SLOPE_SPLIT){frac_high[k]}},
             slope[SLOPE_SPLIT-1:0] & {SLOPE_SPLIT{frac_low[k]}}};
      part.partial = part.partial + (ALONG_BITS'(row) << k);
    end
    return part;
  endfunction

  function automatic along_t finish_along(input along_part_t part,
                                          input logic [HIGH_FRAC-1:0] frac_low,
                                          input logic [HIGH_FRAC-1:0] frac_high);
    logic signed [SAMPLE_BITS:0] row;
    along_t                      total;
    total = part.partial;
    for (int k = 0; k < HIGH_FRAC; k++) begin
      row = {part.slope[SAMPLE_BITS:SLOPE_SPLIT]
               & {(SAMPLE_BITS + 1 - SLOPE_SPLIT){frac_high[k]}},
             part.slope[SLOPE_SPLIT-1:0] & {SLOPE_SPLIT{frac_low[k]}}};
      total = total + (ALONG_BITS'(row) << (LOW_FRAC + k));
    end
    return total;
  endfunction

  function automatic sample_t interpolate_across(input along_t even, input along_t odd,
                                                 input logic [4:0] weight_low,
                                                 input logic [4:0] weight_high);
    logic signed [ALONG_BITS:0] step;
    logic signed [ALONG_BITS:0] row;
    logic [19:0]                total;
    step = signed'({1'b0, odd}) - signed'({1'b0, even});
    total = 20'({even, 4'b0}) + 20'd128;
    for (int k = 0; k < 5; k++) begin
      row = {step[ALONG_BITS:STEP_SPLIT] & {(ALONG_BITS + 1 - STEP_SPLIT){weight_high[k]}},
             step[STEP_SPLIT-1:0] & {STEP_SPLIT{weight_low[k]}}};
      total = total + (20'(row) << k);
    end
    return total[8 +: SAMPLE_BITS];
  endfunction

  // CHUNK CONTROLS
  logic              region;
  logic              half;
  logic              second;
  logic signed [2:0] pass_dx;
  logic signed [2:0] pass_dy;
  logic [3:0]        pass_fx;
  logic [3:0]        pass_fy;
  logic signed [2:0] along_offset;
  logic              odd_top;
  logic [3:0]        along_frac;
  logic [3:0]        across_frac;
  logic [2:0]        shift;
  logic [7:0]        source_next;
  logic [4:0]        shift_next;
  logic [4:0]        weight_next;
  logic              side_on;
  logic              side_full;
  logic              use_next;
  logic              last_step;

  always_comb begin
    if (compute_candidate.bi)
      {region, half, second} = compute_step;
    else
      {region, half, second} = {compute_step[1:0], 1'b0};
    pass_dx = second ? compute_candidate.pass1.dx : compute_candidate.pass0.dx;
    pass_dy = second ? compute_candidate.pass1.dy : compute_candidate.pass0.dy;
    pass_fx = second ? compute_candidate.pass1.fx : compute_candidate.pass0.fx;
    pass_fy = second ? compute_candidate.pass1.fy : compute_candidate.pass0.fy;
    along_offset = region ? pass_dy : pass_dx;
    odd_top = region ? pass_dx[0] : pass_dy[0];
    along_frac = region ? pass_fy : pass_fx;
    across_frac = region ? pass_fx : pass_fy;
    shift = along_offset + 3'd2;
    source_next = 8'b1 << {region, second, half};
    shift_next = 5'b1 << shift;
    side_on = region ? compute_candidate.left_on : compute_candidate.above_on;
    side_full = region ? compute_candidate.left16 : compute_candidate.above16;
    use_next = side_on & (~half | side_full);
    if (compute_candidate.bi)
      use_next = use_next & (second == compute_candidate.pass1.on);
    last_step = compute_step == (compute_candidate.bi ? 3'd7 : 3'd3);
  end

  // When the top line is odd the lines swap roles, and the weight is turned round so
  // that stage 2 always starts from the even line.
  assign weight_next = odd_top ? 5'd16 - 5'(across_frac) : 5'(across_frac);

  // SELECTION CONTROL
  logic [7:0]           source_dup0, source_dup1, source_dup2, source_dup3;
  logic [7:0]           source_dup4, source_dup5, source_dup6, source_dup7;
  logic [7:0]           source_dup8, source_dup9, source_dup10, source_dup11;
  logic [7:0]           source_dup12, source_dup13, source_dup14, source_dup15;
  logic [7:0]           source_dup16, source_dup17, source_dup18, source_dup19;
  logic [7:0]           source_dup20, source_dup21, source_dup22, source_dup23;
  logic [7:0]           source_dup24, source_dup25;
  logic [4:0]           shift_dup0, shift_dup1, shift_dup2, shift_dup3;
  logic [4:0]           shift_dup4, shift_dup5, shift_dup6, shift_dup7;
  logic [4:0]           shift_dup8, shift_dup9, shift_dup10, shift_dup11;
  logic [4:0]           shift_dup12, shift_dup13, shift_dup14, shift_dup15;
  logic [4:0]           shift_dup16, shift_dup17;
  logic [LOW_FRAC-1:0]  frac_start_dup0, frac_start_dup1, frac_start_dup2, frac_start_dup3;
  logic [LOW_FRAC-1:0]  frac_start_dup4, frac_start_dup5, frac_start_dup6, frac_start_dup7;
  logic [LOW_FRAC-1:0]  frac_start_dup8, frac_start_dup9, frac_start_dup10, frac_start_dup11;
  logic [LOW_FRAC-1:0]  frac_start_dup12, frac_start_dup13, frac_start_dup14, frac_start_dup15;
  logic [LOW_FRAC-1:0]  frac_start_dup16, frac_start_dup17, frac_start_dup18, frac_start_dup19;
  logic [LOW_FRAC-1:0]  frac_start_dup20, frac_start_dup21, frac_start_dup22, frac_start_dup23;
  logic [LOW_FRAC-1:0]  frac_start_dup24, frac_start_dup25, frac_start_dup26, frac_start_dup27;
  logic [LOW_FRAC-1:0]  frac_start_dup28, frac_start_dup29, frac_start_dup30, frac_start_dup31;
  logic [HIGH_FRAC-1:0] frac_s0;
  logic [4:0]           weight_s0;
  logic [1:0]           block_s0;
  logic                 use_s0;
  logic                 average_s0;
  logic                 first_s0;
  logic                 last_s0;
  logic                 load_s0;
  logic [5:0]           cidx_s0;

  always_ff @(posedge clk) begin
    source_dup0 <= source_next;
    source_dup1 <= source_next;
    source_dup2 <= source_next;
    source_dup3 <= source_next;
    source_dup4 <= source_next;
    source_dup5 <= source_next;
    source_dup6 <= source_next;
    source_dup7 <= source_next;
    source_dup8 <= source_next;
    source_dup9 <= source_next;
    source_dup10 <= source_next;
    source_dup11 <= source_next;
    source_dup12 <= source_next;
    source_dup13 <= source_next;
    source_dup14 <= source_next;
    source_dup15 <= source_next;
    source_dup16 <= source_next;
    source_dup17 <= source_next;
    source_dup18 <= source_next;
    source_dup19 <= source_next;
    source_dup20 <= source_next;
    source_dup21 <= source_next;
    source_dup22 <= source_next;
    source_dup23 <= source_next;
    source_dup24 <= source_next;
    source_dup25 <= source_next;
    shift_dup0 <= shift_next;
    shift_dup1 <= shift_next;
    shift_dup2 <= shift_next;
    shift_dup3 <= shift_next;
    shift_dup4 <= shift_next;
    shift_dup5 <= shift_next;
    shift_dup6 <= shift_next;
    shift_dup7 <= shift_next;
    shift_dup8 <= shift_next;
    shift_dup9 <= shift_next;
    shift_dup10 <= shift_next;
    shift_dup11 <= shift_next;
    shift_dup12 <= shift_next;
    shift_dup13 <= shift_next;
    shift_dup14 <= shift_next;
    shift_dup15 <= shift_next;
    shift_dup16 <= shift_next;
    shift_dup17 <= shift_next;
    frac_start_dup0 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup1 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup2 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup3 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup4 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup5 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup6 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup7 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup8 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup9 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup10 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup11 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup12 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup13 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup14 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup15 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup16 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup17 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup18 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup19 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup20 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup21 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup22 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup23 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup24 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup25 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup26 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup27 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup28 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup29 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup30 <= along_frac[LOW_FRAC-1:0];
    frac_start_dup31 <= along_frac[LOW_FRAC-1:0];
    frac_s0 <= along_frac[3:LOW_FRAC];
    weight_s0 <= weight_next;
    block_s0 <= {region, half};
    use_s0 <= use_next;
    average_s0 <= compute_candidate.bi & compute_candidate.pass1.on;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_s0 <= 1'b0;
      last_s0 <= 1'b0;
      load_s0 <= 1'b0;
    end else begin
      first_s0 <= compute_valid & (compute_step == 3'd0);
      last_s0 <= compute_valid & last_step;
      load_s0 <= compute_valid & compute_candidate.first & (compute_step == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (compute_valid && last_step)
      cidx_s0 <= compute_candidate.cidx;
  end

  // SELECTION
  // The lines of a chunk are final two cycles ahead of it, so the samples are chosen in
  // the cycle before the chunk, which also has time for the start of stage 1.
  logic [2*SPAN-1:0][7:0]          source_copy;      // even line first, then odd
  logic [2*TAPS-1:0][4:0]          shift_copy;       // even line first, then odd
  logic [4*OUTS-1:0][LOW_FRAC-1:0] frac_start_copy;  // low parts first, then high
  sample_t                         span_even [SPAN];
  sample_t                         span_odd [SPAN];
  sample_t                         tap_even [TAPS];
  sample_t                         tap_odd [TAPS];
  along_part_t                     part_even [OUTS];
  along_part_t                     part_odd [OUTS];

  assign source_copy = {source_dup25, source_dup24, source_dup23, source_dup22, source_dup21,
                        source_dup20, source_dup19, source_dup18, source_dup17, source_dup16,
                        source_dup15, source_dup14, source_dup13, source_dup12, source_dup11,
                        source_dup10, source_dup9, source_dup8, source_dup7, source_dup6,
                        source_dup5, source_dup4, source_dup3, source_dup2, source_dup1,
                        source_dup0};
  assign shift_copy = {shift_dup17, shift_dup16, shift_dup15, shift_dup14, shift_dup13,
                       shift_dup12, shift_dup11, shift_dup10, shift_dup9, shift_dup8,
                       shift_dup7, shift_dup6, shift_dup5, shift_dup4, shift_dup3, shift_dup2,
                       shift_dup1, shift_dup0};
  assign frac_start_copy = {frac_start_dup31, frac_start_dup30, frac_start_dup29,
                            frac_start_dup28, frac_start_dup27, frac_start_dup26,
                            frac_start_dup25, frac_start_dup24, frac_start_dup23,
                            frac_start_dup22, frac_start_dup21, frac_start_dup20,
                            frac_start_dup19, frac_start_dup18, frac_start_dup17,
                            frac_start_dup16, frac_start_dup15, frac_start_dup14,
                            frac_start_dup13, frac_start_dup12, frac_start_dup11,
                            frac_start_dup10, frac_start_dup9, frac_start_dup8,
                            frac_start_dup7, frac_start_dup6, frac_start_dup5,
                            frac_start_dup4, frac_start_dup3, frac_start_dup2,
                            frac_start_dup1, frac_start_dup0};

  // Source k is pair register k/2 from sample 8*(k%2), the chunk's half of the line.
  always_comb begin
    for (int j = 0; j < SPAN; j++) begin
      span_even[j] = '0;
      span_odd[j] = '0;
      for (int k = 0; k < 8; k++) begin
        span_even[j] = span_even[j]
                     | ({SAMPLE_BITS{source_copy[j][k]}}
                        & line_even[k/2][SAMPLE_BITS*(8*(k%2)+j) +: SAMPLE_BITS]);
        span_odd[j] = span_odd[j]
                    | ({SAMPLE_BITS{source_copy[SPAN+j][k]}}
                       & line_odd[k/2][SAMPLE_BITS*(8*(k%2)+j) +: SAMPLE_BITS]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      tap_even[i] = '0;
      tap_odd[i] = '0;
      for (int s = 0; s < 5; s++) begin
        tap_even[i] = tap_even[i] | ({SAMPLE_BITS{shift_copy[i][s]}} & span_even[i+s]);
        tap_odd[i] = tap_odd[i] | ({SAMPLE_BITS{shift_copy[TAPS+i][s]}} & span_odd[i+s]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < OUTS; i++) begin
      part_even[i] = start_along(tap_even[i], tap_even[i+1], frac_start_copy[i],
                                 frac_start_copy[2*OUTS+i]);
      part_odd[i] = start_along(tap_odd[i], tap_odd[i+1], frac_start_copy[OUTS+i],
                                frac_start_copy[3*OUTS+i]);
    end
  end

  // STAGE 1 CONTROL
  logic [HIGH_FRAC-1:0] frac_dup0, frac_dup1, frac_dup2, frac_dup3;
  logic [HIGH_FRAC-1:0] frac_dup4, frac_dup5, frac_dup6, frac_dup7;
  logic [HIGH_FRAC-1:0] frac_dup8, frac_dup9, frac_dup10, frac_dup11;
  logic [HIGH_FRAC-1:0] frac_dup12, frac_dup13, frac_dup14, frac_dup15;
  logic [HIGH_FRAC-1:0] frac_dup16, frac_dup17, frac_dup18, frac_dup19;
  logic [HIGH_FRAC-1:0] frac_dup20, frac_dup21, frac_dup22, frac_dup23;
  logic [HIGH_FRAC-1:0] frac_dup24, frac_dup25, frac_dup26, frac_dup27;
  logic [HIGH_FRAC-1:0] frac_dup28, frac_dup29, frac_dup30, frac_dup31;
  logic [4:0]           weight_s1;
  logic [1:0]           block_s1;
  logic                 use_s1;
  logic                 average_s1;
  logic                 first_s1;
  logic                 last_s1;
  logic                 load_s1;
  logic [5:0]           cidx_hold;
  along_part_t          tap_even_s1 [OUTS];     // difference and partial sum of each pair
  along_part_t          tap_odd_s1 [OUTS];

  always_ff @(posedge clk) begin
    frac_dup0 <= frac_s0;
    frac_dup1 <= frac_s0;
    frac_dup2 <= frac_s0;
    frac_dup3 <= frac_s0;
    frac_dup4 <= frac_s0;
    frac_dup5 <= frac_s0;
    frac_dup6 <= frac_s0;
    frac_dup7 <= frac_s0;
    frac_dup8 <= frac_s0;
    frac_dup9 <= frac_s0;
    frac_dup10 <= frac_s0;
    frac_dup11 <= frac_s0;
    frac_dup12 <= frac_s0;
    frac_dup13 <= frac_s0;
    frac_dup14 <= frac_s0;
    frac_dup15 <= frac_s0;
    frac_dup16 <= frac_s0;
    frac_dup17 <= frac_s0;
    frac_dup18 <= frac_s0;
    frac_dup19 <= frac_s0;
    frac_dup20 <= frac_s0;
    frac_dup21 <= frac_s0;
    frac_dup22 <= frac_s0;
    frac_dup23 <= frac_s0;
    frac_dup24 <= frac_s0;
    frac_dup25 <= frac_s0;
    frac_dup26 <= frac_s0;
    frac_dup27 <= frac_s0;
    frac_dup28 <= frac_s0;
    frac_dup29 <= frac_s0;
    frac_dup30 <= frac_s0;
    frac_dup31 <= frac_s0;
    weight_s1 <= weight_s0;
    block_s1 <= block_s0;
    use_s1 <= use_s0;
    average_s1 <= average_s0;
    tap_even_s1 <= part_even;
    tap_odd_s1 <= part_odd;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_s1 <= 1'b0;
      last_s1 <= 1'b0;
      load_s1 <= 1'b0;
    end else begin
      first_s1 <= first_s0;
      last_s1 <= last_s0;
      load_s1 <= load_s0;
    end
  end

  always_ff @(posedge clk) begin
    if (last_s0)
      cidx_hold <= cidx_s0;
  end

  // STAGE 1: HORIZONTAL INTERPOLATION
  logic [4*OUTS-1:0][HIGH_FRAC-1:0] frac_copy;     // low parts first, then high
  along_t                           along_even [OUTS];
  along_t                           along_odd [OUTS];

  assign frac_copy = {frac_dup31, frac_dup30, frac_dup29, frac_dup28, frac_dup27, frac_dup26,
                      frac_dup25, frac_dup24, frac_dup23, frac_dup22, frac_dup21, frac_dup20,
                      frac_dup19, frac_dup18, frac_dup17, frac_dup16, frac_dup15, frac_dup14,
                      frac_dup13, frac_dup12, frac_dup11, frac_dup10, frac_dup9, frac_dup8,
                      frac_dup7, frac_dup6, frac_dup5, frac_dup4, frac_dup3, frac_dup2,
                      frac_dup1, frac_dup0};

  always_comb begin
    for (int i = 0; i < OUTS; i++) begin
      along_even[i] = finish_along(tap_even_s1[i], frac_copy[i], frac_copy[2*OUTS+i]);
      along_odd[i] = finish_along(tap_odd_s1[i], frac_copy[OUTS+i], frac_copy[3*OUTS+i]);
    end
  end

  // STAGE 2 CONTROL
  logic [4:0] weight_dup0, weight_dup1, weight_dup2, weight_dup3;
  logic [4:0] weight_dup4, weight_dup5, weight_dup6, weight_dup7;
  logic [4:0] weight_dup8, weight_dup9, weight_dup10, weight_dup11;
  logic [4:0] weight_dup12, weight_dup13, weight_dup14, weight_dup15;
  logic [1:0] block_s2;
  logic       use_s2;
  logic       average_s2;
  logic       first_s2;
  logic       last_s2;
  logic       template_load_dup0, template_load_dup1, template_load_dup2, template_load_dup3;
  logic       template_load_dup4, template_load_dup5, template_load_dup6, template_load_dup7;
  logic       template_load_dup8, template_load_dup9, template_load_dup10, template_load_dup11;
  logic       template_load_dup12, template_load_dup13, template_load_dup14, template_load_dup15;
  along_t     along_even_s2 [OUTS];
  along_t     along_odd_s2 [OUTS];

  always_ff @(posedge clk) begin
    weight_dup0 <= weight_s1;
    weight_dup1 <= weight_s1;
    weight_dup2 <= weight_s1;
    weight_dup3 <= weight_s1;
    weight_dup4 <= weight_s1;
    weight_dup5 <= weight_s1;
    weight_dup6 <= weight_s1;
    weight_dup7 <= weight_s1;
    weight_dup8 <= weight_s1;
    weight_dup9 <= weight_s1;
    weight_dup10 <= weight_s1;
    weight_dup11 <= weight_s1;
    weight_dup12 <= weight_s1;
    weight_dup13 <= weight_s1;
    weight_dup14 <= weight_s1;
    weight_dup15 <= weight_s1;
    block_s2 <= block_s1;
    use_s2 <= use_s1;
    average_s2 <= average_s1;
    along_even_s2 <= along_even;
    along_odd_s2 <= along_odd;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_s2 <= 1'b0;
      last_s2 <= 1'b0;
      template_load_dup0 <= 1'b0;
      template_load_dup1 <= 1'b0;
      template_load_dup2 <= 1'b0;
      template_load_dup3 <= 1'b0;
      template_load_dup4 <= 1'b0;
      template_load_dup5 <= 1'b0;
      template_load_dup6 <= 1'b0;
      template_load_dup7 <= 1'b0;
      template_load_dup8 <= 1'b0;
      template_load_dup9 <= 1'b0;
      template_load_dup10 <= 1'b0;
      template_load_dup11 <= 1'b0;
      template_load_dup12 <= 1'b0;
      template_load_dup13 <= 1'b0;
      template_load_dup14 <= 1'b0;
      template_load_dup15 <= 1'b0;
    end else begin
      first_s2 <= first_s1;
      last_s2 <= last_s1;
      template_load_dup0 <= load_s1;
      template_load_dup1 <= load_s1;
      template_load_dup2 <= load_s1;
      template_load_dup3 <= load_s1;
      template_load_dup4 <= load_s1;
      template_load_dup5 <= load_s1;
      template_load_dup6 <= load_s1;
      template_load_dup7 <= load_s1;
      template_load_dup8 <= load_s1;
      template_load_dup9 <= load_s1;
      template_load_dup10 <= load_s1;
      template_load_dup11 <= load_s1;
      template_load_dup12 <= load_s1;
      template_load_dup13 <= load_s1;
      template_load_dup14 <= load_s1;
      template_load_dup15 <= load_s1;
    end
  end

  // STAGE 2: VERTICAL INTERPOLATION AND ROUNDING
  logic [2*OUTS-1:0][4:0] weight_copy;             // low parts first, then high
  sample_t                predict [OUTS];

  assign weight_copy = {weight_dup15, weight_dup14, weight_dup13, weight_dup12, weight_dup11,
                        weight_dup10, weight_dup9, weight_dup8, weight_dup7, weight_dup6,
                        weight_dup5, weight_dup4, weight_dup3, weight_dup2, weight_dup1,
                        weight_dup0};

  always_comb begin
    for (int i = 0; i < OUTS; i++)
      predict[i] = interpolate_across(along_even_s2[i], along_odd_s2[i], weight_copy[i],
                                      weight_copy[OUTS+i]);
  end

  // TEMPLATE COPY
  // The broadcast register may change once the first chunk of a CU has left stage 2. Each
  // load copy serves two samples.
  logic [15:0]          template_load;
  logic [TMPL_BITS-1:0] template_copy;

  assign template_load = {template_load_dup15, template_load_dup14, template_load_dup13,
                          template_load_dup12, template_load_dup11, template_load_dup10,
                          template_load_dup9, template_load_dup8, template_load_dup7,
                          template_load_dup6, template_load_dup5, template_load_dup4,
                          template_load_dup3, template_load_dup2, template_load_dup1,
                          template_load_dup0};

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      if (template_load[g])
        template_copy[2*SAMPLE_BITS*g +: 2*SAMPLE_BITS] <= tmpl[2*SAMPLE_BITS*g +: 2*SAMPLE_BITS];
    end
  end

  // STAGE 3 CONTROL
  logic [3:0] block_dup0, block_dup1, block_dup2, block_dup3;
  logic [3:0] block_dup4, block_dup5, block_dup6, block_dup7;
  logic       use_dup0, use_dup1, use_dup2, use_dup3;
  logic       use_dup4, use_dup5, use_dup6, use_dup7;
  logic       average_dup0, average_dup1, average_dup2, average_dup3;
  logic       average_dup4, average_dup5, average_dup6, average_dup7;
  logic       average_dup8, average_dup9, average_dup10, average_dup11;
  logic       average_dup12, average_dup13, average_dup14, average_dup15;
  logic       first_s3;
  logic       last_s3;
  sample_t    predict_s3 [OUTS];
  sample_t    previous_s3 [OUTS];

  always_ff @(posedge clk) begin
    block_dup0 <= 4'b1 << block_s2;
    block_dup1 <= 4'b1 << block_s2;
    block_dup2 <= 4'b1 << block_s2;
    block_dup3 <= 4'b1 << block_s2;
    block_dup4 <= 4'b1 << block_s2;
    block_dup5 <= 4'b1 << block_s2;
    block_dup6 <= 4'b1 << block_s2;
    block_dup7 <= 4'b1 << block_s2;
    use_dup0 <= use_s2;
    use_dup1 <= use_s2;
    use_dup2 <= use_s2;
    use_dup3 <= use_s2;
    use_dup4 <= use_s2;
    use_dup5 <= use_s2;
    use_dup6 <= use_s2;
    use_dup7 <= use_s2;
    average_dup0 <= average_s2;
    average_dup1 <= average_s2;
    average_dup2 <= average_s2;
    average_dup3 <= average_s2;
    average_dup4 <= average_s2;
    average_dup5 <= average_s2;
    average_dup6 <= average_s2;
    average_dup7 <= average_s2;
    average_dup8 <= average_s2;
    average_dup9 <= average_s2;
    average_dup10 <= average_s2;
    average_dup11 <= average_s2;
    average_dup12 <= average_s2;
    average_dup13 <= average_s2;
    average_dup14 <= average_s2;
    average_dup15 <= average_s2;
    predict_s3 <= predict;
    previous_s3 <= predict_s3;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_s3 <= 1'b0;
      last_s3 <= 1'b0;
    end else begin
      first_s3 <= first_s2;
      last_s3 <= last_s2;
    end
  end

  // STAGE 3: AVERAGE AND ABSOLUTE DIFFERENCE
  // A single pass averages its prediction with itself, so one sum serves both classes. The
  // difference is taken at twice the scale in both directions at once to save a carry chain.
  logic [OUTS-1:0][3:0] block_copy;
  logic [OUTS-1:0]      use_copy;
  logic [2*OUTS-1:0]    average_copy;          // low halves of the samples first
  sample_t              gap [OUTS];

  assign block_copy = {block_dup7, block_dup6, block_dup5, block_dup4, block_dup3, block_dup2,
                       block_dup1, block_dup0};
  assign use_copy = {use_dup7, use_dup6, use_dup5, use_dup4, use_dup3, use_dup2, use_dup1,
                     use_dup0};
  assign average_copy = {average_dup15, average_dup14, average_dup13, average_dup12,
                         average_dup11, average_dup10, average_dup9, average_dup8,
                         average_dup7, average_dup6, average_dup5, average_dup4, average_dup3,
                         average_dup2, average_dup1, average_dup0};

  always_comb begin
    for (int i = 0; i < OUTS; i++) begin
      logic signed [12:0] partner;
      logic signed [12:0] own;
      logic signed [12:0] target;
      logic signed [12:0] above;
      logic signed [12:0] below;
      partner = signed'(13'({average_copy[OUTS+i] ? previous_s3[i][9:5] : predict_s3[i][9:5],
                             average_copy[i] ? previous_s3[i][4:0] : predict_s3[i][4:0]}));
      own = signed'(13'(predict_s3[i]));
      target = '0;
      for (int b = 0; b < 4; b++) begin
        target = target
               | ({13{block_copy[i][b]}}
                  & 13'(template_copy[SAMPLE_BITS*(8*b+i) +: SAMPLE_BITS]));
      end
      above = partner + own + 13'sd1 - (target <<< 1);
      below = (target <<< 1) - partner - own;
      if (!use_copy[i])
        gap[i] = '0;
      else if (above[12])
        gap[i] = SAMPLE_BITS'(below >>> 1);
      else
        gap[i] = SAMPLE_BITS'(above >>> 1);
    end
  end

  // STAGE 4: ADDER TREE AND ACCUMULATION
  logic                 first_s4;
  logic                 last_s4;
  sample_t              gap_s4 [OUTS];
  logic [COST_BITS-1:0] carried;

  always_ff @(posedge clk) begin
    gap_s4 <= gap;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_s4 <= 1'b0;
      last_s4 <= 1'b0;
    end else begin
      first_s4 <= first_s3;
      last_s4 <= last_s3;
    end
  end

  assign carried = first_s4 ? '0 : cost;

  always_ff @(posedge clk) begin
    cost <= carried + COST_BITS'(gap_s4[0]) + COST_BITS'(gap_s4[1]) + COST_BITS'(gap_s4[2])
          + COST_BITS'(gap_s4[3]) + COST_BITS'(gap_s4[4]) + COST_BITS'(gap_s4[5])
          + COST_BITS'(gap_s4[6]) + COST_BITS'(gap_s4[7]);
  end

  // COST OUTPUT
  always_ff @(posedge clk) begin
    if (rst)
      cost_valid <= 1'b0;
    else
      cost_valid <= last_s4;
  end

  always_ff @(posedge clk) begin
    if (last_s4)
      cost_cidx <= cidx_hold;
  end

endmodule
