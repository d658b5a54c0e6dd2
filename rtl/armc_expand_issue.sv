// Candidate generation and issue register of one lane.
module armc_expand_issue
  import armc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic [1:0]      only_l1,              // per base
  input  logic [1:0]      both_lists,
  input  logic [1:0][6:0] pass0_x,              // {top, bottom, low five bits}
  input  logic [1:0][6:0] pass0_y,
  input  logic [1:0][6:0] pass1_x,
  input  logic [1:0][6:0] pass1_y,
  input  logic            bi,
  input  logic [2:0]      slot,
  input  logic            above_on,
  input  logic            left_on,
  input  logic            above16,
  input  logic            left16,
  output logic            iss_valid,
  output issue_t          iss
);

  localparam int COUNT = lane_count(LANE);
  localparam int INDEX_BITS = $clog2(COUNT);

  // LANE TABLE
  logic [COUNT-1:0][5:0] table_cidx;

  for (genvar k = 0; k < COUNT; k++) begin : g_table
    assign table_cidx[k] = lane_cand(LANE, k);
  end

  // FRAME COUNT
  // The table is read one load ahead, so that a load starts from a registered
  // candidate and its offsets, and the load itself is decided a cycle early.
  logic                  running_q;
  logic [2:0]            wait_q;                // cycles to the next load
  logic                  due_q;
  logic [INDEX_BITS-1:0] index_q;               // next candidate to load
  logic [INDEX_BITS-1:0] index_after;
  logic                  load;
  logic                  running_next;
  logic [2:0]            wait_next;

  assign load = start | due_q;
  assign index_after = (index_q == INDEX_BITS'(COUNT - 1)) ? '0 : index_q + INDEX_BITS'(1);

  always_comb begin
    running_next = running_q;
    wait_next = wait_q;
    if (load) begin
      running_next = index_after != '0;
      wait_next = bi ? 3'd6 : 3'd2;
    end else if (running_q) begin
      wait_next = wait_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      wait_q <= 3'd0;
      due_q <= 1'b0;
      index_q <= '0;
      iss_valid <= 1'b0;
    end else begin
      running_q <= running_next;
      wait_q <= wait_next;
      due_q <= running_next && !load && wait_q == 3'd0;
      iss_valid <= load;
      if (load)
        index_q <= index_after;
    end
  end

  // CANDIDATE
  logic [5:0]        cidx_after;
  logic [5:0]        cidx_q;
  logic signed [6:0] offset_x_q;
  logic signed [6:0] offset_y_q;

  always_comb begin
    cidx_after = table_cidx[0];
    for (int k = 1; k < COUNT; k++)
      if (index_after == INDEX_BITS'(k))
        cidx_after = table_cidx[k];
  end

  // Reset leaves the first candidate in place, and the last load of a CU
  // brings it back.
  always_ff @(posedge clk) begin
    if (rst) begin
      cidx_q <= table_cidx[0];
      offset_x_q <= offset_of(table_cidx[0][4:0], 1'b0);
      offset_y_q <= offset_of(table_cidx[0][4:0], 1'b1);
    end else if (load) begin
      cidx_q <= cidx_after;
      offset_x_q <= offset_of(cidx_after[4:0], 1'b0);
      offset_y_q <= offset_of(cidx_after[4:0], 1'b1);
    end
  end

  // A lane that serves one base only has it fixed.
  logic base;

  assign base = (lane_serves(LANE, 0) && lane_serves(LANE, 1)) ? cidx_q[5] : lane_serves(LANE, 1);

  // PASSES
  // Pass 0 takes the base's only list or L0 with the offset, pass 1 takes L1
  // with the mirrored offset and is on only for a bi-predicted base. Both
  // bases are stepped and the base is chosen last, which keeps its wide
  // select off the adders in a lane that serves both.
  logic [1:0][6:0] base_step0_x;
  logic [1:0][6:0] base_step0_y;
  logic [1:0][6:0] base_step1_x;
  logic [1:0][6:0] base_step1_y;
  logic [6:0]      step0_x;
  logic [6:0]      step0_y;
  logic [6:0]      step1_x;
  logic [6:0]      step1_y;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      base_step0_x[b] = offset_step(pass0_x[b], offset_x_q);
      base_step0_y[b] = offset_step(pass0_y[b], offset_y_q);
      base_step1_x[b] = offset_step(pass1_x[b], -offset_x_q);
      base_step1_y[b] = offset_step(pass1_y[b], -offset_y_q);
    end
  end

  assign step0_x = base_step0_x[base];
  assign step0_y = base_step0_y[base];
  assign step1_x = base_step1_x[base];
  assign step1_y = base_step1_y[base];

  issue_t iss_next;

  always_comb begin
    iss_next.first = index_q == '0;
    iss_next.bi = bi;
    iss_next.cidx = cidx_q;
    iss_next.slot = slot;
    iss_next.base = base;
    iss_next.pass0.on = 1'b1;
    iss_next.pass0.list = only_l1[base];
    {iss_next.pass0.dx, iss_next.pass0.fx} = step0_x;
    {iss_next.pass0.dy, iss_next.pass0.fy} = step0_y;
    iss_next.pass1.on = both_lists[base];
    iss_next.pass1.list = 1'b1;
    {iss_next.pass1.dx, iss_next.pass1.fx} = step1_x;
    {iss_next.pass1.dy, iss_next.pass1.fy} = step1_y;
    iss_next.above_on = above_on;
    iss_next.left_on = left_on;
    iss_next.above16 = above16;
    iss_next.left16 = left16;
  end

  always_ff @(posedge clk) begin
    if (load)
      iss <= iss_next;
  end

  // OFFSET TABLE
  function automatic logic signed [6:0] offset_of(input logic [4:0] offset_index, input logic vertical);
    logic [6:0] magnitude;
    magnitude = 7'd4 << offset_index[1:0];
    offset_of = 7'd0;
    if (!vertical) begin
      case (offset_index[4:2])
        3'd0, 3'd4, 3'd6: offset_of = magnitude;
        3'd1, 3'd5, 3'd7: offset_of = -magnitude;
        default:          offset_of = 7'd0;
      endcase
    end else begin
      case (offset_index[4:2])
        3'd2, 3'd4, 3'd7: offset_of = magnitude;
        3'd3, 3'd5, 3'd6: offset_of = -magnitude;
        default:          offset_of = 7'd0;
      endcase
    end
  endfunction

  // OFFSET AND CLIP
  // The offset is at most 32, so the integer step (-2 .. 2) and the fraction
  // come from the low four bits, and clipping is only possible within 32 of
  // a limit. A clipped component stops at the limit: fraction 15 and a step
  // of 0 or 1 at the top, fraction 0 and a step of 0 or -1 at the bottom.
  function automatic logic [6:0] offset_step(input logic [6:0] vector, input logic signed [6:0] offset);
    logic signed [6:0] low;
    logic signed [6:0] near;
    low = signed'({3'd0, vector[3:0]}) + offset;
    near = signed'({2'd0, vector[4:0]}) + offset;
    if (vector[6] && near >= 7'sd32)
      return {2'b00, ~vector[4], 4'hf};
    if (vector[5] && near < 7'sd0)
      return {{3{vector[4]}}, 4'h0};
    return low;
  endfunction

endmodule
