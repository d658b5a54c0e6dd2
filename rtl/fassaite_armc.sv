// Merge-offset expansion and template-matching reorder unit.
module fassaite_armc
  import armc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    desc_valid,
  output logic                    desc_ready,
  input  logic [199:0]            desc_data,

  input  logic                    win_valid,
  output logic                    win_ready,
  input  logic [255:0]            win_data,

  input  logic                    rec_valid,
  input  logic [159:0]            rec_data,

  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [79:0]             res_data,

  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    ring_in_valid,
  input  logic [7:0]              ring_in_data,
  output logic                    ring_out_valid,
  output logic [7:0]              ring_out_data,

  input  logic                    scan_en,
  // The chains are stitched in the layout, which connects these pins.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  assign scan_out = '0;

  // RESETS
  logic rst;
  logic rst_port;
  logic ring_rst;
  logic ring_rst_port;

  armc_reset_sync u_rst_core (
    .clk     (clk),
    .arst_n  (rst_n),
    .scan_en (scan_en),
    .rst      (rst),
    .rst_port (rst_port)
  );

  armc_reset_sync u_rst_ring (
    .clk     (ring_clk),
    .arst_n  (ring_rst_n),
    .scan_en (scan_en),
    .rst      (ring_rst),
    .rst_port (ring_rst_port)
  );

  // EXPANSION
  logic                          cfg_above_en;
  logic                          cfg_left_en;
  logic                          cfg_valid;
  logic                          cons_resident;
  logic                          res_done;
  logic                          sel_valid;
  logic                          acc_q;
  logic [199:0]                  desc_q;
  logic                          rel;
  logic [LANES-1:0]              iss_valid;
  issue_t [LANES-1:0]            iss;
  logic                          cu_active;
  logic                          desc_error;
  logic [2:0]                    flag_clear;

  armc_expand u_expand (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .cfg_above_en  (cfg_above_en),
    .cfg_left_en   (cfg_left_en),
    .cfg_valid     (cfg_valid),
    .cons_resident (cons_resident),
    .res_done      (res_done),
    .sel_valid     (sel_valid),
    .acc_q         (acc_q),
    .desc_q        (desc_q),
    .rel           (rel),
    .iss_valid     (iss_valid),
    .iss           (iss),
    .cu_active     (cu_active),
    .desc_error    (desc_error),
    .desc_error_clear (flag_clear[2])
  );

  // WINDOW FILL
  logic [LANES-1:0]              wr_valid;
  logic [7:0]                    wr_addr;
  logic [2:0]                    wr_slot;
  logic [WORD_BITS-1:0]          wr_even;
  logic [WORD_BITS-1:0]          wr_odd;
  logic [LANES-1:0]              pop_even;
  logic [LANES-1:0]              pop_odd;
  logic [LANES-1:0][SLOTS-1:0]   slot_busy;
  logic [LANES-1:0]              lane_wr_active;
  logic [TMPL_BITS-1:0]          tmpl;
  logic                          slot_error;
  logic                          rec_overflow;

  armc_window_fill u_fill (
    .clk            (clk),
    .rst            (rst),
    .rst_port       (rst_port),
    .scan_en        (scan_en),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_data       (win_data),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .acc_q          (acc_q),
    .desc_q         (desc_q),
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
    .tmpl           (tmpl),
    .slot_error     (slot_error),
    .rec_overflow   (rec_overflow),
    .flag_clear     (flag_clear[1:0])
  );

  // COST LANES
  logic [LANES-1:0]                 cost_valid;
  logic [LANES-1:0][COST_BITS-1:0]  cost;
  logic [LANES-1:0][5:0]            cost_cidx;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    armc_cost_lane u_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .clk_en     (cu_active | lane_wr_active[i]),
      .iss_valid  (iss_valid[i]),
      .iss        (iss[i]),
      .tmpl       (tmpl),
      .wr_valid   (wr_valid[i]),
      .wr_addr    (wr_addr),
      .wr_slot    (wr_slot),
      .wr_even    (wr_even),
      .wr_odd     (wr_odd),
      .pop_even   (pop_even[i]),
      .pop_odd    (pop_odd[i]),
      .slot_busy  (slot_busy[i]),
      .cost_valid (cost_valid[i]),
      .cost       (cost[i]),
      .cost_cidx  (cost_cidx[i])
    );
  end

  // SORTER
  logic [5:0] sel_index;
  logic [5:0] sel_cidx;

  armc_sorter u_sorter (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .clk_en     (cu_active),
    .cost_valid (cost_valid),
    .cost       (cost),
    .cost_cidx  (cost_cidx),
    .sel_index  (sel_index),
    .sel_valid  (sel_valid),
    .sel_cidx   (sel_cidx)
  );

  // RESULT
  logic [7:0] res_count;

  armc_result u_result (
    .clk       (clk),
    .rst       (rst),
    .rst_port  (rst_port),
    .acc_q     (acc_q),
    .desc_q    (desc_q),
    .sel_index (sel_index),
    .sel_valid (sel_valid),
    .sel_cidx  (sel_cidx),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_done  (res_done),
    .res_count (res_count)
  );

  // CONFIGURATION RING
  armc_ring u_ring (
    .clk            (clk),
    .rst            (rst),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_rst_port  (ring_rst_port),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_above_en   (cfg_above_en),
    .cfg_left_en    (cfg_left_en),
    .cfg_valid      (cfg_valid),
    .flag_clear     (flag_clear),
    .slot_error     (slot_error),
    .rec_overflow   (rec_overflow),
    .desc_error     (desc_error),
    .res_count      (res_count)
  );

endmodule
