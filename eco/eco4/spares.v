// Descriptor error flag of release 1.4 built from the spare cells of release 1.3.
module eco4_spares (
  input  logic clk_leaf_flag,
  input  logic clk_leaf_hold,
  input  logic ring_clk_leaf_status,
  input  logic ring_clk_leaf_clear,
  input  logic ring_clk_leaf_pending,
  input  logic ring_clk_leaf_write,
  input  logic scan_enable_core,
  input  logic scan_enable_ring,
  input  logic scan_core_in,
  input  logic scan_ring_in,
  input  logic [2:0] x8_low_n,
  input  logic [9:4] x8_high_n,
  input  logic y8_n_0,
  input  logic [2:0] wcode_n,
  input  logic [2:0] hcode_n,
  input  logic wcode_zero,
  input  logic hcode_zero,
  input  logic [3:1] y8_true,
  input  logic x8_true_3,
  input  logic accepted,
  input  logic core_reset,
  input  logic snapshot_load,
  input  logic copy_n,
  input  logic ring_reset_n,
  input  logic status_load,
  input  logic hold_load,
  input  logic write_load,
  input  logic ring_data_2,
  input  logic status_write_n,
  input  logic byte_index_1,
  input  logic byte_index_0_n,
  input  logic address_status,
  input  logic local_read,
  input  logic read_old_2,
  output logic read_new_2,
  output logic scan_core_out,
  output logic scan_ring_out
);

  // COLUMN RULE
  // x8 + (1 << wcode) > 1024 is the carry out of x8 + (1 << wcode) - 1,
  // whose mask bit k is wcode > k; the carry leaves bit 3 and must pass
  // bits 4 to 9.
  logic w_mask_1, w_mask_2, w_mask_3, w_over;
  logic x_1, x_2, x_carry_1, x_carry_2, x_carry_3, x_carry_4;
  logic x_ones_45, x_ones_67, x_ones_89, x_low_n, x_high_n, x_over;

  OAI22x1_ASAP7_75t_L spare_105_oai (.A1(wcode_n[2]), .A2(wcode_n[1]), .B1(wcode_n[2]), .B2(wcode_n[0]), .Y(w_over));
  AOI22x1_ASAP7_75t_L spare_105_aoi (.A1(wcode_n[2]), .A2(wcode_n[1]), .B1(wcode_n[2]), .B2(wcode_n[0]), .Y(w_mask_2));
  NAND2x1_ASAP7_75t_L spare_105_nand1 (.A(wcode_n[2]), .B(wcode_n[1]), .Y(w_mask_1));
  INVx2_ASAP7_75t_L spare_105_inv1 (.A(wcode_n[2]), .Y(w_mask_3));
  NOR2x1_ASAP7_75t_L spare_105_nor1 (.A(x8_low_n[0]), .B(wcode_zero), .Y(x_carry_1));
  INVx2_ASAP7_75t_L spare_101_inv0 (.A(x8_low_n[1]), .Y(x_1));
  INVx2_ASAP7_75t_L spare_101_inv1 (.A(x8_low_n[2]), .Y(x_2));
  MAJx2_ASAP7_75t_L spare_092_maj (.A(x_1), .B(w_mask_1), .C(x_carry_1), .Y(x_carry_2));
  MAJx2_ASAP7_75t_L spare_085_maj (.A(x_2), .B(w_mask_2), .C(x_carry_2), .Y(x_carry_3));
  MAJx2_ASAP7_75t_L spare_093_maj (.A(x8_true_3), .B(w_mask_3), .C(x_carry_3), .Y(x_carry_4));
  NOR2x1_ASAP7_75t_L spare_101_nor0 (.A(x8_high_n[4]), .B(x8_high_n[5]), .Y(x_ones_45));
  NOR2x1_ASAP7_75t_L spare_101_nor1 (.A(x8_high_n[6]), .B(x8_high_n[7]), .Y(x_ones_67));
  NOR2x1_ASAP7_75t_L spare_092_nor0 (.A(x8_high_n[8]), .B(x8_high_n[9]), .Y(x_ones_89));
  NAND2x1_ASAP7_75t_L spare_092_nand0 (.A(x_ones_67), .B(x_ones_89), .Y(x_high_n));
  NAND2x1_ASAP7_75t_L spare_093_nand0 (.A(x_carry_4), .B(x_ones_45), .Y(x_low_n));
  NOR2x1_ASAP7_75t_L spare_093_nor0 (.A(x_low_n), .B(x_high_n), .Y(x_over));

  // ROW RULE
  // The same carry for y8 + (1 << hcode) - 1 over four bits.
  logic h_mask_1, h_mask_2, h_mask_3, h_over;
  logic y_2, y_3, y_carry_1, y_carry_2, y_carry_3, y_over;

  NAND2x1_ASAP7_75t_L spare_113_nand0 (.A(hcode_n[2]), .B(hcode_n[1]), .Y(h_mask_1));
  AOI22x1_ASAP7_75t_L spare_113_aoi (.A1(hcode_n[2]), .A2(hcode_n[1]), .B1(hcode_n[2]), .B2(hcode_n[0]), .Y(h_mask_2));
  OAI22x1_ASAP7_75t_L spare_113_oai (.A1(hcode_n[2]), .A2(hcode_n[1]), .B1(hcode_n[2]), .B2(hcode_n[0]), .Y(h_over));
  INVx2_ASAP7_75t_L spare_113_inv0 (.A(hcode_n[2]), .Y(h_mask_3));
  NOR2x1_ASAP7_75t_L spare_105_nor0 (.A(y8_n_0), .B(hcode_zero), .Y(y_carry_1));
  BUFx4_ASAP7_75t_L spare_105_buf0 (.A(y8_true[2]), .Y(y_2));
  BUFx4_ASAP7_75t_L spare_105_buf1 (.A(y8_true[3]), .Y(y_3));
  MAJx2_ASAP7_75t_L spare_105_maj (.A(y8_true[1]), .B(h_mask_1), .C(y_carry_1), .Y(y_carry_2));
  MAJx2_ASAP7_75t_L spare_113_maj (.A(y_2), .B(h_mask_2), .C(y_carry_2), .Y(y_carry_3));
  MAJx2_ASAP7_75t_L spare_101_maj (.A(y_3), .B(h_mask_3), .C(y_carry_3), .Y(y_over));

  // DETECTION
  logic codes_ok, sizes_ok, illegal, illegal_buffered;

  NOR2x1_ASAP7_75t_L spare_113_nor0 (.A(w_over), .B(h_over), .Y(codes_ok));
  NOR2x1_ASAP7_75t_L spare_093_nor1 (.A(x_over), .B(y_over), .Y(sizes_ok));
  NAND2x1_ASAP7_75t_L spare_093_nand1 (.A(sizes_ok), .B(codes_ok), .Y(illegal));
  BUFx4_ASAP7_75t_L spare_093_buf0 (.A(illegal), .Y(illegal_buffered));

  // FLAG AND SNAPSHOT BIT
  // The flops keep their clock nets; enables are hold terms and the core
  // reset is in the D logic. Each flop's QN is its inverted state.
  logic error_n, error_kept, error_next_n, error_d;
  logic hold_n, hold, hold_buffered, hold_d, snapshot_load_buffered, snapshot_load_n;
  logic clear, clear_buffered;

  NOR2x1_ASAP7_75t_L spare_090_nor0 (.A(error_n), .B(clear_buffered), .Y(error_kept));
  AOI22x1_ASAP7_75t_L spare_090_aoi (.A1(accepted), .A2(illegal_buffered), .B1(error_kept), .B2(error_kept), .Y(error_next_n));
  NOR2x1_ASAP7_75t_L spare_090_nor1 (.A(core_reset), .B(error_next_n), .Y(error_d));
  SDFHx1_ASAP7_75t_L spare_090_flop0 (.CLK(clk_leaf_flag), .D(error_d), .SE(scan_enable_core), .SI(scan_core_in), .QN(error_n));
  INVx2_ASAP7_75t_L spare_090_inv0 (.A(snapshot_load_buffered), .Y(snapshot_load_n));
  OAI22x1_ASAP7_75t_L spare_090_oai (.A1(snapshot_load_n), .A2(error_n), .B1(snapshot_load_buffered), .B2(hold_n), .Y(hold_d));
  SDFHx1_ASAP7_75t_L spare_090_flop1 (.CLK(clk_leaf_hold), .D(hold_d), .SE(scan_enable_core), .SI(error_n), .QN(hold_n));
  INVx2_ASAP7_75t_L spare_090_inv1 (.A(hold_n), .Y(hold));
  BUFx4_ASAP7_75t_L spare_090_buf0 (.A(hold), .Y(hold_buffered));
  assign scan_core_out = hold_n;

  // RING REGISTERS
  logic status_n, status_next_n, status_load_n, status_d;
  logic clear_hold_n, clear_hold_d, hold_load_n;
  logic pending_n, pending_set, pending_d;
  logic write_n, write_d, write_load_n, ring_data_2_n;

  BUFx4_ASAP7_75t_L spare_129_buf1 (.A(snapshot_load), .Y(snapshot_load_buffered));
  NAND2x1_ASAP7_75t_L spare_129_nand0 (.A(ring_reset_n), .B(hold_buffered), .Y(status_next_n));
  INVx2_ASAP7_75t_L spare_129_inv1 (.A(status_load), .Y(status_load_n));
  OAI22x1_ASAP7_75t_L spare_129_oai (.A1(status_load_n), .A2(status_next_n), .B1(status_load), .B2(status_n), .Y(status_d));
  SDFHx1_ASAP7_75t_L spare_129_flop0 (.CLK(ring_clk_leaf_status), .D(status_d), .SE(scan_enable_ring), .SI(scan_ring_in), .QN(status_n));

  INVx2_ASAP7_75t_L spare_129_inv0 (.A(hold_load), .Y(hold_load_n));
  AOI22x1_ASAP7_75t_L spare_129_aoi (.A1(hold_load), .A2(pending_n), .B1(hold_load_n), .B2(clear_hold_n), .Y(clear_hold_d));
  SDFHx1_ASAP7_75t_L spare_129_flop1 (.CLK(ring_clk_leaf_clear), .D(clear_hold_d), .SE(scan_enable_ring), .SI(status_n), .QN(clear_hold_n));
  NOR2x1_ASAP7_75t_L spare_129_nor0 (.A(copy_n), .B(clear_hold_n), .Y(clear));
  BUFx4_ASAP7_75t_L spare_129_buf0 (.A(clear), .Y(clear_buffered));

  OAI22x1_ASAP7_75t_L spare_130_oai (.A1(status_write_n), .A2(write_n), .B1(hold_load), .B2(pending_n), .Y(pending_set));
  MAJx2_ASAP7_75t_L spare_130_maj (.A(pending_set), .B(ring_reset_n), .C(1'b0), .Y(pending_d));
  SDFHx1_ASAP7_75t_L spare_130_flop0 (.CLK(ring_clk_leaf_pending), .D(pending_d), .SE(scan_enable_ring), .SI(clear_hold_n), .QN(pending_n));

  INVx2_ASAP7_75t_L spare_130_inv0 (.A(ring_data_2), .Y(ring_data_2_n));
  INVx2_ASAP7_75t_L spare_130_inv1 (.A(write_load), .Y(write_load_n));
  AOI22x1_ASAP7_75t_L spare_130_aoi (.A1(write_load), .A2(ring_data_2_n), .B1(write_load_n), .B2(write_n), .Y(write_d));
  SDFHx1_ASAP7_75t_L spare_130_flop1 (.CLK(ring_clk_leaf_write), .D(write_d), .SE(scan_enable_ring), .SI(pending_n), .QN(write_n));
  assign scan_ring_out = write_n;

  // STATUS READ BIT 2
  // The old bit is zero whenever the new term is one, so the XOR adds it.
  logic byte_2_n, byte_2_error, byte_2_error_n, status_read_n, read_error;

  NAND2x1_ASAP7_75t_L spare_130_nand0 (.A(byte_index_1), .B(byte_index_0_n), .Y(byte_2_n));
  NOR2x1_ASAP7_75t_L spare_130_nor0 (.A(byte_2_n), .B(status_n), .Y(byte_2_error));
  XNOR2x1_ASAP7_75t_L spare_130_xnor (.A(byte_2_error), .B(1'b0), .Y(byte_2_error_n));
  NAND2x1_ASAP7_75t_L spare_130_nand1 (.A(address_status), .B(local_read), .Y(status_read_n));
  NOR2x1_ASAP7_75t_L spare_130_nor1 (.A(status_read_n), .B(byte_2_error_n), .Y(read_error));
  XOR2x1_ASAP7_75t_L spare_130_xor (.A(read_old_2), .B(read_error), .Y(read_new_2));

endmodule
