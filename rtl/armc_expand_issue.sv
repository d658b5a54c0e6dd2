// Candidate generation and issue register of one lane.
module armc_expand_issue
  import armc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [147:0] bases,
  input  logic         bi,
  input  logic [2:0]   slot,
  input  logic         above_on,
  input  logic         left_on,
  input  logic         above16,
  input  logic         left16,
  output logic         iss_valid,
  output issue_t       iss
);

  localparam int COUNT = lane_count(LANE);
  localparam int INDEX_BITS = $clog2(COUNT);

  // LANE TABLE
  logic [COUNT-1:0][5:0] table_cidx;

  for (genvar k = 0; k < COUNT; k++) begin : g_table
    assign table_cidx[k] = lane_cand(LANE, k);
  end

  // FRAME COUNT
  logic                  running_q;
  logic [2:0]            phase_q;
  logic [INDEX_BITS-1:0] index_q;
  logic                  load;
  logic [INDEX_BITS-1:0] index_next;

  assign load = start | (running_q & phase_q == (bi ? 3'd7 : 3'd3));
  assign index_next = start ? '0 : index_q + INDEX_BITS'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      phase_q <= 3'd0;
      index_q <= '0;
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= load;
      if (load) begin
        running_q <= index_next != INDEX_BITS'(COUNT - 1);
        phase_q <= 3'd0;
        index_q <= index_next;
      end else if (running_q) begin
        phase_q <= phase_q + 3'd1;
      end
    end
  end

  // CANDIDATE
  logic [5:0] cidx;

  always_comb begin
    cidx = table_cidx[0];
    for (int k = 1; k < COUNT; k++)
      if (index_next == INDEX_BITS'(k))
        cidx = table_cidx[k];
  end

  logic              base;
  logic [2:0]        direction;
  logic [5:0]        magnitude;
  logic signed [6:0] offset_x;
  logic signed [6:0] offset_y;

  assign base = cidx[5];
  assign direction = cidx[4:2];
  assign magnitude = 6'd4 << cidx[1:0];

  always_comb begin
    case (direction)
      3'd0, 3'd4, 3'd6: offset_x = 7'(magnitude);
      3'd1, 3'd5, 3'd7: offset_x = -7'(magnitude);
      default:          offset_x = 7'd0;
    endcase
    case (direction)
      3'd2, 3'd4, 3'd7: offset_y = 7'(magnitude);
      3'd3, 3'd5, 3'd6: offset_y = -7'(magnitude);
      default:          offset_y = 7'd0;
    endcase
  end

  // BASE FIELDS
  logic [73:0]  base_fields;
  logic         only_l1;
  logic         both_lists;
  logic [17:0]  l0_x;
  logic [17:0]  l0_y;
  logic [17:0]  l1_x;
  logic [17:0]  l1_y;

  assign base_fields = base ? bases[147:74] : bases[73:0];
  assign only_l1 = base_fields[1:0] == 2'd2;
  assign both_lists = base_fields[1:0] == 2'd3;
  assign l0_x = base_fields[19:2];
  assign l0_y = base_fields[37:20];
  assign l1_x = base_fields[55:38];
  assign l1_y = base_fields[73:56];

  // PASSES
  // Pass 0 takes the base's only list or L0 with the offset, pass 1 takes L1
  // with the mirrored offset and is on only for a bi-predicted base.
  logic [17:0] first_x;
  logic [17:0] first_y;
  logic [6:0]  cand0_x;
  logic [6:0]  cand0_y;
  logic [6:0]  cand1_x;
  logic [6:0]  cand1_y;

  assign first_x = only_l1 ? l1_x : l0_x;
  assign first_y = only_l1 ? l1_y : l0_y;
  assign cand0_x = offset_clip(first_x, offset_x);
  assign cand0_y = offset_clip(first_y, offset_y);
  assign cand1_x = offset_clip(l1_x, -offset_x);
  assign cand1_y = offset_clip(l1_y, -offset_y);

  // The relative offsets lie in -2 .. 2, so three bits of each integer part
  // give them exactly.
  issue_t iss_next;

  always_comb begin
    iss_next.first = start;
    iss_next.bi = bi;
    iss_next.cidx = cidx;
    iss_next.slot = slot;
    iss_next.base = base;
    iss_next.pass0.on = 1'b1;
    iss_next.pass0.list = only_l1;
    iss_next.pass0.dx = cand0_x[6:4] - first_x[6:4];
    iss_next.pass0.fx = cand0_x[3:0];
    iss_next.pass0.dy = cand0_y[6:4] - first_y[6:4];
    iss_next.pass0.fy = cand0_y[3:0];
    iss_next.pass1.on = both_lists;
    iss_next.pass1.list = 1'b1;
    iss_next.pass1.dx = cand1_x[6:4] - l1_x[6:4];
    iss_next.pass1.fx = cand1_x[3:0];
    iss_next.pass1.dy = cand1_y[6:4] - l1_y[6:4];
    iss_next.pass1.fy = cand1_y[3:0];
    iss_next.above_on = above_on;
    iss_next.left_on = left_on;
    iss_next.above16 = above16;
    iss_next.left16 = left16;
  end

  always_ff @(posedge clk) begin
    if (load)
      iss <= iss_next;
  end

  // CLIP
  // Only the fraction and the low three bits of the integer part leave here.
  function automatic logic [6:0] offset_clip(input logic [17:0] vector, input logic signed [6:0] offset);
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [18:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    sum = signed'({vector[17], vector}) + 19'(offset);
    if (sum[18] != sum[17])
      return sum[18] ? 7'h00 : 7'h7f;
    return sum[6:0];
  endfunction

endmodule
