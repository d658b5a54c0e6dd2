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
    if (rec_valid)
      beat_q <= rec_data;
  end

  // WORD ADDRESS
  // Line buffer word w = pos / 12 lies in macro w mod 3 at address w / 3, so
  // pos is split by 36 (a multiply by 3641 / 2^17, exact below 16384) and
  // the remainder by 12.
  logic [13:0] beat_pos;
  logic [8:0]  quotient;
  logic [5:0]  remainder;
  logic [1:0]  beat_macro;
  logic [3:0]  beat_offset;

  assign beat_pos = beat_q[133:120];
  assign quotient = 9'((26'(beat_pos) * 26'd3641) >> 17);
  assign remainder = 6'(beat_pos - 14'(quotient) * 14'd36);

  always_comb begin
    if (beat_q[138]) begin
      beat_macro = 2'd0;
      beat_offset = beat_pos[3:0];
    end else if (remainder >= 6'd24) begin
      beat_macro = 2'd2;
      beat_offset = 4'(remainder - 6'd24);
    end else if (remainder >= 6'd12) begin
      beat_macro = 2'd1;
      beat_offset = 4'(remainder - 6'd12);
    end else begin
      beat_macro = 2'd0;
      beat_offset = remainder[3:0];
    end
  end

  logic         split_valid_q;
  logic         split_visible_q;
  logic         split_edge_q;
  logic [1:0]   split_macro_q;
  logic [7:0]   split_addr_q;
  logic [3:0]   split_offset_q;
  logic [3:0]   split_count_q;
  logic [119:0] split_samples_q;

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
      split_macro_q <= beat_macro;
      split_addr_q <= beat_q[138] ? {5'd0, beat_pos[6:4]} : quotient[7:0];
      split_offset_q <= beat_offset;
      split_count_q <= beat_q[137:134];
      split_samples_q <= beat_q[119:0];
    end
  end

  // ALIGNMENT
  logic [159:0] aligned;
  logic [15:0]  span;
  logic [15:0]  mask;

  always_comb begin
    aligned = {40'd0, split_samples_q};
    for (int b = 0; b < 4; b++)
      if (split_offset_q[b])
        aligned = aligned << (SAMPLE_BITS << b);
  end

  assign span = (16'd1 << split_count_q) - 16'd1;
  assign mask = (span << split_offset_q) & (split_edge_q ? 16'hffff : 16'h0fff);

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
  logic [2:0]  count_q;
  logic        push;
  logic        pop;
  logic        full;

  assign pop = phase_q == WRITE;
  assign full = count_q == 3'd4 && !pop;
  assign push = split_valid_q & ~full;

  always_ff @(posedge gclk) begin
    if (rst) begin
      count_q <= 3'd0;
      entry_visible <= '0;
      rec_overflow <= 1'b0;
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
      if (split_valid_q && full)
        rec_overflow <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      if (pop && i < 3) begin
        entry_edge[i] <= entry_edge[i+1];
        entry_macro[i] <= entry_macro[i+1];
        entry_addr[i] <= entry_addr[i+1];
        entry_mask[i] <= entry_mask[i+1];
        entry_data[i] <= entry_data[i+1];
      end
      if (push && 3'(i) == count_q - 3'(pop)) begin
        entry_edge[i] <= split_edge_q;
        entry_macro[i] <= split_macro_q;
        entry_addr[i] <= split_addr_q;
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
  // entry is chosen in that same cycle.
  logic [1:0]   head;
  logic         head_present;
  logic         head_whole;
  logic         blocked;
  logic [159:0] old_word;
  logic [159:0] merged;

  assign head = {1'b0, phase_q == WRITE};
  assign head_present = count_q > {1'b0, head};
  assign head_whole = !entry_edge[head] && entry_mask[head][11:0] == 12'hfff;
  assign blocked = acc_q | tmpl_second;

  assign old_word = entry_edge[0] ? edge_rdata : {40'd0, above_rdata[entry_macro[0]]};

  always_comb begin
    for (int p = 0; p < 16; p++)
      merged[p*SAMPLE_BITS +: SAMPLE_BITS] = entry_mask[0][p] ? entry_data[0][p*SAMPLE_BITS +: SAMPLE_BITS] : old_word[p*SAMPLE_BITS +: SAMPLE_BITS];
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

  assign issue_new = (phase_q == IDLE || phase_q == WRITE) && head_present && !blocked;
  assign issue_merged = (phase_q == MERGE || phase_q == HOLD) && !blocked;

  always_ff @(posedge gclk) begin
    if (rst) begin
      phase_q <= IDLE;
      above_ce <= 3'b000;
      edge_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      phase_q <= phase_next;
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
    if (issue_new && head_whole)
      wdata <= entry_data[head];
    else if (phase_q == MERGE)
      wdata <= merged;
  end

  assign busy = beat_valid_q | split_valid_q | count_q != 3'd0;

endmodule
