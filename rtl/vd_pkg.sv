// Naos-VD shared sizes
package vd_pkg;

  // branch-metric width, the one sizing parameter
  localparam int BM_W = 6;

  localparam int ENTRY_W = BM_W + 1;
  localparam int REC_W = 32 * ENTRY_W;
  localparam int PM_W = BM_W + 5;

  // closing and credit
  localparam int FLUSH_GAP = 37;
  localparam int CREDIT_START = 40;
  localparam int CREDIT_MAX = 511;

  // window shape
  localparam int WARM_STEPS = 16;
  localparam int BLOCK_SYMBOLS = 96;
  localparam int TAIL_STEPS = 16;
  localparam int WINDOW_STEPS = 128;

endpackage
