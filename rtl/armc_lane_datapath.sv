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

  typedef logic [SAMPLE_BITS-1:0] sample_t;
  typedef logic [ALONG_BITS-1:0] along_t;

  function automatic along_t interpolate_along(input sample_t left, input sample_t right,
                                               input logic [3:0] frac);
    logic signed [15:0] left_wide;
    logic signed [15:0] right_wide;
    logic signed [15:0] frac_wide;
    left_wide = signed'(16'(left));
    right_wide = signed'(16'(right));
    frac_wide = signed'(16'(frac));
    return ALONG_BITS'((left_wide <<< 4) + frac_wide * (right_wide - left_wide));
  endfunction

  function automatic sample_t interpolate_across(input along_t even, input along_t odd,
                                                 input logic [4:0] weight);
    logic signed [19:0] even_wide;
    logic signed [19:0] odd_wide;
    logic signed [19:0] weight_wide;
    even_wide = signed'(20'(even));
    odd_wide = signed'(20'(odd));
    weight_wide = signed'(20'(weight));
    return SAMPLE_BITS'(((even_wide <<< 4) + weight_wide * (odd_wide - even_wide) + 20'sd128)
                        >>> 8);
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
  logic [7:0] source_dup0, source_dup1, source_dup2, source_dup3;
  logic [7:0] source_dup4, source_dup5, source_dup6, source_dup7;
  logic [7:0] source_dup8, source_dup9, source_dup10, source_dup11;
  logic [7:0] source_dup12, source_dup13, source_dup14, source_dup15;
  logic [7:0] source_dup16, source_dup17, source_dup18, source_dup19;
  logic [7:0] source_dup20, source_dup21, source_dup22, source_dup23;
  logic [7:0] source_dup24, source_dup25;
  logic [4:0] shift_dup0, shift_dup1, shift_dup2, shift_dup3;
  logic [4:0] shift_dup4, shift_dup5, shift_dup6, shift_dup7;
  logic [4:0] shift_dup8;
  logic [3:0] frac_s0;
  logic [4:0] weight_s0;
  logic [1:0] block_s0;
  logic       use_s0;
  logic       average_s0;
  logic       first_s0;
  logic       last_s0;
  logic       load_s0;
  logic [5:0] cidx_s0;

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
    frac_s0 <= along_frac;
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
  // the cycle before the chunk and the four arithmetic stages keep their margin.
  logic [2*SPAN-1:0][7:0] source_copy;             // even line first, then odd
  logic [TAPS-1:0][4:0] shift_copy;
  sample_t              span_even [SPAN];
  sample_t              span_odd [SPAN];
  sample_t              tap_even [TAPS];
  sample_t              tap_odd [TAPS];

  assign source_copy = {source_dup25, source_dup24, source_dup23, source_dup22, source_dup21,
                        source_dup20, source_dup19, source_dup18, source_dup17, source_dup16,
                        source_dup15, source_dup14, source_dup13, source_dup12, source_dup11,
                        source_dup10, source_dup9, source_dup8, source_dup7, source_dup6,
                        source_dup5, source_dup4, source_dup3, source_dup2, source_dup1,
                        source_dup0};
  assign shift_copy = {shift_dup8, shift_dup7, shift_dup6, shift_dup5, shift_dup4, shift_dup3,
                       shift_dup2, shift_dup1, shift_dup0};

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
        tap_odd[i] = tap_odd[i] | ({SAMPLE_BITS{shift_copy[i][s]}} & span_odd[i+s]);
      end
    end
  end

  // STAGE 1 CONTROL
  logic [3:0] frac_dup0, frac_dup1, frac_dup2, frac_dup3;
  logic [3:0] frac_dup4, frac_dup5, frac_dup6, frac_dup7;
  logic [3:0] frac_dup8, frac_dup9, frac_dup10, frac_dup11;
  logic [3:0] frac_dup12, frac_dup13, frac_dup14, frac_dup15;
  logic [4:0] weight_s1;
  logic [1:0] block_s1;
  logic       use_s1;
  logic       average_s1;
  logic       first_s1;
  logic       last_s1;
  logic       load_s1;
  logic [5:0] cidx_hold;
  sample_t    tap_even_s1 [TAPS];
  sample_t    tap_odd_s1 [TAPS];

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
    weight_s1 <= weight_s0;
    block_s1 <= block_s0;
    use_s1 <= use_s0;
    average_s1 <= average_s0;
    tap_even_s1 <= tap_even;
    tap_odd_s1 <= tap_odd;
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
  logic [2*OUTS-1:0][3:0] frac_copy;
  along_t               along_even [OUTS];
  along_t               along_odd [OUTS];

  assign frac_copy = {frac_dup15, frac_dup14, frac_dup13, frac_dup12, frac_dup11, frac_dup10,
                      frac_dup9, frac_dup8, frac_dup7, frac_dup6, frac_dup5, frac_dup4,
                      frac_dup3, frac_dup2, frac_dup1, frac_dup0};

  always_comb begin
    for (int i = 0; i < OUTS; i++) begin
      along_even[i] = interpolate_along(tap_even_s1[i], tap_even_s1[i+1], frac_copy[i]);
      along_odd[i] = interpolate_along(tap_odd_s1[i], tap_odd_s1[i+1], frac_copy[OUTS+i]);
    end
  end

  // STAGE 2 CONTROL
  logic [4:0] weight_dup0, weight_dup1, weight_dup2, weight_dup3;
  logic [4:0] weight_dup4, weight_dup5, weight_dup6, weight_dup7;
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
  logic [OUTS-1:0][4:0] weight_copy;
  sample_t              predict [OUTS];

  assign weight_copy = {weight_dup7, weight_dup6, weight_dup5, weight_dup4, weight_dup3,
                        weight_dup2, weight_dup1, weight_dup0};

  always_comb begin
    for (int i = 0; i < OUTS; i++)
      predict[i] = interpolate_across(along_even_s2[i], along_odd_s2[i], weight_copy[i]);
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
  logic       use_dup0, use_dup1, use_dup2, use_dup3;
  logic       average_dup0, average_dup1, average_dup2, average_dup3;
  logic       first_s3;
  logic       last_s3;
  sample_t    predict_s3 [OUTS];
  sample_t    previous_s3 [OUTS];

  always_ff @(posedge clk) begin
    block_dup0 <= 4'b1 << block_s2;
    block_dup1 <= 4'b1 << block_s2;
    block_dup2 <= 4'b1 << block_s2;
    block_dup3 <= 4'b1 << block_s2;
    use_dup0 <= use_s2;
    use_dup1 <= use_s2;
    use_dup2 <= use_s2;
    use_dup3 <= use_s2;
    average_dup0 <= average_s2;
    average_dup1 <= average_s2;
    average_dup2 <= average_s2;
    average_dup3 <= average_s2;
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
  logic [3:0][3:0] block_copy;
  logic [3:0]      use_copy;
  logic [3:0]      average_copy;
  sample_t         gap [OUTS];

  assign block_copy = {block_dup3, block_dup2, block_dup1, block_dup0};
  assign use_copy = {use_dup3, use_dup2, use_dup1, use_dup0};
  assign average_copy = {average_dup3, average_dup2, average_dup1, average_dup0};

  always_comb begin
    for (int i = 0; i < OUTS; i++) begin
      logic signed [12:0] partner;
      logic signed [12:0] own;
      logic signed [12:0] target;
      logic signed [12:0] above;
      logic signed [12:0] below;
      partner = signed'(13'(average_copy[i/2] ? previous_s3[i] : predict_s3[i]));
      own = signed'(13'(predict_s3[i]));
      target = '0;
      for (int b = 0; b < 4; b++) begin
        target = target
               | ({13{block_copy[i/2][b]}}
                  & 13'(template_copy[SAMPLE_BITS*(8*b+i) +: SAMPLE_BITS]));
      end
      above = partner + own + 13'sd1 - (target <<< 1);
      below = (target <<< 1) - partner - own;
      if (!use_copy[i/2])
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
