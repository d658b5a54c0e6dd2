// Write queue of QUEUE_WORDS words in front of one window macro of a lane.
module armc_lane_queue
  import armc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 push,
  input  logic [7:0]           push_addr,
  input  logic [2:0]           push_slot,
  input  logic [WORD_BITS-1:0] push_data,
  input  logic                 read,          // the macro is read in this cycle
  output logic                 write,         // the head word is written in this cycle
  output logic [7:0]           write_addr,
  output logic [WORD_BITS-1:0] write_data,
  output logic [SLOTS-1:0]     slots_held     // slots with a word in the queue
);

  localparam int DEPTH = QUEUE_WORDS;

  typedef struct packed {
    logic [7:0]           addr;
    logic [2:0]           slot;
    logic [WORD_BITS-1:0] data;
  } entry_t;

  // ENTRIES
  // Entry 0 is the head and the entries fill from it upwards, so held is a thermometer code.
  entry_t           entry [DEPTH];
  logic [DEPTH-1:0] held;

  assign write = held[0] & ~read;
  assign write_addr = entry[0].addr;
  assign write_data = entry[0].data;

  // SHIFT AND FILL
  logic [DEPTH-1:0] upper;
  logic [DEPTH-2:0] shift;
  logic [DEPTH-1:0] take;
  logic [DEPTH-1:0] held_next;

  always_comb begin
    upper = {1'b0, held[DEPTH-1:1]};
    shift = write ? held[DEPTH-1:1] : '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (write)
        take[i] = push & held[i] & ~upper[i];
      else if (i == 0)
        take[i] = push & ~held[i];
      else
        take[i] = push & ~held[i] & held[i-1];
      held_next[i] = (write ? upper[i] : held[i]) | take[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      held <= '0;
    else
      held <= held_next;
  end

  always_ff @(posedge clk) begin
    if (take[DEPTH-1])
      entry[DEPTH-1] <= {push_addr, push_slot, push_data};
  end

  for (genvar i = 0; i < DEPTH - 1; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (take[i])
        entry[i] <= {push_addr, push_slot, push_data};
      else if (shift[i])
        entry[i] <= entry[i+1];
    end
  end

  // SLOTS HELD
  always_comb begin
    slots_held = '0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int s = 0; s < SLOTS; s++)
        slots_held[s] = slots_held[s] | (held[i] & (entry[i].slot == 3'(s)));
    end
  end

endmodule
