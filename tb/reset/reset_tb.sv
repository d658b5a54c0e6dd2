// Four-state reset of both domains from an unknown start, watching the control outputs.
`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_HALF = 0.3545;            // 709 ps
  localparam real RING_HALF = 5.0;              // 10 ns
  localparam int  RESET_EDGES = 8;              // minimum reset length, in edges of its own clock
  localparam int  ASSERT_EDGES = 2;             // edges from the pin to the synchronized reset
  localparam int  CLK_AFTER = 120;              // clk cycles watched after both releases
  localparam int  RING_AFTER = 12;

  // PORTS
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         desc_ready;
  logic         win_ready;
  logic         res_valid;
  logic [79:0]  res_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [16:0]  scan_out;

  fassaite_armc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (1'b0),
    .desc_ready     (desc_ready),
    .desc_data      (200'd0),
    .win_valid      (1'b0),
    .win_ready      (win_ready),
    .win_data       (256'd0),
    .rec_valid      (1'b0),
    .rec_data       (160'd0),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // Both run from the start. The ring clock starts off the core clock's phase
  // because the two are asynchronous.
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #1.3;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // RESETS
  // Both pins fall before the first clock edge, so the clearing flops see an
  // edge, and each rises after its minimum length, away from its clock's
  // rising edge.
  initial begin
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  int clk_edges = 0;
  int ring_edges = 0;
  int clk_after = 0;
  int ring_after = 0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (rst_n && ring_rst_n)
      clk_after <= clk_after + 1;
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
    if (rst_n && ring_rst_n)
      ring_after <= ring_after + 1;
  end

  always @(negedge clk)
    if (clk_edges == RESET_EDGES)
      rst_n <= 1'b1;

  always @(negedge ring_clk)
    if (ring_edges == RESET_EDGES)
      ring_rst_n <= 1'b1;

  // CHECKS
  // Outputs are read at the falling edge, half a cycle after they change.
  int unknown = 0;
  int raised = 0;

  task automatic expect_known(input string name, input logic [16:0] value);
    if ($isunknown(value)) begin
      if (unknown < 10)
        $display("%t: %s is unknown (%b)", $realtime, name, value);
      unknown++;
    end
  endtask

  task automatic expect_low(input string name, input logic value);
    if (value !== 1'b0) begin
      if (raised < 10)
        $display("%t: %s is %b during reset", $realtime, name, value);
      raised++;
    end
  endtask

  always @(negedge clk) begin
    if (clk_edges >= ASSERT_EDGES) begin
      expect_known("desc_ready", 17'(desc_ready));
      expect_known("win_ready", 17'(win_ready));
      expect_known("res_valid", 17'(res_valid));
      if (!rst_n) begin
        expect_low("desc_ready", desc_ready);
        expect_low("win_ready", win_ready);
        expect_low("res_valid", res_valid);
      end
    end
    if (clk_edges >= ASSERT_EDGES && ring_edges >= ASSERT_EDGES)
      expect_known("scan_out", scan_out);
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= ASSERT_EDGES) begin
      expect_known("ring_out_valid", 17'(ring_out_valid));
      if (!ring_rst_n)
        expect_low("ring_out_valid", ring_out_valid);
    end
  end

  initial begin
    wait (clk_after >= CLK_AFTER && ring_after >= RING_AFTER);
    @(negedge clk);
    $display("clk edges %0d, ring_clk edges %0d, unknown outputs %0d, handshakes high in reset %0d",
             clk_edges, ring_edges, unknown, raised);
    if (unknown != 0 || raised != 0)
      $error("RESET FAIL");
    else
      $display("RESET PASS");
    $finish;
  end

endmodule
