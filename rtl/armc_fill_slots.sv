// Window port, slot states, write credits and beat distribution to the lanes.
module armc_fill_slots
  import armc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_port,

  input  logic                          win_valid,
  output logic                          win_ready,
  input  logic [249:0]                  win_data,

  input  logic                          acc_q,
  input  logic                          rel,
  output logic                          cons_resident,

  output logic [LANES-1:0]              wr_valid,
  output logic [7:0]                    wr_addr,
  output logic [2:0]                    wr_slot,
  output logic [WORD_BITS-1:0]          wr_even,
  output logic [WORD_BITS-1:0]          wr_odd,
  input  logic [LANES-1:0]              pop_even,
  input  logic [LANES-1:0]              pop_odd,
  input  logic [LANES-1:0][SLOTS-1:0]   slot_busy,
  output logic [LANES-1:0]              lane_wr_active,

  output logic                          slot_error,
  input  logic                          slot_error_clear
);

  typedef enum logic [2:0] {
    FREE,
    FILLING,
    WRITTEN,                                    // last beat taken, words still on their way
    DRAINING,                                   // words in the lanes' queues
    RESIDENT,
    IN_USE
  } slot_state_t;

  // BEAT FIELDS
  logic [2:0] beat_slot;
  logic       beat_base;
  logic       beat_list;
  logic       beat_region;
  logic [1:0] beat_pair;
  logic       beat_word;
  logic       beat_last;

  assign beat_slot = win_data[242:240];
  assign beat_base = win_data[243];
  assign beat_list = win_data[244];
  assign beat_region = win_data[245];
  assign beat_pair = win_data[247:246];
  assign beat_word = win_data[248];
  assign beat_last = win_data[249];

  // ACCEPTANCE
  logic       ready_q;
  logic       accept;
  logic       take;
  logic       drop;
  logic [2:0] fill_q;
  logic [2:0] fill_inc;

  // Inside, a beat counts as taken on the ready register alone. The port is
  // closed while the reset is asserted, and every control register is held
  // in reset then, so only data registers see the difference, and the reset
  // stays off the wide enables.
  assign win_ready = ready_q & ~rst_port;
  assign accept = win_valid & ready_q;
  assign take = accept & beat_slot == fill_q;
  assign drop = accept & beat_slot != fill_q;
  assign fill_inc = (fill_q == 3'(SLOTS - 1)) ? 3'd0 : fill_q + 3'd1;

  logic [LANES-1:0] lane_take;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_target
    assign lane_take[lane] = take & (beat_base ? lane_serves(lane, 1) : lane_serves(lane, 0));
  end

  // BEAT REGISTER
  logic [7:0] slot_offset;
  logic [7:0] beat_addr;

  assign slot_offset = 8'(fill_q) * 8'd48;
  assign beat_addr = slot_offset + 8'(beat_base) * 8'd24 + 8'(beat_list) * 8'd12 + 8'(beat_region) * 8'd6
                   + 8'(beat_pair) * 8'd2 + 8'(beat_word);

  always_ff @(posedge clk) begin
    if (rst)
      wr_valid <= '0;
    else
      wr_valid <= lane_take;
  end

  // The port holds its data while valid, so the beat register follows the
  // valid alone and the slot compare only qualifies the lanes' valids.
  always_ff @(posedge clk) begin
    if (win_valid) begin
      wr_addr <= beat_addr;
      wr_slot <= fill_q;
      wr_even <= win_data[WORD_BITS-1:0];
      wr_odd <= win_data[2*WORD_BITS-1:WORD_BITS];
    end
  end

  // SLOT STATES
  slot_state_t [SLOTS-1:0] state_q;
  slot_state_t [SLOTS-1:0] state_next;
  logic [2:0]              cons_q;
  logic [2:0]              cons_next;
  logic [2:0]              release_q;
  logic [1:0]              settle_valid_q;
  logic [1:0][2:0]         settle_slot_q;
  logic [SLOTS-1:0]        lanes_busy;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      lanes_busy[s] = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        lanes_busy[s] = lanes_busy[s] | slot_busy[lane][s];
    end
  end

  // Slot states apart from the port, which only moves the slot being filled.
  always_comb begin
    state_next = state_q;
    for (int s = 0; s < SLOTS; s++) begin
      if (state_q[s] == DRAINING && !lanes_busy[s])
        state_next[s] = RESIDENT;
    end
    if (settle_valid_q[1])
      state_next[settle_slot_q[1]] = DRAINING;
    if (acc_q)
      state_next[cons_q] = IN_USE;
    if (rel)
      state_next[release_q] = FREE;
  end

  assign cons_next = acc_q ? ((cons_q == 3'(SLOTS - 1)) ? 3'd0 : cons_q + 3'd1) : cons_q;

  // The beat register and the lanes' own registers hold a beat for up to two
  // cycles before the lanes' busy flags show it, so a written slot waits that
  // long before it is checked.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++)
        state_q[s] <= FREE;
      fill_q <= 3'd0;
      cons_q <= 3'd0;
      release_q <= 3'd0;
      settle_valid_q <= 2'b00;
      settle_slot_q <= '0;
      cons_resident <= 1'b0;
      slot_error <= 1'b0;
    end else begin
      state_q <= state_next;
      if (take)
        state_q[fill_q] <= beat_last ? WRITTEN : FILLING;
      if (take && beat_last)
        fill_q <= fill_inc;
      cons_q <= cons_next;
      if (rel)
        release_q <= (release_q == 3'(SLOTS - 1)) ? 3'd0 : release_q + 3'd1;
      settle_valid_q <= {settle_valid_q[0], take & beat_last};
      settle_slot_q <= {settle_slot_q[0], fill_q};
      cons_resident <= state_at(state_next, cons_next) == RESIDENT;
      if (drop)
        slot_error <= 1'b1;
      else if (slot_error_clear)
        slot_error <= 1'b0;
    end
  end

  // WRITE CREDITS
  // Each lane queue holds QUEUE_WORDS words. A credit is taken by a beat for the
  // lane and comes back with the lane's write of that word, so the count is
  // the beat on its way plus the queue. It is counted from the beat
  // register, and a beat accepted in this cycle is charged to every lane
  // when the next ready is decided, which keeps the slot and base decode off
  // the port's path.
  logic [LANES-1:0][2:0] even_used_q;
  logic [LANES-1:0][2:0] odd_used_q;
  logic [LANES-1:0][2:0] even_used_next;
  logic [LANES-1:0][2:0] odd_used_next;
  logic [LANES-1:0]      room_idle;             // room for a beat if none is taken now
  logic [LANES-1:0]      room_taken;            // room for a beat after one taken now
  logic [LANES-1:0]      active_q;
  logic [LANES-1:0]      tail_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      even_used_next[lane] = even_used_q[lane] + 3'(wr_valid[lane]) - 3'(pop_even[lane]);
      odd_used_next[lane] = odd_used_q[lane] + 3'(wr_valid[lane]) - 3'(pop_odd[lane]);
      room_idle[lane] = even_used_next[lane] <= 3'(QUEUE_WORDS - 1) && odd_used_next[lane] <= 3'(QUEUE_WORDS - 1);
      room_taken[lane] = even_used_next[lane] <= 3'(QUEUE_WORDS - 2) && odd_used_next[lane] <= 3'(QUEUE_WORDS - 2);
    end
  end

  // The lane clock runs one cycle past the last credit, so that busy flags
  // registered from the queue itself rather than from its next state settle.
  always_ff @(posedge clk) begin
    if (rst) begin
      even_used_q <= '0;
      odd_used_q <= '0;
      active_q <= '0;
      tail_q <= '0;
    end else begin
      even_used_q <= even_used_next;
      odd_used_q <= odd_used_next;
      for (int lane = 0; lane < LANES; lane++)
        active_q[lane] <= even_used_next[lane] != 3'd0 || odd_used_next[lane] != 3'd0;
      tail_q <= active_q;
    end
  end

  assign lane_wr_active = wr_valid | active_q | tail_q;

  // PORT READY
  // A last beat taken now moves the slot to fill on, so the next one must be
  // free then. Any accepted last beat is taken to do so, to keep the slot
  // compare off this path.
  logic fill_open;
  logic next_open;

  assign fill_open = state_at(state_next, fill_q) == FREE || state_at(state_next, fill_q) == FILLING;
  assign next_open = state_at(state_next, fill_inc) == FREE;

  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= ((accept & beat_last) ? next_open : fill_open) & (accept ? &room_taken : &room_idle);
  end

  function automatic slot_state_t state_at(input slot_state_t [SLOTS-1:0] states, input logic [2:0] slot);
    state_at = FREE;
    for (int s = 0; s < SLOTS; s++)
      if (slot == 3'(s))
        state_at = states[s];
  endfunction

endmodule
