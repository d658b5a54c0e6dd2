// Line reads from the window macros into the four pair registers of a lane.
module armc_lane_loader
  import armc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           iss_valid,
  // Only the fields that choose the lines are read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  issue_t                         iss,
  input  logic                           load_valid,
  input  logic [2:0]                     load_cycle,
  input  issue_t                         load_candidate,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WORD_BITS-1:0]           rdata_even,
  input  logic [WORD_BITS-1:0]           rdata_odd,
  output logic                           read_even,
  output logic                           read_odd,
  output logic [7:0]                     read_addr_even,
  output logic [7:0]                     read_addr_odd,
  output logic [3:0][21*SAMPLE_BITS-1:0] line_even,  // samples 0 to 20, by {region, pass}
  output logic [3:0][21*SAMPLE_BITS-1:0] line_odd
);

  localparam int HIGH_BITS = 9 * SAMPLE_BITS;           // samples 12 to 20 of word 1

  typedef struct packed {
    logic [2:0] slot;
    logic       base;
    logic       list;
    logic [1:0] pair;
  } tag_t;

  typedef struct packed {
    logic       need_even;
    logic       need_odd;
    tag_t       want_even;
    tag_t       want_odd;
    logic [7:0] addr_even;
    logic [7:0] addr_odd;
  } decision_t;

  tag_t       tag_even [4];
  tag_t       tag_odd [4];
  logic [3:0] tag_valid_even;
  logic [3:0] tag_valid_odd;

  // The first candidate of a CU reads every line it needs, because a slot number comes
  // back every fifth CU with a new window.
  function automatic decision_t decide(input logic on, input logic first, input logic [2:0] slot,
                                       input logic base, input logic list, input logic region,
                                       input logic signed [2:0] offset, input tag_t held_even,
                                       input tag_t held_odd, input logic valid_even,
                                       input logic valid_odd);
    decision_t  d;
    logic [2:0] top_line;
    logic [6:0] window_half;
    top_line = offset + 3'd2;
    d.want_even = {slot, base, list, 2'((top_line + 3'd1) >> 1)};
    d.want_odd = {slot, base, list, 2'(top_line >> 1)};
    d.need_even = on & (first | ~valid_even | held_even != d.want_even);
    d.need_odd = on & (first | ~valid_odd | held_odd != d.want_odd);
    window_half = 7'(3 * {slot, base, list, region});
    d.addr_even = {window_half + 7'(d.want_even.pair), 1'b0};
    d.addr_odd = {window_half + 7'(d.want_odd.pair), 1'b0};
    return d;
  endfunction

  // ISSUE DECISION
  // The above lines of a class U candidate are checked in its issue cycle, straight from
  // the issue register, so this path is kept apart from the frame decisions.
  logic      issue_pick;
  decision_t issue_decision;

  assign issue_pick = iss_valid & ~iss.bi;
  assign issue_decision = decide(iss.pass0.on, iss.first, iss.slot, iss.base, iss.pass0.list,
                                 1'b0, iss.pass0.dy, tag_even[0], tag_odd[0],
                                 tag_valid_even[0], tag_valid_odd[0]);

  // FRAME DECISIONS
  logic              frame_pick;
  logic [1:0]        frame_register;
  logic              frame_on;
  logic              frame_list;
  logic signed [2:0] frame_offset;
  decision_t         frame_decision;

  always_comb begin
    frame_pick = load_valid & load_cycle[0] & (load_candidate.bi | ~load_cycle[1]);
    frame_register = load_candidate.bi ? load_cycle[2:1] : 2'b10;
    frame_on = load_candidate.pass0.on;
    frame_list = load_candidate.pass0.list;
    frame_offset = frame_register[1] ? load_candidate.pass0.dx : load_candidate.pass0.dy;
    if (frame_register[0]) begin
      frame_on = load_candidate.pass1.on;
      frame_list = load_candidate.pass1.list;
      frame_offset = frame_register[1] ? load_candidate.pass1.dx : load_candidate.pass1.dy;
    end
  end

  assign frame_decision = decide(frame_on, load_candidate.first, load_candidate.slot,
                                 load_candidate.base, frame_list, frame_register[1],
                                 frame_offset, tag_even[frame_register],
                                 tag_odd[frame_register], tag_valid_even[frame_register],
                                 tag_valid_odd[frame_register]);

  // TAGS
  // A first candidate also clears the tags of a pass it leaves idle. The issue decision
  // only ever writes register 0 and never meets a frame decision in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_even <= '0;
      tag_valid_odd <= '0;
    end else begin
      if (frame_pick && (frame_on || load_candidate.first)) begin
        tag_valid_even[frame_register] <= frame_on;
        tag_valid_odd[frame_register] <= frame_on;
      end
      if (issue_pick && (iss.pass0.on || iss.first)) begin
        tag_valid_even[0] <= iss.pass0.on;
        tag_valid_odd[0] <= iss.pass0.on;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_pick && frame_on) begin
      tag_even[frame_register] <= frame_decision.want_even;
      tag_odd[frame_register] <= frame_decision.want_odd;
    end
    if (issue_pick && iss.pass0.on) begin
      tag_even[0] <= issue_decision.want_even;
      tag_odd[0] <= issue_decision.want_odd;
    end
  end

  // READS
  logic       pick;
  logic       need_even;
  logic       need_odd;
  logic       second_even;
  logic       second_odd;
  logic [1:0] read_register_even;
  logic [1:0] read_register_odd;

  assign pick = issue_pick | frame_pick;
  assign need_even = issue_pick ? issue_decision.need_even : frame_pick & frame_decision.need_even;
  assign need_odd = issue_pick ? issue_decision.need_odd : frame_pick & frame_decision.need_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_even <= 1'b0;
      read_odd <= 1'b0;
      second_even <= 1'b0;
      second_odd <= 1'b0;
    end else begin
      read_even <= pick ? need_even : second_even;
      read_odd <= pick ? need_odd : second_odd;
      second_even <= need_even;
      second_odd <= need_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      read_addr_even <= issue_pick ? issue_decision.addr_even : frame_decision.addr_even;
      read_addr_odd <= issue_pick ? issue_decision.addr_odd : frame_decision.addr_odd;
      read_register_even <= issue_pick ? 2'd0 : frame_register;
      read_register_odd <= issue_pick ? 2'd0 : frame_register;
    end else begin
      read_addr_even[0] <= 1'b1;
      read_addr_odd[0] <= 1'b1;
    end
  end

  // PAIR REGISTERS
  logic                 fill_even;
  logic                 fill_odd;
  logic                 fill_word_even;
  logic                 fill_word_odd;
  logic [1:0]           fill_register_even;
  logic [1:0]           fill_register_odd;
  logic [WORD_BITS-1:0] low_even [4];
  logic [WORD_BITS-1:0] low_odd [4];
  logic [HIGH_BITS-1:0] high_even [4];
  logic [HIGH_BITS-1:0] high_odd [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_even <= 1'b0;
      fill_odd <= 1'b0;
    end else begin
      fill_even <= read_even;
      fill_odd <= read_odd;
    end
  end

  always_ff @(posedge clk) begin
    fill_word_even <= read_addr_even[0];
    fill_word_odd <= read_addr_odd[0];
    fill_register_even <= read_register_even;
    fill_register_odd <= read_register_odd;
  end

  always_ff @(posedge clk) begin
    if (fill_even && !fill_word_even)
      low_even[fill_register_even] <= rdata_even;
    if (fill_even && fill_word_even)
      high_even[fill_register_even] <= rdata_even[HIGH_BITS-1:0];
    if (fill_odd && !fill_word_odd)
      low_odd[fill_register_odd] <= rdata_odd;
    if (fill_odd && fill_word_odd)
      high_odd[fill_register_odd] <= rdata_odd[HIGH_BITS-1:0];
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      line_even[r] = {high_even[r], low_even[r]};
      line_odd[r] = {high_odd[r], low_odd[r]};
    end
  end

endmodule
