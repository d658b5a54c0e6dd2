// Template read addresses, queue overlay, alignment and the broadcast register.
module armc_fill_template
  import armc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      acc_q,
  input  logic [13:0]               position,    // y8 and x8 of the descriptor
  output logic                      tmpl_second,
  output logic                      busy,

  output logic [2:0][7:0]           above_addr,
  output logic [2:0]                above_read,
  output logic [2:0]                edge_first,
  output logic [2:0]                edge_second,

  input  logic [3:0]                entry_valid,
  input  logic [3:0]                entry_visible,
  input  logic [3:0]                entry_edge,
  input  logic [3:0][1:0]           entry_macro,
  input  logic [3:0][7:0]           entry_addr,
  input  logic [3:0][15:0]          entry_mask,
  input  logic [3:0][159:0]         entry_data,

  input  logic [2:0][WORD_BITS-1:0] above_rdata,
  input  logic [159:0]              edge_rdata,

  output logic [TMPL_BITS-1:0]      tmpl
);

  // ADDRESSES
  // x = 8 * x8 with x8 = 9 * group + rest puts the first word (x / 12) at
  // address 2 * group + (rest >= 5) and the second at 2 * group + 0, 1 or 2
  // by rest, and the sample offset at 0, 4 or 8, so the 16 columns never
  // reach a third word. Rest comes from the octal digits of x8 (8 is -1
  // mod 9) beside the multiply by 911 / 2^13 (exact for ten bits) that gives
  // group, so only an increment follows the multiply.
  logic [9:0]        x8;
  logic [6:0]        group;
  logic [6:0]        group_next;
  logic signed [5:0] digits;
  logic [3:0]        rest;
  logic [1:0]        first_macro;
  logic [1:0]        first_offset;              // in fours of samples
  logic [7:0]        first_addr;
  logic [7:0]        second_addr;

  assign x8 = position[9:0];
  assign group = 7'((20'(x8) * 20'd911) >> 13);
  assign group_next = group + 7'd1;
  assign digits = 6'(x8[2:0]) + 6'(x8[8:6]) - 6'(x8[5:3]) - 6'(x8[9]);
  assign rest = mod9(digits);

  always_comb begin
    case (rest)
      4'd0:    {first_macro, first_offset} = {2'd0, 2'd0};
      4'd1:    {first_macro, first_offset} = {2'd0, 2'd2};
      4'd2:    {first_macro, first_offset} = {2'd1, 2'd1};
      4'd3:    {first_macro, first_offset} = {2'd2, 2'd0};
      4'd4:    {first_macro, first_offset} = {2'd2, 2'd2};
      4'd5:    {first_macro, first_offset} = {2'd0, 2'd1};
      4'd6:    {first_macro, first_offset} = {2'd1, 2'd0};
      4'd7:    {first_macro, first_offset} = {2'd1, 2'd2};
      default: {first_macro, first_offset} = {2'd2, 2'd1};
    endcase
  end

  assign first_addr = {group, rest >= 4'd5};
  assign second_addr = (rest == 4'd8) ? {group_next, 1'b0} : {group, rest >= 4'd3};

  // The macro after the second word's is not read.
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      above_addr[m] = (2'(m) == first_macro) ? first_addr : second_addr;
      above_read[m] = 2'(m) != ((first_macro == 2'd0) ? 2'd2 : first_macro - 2'd1);
    end
  end

  assign edge_first = position[13:11];
  assign edge_second = position[13:11] + 3'd1;

  // STEPS
  logic second_q;
  logic third_q;
  logic fourth_q;
  logic fifth_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_q <= 1'b0;
      third_q <= 1'b0;
      fourth_q <= 1'b0;
      fifth_q <= 1'b0;
    end else begin
      second_q <= acc_q;
      third_q <= second_q;
      fourth_q <= third_q;
      fifth_q <= fourth_q;
    end
  end

  assign tmpl_second = second_q;
  assign busy = acc_q | second_q | third_q | fourth_q | fifth_q;

  // ALIGNMENT CONTROLS
  // The two words' macros and addresses are held for the overlay match, so
  // that it does not wait for the address arithmetic.
  logic [1:0]      macro_q;
  logic [1:0]      offset_q;
  logic            odd_q;
  logic [1:0][1:0] word_macro;
  logic [1:0][7:0] word_addr_q;

  assign word_macro[0] = macro_q;
  assign word_macro[1] = (macro_q == 2'd2) ? 2'd0 : macro_q + 2'd1;

  always_ff @(posedge clk) begin
    if (second_q) begin
      macro_q <= first_macro;
      offset_q <= first_offset;
      odd_q <= position[10];
      word_addr_q[0] <= first_addr;
      word_addr_q[1] <= second_addr;
    end
  end

  // OVERLAY
  // Visible entries are matched against the words read while the queue is
  // still: it neither writes nor drops an entry before the cycle after the
  // match.
  logic [1:0][WORD_BITS-1:0] word_rdata;
  logic [1:0][3:0]           hit_above_q;
  logic [1:0][3:0]           hit_edge_q;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      word_rdata[j] = above_rdata[0];
      for (int m = 1; m < 3; m++)
        if (word_macro[j] == 2'(m))
          word_rdata[j] = above_rdata[m];
    end
  end

  always_ff @(posedge clk) begin
    if (third_q) begin
      for (int e = 0; e < 4; e++) begin
        for (int j = 0; j < 2; j++)
          hit_above_q[j][e] <= entry_valid[e] && entry_visible[e] && !entry_edge[e]
                               && entry_macro[e] == word_macro[j] && entry_addr[e] == word_addr_q[j];
        hit_edge_q[0][e] <= entry_valid[e] && entry_visible[e] && entry_edge[e]
                            && entry_addr[e][2:0] == edge_first;
        hit_edge_q[1][e] <= entry_valid[e] && entry_visible[e] && entry_edge[e]
                            && entry_addr[e][2:0] == edge_second;
      end
    end
  end

  // The left template is rows 0 to 15 of the first edge word for an even y8,
  // or rows 8 to 15 of the first and 0 to 7 of the second for an odd one. It
  // is put together in the first word's register.
  logic [1:0][WORD_BITS-1:0] above_word_q;
  logic [159:0]              left_q;
  logic [159:0]              first_edge;
  logic [79:0]               second_edge;

  assign first_edge = overlay(left_q, hit_edge_q[0], entry_mask, entry_data);
  assign second_edge = 80'(overlay(edge_rdata, hit_edge_q[1], entry_mask, entry_data));

  always_ff @(posedge clk) begin
    if (third_q) begin
      for (int j = 0; j < 2; j++)
        above_word_q[j] <= word_rdata[j];
      left_q <= edge_rdata;
    end else if (fourth_q) begin
      for (int j = 0; j < 2; j++)
        above_word_q[j] <= WORD_BITS'(overlay({40'd0, above_word_q[j]}, hit_above_q[j],
                                              entry_mask, entry_data));
      left_q <= odd_q ? {second_edge[79:0], first_edge[159:80]} : first_edge;
    end
  end

  // BROADCAST REGISTER
  logic [2*WORD_BITS-1:0] row;
  logic [159:0]           above;

  assign row = above_word_q;

  always_comb begin
    case (offset_q)
      2'd1:    above = row[4*SAMPLE_BITS +: 160];
      2'd2:    above = row[8*SAMPLE_BITS +: 160];
      default: above = row[159:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (fifth_q)
      tmpl <= {left_q, above};
  end

  // x8 mod 9 of its alternating octal digit sum, which lies in -8 .. 14
  function automatic logic [3:0] mod9(input logic signed [5:0] value);
    mod9 = 4'd0;
    for (int v = -8; v <= 14; v++)
      if (value == 6'(v))
        mod9 = 4'((v + 9) % 9);
  endfunction

  // Later entries are newer, so the last entry that covers a sample gives it.
  function automatic logic [159:0] overlay(
    input logic [159:0]      word,
    input logic [3:0]        hit,
    input logic [3:0][15:0]  mask,
    input logic [3:0][159:0] data
  );
    logic [159:0] result;
    logic [3:0]   covered;
    for (int p = 0; p < 16; p++) begin
      for (int e = 0; e < 4; e++)
        covered[e] = hit[e] & mask[e][p];
      result[p*SAMPLE_BITS +: SAMPLE_BITS] = word[p*SAMPLE_BITS +: SAMPLE_BITS];
      for (int e = 0; e < 4; e++)
        if (covered[e])
          result[p*SAMPLE_BITS +: SAMPLE_BITS] = data[e][p*SAMPLE_BITS +: SAMPLE_BITS];
    end
    return result;
  endfunction

endmodule
