// Descriptor acceptance, window slot release and candidate issue to the lanes.
module armc_expand
  import armc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_port,
  input  logic                scan_en,

  input  logic                desc_valid,
  output logic                desc_ready,
  input  logic [199:0]        desc_data,

  input  logic                cfg_above_en,
  input  logic                cfg_left_en,
  input  logic                cfg_valid,
  input  logic                cons_resident,
  input  logic                res_done,
  input  logic                sel_valid,

  output logic                acc_q,
  output logic [199:0]        desc_q,
  output logic                rel,
  output logic [LANES-1:0]    iss_valid,
  output issue_t [LANES-1:0]  iss,
  output logic                cu_active,

  output logic                desc_error,
  input  logic                desc_error_clear
);

  // SEQUENCER SPACING
  localparam int SAME_U = N0 * FRAME_U;
  localparam int SAME_B = N0 * FRAME_B;
  localparam int CHANGE_U = (N0 + 1) * FRAME_U;
  localparam int CHANGE_B = (N0 + 1) * FRAME_B;
  localparam int ELAPSED_BITS = $clog2(CHANGE_B + 1);
  localparam logic [ELAPSED_BITS-1:0] ELAPSED_MAX = ELAPSED_BITS'(CHANGE_B);

  // RELEASE DELAY
  localparam int HOLD_U = CHANGE_U + 5;
  localparam int HOLD_B = CHANGE_B + 5;
  localparam int TIMER_BITS = $clog2(HOLD_B);

  // ACCEPTANCE
  logic                     ready_q;
  logic                     accept;
  logic                     wait_bi;
  logic                     last_bi_q;
  logic [ELAPSED_BITS-1:0]  elapsed_q;
  logic                     spacing_ok;
  logic [1:0]               credits_q;                // result credits taken
  logic [1:0]               pending_q;                // accepted, not yet selected
  logic [1:0]               pending_next;
  logic                     active_q;
  logic [2:0]               next_slot_q;

  // Inside, a descriptor counts as taken on the ready register alone. The
  // port is closed while the reset is asserted, and every control register
  // is held in reset then, so only data registers see the difference, and
  // the reset stays off the wide enables.
  assign desc_ready = ready_q & ~rst_port;
  assign accept = desc_valid & ready_q;

  assign wait_bi = desc_data[1:0] == 2'd3 || desc_data[75:74] == 2'd3;

  // A descriptor that is not there yet is taken to be of the other class, whose
  // spacing is the longer one.
  always_comb begin
    if (desc_valid && wait_bi == last_bi_q)
      spacing_ok = elapsed_q >= (last_bi_q ? ELAPSED_BITS'(SAME_B - 1) : ELAPSED_BITS'(SAME_U - 1));
    else
      spacing_ok = elapsed_q >= (last_bi_q ? ELAPSED_BITS'(CHANGE_B - 1) : ELAPSED_BITS'(CHANGE_U - 1));
  end

  assign pending_next = pending_q + 2'(accept) - 2'(sel_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      acc_q <= 1'b0;
      last_bi_q <= 1'b0;
      elapsed_q <= ELAPSED_MAX;
      credits_q <= 2'd0;
      pending_q <= 2'd0;
      active_q <= 1'b0;
      next_slot_q <= 3'd0;
    end else begin
      ready_q <= cfg_valid & cons_resident & (credits_q != 2'd3) & spacing_ok & ~accept;
      acc_q <= accept;
      credits_q <= credits_q + 2'(accept) - 2'(res_done);
      pending_q <= pending_next;
      active_q <= pending_next != 2'd0;
      if (accept) begin
        last_bi_q <= wait_bi;
        elapsed_q <= ELAPSED_BITS'(1);
        next_slot_q <= (next_slot_q == 3'(SLOTS - 1)) ? 3'd0 : next_slot_q + 3'd1;
      end else if (elapsed_q != ELAPSED_MAX) begin
        elapsed_q <= elapsed_q + ELAPSED_BITS'(1);
      end
    end
  end

  assign cu_active = active_q;

  // SLOT RELEASE
  // At most two CUs wait for their release at a time, and they release in
  // acceptance order, so two timers taken in turn suffice.
  logic [1:0][TIMER_BITS-1:0] timer_q;
  logic                       timer_turn_q;
  logic                       rel_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      timer_q <= '0;
      timer_turn_q <= 1'b0;
      rel_q <= 1'b0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (accept && timer_turn_q == 1'(t))
          timer_q[t] <= wait_bi ? TIMER_BITS'(HOLD_B - 1) : TIMER_BITS'(HOLD_U - 1);
        else if (timer_q[t] != '0)
          timer_q[t] <= timer_q[t] - TIMER_BITS'(1);
      end
      if (accept)
        timer_turn_q <= ~timer_turn_q;
      rel_q <= timer_q[0] == TIMER_BITS'(1) || timer_q[1] == TIMER_BITS'(1);
    end
  end

  assign rel = rel_q;

  // CLOCK GATE
  logic gclk;

  armc_clock_gate u_gate (
    .clk     (clk),
    .enable  (active_q | accept | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // DESCRIPTOR REGISTER
  // Each base's passes are decoded here once, to the low bits of the vector
  // and whether it lies within 32 of a limit, so that the lanes only add the
  // offset.
  logic [1:0]      only_l1;
  logic [1:0]      both_lists;
  logic [1:0][6:0] pass0_x;
  logic [1:0][6:0] pass0_y;
  logic [1:0][6:0] pass1_x;
  logic [1:0][6:0] pass1_y;
  logic [1:0]      only_l1_q;
  logic [1:0]      both_lists_q;
  logic [1:0][6:0] pass0_x_q;
  logic [1:0][6:0] pass0_y_q;
  logic [1:0][6:0] pass1_x_q;
  logic [1:0][6:0] pass1_y_q;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      only_l1[b] = desc_data[b*74 +: 2] == 2'd2;
      both_lists[b] = desc_data[b*74 +: 2] == 2'd3;
      pass0_x[b] = near_limit(only_l1[b] ? desc_data[b*74+38 +: 18] : desc_data[b*74+2 +: 18]);
      pass0_y[b] = near_limit(only_l1[b] ? desc_data[b*74+56 +: 18] : desc_data[b*74+20 +: 18]);
      pass1_x[b] = near_limit(desc_data[b*74+38 +: 18]);
      pass1_y[b] = near_limit(desc_data[b*74+56 +: 18]);
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      only_l1_q <= only_l1;
      both_lists_q <= both_lists;
      pass0_x_q <= pass0_x;
      pass0_y_q <= pass0_y;
      pass1_x_q <= pass1_x;
      pass1_y_q <= pass1_y;
    end
  end

  logic       bi_q;
  logic       above_on_q;
  logic       left_on_q;
  logic [2:0] slot_q;

  always_ff @(posedge gclk) begin
    if (accept)
      desc_q <= desc_data;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      bi_q <= 1'b0;
      above_on_q <= 1'b0;
      left_on_q <= 1'b0;
      slot_q <= 3'd0;
    end else if (accept) begin
      bi_q <= wait_bi;
      above_on_q <= desc_data[168] & cfg_above_en;
      left_on_q <= desc_data[169] & cfg_left_en;
      slot_q <= next_slot_q;
    end
  end

  // DESCRIPTOR CHECK
  logic [9:0] x8;
  logic [3:0] y8;
  logic [2:0] wcode;
  logic [2:0] hcode;
  logic       desc_illegal;

  assign x8 = desc_q[157:148];
  assign y8 = desc_q[161:158];
  assign wcode = desc_q[164:162];
  assign hcode = desc_q[167:165];

  // An hcode over 4 shifts the one out of the five-bit row sum, so the
  // second term must catch it.
  assign desc_illegal = wcode > 3'd4 || hcode > 3'd4
                        || {1'b0, y8} + (5'd1 << hcode) > 5'd16
                        || {1'b0, x8} + (11'd1 << wcode) > 11'd1024;

  // ERROR FLAG
  // On the free clock, because a clear can arrive while the gate is closed.
  always_ff @(posedge clk) begin
    if (rst)
      desc_error <= 1'b0;
    else if (acc_q && desc_illegal)
      desc_error <= 1'b1;
    else if (desc_error_clear)
      desc_error <= 1'b0;
  end

  // STAGGERED STARTS
  localparam int STAGGER_MAX = stagger(LANES - 1);

  logic [STAGGER_MAX:0] start;

  assign start[0] = acc_q;

  if (STAGGER_MAX > 0) begin : g_stagger
    logic [STAGGER_MAX-1:0] delay_q;

    always_ff @(posedge gclk) begin
      if (rst) begin
        delay_q <= '0;
      end else begin
        delay_q[0] <= acc_q;
        for (int s = 1; s < STAGGER_MAX; s++)
          delay_q[s] <= delay_q[s-1];
      end
    end

    assign start[STAGGER_MAX:1] = delay_q;
  end

  // LANE ISSUE
  for (genvar lane = 0; lane < LANES; lane++) begin : g_issue
    armc_expand_issue #(
      .LANE (lane)
    ) u_issue (
      .clk        (gclk),
      .rst        (rst),
      .start      (start[stagger(lane)]),
      .only_l1    (only_l1_q),
      .both_lists (both_lists_q),
      .pass0_x    (pass0_x_q),
      .pass0_y    (pass0_y_q),
      .pass1_x    (pass1_x_q),
      .pass1_y    (pass1_y_q),
      .bi         (bi_q),
      .slot       (slot_q),
      .above_on   (above_on_q),
      .left_on    (left_on_q),
      .above16    (desc_q[164:162] != 3'd0),
      .left16     (desc_q[167:165] != 3'd0),
      .iss_valid  (iss_valid[lane]),
      .iss        (iss[lane])
    );
  end

  function automatic logic [6:0] near_limit(input logic [17:0] vector);
    return {vector[17:5] == 13'h0fff, vector[17:5] == 13'h1000, vector[4:0]};
  endfunction

endmodule
