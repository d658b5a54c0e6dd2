// Insertion sorter of the 64 candidate costs of a CU and selection at the parsed index.
module armc_sorter
  import armc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                clk_en,
  input  logic [LANES-1:0]                    cost_valid,
  input  logic [LANES-1:0][COST_BITS-1:0]     cost,
  input  logic [LANES-1:0][5:0]               cost_cidx,
  input  logic [5:0]                          sel_index,
  output logic                                sel_valid,
  output logic [5:0]                          sel_cidx
);

  localparam int KEY_BITS = COST_BITS + 6;
  localparam int COPIES = 16;
  localparam int GROUP = CANDS / COPIES;       // entries served by one copy

  typedef logic [KEY_BITS-1:0] key_t;

  typedef struct packed {
    key_t low;                                  // the smaller key when both are valid
    key_t high;
    logic low_valid;
    logic high_valid;
  } key_pair_t;

  // CLOCK GATE
  // Every register sits behind the gate. The enable stays high until the
  // selection has been seen, so every valid flag is clear when the clock stops.
  logic gclk;

  armc_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clk_en | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // TRANSPORT STAGE 1
  // The lane stagger leaves at most one even and one odd lane valid in a cycle.
  logic even_valid;
  logic odd_valid;
  key_t even_key;
  key_t odd_key;

  always_comb begin
    even_valid = 1'b0;
    odd_valid = 1'b0;
    even_key = '0;
    odd_key = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane % 2 == 0) begin
        even_valid = even_valid | cost_valid[lane];
        even_key = even_key | ({KEY_BITS{cost_valid[lane]}} & {cost[lane], cost_cidx[lane]});
      end else begin
        odd_valid = odd_valid | cost_valid[lane];
        odd_key = odd_key | ({KEY_BITS{cost_valid[lane]}} & {cost[lane], cost_cidx[lane]});
      end
    end
  end

  logic even_valid_q;
  logic odd_valid_q;
  key_t even_key_q;
  key_t odd_key_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      even_valid_q <= 1'b0;
      odd_valid_q <= 1'b0;
    end else begin
      even_valid_q <= even_valid;
      odd_valid_q <= odd_valid;
    end
  end

  always_ff @(posedge gclk) begin
    even_key_q <= even_key;
    odd_key_q <= odd_key;
  end

  // TRANSPORT STAGE 2
  logic odd_first;
  key_pair_t pair;

  assign odd_first = odd_valid_q & (!even_valid_q | (odd_key_q < even_key_q));

  // A reset drops the pair at once, so no insertion runs under it.
  always_comb begin
    pair.low = odd_first ? odd_key_q : even_key_q;
    pair.high = odd_first ? even_key_q : odd_key_q;
    pair.low_valid = !rst & (even_valid_q | odd_valid_q);
    pair.high_valid = !rst & even_valid_q & odd_valid_q;
  end

  // Each copy feeds the comparators and key inputs of four entries, about a dozen
  // loads, so the insertion path needs no buffer tree and every copy stays well
  // under 24 loads after repair.
  key_pair_t pair_dup0, pair_dup1, pair_dup2, pair_dup3;
  key_pair_t pair_dup4, pair_dup5, pair_dup6, pair_dup7;
  key_pair_t pair_dup8, pair_dup9, pair_dup10, pair_dup11;
  key_pair_t pair_dup12, pair_dup13, pair_dup14, pair_dup15;

  always_ff @(posedge gclk) begin
    pair_dup0 <= pair;
    pair_dup1 <= pair;
    pair_dup2 <= pair;
    pair_dup3 <= pair;
    pair_dup4 <= pair;
    pair_dup5 <= pair;
    pair_dup6 <= pair;
    pair_dup7 <= pair;
    pair_dup8 <= pair;
    pair_dup9 <= pair;
    pair_dup10 <= pair;
    pair_dup11 <= pair;
    pair_dup12 <= pair;
    pair_dup13 <= pair;
    pair_dup14 <= pair;
    pair_dup15 <= pair;
  end

  key_pair_t pair_copy [COPIES];

  assign pair_copy[0] = pair_dup0;
  assign pair_copy[1] = pair_dup1;
  assign pair_copy[2] = pair_dup2;
  assign pair_copy[3] = pair_dup3;
  assign pair_copy[4] = pair_dup4;
  assign pair_copy[5] = pair_dup5;
  assign pair_copy[6] = pair_dup6;
  assign pair_copy[7] = pair_dup7;
  assign pair_copy[8] = pair_dup8;
  assign pair_copy[9] = pair_dup9;
  assign pair_copy[10] = pair_dup10;
  assign pair_copy[11] = pair_dup11;
  assign pair_copy[12] = pair_dup12;
  assign pair_copy[13] = pair_dup13;
  assign pair_copy[14] = pair_dup14;
  assign pair_copy[15] = pair_dup15;

  // INSERTION ARRAY
  // Entries are kept in ascending order with the used ones at the bottom. A
  // free entry counts as larger than any key.
  key_t entry_key [CANDS];
  logic [CANDS-1:0] entry_used;
  key_t entry_next [CANDS];
  logic [CANDS-1:0] used_next;
  logic [CANDS-1:0] low_before;               // the low key goes below this entry
  logic [CANDS-2:0] high_before;              // none needed for the top entry

  // Let L and H be the numbers of entries below the low and the high key. Entry
  // i keeps its key for i < L, takes the low key at L, its lower neighbour's
  // key up to H, the high key at H + 1 and the key two below after that.
  for (genvar i = 0; i < CANDS; i++) begin : g_entry
    logic low_before_1;
    logic high_before_1;
    logic high_before_2;
    key_t key_1;
    key_t key_2;
    logic used_1;
    logic used_2;
    logic take_own;
    logic take_low;
    logic take_1;
    logic take_high;
    logic take_2;

    assign low_before[i] = pair_copy[i / GROUP].low_valid & (!entry_used[i] | (pair_copy[i / GROUP].low < entry_key[i]));
    if (i < CANDS - 1) begin : g_high
      assign high_before[i] = pair_copy[i / GROUP].high_valid & (!entry_used[i] | (pair_copy[i / GROUP].high < entry_key[i]));
    end

    if (i >= 1) begin : g_below1
      assign low_before_1 = low_before[i-1];
      assign high_before_1 = high_before[i-1];
      assign key_1 = entry_key[i-1];
      assign used_1 = entry_used[i-1];
    end else begin : g_bottom1
      assign low_before_1 = 1'b0;
      assign high_before_1 = 1'b0;
      assign key_1 = '0;
      assign used_1 = 1'b0;
    end

    if (i >= 2) begin : g_below2
      assign high_before_2 = high_before[i-2];
      assign key_2 = entry_key[i-2];
      assign used_2 = entry_used[i-2];
    end else begin : g_bottom2
      assign high_before_2 = 1'b0;
      assign key_2 = '0;
      assign used_2 = 1'b0;
    end

    // One-hot because the before flags rise monotonically with the index.
    assign take_own = !low_before[i];
    assign take_low = low_before[i] & !low_before_1;
    assign take_1 = low_before_1 & !high_before_1;
    assign take_high = high_before_1 & !high_before_2;
    assign take_2 = high_before_2;

    assign entry_next[i] = ({KEY_BITS{take_own}} & entry_key[i])
                         | ({KEY_BITS{take_low}} & pair_copy[i / GROUP].low)
                         | ({KEY_BITS{take_1}} & key_1)
                         | ({KEY_BITS{take_high}} & pair_copy[i / GROUP].high)
                         | ({KEY_BITS{take_2}} & key_2);

    assign used_next[i] = (take_own & entry_used[i])
                        | take_low
                        | (take_1 & used_1)
                        | take_high
                        | (take_2 & used_2);
  end

  // The 64th insertion comes with two keys onto 62 used entries or with one
  // onto 63, because no pair spans two CUs. Clearing the used bits there makes
  // the next CU's first insertion see an empty array, while the keys stay for
  // the selection in the following cycle.
  logic full;

  assign full = (pair_dup15.high_valid & entry_used[CANDS-3])
              | (pair_dup15.low_valid & entry_used[CANDS-2]);

  always_ff @(posedge gclk) begin
    for (int i = 0; i < CANDS; i++) begin
      entry_key[i] <= entry_next[i];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst | full)
      entry_used <= '0;
    else
      entry_used <= used_next;
  end

  // SELECTION
  logic full_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      full_q <= 1'b0;
      sel_valid <= 1'b0;
    end else begin
      full_q <= full;
      sel_valid <= full_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (full_q)
      sel_cidx <= entry_key[sel_index][5:0];
  end

endmodule
