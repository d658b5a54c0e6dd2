// Shifts a random pattern through every scan chain of a stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int MARGIN = 64;                   // bits checked beyond the longest chain

  // PORTS
  logic                clk = 1'b0;
  logic                ring_clk = 1'b0;
  logic                rst_n = 1'b1;
  logic                ring_rst_n = 1'b1;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic                desc_ready;
  logic                win_ready;
  logic                res_valid;
  logic [79:0]         res_data;
  logic                ring_out_valid;
  logic [7:0]          ring_out_data;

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
    .res_ready      (1'b0),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHIFT
  // One clock runs while the other stays low, so a chain passes only if every
  // flop on it takes that clock.
  int checked [CHAINS];
  int errors [CHAINS];

  task automatic shift(input bit on_ring);
    bit history [CHAINS][$];
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_ON_RING[chain] == on_ring && CHAIN_LENGTH[chain] + MARGIN > cycles)
        cycles = CHAIN_LENGTH[chain] + MARGIN;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_ON_RING[chain] == on_ring) begin
          history[chain].push_back(1'($urandom));
          scan_in[chain] = history[chain][cycle];
        end
      end
      #5;
      if (on_ring)
        ring_clk = 1'b1;
      else
        clk = 1'b1;
      #5;
      ring_clk = 1'b0;
      clk = 1'b0;

      // After edge cycle+1 the last flop holds the bit applied CHAIN_LENGTH edges before.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source = cycle + 1 - CHAIN_LENGTH[chain];
        if (CHAIN_ON_RING[chain] != on_ring || source < 0)
          continue;
        checked[chain]++;
        if (scan_out[chain] !== (history[chain][source] ^ CHAIN_INVERTS[chain])) begin
          if (errors[chain] < 4)
            $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     history[chain][source] ^ CHAIN_INVERTS[chain]);
          errors[chain]++;
        end
      end
    end
  endtask

  int failed;

  initial begin
    failed = 0;
    #3;
    shift(1'b0);
    shift(1'b1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < MARGIN)
        failed++;
    end
    if (failed != 0)
      $error("SCAN FAIL: %0d chains", failed);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
