// Cost lane: window macros, write queues, pair-register loads and the SAD datapath.
module armc_cost_lane
  import armc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 clk_en,
  input  logic                 iss_valid,
  input  issue_t               iss,
  input  logic [TMPL_BITS-1:0] tmpl,
  input  logic                 wr_valid,
  input  logic [7:0]           wr_addr,
  input  logic [2:0]           wr_slot,
  input  logic [WORD_BITS-1:0] wr_even,
  input  logic [WORD_BITS-1:0] wr_odd,
  output logic                 pop_even,
  output logic                 pop_odd,
  output logic [SLOTS-1:0]     slot_busy,
  output logic                 cost_valid,
  output logic [COST_BITS-1:0] cost,
  output logic [5:0]           cost_cidx
);

  localparam int LINE_BITS = 21 * SAMPLE_BITS;

  // CLOCK GATE
  logic gclk;

  armc_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clk_en | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // LOAD FRAME
  // A candidate is loaded in the P cycles after its issue and handed to the compute
  // register two cycles before its compute frame, where the chunk controls are formed.
  issue_t     load_candidate;
  logic       load_valid;
  logic [2:0] load_cycle;
  logic       load_end;
  logic       hand_over;

  assign load_end = load_cycle == (load_candidate.bi ? 3'd7 : 3'd3);
  assign hand_over = load_valid && load_cycle == (load_candidate.bi ? 3'd5 : 3'd1);

  always_ff @(posedge gclk) begin
    if (rst) begin
      load_valid <= 1'b0;
      load_cycle <= 3'd0;
    end else if (iss_valid) begin
      load_valid <= 1'b1;
      load_cycle <= 3'd0;
    end else if (load_valid) begin
      load_valid <= ~load_end;
      load_cycle <= load_cycle + 3'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (iss_valid)
      load_candidate <= iss;
  end

  // COMPUTE FRAME
  issue_t     compute_candidate;
  logic       compute_valid;
  logic [2:0] compute_step;
  logic       compute_end;

  assign compute_end = compute_step == (compute_candidate.bi ? 3'd7 : 3'd3);

  always_ff @(posedge gclk) begin
    if (rst) begin
      compute_valid <= 1'b0;
      compute_step <= 3'd0;
    end else if (hand_over) begin
      compute_valid <= 1'b1;
      compute_step <= 3'd0;
    end else if (compute_valid) begin
      compute_valid <= ~compute_end;
      compute_step <= compute_step + 3'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (hand_over)
      compute_candidate <= load_candidate;
  end

  // WINDOW MACROS
  logic                 read_even;
  logic                 read_odd;
  logic [7:0]           read_addr_even;
  logic [7:0]           read_addr_odd;
  logic                 write_even;
  logic                 write_odd;
  logic [7:0]           write_addr_even;
  logic [7:0]           write_addr_odd;
  logic [WORD_BITS-1:0] write_data_even;
  logic [WORD_BITS-1:0] write_data_odd;
  // A line word fills 120 of the 128 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]         rdata_even;
  logic [127:0]         rdata_odd;
  /* verilator lint_on UNUSEDSIGNAL */

  armc_sram_256x128 u_win_even (
    .clk   (gclk),
    .ce    (read_even | write_even),
    .we    (write_even),
    .addr  (read_even ? read_addr_even : write_addr_even),
    .wdata ({8'd0, write_data_even}),
    .rdata (rdata_even)
  );

  armc_sram_256x128 u_win_odd (
    .clk   (gclk),
    .ce    (read_odd | write_odd),
    .we    (write_odd),
    .addr  (read_odd ? read_addr_odd : write_addr_odd),
    .wdata ({8'd0, write_data_odd}),
    .rdata (rdata_odd)
  );

  // WRITE QUEUES
  logic [SLOTS-1:0] slots_even;
  logic [SLOTS-1:0] slots_odd;
  logic [SLOTS-1:0] slot_pushed;

  armc_lane_queue u_queue_even (
    .clk        (gclk),
    .rst        (rst),
    .push       (wr_valid),
    .push_addr  (wr_addr),
    .push_slot  (wr_slot),
    .push_data  (wr_even),
    .read       (read_even),
    .write      (write_even),
    .write_addr (write_addr_even),
    .write_data (write_data_even),
    .slots_held (slots_even)
  );

  armc_lane_queue u_queue_odd (
    .clk        (gclk),
    .rst        (rst),
    .push       (wr_valid),
    .push_addr  (wr_addr),
    .push_slot  (wr_slot),
    .push_data  (wr_odd),
    .read       (read_odd),
    .write      (write_odd),
    .write_addr (write_addr_odd),
    .write_data (write_data_odd),
    .slots_held (slots_odd)
  );

  assign pop_even = write_even;
  assign pop_odd = write_odd;

  // A slot stays busy for one cycle after its last word is written, which keeps the
  // incoming beat off the path through the queue logic.
  assign slot_pushed = wr_valid ? SLOTS'(1) << wr_slot : '0;

  always_ff @(posedge gclk) begin
    if (rst)
      slot_busy <= '0;
    else
      slot_busy <= slots_even | slots_odd | slot_pushed;
  end

  // PAIR REGISTERS
  logic [3:0][LINE_BITS-1:0] line_even;
  logic [3:0][LINE_BITS-1:0] line_odd;

  armc_lane_loader u_loader (
    .clk            (gclk),
    .rst            (rst),
    .iss_valid      (iss_valid),
    .iss            (iss),
    .load_valid     (load_valid),
    .load_cycle     (load_cycle),
    .load_candidate (load_candidate),
    .rdata_even     (rdata_even[WORD_BITS-1:0]),
    .rdata_odd      (rdata_odd[WORD_BITS-1:0]),
    .read_even      (read_even),
    .read_odd       (read_odd),
    .read_addr_even (read_addr_even),
    .read_addr_odd  (read_addr_odd),
    .line_even      (line_even),
    .line_odd       (line_odd)
  );

  // DATAPATH
  armc_lane_datapath u_datapath (
    .clk               (gclk),
    .rst               (rst),
    .compute_valid     (compute_valid),
    .compute_step      (compute_step),
    .compute_candidate (compute_candidate),
    .line_even         (line_even),
    .line_odd          (line_odd),
    .tmpl              (tmpl),
    .cost_valid        (cost_valid),
    .cost              (cost),
    .cost_cidx         (cost_cidx)
  );

endmodule
