// Reconstructed-sample queue and the access sequence of the line buffer and edge store.
module armc_fill_queue
  import armc_pkg::*;
(
  input  logic                          clk,
  input  logic                          gclk,
  input  logic                          rst,

  input  logic                          rec_valid,
  input  logic [138:0]                  rec_data,
  output logic                          rec_overflow,
  input  logic                          rec_overflow_clear,
  output logic                          busy,

  // template reads
  input  logic                          acc_q,
  input  logic                          tmpl_second,
  input  logic [2:0][7:0]               tmpl_above_addr,
  input  logic [2:0]                    tmpl_above_read,
  input  logic [2:0]                    tmpl_edge_first,
  input  logic [2:0]                    tmpl_edge_second,

  // queue entries, 0 the oldest
  output logic [3:0]                    entry_valid,
  output logic [3:0]                    entry_visible,
  output logic [3:0]                    entry_edge,
  output logic [3:0][1:0]               entry_macro,
  output logic [3:0][7:0]               entry_addr,
  output logic [3:0][15:0]              entry_mask,
  output logic [3:0][159:0]             entry_data,

  // memories
  output logic [2:0]                    above_ce,
  output logic                          mem_we,
  output logic [2:0][7:0]               above_addr,
  input  logic [2:0][WORD_BITS-1:0]     above_rdata,
  output logic                          edge_ce,
  output logic [2:0]                    edge_addr,
  input  logic [159:0]                  edge_rdata,
  output logic [159:0]                  wdata
);

  // PORT STAGE
  logic         beat_valid_q;
  logic [138:0] beat_q;

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid_q <= 1'b0;
    else
      beat_valid_q <= rec_valid;
  end

  always_ff @(posedge clk) begin
    beat_q <= rec_data;
  end

  // WORD ADDRESS
  // Line buffer word w = pos / 12 lies in macro w mod 3 at address w / 3.
  // With u = pos / 4 and r = u mod 9, w = u / 3 lies in macro r / 3 at
  // address u / 9, and its first sample is 4 * (r mod 3) + pos mod 4. The
  // residue comes from the octal digits of u (8 is -1 mod 9). In the next
  // stage the address is (u - r) / 9, a multiple of 9, taken modulo 256 as
  // (u - r) * 57 because 57 is the inverse of 9 there.
  logic [13:0]       beat_pos;
  logic [11:0]       quarter;
  logic signed [5:0] digits;
  logic [1:0]        line_macro;
  logic [1:0]        line_quad;                 // offset in fours

  assign beat_pos = beat_q[133:120];
  assign quarter = beat_pos[13:2];
  assign digits = 6'(quarter[2:0]) + 6'(quarter[8:6]) - 6'(quarter[5:3]) - 6'(quarter[11:9]);
  assign {line_macro, line_quad} = mod9_split(digits);

  // The sample offset ends in pos mod 4 for both memories, so that part of the
  // shift is done here and only whole fours are left.
  logic [3:0]   count;
  logic [149:0] fine_samples;
  logic [14:0]  fine_span;

  assign count = beat_q[137:134];
  assign fine_samples = 150'(beat_q[119:0]) << (SAMPLE_BITS * int'(beat_pos[1:0]));
  assign fine_span = ((15'd1 << count) - 15'd1) << beat_pos[1:0];

  logic         split_valid_q;
  logic         split_visible_q;
  logic         split_edge_q;
  logic [1:0]   split_macro_q;
  logic [7:0]   split_quarter_q;
  logic [1:0]   split_quad_q;
  logic [14:0]  split_span_q;
  logic [149:0] split_samples_q;

  // A beat still in these stages at an acceptance was taken before it, so it
  // is marked visible to that CU's template.
  always_ff @(posedge gclk) begin
    if (rst) begin
      split_valid_q <= 1'b0;
      split_visible_q <= 1'b0;
    end else begin
      split_valid_q <= beat_valid_q;
      split_visible_q <= acc_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_valid_q) begin
      split_edge_q <= beat_q[138];
      split_macro_q <= beat_q[138] ? 2'd0 : line_macro;
      split_quarter_q <= quarter[7:0];
      split_quad_q <= beat_q[138] ? beat_pos[3:2] : line_quad;
      split_span_q <= fine_span;
      split_samples_q <= fine_samples;
    end
  end

  // ALIGNMENT
  logic [7:0]   word_addr;
  logic [159:0] aligned;
  logic [15:0]  mask;
  logic         whole;

  assign word_addr = split_edge_q ? {5'd0, split_quarter_q[4:2]}
                                  : (split_quarter_q - 8'(split_macro_q) * 8'd3 - 8'(split_quad_q)) * 8'd57;
  assign aligned = 160'(split_samples_q) << (4 * SAMPLE_BITS * int'(split_quad_q));
  assign mask = (16'(split_span_q) << (4 * int'(split_quad_q))) & (split_edge_q ? 16'hffff : 16'h0fff);
  assign whole = !split_edge_q && split_quad_q == 2'd0 && split_span_q[11:0] == 12'hfff;

  // QUEUE
  typedef enum logic [2:0] {
    IDLE,
    READ,                                       // partial word read
    MERGE,                                      // read data merged into wdata
    HOLD,                                       // merged write waits out the template cycles
    WRITE
  } phase_t;

  phase_t      phase_q;
  phase_t      phase_next;
  logic        writing_q;                       // phase_q is WRITE
  logic        merging_q;                       // phase_q is MERGE
  logic        choosing_q;                      // phase_q is IDLE or WRITE
  logic [2:0]  count_q;
  logic        push;
  logic        pop;
  logic        full;

  assign pop = writing_q;
  assign full = count_q == 3'd4 && !pop;
  assign push = split_valid_q & ~full;

  always_ff @(posedge gclk) begin
    if (rst) begin
      count_q <= 3'd0;
      entry_visible <= '0;
    end else begin
      count_q <= count_q + 3'(push) - 3'(pop);
      for (int i = 0; i < 4; i++) begin
        if (pop && i < 3)
          entry_visible[i] <= entry_visible[i+1] | acc_q;
        else if (!pop)
          entry_visible[i] <= entry_visible[i] | acc_q;
        if (push && 3'(i) == count_q - 3'(pop))
          entry_visible[i] <= split_visible_q | acc_q;
      end
    end
  end

  // OVERFLOW FLAG
  // On the free clock, because a clear must land while the group gate is
  // closed. Widening the group gate for it would reload every register
  // behind that gate.
  always_ff @(posedge clk) begin
    if (rst)
      rec_overflow <= 1'b0;
    else if (split_valid_q && full)
      rec_overflow <= 1'b1;
    else if (rec_overflow_clear)
      rec_overflow <= 1'b0;
  end

  logic [3:0] entry_whole;

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      if (pop && i < 3) begin
        entry_whole[i] <= entry_whole[i+1];
        entry_edge[i] <= entry_edge[i+1];
        entry_macro[i] <= entry_macro[i+1];
        entry_addr[i] <= entry_addr[i+1];
        entry_mask[i] <= entry_mask[i+1];
        entry_data[i] <= entry_data[i+1];
      end
      if (push && 3'(i) == count_q - 3'(pop)) begin
        entry_whole[i] <= whole;
        entry_edge[i] <= split_edge_q;
        entry_macro[i] <= split_macro_q;
        entry_addr[i] <= word_addr;
        entry_mask[i] <= mask;
        entry_data[i] <= aligned;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_valid
    assign entry_valid[i] = count_q > 3'(i);
  end

  // ACCESS SEQUENCE
  // The entry leaves the queue only in its write cycle, so that a template
  // read never misses a beat that is neither written nor queued. The next
  // entry is chosen in that same cycle. The phases that steer the wide
  // selects are also kept decoded in registers of their own.
  logic [1:0]   head;
  logic         head_present;
  logic         head_whole;
  logic         blocked;
  logic [159:0] old_word;
  logic [159:0] merged;

  assign head = {1'b0, writing_q};
  assign head_present = count_q > {1'b0, head};
  assign head_whole = entry_whole[head];
  assign blocked = acc_q | tmpl_second;

  always_comb begin
    old_word = edge_rdata;
    for (int m = 0; m < 3; m++)
      if (!entry_edge[0] && entry_macro[0] == 2'(m))
        old_word = {40'd0, above_rdata[m]};
  end

  always_comb begin
    for (int p = 0; p < 16; p++)
      merged[p*SAMPLE_BITS +: SAMPLE_BITS] = entry_mask[0][p] ? entry_data[0][p*SAMPLE_BITS +: SAMPLE_BITS]
                                                               : old_word[p*SAMPLE_BITS +: SAMPLE_BITS];
  end

  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      IDLE, WRITE: begin
        if (head_present && !blocked)
          phase_next = head_whole ? WRITE : READ;
        else
          phase_next = IDLE;
      end
      READ: phase_next = MERGE;
      MERGE, HOLD: phase_next = blocked ? HOLD : WRITE;
      default: phase_next = IDLE;
    endcase
  end

  logic issue_new;
  logic issue_merged;

  assign issue_new = choosing_q && head_present && !blocked;
  assign issue_merged = (phase_q == MERGE || phase_q == HOLD) && !blocked;

  always_ff @(posedge gclk) begin
    if (rst) begin
      phase_q <= IDLE;
      writing_q <= 1'b0;
      merging_q <= 1'b0;
      choosing_q <= 1'b1;
      above_ce <= 3'b000;
      edge_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      phase_q <= phase_next;
      writing_q <= phase_next == WRITE;
      merging_q <= phase_next == MERGE;
      choosing_q <= phase_next == IDLE || phase_next == WRITE;
      if (acc_q) begin
        above_ce <= tmpl_above_read;
        edge_ce <= 1'b1;
        mem_we <= 1'b0;
      end else if (tmpl_second) begin
        above_ce <= 3'b000;
        edge_ce <= 1'b1;
        mem_we <= 1'b0;
      end else if (issue_new) begin
        for (int m = 0; m < 3; m++)
          above_ce[m] <= !entry_edge[head] && entry_macro[head] == 2'(m);
        edge_ce <= entry_edge[head];
        mem_we <= head_whole;
      end else if (issue_merged) begin
        for (int m = 0; m < 3; m++)
          above_ce[m] <= !entry_edge[0] && entry_macro[0] == 2'(m);
        edge_ce <= entry_edge[0];
        mem_we <= 1'b1;
      end else begin
        above_ce <= 3'b000;
        edge_ce <= 1'b0;
        mem_we <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (acc_q) begin
      above_addr <= tmpl_above_addr;
      edge_addr <= tmpl_edge_first;
    end else if (tmpl_second) begin
      edge_addr <= tmpl_edge_second;
    end else if (issue_new) begin
      for (int m = 0; m < 3; m++)
        above_addr[m] <= entry_addr[head];
      edge_addr <= entry_addr[head][2:0];
    end else if (issue_merged) begin
      // The template reads may have taken the address registers since the read.
      for (int m = 0; m < 3; m++)
        above_addr[m] <= entry_addr[0];
      edge_addr <= entry_addr[0][2:0];
    end
    // The head's data is loaded in every idle or write cycle, though only a
    // whole-word write issued then uses it, so the select follows the phase alone.
    if (merging_q)
      wdata <= merged;
    else if (choosing_q)
      wdata <= entry_data[head];
  end

  assign busy = beat_valid_q | split_valid_q | count_q != 3'd0;

  // {r / 3, r mod 3} of r = value mod 9, for value in -14 .. 14
  function automatic logic [3:0] mod9_split(input logic signed [5:0] value);
    int r;
    mod9_split = 4'd0;
    for (int v = -14; v <= 14; v++) begin
      r = (v + 18) % 9;
      if (value == 6'(v))
        mod9_split = {2'(r / 3), 2'(r % 3)};
    end
  endfunction

endmodule
