// Window slots and lane writes, the line buffer and edge store, and the template broadcast.
module armc_window_fill
  import armc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_port,
  input  logic                          scan_en,

  // Reserved bits of the beats and all but the CU position of the descriptor
  // are not read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          win_valid,
  output logic                          win_ready,
  input  logic [255:0]                  win_data,
  input  logic                          rec_valid,
  input  logic [159:0]                  rec_data,

  input  logic                          acc_q,
  input  logic [199:0]                  desc_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          rel,
  output logic                          cons_resident,

  output logic [LANES-1:0]              wr_valid,
  output logic [7:0]                    wr_addr,
  output logic [2:0]                    wr_slot,
  output logic [WORD_BITS-1:0]          wr_even,
  output logic [WORD_BITS-1:0]          wr_odd,
  input  logic [LANES-1:0]              pop_even,
  input  logic [LANES-1:0]              pop_odd,
  input  logic [LANES-1:0][SLOTS-1:0]   slot_busy,
  output logic [LANES-1:0]              lane_wr_active,

  output logic [TMPL_BITS-1:0]          tmpl,
  output logic                          slot_error,
  output logic                          rec_overflow,
  input  logic [1:0]                    flag_clear
);

  // WINDOW SLOTS
  armc_fill_slots u_slots (
    .clk            (clk),
    .rst            (rst),
    .rst_port       (rst_port),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_data       (win_data[249:0]),
    .acc_q          (acc_q),
    .rel            (rel),
    .cons_resident  (cons_resident),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_slot        (wr_slot),
    .wr_even        (wr_even),
    .wr_odd         (wr_odd),
    .pop_even       (pop_even),
    .pop_odd        (pop_odd),
    .slot_busy      (slot_busy),
    .lane_wr_active (lane_wr_active),
    .slot_error     (slot_error),
    .slot_error_clear (flag_clear[0])
  );

  // CLOCK GATE
  logic gclk;
  logic queue_busy;
  logic template_busy;

  armc_clock_gate u_gate (
    .clk     (clk),
    .enable  (queue_busy | template_busy | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // RECONSTRUCTED SAMPLE QUEUE
  logic                  tmpl_second;
  logic [2:0][7:0]       tmpl_above_addr;
  logic [2:0]            tmpl_above_read;
  logic [2:0]            tmpl_edge_first;
  logic [2:0]            tmpl_edge_second;
  logic [3:0]            entry_valid;
  logic [3:0]            entry_visible;
  logic [3:0]            entry_edge;
  logic [3:0][1:0]       entry_macro;
  logic [3:0][7:0]       entry_addr;
  logic [3:0][15:0]      entry_mask;
  logic [3:0][159:0]     entry_data;
  logic [2:0]            above_ce;
  logic                  mem_we;
  logic [2:0][7:0]       above_addr;
  logic [2:0][WORD_BITS-1:0] above_rdata;
  logic                  edge_ce;
  logic [2:0]            edge_addr;
  logic [159:0]          edge_rdata;
  logic [159:0]          wdata;

  armc_fill_queue u_queue (
    .clk              (clk),
    .gclk             (gclk),
    .rst              (rst),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data[138:0]),
    .rec_overflow     (rec_overflow),
    .rec_overflow_clear (flag_clear[1]),
    .busy             (queue_busy),
    .acc_q            (acc_q),
    .tmpl_second      (tmpl_second),
    .tmpl_above_addr  (tmpl_above_addr),
    .tmpl_above_read  (tmpl_above_read),
    .tmpl_edge_first  (tmpl_edge_first),
    .tmpl_edge_second (tmpl_edge_second),
    .entry_valid      (entry_valid),
    .entry_visible    (entry_visible),
    .entry_edge       (entry_edge),
    .entry_macro      (entry_macro),
    .entry_addr       (entry_addr),
    .entry_mask       (entry_mask),
    .entry_data       (entry_data),
    .above_ce         (above_ce),
    .mem_we           (mem_we),
    .above_addr       (above_addr),
    .above_rdata      (above_rdata),
    .edge_ce          (edge_ce),
    .edge_addr        (edge_addr),
    .edge_rdata       (edge_rdata),
    .wdata            (wdata)
  );

  // TEMPLATE
  armc_fill_template u_template (
    .clk           (gclk),
    .rst           (rst),
    .acc_q         (acc_q),
    .position      (desc_q[161:148]),
    .tmpl_second   (tmpl_second),
    .busy          (template_busy),
    .above_addr    (tmpl_above_addr),
    .above_read    (tmpl_above_read),
    .edge_first    (tmpl_edge_first),
    .edge_second   (tmpl_edge_second),
    .entry_valid   (entry_valid),
    .entry_visible (entry_visible),
    .entry_edge    (entry_edge),
    .entry_macro   (entry_macro),
    .entry_addr    (entry_addr),
    .entry_mask    (entry_mask),
    .entry_data    (entry_data),
    .above_rdata   (above_rdata),
    .edge_rdata    (edge_rdata),
    .tmpl          (tmpl)
  );

  // LINE BUFFER
  // Words hold 12 samples in their low bits. The bits above are written as
  // zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][127:0] above_word;
  logic [255:0]      edge_word;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar j = 0; j < 3; j++) begin : g_above
    armc_sram_256x128 u_above (
      .clk   (clk),
      .ce    (above_ce[j]),
      .we    (mem_we),
      .addr  (above_addr[j]),
      .wdata ({8'd0, wdata[WORD_BITS-1:0]}),
      .rdata (above_word[j])
    );

    assign above_rdata[j] = above_word[j][WORD_BITS-1:0];
  end

  // EDGE STORE
  armc_sram_64x256 u_edge (
    .clk   (clk),
    .ce    (edge_ce),
    .we    (mem_we),
    .addr  ({3'd0, edge_addr}),
    .wdata ({96'd0, wdata}),
    .rdata (edge_word)
  );

  assign edge_rdata = edge_word[159:0];

endmodule
