// Result logic that regenerates the selected candidate and drives the result port.
module armc_result
  import armc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        acc_q,
  // Only the bases and the parsed index are kept from the descriptor.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [199:0] desc_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  sel_index,
  input  logic        sel_valid,
  input  logic [5:0]  sel_cidx,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [79:0] res_data,
  output logic        res_done,
  output logic [7:0]  res_count
);

  localparam int CU_DEPTH = 3;
  localparam int RES_DEPTH = 3;
  localparam int BASE_BITS = 74;
  localparam int BASE1_AT = 74;
  localparam int INDEX_AT = 170;

  typedef struct packed {
    logic signed [MV_BITS-1:0] l1_y;
    logic signed [MV_BITS-1:0] l1_x;
    logic signed [MV_BITS-1:0] l0_y;
    logic signed [MV_BITS-1:0] l0_x;
    logic [1:0]                dir;
  } base_t;

  typedef struct packed {
    base_t      base1;
    base_t      base0;
    logic [5:0] index;
  } cu_t;

  // CU QUEUE
  // Three entries are enough because a CU holds a result credit from its
  // acceptance until its result leaves.
  cu_t cu_entry [CU_DEPTH];
  logic [1:0] cu_write;
  logic [1:0] cu_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      cu_write <= '0;
      cu_read <= '0;
    end else begin
      if (acc_q)
        cu_write <= (cu_write == 2'(CU_DEPTH - 1)) ? '0 : cu_write + 2'd1;
      if (sel_valid)
        cu_read <= (cu_read == 2'(CU_DEPTH - 1)) ? '0 : cu_read + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_q) begin
      cu_entry[cu_write].base0 <= desc_q[BASE_BITS-1:0];
      cu_entry[cu_write].base1 <= desc_q[BASE1_AT +: BASE_BITS];
      cu_entry[cu_write].index <= desc_q[INDEX_AT +: 6];
    end
  end

  cu_t cu_head;

  assign cu_head = cu_entry[cu_read];
  assign sel_index = cu_head.index;

  // REGENERATION
  // Candidate c is base c[5], direction c[4:2] and distance c[1:0], with an
  // offset of 4 << distance along the direction's signs.
  base_t base;
  logic [1:0] dir;
  logic signed [6:0] magnitude;
  logic signed [6:0] step_x;
  logic signed [6:0] step_y;
  logic signed [6:0] step_x_l1;
  logic signed [6:0] step_y_l1;

  assign base = sel_cidx[5] ? cu_head.base1 : cu_head.base0;
  assign dir = (base.dir == 2'd0) ? 2'd1 : base.dir;
  assign magnitude = 7'sd4 <<< sel_cidx[1:0];

  always_comb begin
    case (sel_cidx[4:2])
      3'd0: begin step_x = magnitude;  step_y = '0;         end
      3'd1: begin step_x = -magnitude; step_y = '0;         end
      3'd2: begin step_x = '0;         step_y = magnitude;  end
      3'd3: begin step_x = '0;         step_y = -magnitude; end
      3'd4: begin step_x = magnitude;  step_y = magnitude;  end
      3'd5: begin step_x = -magnitude; step_y = -magnitude; end
      3'd6: begin step_x = magnitude;  step_y = -magnitude; end
      default: begin step_x = -magnitude; step_y = magnitude; end
    endcase
  end

  // A bi-predicted base mirrors the offset on L1.
  assign step_x_l1 = (dir == 2'd3) ? -step_x : step_x;
  assign step_y_l1 = (dir == 2'd3) ? -step_y : step_y;

  logic regen_valid;
  logic signed [MV_BITS:0] sum_l0_x;
  logic signed [MV_BITS:0] sum_l0_y;
  logic signed [MV_BITS:0] sum_l1_x;
  logic signed [MV_BITS:0] sum_l1_y;
  logic [1:0] regen_dir;
  logic [5:0] regen_cidx;

  always_ff @(posedge clk) begin
    if (rst)
      regen_valid <= 1'b0;
    else
      regen_valid <= sel_valid;
  end

  always_ff @(posedge clk) begin
    if (sel_valid) begin
      sum_l0_x <= (MV_BITS+1)'(base.l0_x) + (MV_BITS+1)'(step_x);
      sum_l0_y <= (MV_BITS+1)'(base.l0_y) + (MV_BITS+1)'(step_y);
      sum_l1_x <= (MV_BITS+1)'(base.l1_x) + (MV_BITS+1)'(step_x_l1);
      sum_l1_y <= (MV_BITS+1)'(base.l1_y) + (MV_BITS+1)'(step_y_l1);
      regen_dir <= dir;
      regen_cidx <= sel_cidx;
    end
  end

  // CLIP
  function automatic logic [MV_BITS-1:0] clip18(input logic signed [MV_BITS:0] value, input logic used);
    if (!used)
      return '0;
    if (value[MV_BITS] != value[MV_BITS-1])
      return value[MV_BITS] ? {1'b1, {(MV_BITS-1){1'b0}}} : {1'b0, {(MV_BITS-1){1'b1}}};
    return value[MV_BITS-1:0];
  endfunction

  logic [79:0] result;

  assign result = {regen_cidx[4:0],
                   regen_cidx[5],
                   clip18(sum_l1_y, regen_dir[1]),
                   clip18(sum_l1_x, regen_dir[1]),
                   clip18(sum_l0_y, regen_dir[0]),
                   clip18(sum_l0_x, regen_dir[0]),
                   regen_dir};

  // RESULT QUEUE
  // Entry 0 is the port register. Entries fill from the bottom and move down
  // by one at each handshake.
  logic [RES_DEPTH-1:0][79:0] res_entry;
  logic [RES_DEPTH-1:0][79:0] res_moved;
  logic [RES_DEPTH-1:0] res_used;
  logic [RES_DEPTH-1:0] res_shifted;
  logic [RES_DEPTH-1:0] res_write;
  logic pop;

  // Gated by the reset, so the port is low from the second edge after the pin falls.
  assign res_valid = res_used[0] & !rst_port;
  assign pop = res_valid & res_ready;
  assign res_shifted = pop ? (res_used >> 1) : res_used;
  assign res_write = {RES_DEPTH{regen_valid}} & ~res_shifted & {res_shifted[RES_DEPTH-2:0], 1'b1};
  assign res_moved = {res_entry[RES_DEPTH-1], res_entry[RES_DEPTH-1:1]};

  always_ff @(posedge clk) begin
    if (rst)
      res_used <= '0;
    else
      res_used <= res_shifted | res_write;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RES_DEPTH; i++) begin
      if (res_write[i])
        res_entry[i] <= result;
      else if (pop)
        res_entry[i] <= res_moved[i];
    end
  end

  assign res_data = res_entry[0];

  // DELIVERY COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      res_done <= 1'b0;
      res_count <= '0;
    end else begin
      res_done <= pop;
      if (pop)
        res_count <= res_count + 8'd1;
    end
  end

endmodule
