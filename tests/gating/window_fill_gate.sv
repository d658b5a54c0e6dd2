// Window fill's group clock must not rise while its queue and template are idle.
module window_fill_gate_check;
  bit idle;
  int faults;

  always @(negedge armc_tb.clk)
    idle = !(armc_tb.dut.u_fill.queue_busy | armc_tb.dut.u_fill.template_busy | armc_tb.dut.u_fill.rst);

  always @(posedge armc_tb.dut.u_fill.gclk)
    if (idle && armc_tb.dut.scan_en === 1'b0) begin
      faults++;
      if (faults <= 20)
        $display("ERROR %0.3f ns: gate check: window fill's gated clock rose with the rec_ queue and the template idle",
                 $realtime);
    end

  final
    $display("gate check: %0d faults", faults);
endmodule

bind armc_tb window_fill_gate_check u_window_fill_gate_check();
