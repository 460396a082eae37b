// Pre-slicer of one lane: the 32 record entries of one symbol, registered.
// For dimension d, 1D coset b and previous level p, the sample less the ISI of p
// is sliced to the nearest level of coset b and the squared error is clipped.
// The first stage subtracts the ISI from the buffer word, with the ISI terms
// built from the step's alpha while the read is under way. The second stage
// finds the nearest points and squares and clips their errors.
module vd_preslicer
  import vd_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic [1:0][63:0]     buf_rdata,
  input  logic                 step_valid,
  input  logic                 step_slot,
  input  logic                 step_first,
  input  logic                 step_last,
  input  logic                 step_warm,
  input  logic                 step_align,
  input  logic [3:0][3:0]      step_pick,
  input  logic [23:0]          step_alpha,
  input  logic [BM_W-1:0]      step_clip,

  output logic                 rec_valid,
  output logic                 rec_slot,
  output logic                 rec_first,
  output logic                 rec_last,
  output logic                 rec_warm,
  output logic                 rec_align,
  output logic [REC_W-1:0]     rec_data
);

  localparam int SHIFT = 9 - BM_W;

  // stage 1: the sample less the ISI of each previous level
  logic [3:0][3:0][8:0]  level;
  logic                  slice_valid;
  logic                  slice_slot;
  logic                  slice_first;
  logic                  slice_last;
  logic                  slice_warm;
  logic                  slice_align;
  logic [BM_W-1:0]       slice_clip;

  for (genvar d = 0; d < 4; d++) begin : g_level
    logic        [7:0] from_even;
    logic        [7:0] from_odd;
    logic signed [7:0] sample;
    logic        [5:0] alpha;

    // Symbol j sits in half j mod 2 of the word read from buffer (j div 2)
    // mod 2. The pick is one-hot, which keeps this to one and-or level.
    assign from_even = ({8{step_pick[d][0]}} & buf_rdata[0][8 * d +: 8]) | ({8{step_pick[d][1]}} & buf_rdata[0][32 + 8 * d +: 8]);
    assign from_odd = ({8{step_pick[d][2]}} & buf_rdata[1][8 * d +: 8]) | ({8{step_pick[d][3]}} & buf_rdata[1][32 + 8 * d +: 8]);
    assign sample = from_even | from_odd;
    assign alpha = step_alpha[6 * d +: 6];

    for (genvar p = 0; p < 4; p++) begin : g_prev
      logic signed [9:0] isi;
      logic signed [9:0] offset;

      // ISI of previous level p, rounded toward minus infinity
      assign isi = (signed'({4'd0, alpha}) * 10'(2 * p - 3)) >>> 2;

      // The level is measured from the decision threshold of coset 0 (-16).
      // It spans -159 to 191, so nine bits hold it.
      assign offset = 10'sd16 - isi;

      always_ff @(posedge clk) begin
        level[d][p] <= 9'(10'(sample) + offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_slot <= step_slot;
    slice_first <= step_first;
    slice_last <= step_last;
    slice_warm <= step_warm;
    slice_align <= step_align;
    slice_clip <= step_clip;
  end

  // stage 2: nearest point of each coset and its clipped squared error
  logic [REC_W-1:0] record;

  for (genvar d = 0; d < 4; d++) begin : g_dim
    for (genvar p = 0; p < 4; p++) begin : g_prev
      for (genvar b = 0; b < 2; b++) begin : g_coset
        logic signed [9:0]  above;
        logic               upper;
        logic               near;
        logic signed [5:0]  error;
        logic        [5:0]  magnitude;
        logic        [11:0] square;
        logic               fits;
        logic [BM_W-1:0]    scaled;
        logic [BM_W-1:0]    distance;

        // Distance above the threshold 32b - 16 between the two points of
        // coset b. The error to the nearer point is this distance offset by
        // 32 modulo 64, exact whenever it stays within -64 to 63. Outside
        // that range the error exceeds 32 and the entry is clipped anyway.
        assign above = 10'(signed'(level[d][p])) - 10'(32 * b);
        assign upper = ~above[9];
        assign near = (above >= -10'sd64) && (above <= 10'sd63);
        assign error = {~above[5], above[4:0]};
        assign magnitude = error[5] ? 6'(-error) : 6'(error);
        assign square = 12'(magnitude) * 12'(magnitude);

        // A square of 512 or more exceeds every clip level.
        assign fits = near && (square < 12'd512);
        assign scaled = BM_W'(square >> SHIFT);
        assign distance = (fits && (scaled < slice_clip)) ? scaled : slice_clip;

        assign record[(BM_W + 1) * (8 * d + 4 * b + p) +: BM_W + 1] = {upper, distance};
      end
    end
  end

  // record register
  always_ff @(posedge clk) begin
    if (reset) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    rec_slot <= slice_slot;
    rec_first <= slice_first;
    rec_last <= slice_last;
    rec_warm <= slice_warm;
    rec_align <= slice_align;
    rec_data <= record;
  end

endmodule
