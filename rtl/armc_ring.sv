// Configuration ring node with its registers and the two crossings to the core clock.
module armc_ring (
  input  logic       clk,
  input  logic       rst,
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic       ring_rst_port,
  // Every register here is an ordinary flop, so shift needs no control.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic       cfg_above_en,
  output logic       cfg_left_en,
  output logic       cfg_valid,
  output logic [2:0] flag_clear,                // STATUS bits to clear, core domain
  input  logic       slot_error,
  input  logic       rec_overflow,
  input  logic       desc_error,
  input  logic [7:0] res_count
);

  localparam logic [15:0] BLOCK_ID = 16'h0A7C;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_REPLY = 2'd3;
  localparam logic [1:0] CONFIG_RESET = 2'b11;
  localparam int STATUS_BITS = 11;

  // FRAME POSITION
  // A byte after a cycle without valid starts a frame.
  logic [1:0] byte_index;

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      byte_index <= '0;
    else if (ring_in_valid)
      byte_index <= byte_index + 2'd1;
    else
      byte_index <= '0;
  end

  // FRAME DECODE
  logic [1:0] operation;
  logic [5:0] hops;
  logic request;
  logic local_frame;                            // write or read frame for this node
  logic local_write;
  logic [7:0] address_q;
  logic [2:0] write_low_q;                      // CONFIG and STATUS bits of data byte 2
  logic [7:0] read_high_q;                      // high read byte, taken with the low one
  logic [15:0] read_value;

  assign operation = ring_in_data[7:6];
  assign hops = ring_in_data[5:0];
  assign request = (operation == OP_WRITE) | (operation == OP_READ);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      local_frame <= 1'b0;
      local_write <= 1'b0;
    end else if (ring_in_valid && byte_index == 2'd0) begin
      local_frame <= request & (hops == 6'd0);
      local_write <= operation == OP_WRITE;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && byte_index == 2'd1)
      address_q <= ring_in_data;
    if (ring_in_valid && byte_index == 2'd2) begin
      write_low_q <= ring_in_data[2:0];
      read_high_q <= read_value[15:8];
    end
  end

  // REGISTERS
  logic [1:0] config_q;
  logic [STATUS_BITS-1:0] status_q;

  always_comb begin
    case (address_q)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CONFIG: read_value = {14'd0, config_q};
      ADDR_STATUS: read_value = {status_q[9:2], 5'd0, status_q[10], status_q[1:0]};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      config_q <= CONFIG_RESET;
    else if (ring_in_valid && byte_index == 2'd3 && local_frame && local_write && address_q == ADDR_CONFIG)
      config_q <= write_low_q[1:0];
  end

  // STATUS CLEARS
  // A one written to STATUS bits 0 to 2 is kept pending until a hold load
  // takes it. The load clears only what it took, so a write that lands in the
  // load's own cycle waits for the next round instead of being lost.
  logic [2:0] clear_set;
  logic [2:0] clear_pending;
  logic hold_load;

  assign clear_set = (ring_in_valid && byte_index == 2'd3 && local_frame && local_write && address_q == ADDR_STATUS)
                     ? write_low_q : 3'b000;

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      clear_pending <= 3'b000;
    else if (hold_load)
      clear_pending <= clear_set;
    else
      clear_pending <= clear_pending | clear_set;
  end

  // RING OUTPUT
  logic [7:0] out_byte;

  always_comb begin
    out_byte = ring_in_data;
    case (byte_index)
      2'd0: begin
        if (request && hops == 6'd0)
          out_byte = {OP_REPLY, 6'd0};
        else if (request)
          out_byte = {operation, hops - 6'd1};
      end
      2'd2: begin
        if (local_frame && !local_write)
          out_byte = read_value[7:0];
      end
      2'd3: begin
        if (local_frame && !local_write)
          out_byte = read_high_q;
      end
      default: begin
      end
    endcase
  end

  // Gated by the reset, so the port is low from the second edge after the pin falls.
  logic out_valid_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= ring_in_valid;
  end

  assign ring_out_valid = out_valid_q & !ring_rst_port;

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_byte;
  end

  // CONFIGURATION CROSSING
  // Four-phase handshake that runs all the time. The hold register loads only
  // while request and acknowledge are both low, so it is stable whenever the
  // other side copies it. The receiving side acknowledges by following the
  // synchronized request, also under its own reset, so the handshake keeps
  // running through a reset of either side.
  logic cfg_req;
  logic [4:0] cfg_hold;                         // clears in [4:2], CONFIG in [1:0]
  logic cfg_ack;
  logic cfg_req_core;
  logic cfg_ack_ring;
  logic cfg_copy;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cfg_req <= 1'b0;
    end else if (!cfg_req && !cfg_ack_ring) begin
      cfg_req <= 1'b1;
    end else if (cfg_req && cfg_ack_ring) begin
      cfg_req <= 1'b0;
    end
  end

  assign hold_load = !ring_rst && !cfg_req && !cfg_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (hold_load)
      cfg_hold <= {clear_pending, config_q};
  end

  armc_sync u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_core)
  );

  assign cfg_copy = cfg_req_core & !cfg_ack;

  always_ff @(posedge clk) begin
    cfg_ack <= cfg_req_core;
  end

  // The first copy after a core reset sets no configuration. A ring reset
  // that overlaps the core reset stops this handshake only two ring_clk edges
  // after its pin, so that copy can carry CONFIG from before the ring reset.
  // A round takes six ring_clk edges, so the second copy is always newer.
  logic cfg_discard;

  always_ff @(posedge clk) begin
    if (rst)
      cfg_discard <= 1'b1;
    else if (cfg_copy)
      cfg_discard <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      cfg_above_en <= 1'b0;
      cfg_left_en <= 1'b0;
    end else if (cfg_copy && !cfg_discard) begin
      cfg_valid <= 1'b1;
      cfg_above_en <= cfg_hold[0];
      cfg_left_en <= cfg_hold[1];
    end
  end

  // Every copy applies its clears, the first one after a core reset too.
  assign flag_clear = cfg_copy ? cfg_hold[4:2] : 3'b000;

  armc_sync u_cfg_ack_sync (
    .clk (ring_clk),
    .d   (cfg_ack),
    .q   (cfg_ack_ring)
  );

  // STATUS CROSSING
  // The same handshake from the core to the ring. STATUS reads zero after a
  // ring reset until the first snapshot lands.
  logic status_req;
  logic [STATUS_BITS-1:0] status_hold;
  logic status_ack;
  logic status_req_ring;
  logic status_ack_core;

  // The request rises while the acknowledge is low and falls once it is high.
  // A core reset can be shorter than the ring's synchronizer delay, so it
  // lets a raised request finish its round instead of dropping it, and the
  // hold register cannot reload while the ring still copies it.
  always_ff @(posedge clk) begin
    if (rst)
      status_req <= status_req & !status_ack_core;
    else
      status_req <= !status_ack_core;
  end

  // The descriptor flag is packed on top, so every older bit keeps its flop
  // in the layout. The read puts it in STATUS bit 2.
  always_ff @(posedge clk) begin
    if (!rst && !status_req && !status_ack_core)
      status_hold <= {desc_error, res_count, rec_overflow, slot_error};
  end

  armc_sync u_status_req_sync (
    .clk (ring_clk),
    .d   (status_req),
    .q   (status_req_ring)
  );

  // Held high through a ring reset, so a request that meets the reset ends its
  // round and the core loads no new snapshot until the reset is over.
  always_ff @(posedge ring_clk) begin
    status_ack <= status_req_ring | ring_rst;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      status_q <= '0;
    else if (status_req_ring && !status_ack)
      status_q <= status_hold;
  end

  armc_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_core)
  );

endmodule
