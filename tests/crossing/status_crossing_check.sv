// STATUS must hold still in the core while the ring side can copy it.
module status_crossing_check (
  input logic        clk,
  input logic        ring_clk,
  input logic        ring_rst,
  input logic        status_req,
  input logic        status_req_ring,
  input logic        status_ack,
  input logic [10:0] status_hold
);

  localparam real TIME_EPS = 0.0005;

  bit  watching;                       // from the first ring release on
  bit  seen_reset;
  bit  caught;                         // request as the first synchronizer stage holds it
  bit  armed;
  int  armed_edges;
  real armed_at;
  real copy_caught;                    // catch of the request that the last copy took
  real changed_at;
  real copied_at;
  real faulted_at;
  real clk_period;
  real clk_last;
  int  copies;
  int  faults;
  int  late;
  real nearest;
  real farthest;

  initial begin
    armed_at = 0.0;
    copy_caught = -1.0;
    changed_at = -1.0e9;
    copied_at = -1.0e9;
    faulted_at = -1.0e9;
    clk_period = 0.0;
    clk_last = -1.0;
    nearest = 1.0e9;
    farthest = 0.0;
  end

  // A run without a copy shows that the check is not bound where it should be.
  final begin
    if (copies == 0) begin
      faults++;
      $display("ERROR %0.3f ns: status crossing: the ring side never copied status_hold", $realtime);
    end
    $display("status crossing: %0d faults in %0d copies", faults, copies);
    if (nearest <= farthest)
      $display("status crossing: status_hold changed %0.3f to %0.3f ns ahead of a copy edge, %0d times within one clk period",
               nearest, farthest, late);
  end

  always @(posedge clk) begin
    if (clk_last >= 0.0)
      clk_period = $realtime - clk_last;
    clk_last = $realtime;
  end

  // One fault for each copy
  task automatic fault(input real ahead);
    if (faulted_at == copied_at)
      return;
    faulted_at = copied_at;
    faults++;
    if (ahead <= clk_period + TIME_EPS)
      late++;
    if (ahead < nearest)
      nearest = ahead;
    if (ahead > farthest)
      farthest = ahead;
    if (faults > 20)
      return;
    if (copy_caught >= 0.0)
      $display("ERROR %0.3f ns: status crossing: status_hold changed %0.3f ns before the ring_clk edge that copies it, after the ring side caught the request at %0.3f ns",
               copied_at, ahead, copy_caught);
    else
      $display("ERROR %0.3f ns: status crossing: status_hold changed %0.3f ns before the ring_clk edge that copies it",
               copied_at, ahead);
  endtask

  // A change in the time step of a copy edge lands after that edge's check.
  always @(status_hold)
    if (watching) begin
      changed_at = $realtime;
      if (copied_at > $realtime - TIME_EPS)
        fault(0.0);
    end

  // From the edge at which the first stage catches a raised request, the
  // hold register must not change until the copy. A copy whose catch was not
  // seen still needs one clk period clear ahead of it.
  always @(posedge ring_clk) begin
    if (ring_rst === 1'b1) begin
      seen_reset = 1;
      armed = 0;
    end else if (seen_reset && ring_rst === 1'b0) begin
      watching = 1;
    end

    if (watching && ring_rst === 1'b0) begin
      if (status_req_ring === 1'b1 && status_ack === 1'b0) begin
        copies++;
        copied_at = $realtime;
        copy_caught = armed ? armed_at : -1.0;
        if (armed ? changed_at > armed_at - TIME_EPS : changed_at > $realtime - clk_period - TIME_EPS)
          fault($realtime - changed_at);
        armed = 0;
      end else if (armed) begin
        armed_edges++;
        if (armed_edges > 3)
          armed = 0;
      end
      if (!armed && !caught && status_req === 1'b1 && status_req_ring === 1'b0 && status_ack === 1'b0) begin
        armed = 1;
        armed_at = $realtime;
        armed_edges = 0;
      end
    end
    caught = status_req === 1'b1;
  end

endmodule

bind armc_ring status_crossing_check u_status_crossing_check (
  .clk             (clk),
  .ring_clk        (ring_clk),
  .ring_rst        (ring_rst),
  .status_req      (status_req),
  .status_req_ring (status_req_ring),
  .status_ack      (status_ack),
  .status_hold     (status_hold)
);
