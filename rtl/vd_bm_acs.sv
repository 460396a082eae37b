// Per-survivor branch metrics and eight-state add-compare-select, two slots
//
// Stage 1 takes one record, picks for every survivor the entries of its own
// last decided levels, forms the eight coset sums and four subset minima and
// adds the survivor's path metric. Stage 2 compares the four candidates of
// every state and writes metrics, levels and the survivor word into the bank
// of the record's slot. The slots alternate cycles, so each slot's loop spans
// both stages, and a window starts from zero metrics and levels by a mux.
module vd_bm_acs
  import vd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        rec_valid,
  input  logic                        rec_slot,
  input  logic                        rec_first,
  input  logic                        rec_last,
  input  logic                        rec_warm,
  input  logic                        rec_align,
  input  logic [REC_W-1:0]            rec_data,

  output logic                        step_valid,
  output logic                        step_slot,
  output logic                        step_first,
  output logic                        step_last,
  output logic                        step_warm,
  output logic                        step_align,

  output logic [1:0][7:0][PM_W-1:0]   path_metric,
  output logic [1:0][55:0]            survivor_word
);

  localparam int SUM_W = BM_W + 2;

  // record input register
  logic                     in_valid;
  logic                     in_slot;
  logic                     in_first;
  logic                     in_last;
  logic                     in_warm;
  logic                     in_align;
  logic [31:0][ENTRY_W-1:0] in_entry;

  always_ff @(posedge clk) begin
    in_valid <= rec_valid && !rst;
    in_slot <= rec_slot;
    in_first <= rec_first;
    in_last <= rec_last;
    in_warm <= rec_warm;
    in_align <= rec_align;
    in_entry <= rec_data;
  end

  // slot banks
  logic [1:0][7:0][PM_W-1:0] bank_metric;
  logic [1:0][7:0][3:0][1:0] bank_level;

  assign path_metric = bank_metric;

  // stage 1: subset metrics and candidates
  logic [7:0][3:0][PM_W-1:0] candidate;
  logic [7:0][3:0][4:0]      candidate_index;

  for (genvar state = 0; state < 8; state++) begin : g_survivor
    localparam int ODD = state % 2;

    logic [PM_W-1:0]          metric;
    logic [3:0][1:0]          level;
    logic [3:0][1:0][BM_W:0]  pick;
    logic [BM_W:0]            outer0;
    logic [BM_W:0]            outer1;
    logic [1:0][1:0][BM_W:0]  inner;
    logic [PM_W-1:0]          base0;
    logic [PM_W-1:0]          base1;
    logic                     in_bank0;
    logic                     in_bank1;

    // One bank select per state keeps a buffer tree out of the loop.
    // Kept, because synthesis merges equal registers.
    (* keep *)
    always_ff @(posedge clk) begin
      in_bank0 <= !rec_first && !rec_slot;
      in_bank1 <= !rec_first && rec_slot;
    end

    // a window starts from zero metrics and levels
    assign metric = (bank_metric[0][state] & {PM_W{in_bank0}}) | (bank_metric[1][state] & {PM_W{in_bank1}});
    assign level = (bank_level[0][state] & {8{in_bank0}}) | (bank_level[1][state] & {8{in_bank1}});

    for (genvar d = 0; d < 4; d++) begin : g_dim
      for (genvar b = 0; b < 2; b++) begin : g_bit
        localparam logic [2:0] ROW = 3'(2 * d + b);

        assign pick[d][b] = in_entry[{ROW, level[d]}];
      end
    end

    // cosets c0 have b0 = state[0] and b3 = 0, cosets c1 the complement
    assign outer0 = pick[0][ODD][BM_W-1:0] + pick[3][0][BM_W-1:0];
    assign outer1 = pick[0][1-ODD][BM_W-1:0] + pick[3][1][BM_W-1:0];

    // the path metric is added before the subset minimum, off the compare
    assign base0 = metric + PM_W'(outer0);
    assign base1 = metric + PM_W'(outer1);

    for (genvar b1 = 0; b1 < 2; b1++) begin : g_inner1
      for (genvar b2 = 0; b2 < 2; b2++) begin : g_inner2
        assign inner[b1][b2] = pick[1][b1][BM_W-1:0] + pick[2][b2][BM_W-1:0];
      end
    end

    // subsets s = {u, state[0]}
    for (genvar u = 0; u < 4; u++) begin : g_subset
      localparam int U0 = u % 2;
      localparam int U1 = u / 2;

      logic [SUM_W-1:0] sum0;
      logic [SUM_W-1:0] sum1;
      logic             choose1;
      logic [PM_W-1:0]  total0;
      logic [PM_W-1:0]  total1;
      logic [3:0]       nearest;

      assign sum0 = outer0 + inner[U0][U1];
      assign sum1 = outer1 + inner[1-U0][1-U1];
      assign choose1 = sum1 < sum0;
      assign total0 = base0 + PM_W'(inner[U0][U1]);
      assign total1 = base1 + PM_W'(inner[1-U0][1-U1]);

      assign nearest[0] = choose1 ? pick[0][1-ODD][BM_W] : pick[0][ODD][BM_W];
      assign nearest[1] = choose1 ? pick[1][1-U0][BM_W] : pick[1][U0][BM_W];
      assign nearest[2] = choose1 ? pick[2][1-U1][BM_W] : pick[2][U1][BM_W];
      assign nearest[3] = choose1 ? pick[3][1][BM_W] : pick[3][0][BM_W];

      assign candidate[state][u] = choose1 ? total1 : total0;
      assign candidate_index[state][u] = {choose1, nearest};
    end
  end

  // stage 1 register
  logic                       s1_valid;
  logic                       s1_slot;
  logic                       s1_first;
  logic                       s1_last;
  logic                       s1_warm;
  logic                       s1_align;
  logic                       s1_clk;
  logic [7:0][3:0][PM_W-1:0]  s1_candidate;
  logic [7:0][3:0][4:0]       s1_index;

  always_ff @(posedge clk) begin
    s1_valid <= in_valid && !rst;
    s1_slot <= in_slot;
    s1_first <= in_first;
    s1_last <= in_last;
    s1_warm <= in_warm;
    s1_align <= in_align;
  end

  vd_clock_gate u_s1_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_candidate <= candidate;
    s1_index <= candidate_index;
  end

  assign step_valid = s1_valid;
  assign step_slot = s1_slot;
  assign step_first = s1_first;
  assign step_last = s1_last;
  assign step_warm = s1_warm;
  assign step_align = s1_align;

  // stage 2: compare and select per state
  logic [7:0][PM_W-1:0] new_metric;
  logic [7:0][3:0][1:0] new_level;
  logic [55:0]          new_word;

  for (genvar next = 0; next < 8; next++) begin : g_state
    localparam int TOP = next / 4;

    logic [3:0][PM_W-1:0] cost;
    logic [3:0][4:0]      index;
    logic [3:0][3:0]      coset;
    logic [5:0][PM_W-1:0] diff;
    logic                 less10;
    logic                 less32;
    logic                 less20;
    logic                 less30;
    logic                 less21;
    logic                 less31;
    logic                 upper;
    logic [1:0]           winner;
    logic [4:0]           chosen;
    logic [3:0]           chosen_coset;

    // branch from predecessor {p, next[2]} carries subset {next[1:0] ^ p, next[2]}
    for (genvar p = 0; p < 4; p++) begin : g_branch
      localparam int PRED = 2 * p + TOP;
      localparam int U = (next % 4) ^ p;
      localparam int S0 = TOP;
      localparam int S1 = U % 2;
      localparam int S2 = U / 2;

      assign cost[p] = s1_candidate[PRED][U];
      assign index[p] = s1_index[PRED][U];
      assign coset[p][0] = index[p][4] ^ S0[0];
      assign coset[p][1] = index[p][4] ^ S1[0];
      assign coset[p][2] = index[p][4] ^ S2[0];
      assign coset[p][3] = index[p][4];
    end

    // modular order, all six pairs at once; ties keep the lower p
    assign diff[0] = cost[1] - cost[0];
    assign diff[1] = cost[3] - cost[2];
    assign diff[2] = cost[2] - cost[0];
    assign diff[3] = cost[3] - cost[0];
    assign diff[4] = cost[2] - cost[1];
    assign diff[5] = cost[3] - cost[1];

    assign less10 = diff[0][PM_W-1];
    assign less32 = diff[1][PM_W-1];
    assign less20 = diff[2][PM_W-1];
    assign less30 = diff[3][PM_W-1];
    assign less21 = diff[4][PM_W-1];
    assign less31 = diff[5][PM_W-1];

    assign upper = less10 ? (less32 ? less31 : less21) : (less32 ? less30 : less20);
    assign winner = upper ? {1'b1, less32} : {1'b0, less10};

    assign chosen = index[winner];
    assign chosen_coset = coset[winner];

    assign new_metric[next] = cost[winner];
    assign new_word[7 * next +: 7] = {chosen, winner};

    for (genvar d = 0; d < 4; d++) begin : g_level
      assign new_level[next][d] = {chosen[d], chosen_coset[d]};
    end
  end

  // banks, clocked only when their slot steps
  for (genvar slot = 0; slot < 2; slot++) begin : g_bank
    logic                 bank_clk;
    logic [7:0][PM_W-1:0] metric_q;
    logic [7:0][3:0][1:0] level_q;
    logic [55:0]          word_q;

    vd_clock_gate u_gate (
      .clk     (clk),
      .en      (s1_valid && s1_slot == 1'(slot)),
      .test_en (scan_en),
      .gclk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      metric_q <= new_metric;
      level_q <= new_level;
      word_q <= new_word;
    end

    assign bank_metric[slot] = metric_q;
    assign bank_level[slot] = level_q;
    assign survivor_word[slot] = word_q;
  end

endmodule
