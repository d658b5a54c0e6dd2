`timescale 1ns/1ps

module armc_tb_protocol (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         desc_valid,
  input  logic         desc_ready,
  input  logic [199:0] desc_data,
  input  logic         win_valid,
  input  logic         win_ready,
  input  logic [255:0] win_data,
  input  logic         rec_valid,
  input  logic         res_valid,
  input  logic         res_ready,
  input  logic [79:0]  res_data,
  input  logic         ring_in_valid,
  input  logic         ring_out_valid,
  input  logic [7:0]   ring_out_data,
  input  logic         rec_burst,               // deliberate overrun, rate rule off
  input  logic         res_unchecked,           // result not compared, any value
  output int           errors
);

  // Edges are counted from the pin: the first edge that samples a low pin
  // is edge 1 of the reset, and the first that samples it high again is
  // edge 1 after release.
  localparam int ASSERT_EDGES = 2;     // outputs low from the edge after these
  localparam int RELEASE_EDGES = 4;
  localparam int QUIET_EDGES = 6;      // bench keeps rec_valid and ring_in_valid low
  localparam int REC_SPACING = 4;

  int     core_low_edges;
  int     core_high_edges;
  bit     core_seen_reset;
  bit     core_fell;                   // pin fell since the last edge
  int     ring_low_edges;
  int     ring_high_edges;
  bit     ring_seen_reset;
  longint edge_count;
  longint last_rec_edge;
  bit     desc_waiting;
  logic [199:0] desc_held;
  bit     win_waiting;
  logic [255:0] win_held;
  bit     res_waiting;
  logic [79:0] res_held;

  initial begin
    errors = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_seen_reset = 0;
    core_fell = 0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    ring_seen_reset = 0;
    edge_count = 0;
    last_rec_edge = -100;
    desc_waiting = 0;
    win_waiting = 0;
    res_waiting = 0;
  end

  task automatic complain(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: protocol: %s", $realtime, text);
  endtask

  always @(negedge rst_n)
    core_fell = 1;

  // CORE SIDE
  always @(posedge clk) begin : core_rules
    bit quiet_outputs;
    bit settled;

    if (rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
      core_seen_reset = 1;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges++;
    end

    quiet_outputs = core_seen_reset &&
                    ((rst_n !== 1'b1 && core_low_edges > ASSERT_EDGES) ||
                     (rst_n === 1'b1 && core_high_edges <= RELEASE_EDGES));
    settled = core_seen_reset && rst_n === 1'b1 && core_high_edges > RELEASE_EDGES;

    // ports held low through reset
    if (quiet_outputs && desc_ready !== 1'b0)
      complain("desc_ready not low during core reset");
    if (quiet_outputs && win_ready !== 1'b0)
      complain("win_ready not low during core reset");
    if (quiet_outputs && res_valid !== 1'b0)
      complain("res_valid not low during core reset");
    if (core_seen_reset && ((rst_n !== 1'b1 && core_low_edges > ASSERT_EDGES) ||
                            (rst_n === 1'b1 && core_high_edges <= QUIET_EDGES)) && rec_valid !== 1'b0)
      complain("rec_valid high during core reset or within 6 cycles of release");

    // known outputs
    if (settled) begin
      if ($isunknown(desc_ready) || $isunknown(win_ready) || $isunknown(res_valid))
        complain("unknown handshake output after reset");
      if (res_valid === 1'b1 && !res_unchecked && $isunknown(res_data))
        complain("unknown res_data with res_valid high");
    end

    // held until taken
    if (rst_n === 1'b1 && !core_fell) begin
      if (desc_waiting && (desc_valid !== 1'b1 || desc_data !== desc_held))
        complain("desc_valid or desc_data changed before the transfer");
      if (win_waiting && (win_valid !== 1'b1 || win_data !== win_held))
        complain("win_valid or win_data changed before the transfer");
      if (res_waiting && (res_valid !== 1'b1 || res_data !== res_held))
        complain("res_valid or res_data changed before the transfer");
    end
    core_fell = 0;
    desc_waiting = rst_n === 1'b1 && desc_valid === 1'b1 && desc_ready !== 1'b1;
    desc_held = desc_data;
    win_waiting = rst_n === 1'b1 && win_valid === 1'b1 && win_ready !== 1'b1;
    win_held = win_data;
    res_waiting = rst_n === 1'b1 && res_valid === 1'b1 && res_ready !== 1'b1;
    res_held = res_data;

    // rec rate
    if (rec_valid === 1'b1) begin
      if (edge_count - last_rec_edge < REC_SPACING && !rec_burst)
        complain($sformatf("rec_valid again %0d cycles after the previous beat", edge_count - last_rec_edge));
      last_rec_edge = edge_count;
    end

    edge_count++;
  end

  // RING SIDE
  always @(posedge ring_clk) begin : ring_rules
    if (ring_rst_n !== 1'b1) begin
      ring_low_edges++;
      ring_high_edges = 0;
      ring_seen_reset = 1;
    end else begin
      ring_low_edges = 0;
      if (ring_high_edges < 1000000)
        ring_high_edges++;
    end

    if (ring_seen_reset &&
        ((ring_rst_n !== 1'b1 && ring_low_edges > ASSERT_EDGES) ||
         (ring_rst_n === 1'b1 && ring_high_edges <= RELEASE_EDGES)) &&
        ring_out_valid !== 1'b0)
      complain("ring_out_valid not low during ring reset");
    if (ring_seen_reset && ((ring_rst_n !== 1'b1 && ring_low_edges > ASSERT_EDGES) ||
                            (ring_rst_n === 1'b1 && ring_high_edges <= QUIET_EDGES)) && ring_in_valid !== 1'b0)
      complain("ring_in_valid high during ring reset or within 6 ring cycles of release");
    if (ring_seen_reset && ring_rst_n === 1'b1 && ring_high_edges > RELEASE_EDGES) begin
      if ($isunknown(ring_out_valid))
        complain("unknown ring_out_valid after ring reset");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        complain("unknown ring_out_data with ring_out_valid high");
    end
  end

endmodule
