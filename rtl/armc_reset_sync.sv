// Reset synchronizer with an asynchronous assertion and a synchronous release.
module armc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  // The two clearing flops stay out of the scan chains and the plain stages
  // shift like any other register, so shift needs no control here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic rst,
  output logic rst_port                         // the same reset, for the port handshakes
);

  // CLEARING STAGES
  logic meta_n;                                 // low once u_meta has left reset
  logic stable_n;                               // high while the reset holds

  DFFASRHQNx1_ASAP7_75t_L u_meta (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (meta_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stable (
    .CLK    (clk),
    .D      (~meta_n),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (stable_n)
  );

  // PLAIN STAGES
  // The first plain stage also samples the asynchronous assertion, so it may go
  // metastable there; only the second one drives the design.
  // The port copy drives only the few handshake gates next to the pins, so the
  // reset tree of the whole design stays off the port budgets.
  logic assert_q;
  logic rst_q;
  logic rst_dup0;

  always_ff @(posedge clk) begin
    assert_q <= stable_n;
    rst_q <= assert_q;
    rst_dup0 <= assert_q;
  end

  assign rst = rst_q;
  assign rst_port = rst_dup0;

endmodule
