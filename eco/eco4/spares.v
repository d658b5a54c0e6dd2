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
  input  logic [9:0] x8_n,
  input  logic [3:0] y8_n,
  input  logic [2:0] wcode_n,
  input  logic [2:0] hcode_n,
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

  // RELAYS
  // Each descriptor field bit is tapped once, at the nearest group, and
  // fanned out from there, to keep load off the register outputs.
  logic w_2, w_1, w_0, h_2, h_1, h_0, h_0_n_relay;
  logic y_0_n_relay, y_1_n_relay, y_3_n_relay, x_3_n_relay;

  INVx2_ASAP7_75t_L spare_105_inv0 (.A(wcode_n[2]), .Y(w_2));
  INVx2_ASAP7_75t_L spare_105_inv1 (.A(wcode_n[1]), .Y(w_1));
  NOR2x1_ASAP7_75t_L spare_105_nor1 (.A(wcode_n[0]), .B(1'b0), .Y(w_0));
  BUFx4_ASAP7_75t_L spare_105_buf0 (.A(y8_n[0]), .Y(y_0_n_relay));
  BUFx4_ASAP7_75t_L spare_105_buf1 (.A(y8_n[1]), .Y(y_1_n_relay));
  XOR2x1_ASAP7_75t_L spare_105_xor (.A(y8_n[3]), .B(1'b0), .Y(y_3_n_relay));
  INVx2_ASAP7_75t_L spare_113_inv0 (.A(hcode_n[2]), .Y(h_2));
  INVx2_ASAP7_75t_L spare_113_inv1 (.A(hcode_n[1]), .Y(h_1));
  XOR2x1_ASAP7_75t_L spare_113_xor (.A(hcode_n[0]), .B(1'b0), .Y(h_0_n_relay));
  XNOR2x1_ASAP7_75t_L spare_113_xnor (.A(h_0_n_relay), .B(1'b0), .Y(h_0));
  BUFx4_ASAP7_75t_L spare_092_buf0 (.A(x8_n[3]), .Y(x_3_n_relay));

  // CODE MASKS
  // Mask bit k of (1 << code) - 1 is code > k; masks and carries are
  // inverted, as the register outputs are.
  logic w_mask_1_n, w_mask_2_n, w_mask_3_n, w_nonzero, w_legal;
  logic h_mask_1_n, h_mask_2_n, h_mask_3_n, h_nonzero, h_nonzero_buffered, h_legal, h_legal_buffered;

  NOR2x1_ASAP7_75t_L spare_105_nor0 (.A(w_2), .B(w_1), .Y(w_mask_1_n));
  AOI22x1_ASAP7_75t_L spare_105_aoi (.A1(w_2), .A2(w_2), .B1(w_1), .B2(w_0), .Y(w_mask_2_n));
  XNOR2x1_ASAP7_75t_L spare_105_xnor (.A(w_2), .B(1'b0), .Y(w_mask_3_n));
  NAND2x1_ASAP7_75t_L spare_105_nand0 (.A(w_mask_1_n), .B(wcode_n[0]), .Y(w_nonzero));
  OAI22x1_ASAP7_75t_L spare_105_oai (.A1(w_2), .A2(w_2), .B1(w_1), .B2(w_0), .Y(w_legal));
  NOR2x1_ASAP7_75t_L spare_113_nor0 (.A(h_2), .B(h_1), .Y(h_mask_1_n));
  AOI22x1_ASAP7_75t_L spare_113_aoi (.A1(h_2), .A2(h_2), .B1(h_1), .B2(h_0), .Y(h_mask_2_n));
  NOR2x1_ASAP7_75t_L spare_113_nor1 (.A(h_2), .B(1'b0), .Y(h_mask_3_n));
  NAND2x1_ASAP7_75t_L spare_113_nand0 (.A(h_mask_1_n), .B(h_0_n_relay), .Y(h_nonzero));
  BUFx4_ASAP7_75t_L spare_113_buf1 (.A(h_nonzero), .Y(h_nonzero_buffered));
  OAI22x1_ASAP7_75t_L spare_113_oai (.A1(h_2), .A2(h_2), .B1(h_1), .B2(h_0), .Y(h_legal));
  BUFx4_ASAP7_75t_L spare_113_buf0 (.A(h_legal), .Y(h_legal_buffered));

  // COLUMN RULE
  // x8 + (1 << wcode) > 1024 is the carry out of x8 + (1 << wcode) - 1. The
  // carry leaves bit 3 and must pass bits 4 to 9; a zero wcode has none.
  logic x_carry_2_n, x_carry_3_n, x_carry_4_n;
  logic x_ones_45, x_ones_67, x_ones_89, x_high_n, x_carry_high, x_low_gated;

  MAJx2_ASAP7_75t_L spare_092_maj (.A(x8_n[1]), .B(w_mask_1_n), .C(x8_n[0]), .Y(x_carry_2_n));
  MAJx2_ASAP7_75t_L spare_101_maj (.A(x8_n[2]), .B(w_mask_2_n), .C(x_carry_2_n), .Y(x_carry_3_n));
  MAJx2_ASAP7_75t_L spare_085_maj (.A(x_3_n_relay), .B(w_mask_3_n), .C(x_carry_3_n), .Y(x_carry_4_n));
  NOR2x1_ASAP7_75t_L spare_101_nor0 (.A(x8_n[4]), .B(x8_n[5]), .Y(x_ones_45));
  NOR2x1_ASAP7_75t_L spare_101_nor1 (.A(x8_n[6]), .B(x8_n[7]), .Y(x_ones_67));
  NOR2x1_ASAP7_75t_L spare_092_nor0 (.A(x8_n[8]), .B(x8_n[9]), .Y(x_ones_89));
  NAND2x1_ASAP7_75t_L spare_101_nand0 (.A(x_ones_67), .B(x_ones_89), .Y(x_high_n));
  NOR2x1_ASAP7_75t_L spare_085_nor0 (.A(x_carry_4_n), .B(x_high_n), .Y(x_carry_high));
  MAJx2_ASAP7_75t_L spare_086_maj (.A(x_ones_45), .B(w_nonzero), .C(1'b0), .Y(x_low_gated));

  // ROW RULE
  // The same carry for y8 + (1 << hcode) - 1 over four bits; a zero hcode
  // has none.
  logic y_carry_2_n, y_carry_3_n, y_carry_4_n, y_over;

  MAJx2_ASAP7_75t_L spare_113_maj (.A(y_1_n_relay), .B(h_mask_1_n), .C(y_0_n_relay), .Y(y_carry_2_n));
  MAJx2_ASAP7_75t_L spare_105_maj (.A(y8_n[2]), .B(h_mask_2_n), .C(y_carry_2_n), .Y(y_carry_3_n));
  MAJx2_ASAP7_75t_L spare_107_maj (.A(y_3_n_relay), .B(h_mask_3_n), .C(y_carry_3_n), .Y(y_carry_4_n));
  INVx2_ASAP7_75t_L spare_107_inv0 (.A(y_carry_4_n), .Y(y_over));

  // DETECTION
  logic sizes_ok, codes_ok, illegal, illegal_buffered;

  AOI22x1_ASAP7_75t_L spare_093_aoi (.A1(x_carry_high), .A2(x_low_gated), .B1(y_over), .B2(h_nonzero_buffered), .Y(sizes_ok));
  MAJx2_ASAP7_75t_L spare_093_maj (.A(w_legal), .B(h_legal_buffered), .C(1'b0), .Y(codes_ok));
  NAND2x1_ASAP7_75t_L spare_093_nand0 (.A(sizes_ok), .B(codes_ok), .Y(illegal));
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
