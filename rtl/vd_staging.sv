// Staging partition: sample buffers, record schedulers and pre-slicers
module vd_staging
  import vd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               smp_valid,
  input  logic               smp_flush,
  input  logic [95:0]        smp_data,
  input  logic               cfg_load,
  input  logic [23:0]        cfg_alpha,
  input  logic [BM_W-1:0]    cfg_clip,

  output logic               rec0_valid,
  output logic               rec0_slot,
  output logic               rec0_first,
  output logic               rec0_last,
  output logic               rec0_warm,
  output logic               rec0_align,
  output logic [REC_W-1:0]   rec0_data,

  output logic               rec1_valid,
  output logic               rec1_slot,
  output logic               rec1_first,
  output logic               rec1_last,
  output logic               rec1_warm,
  output logic               rec1_align,
  output logic [REC_W-1:0]   rec1_data,

  output logic               rec2_valid,
  output logic               rec2_slot,
  output logic               rec2_first,
  output logic               rec2_last,
  output logic               rec2_warm,
  output logic               rec2_align,
  output logic [REC_W-1:0]   rec2_data,

  output logic               rec3_valid,
  output logic               rec3_slot,
  output logic               rec3_first,
  output logic               rec3_last,
  output logic               rec3_warm,
  output logic               rec3_align,
  output logic [REC_W-1:0]   rec3_data,

  input  logic               scan_en,
  input  logic [3:0]         scan_in,
  output logic [3:0]         scan_out
);

  // chains are stitched in the flow
  assign scan_out = '0;

  // reset, two stages before the fan-out
  logic [1:0] reset_sync;
  logic       reset;
  logic       reset_next;

  always_ff @(posedge clk) begin
    reset_sync <= {reset_sync[0], rst_n};
  end

  assign reset = ~reset_sync[1];
  assign reset_next = ~reset_sync[0];

  // input side
  logic [7:0]            buf_wen;
  logic [7:0][6:0]       buf_waddr;
  logic [1:0][63:0]      buf_wdata;
  logic [7:0]            buf_ren;
  logic [3:0][6:0]       buf_raddr;
  logic [7:0][63:0]      buf_rdata;

  logic [15:0]           win_live;
  logic [15:0]           win_done;
  logic [15:0]           win_warm;
  logic [15:0][7:0]      win_count;
  logic [15:0][23:0]     win_alpha;
  logic [15:0][BM_W-1:0] win_clip;
  logic [15:0]           win_release;

  vd_stage_write u_write (
    .clk         (clk),
    .reset       (reset),
    .reset_next  (reset_next),
    .scan_en     (scan_en),
    .smp_valid   (smp_valid),
    .smp_flush   (smp_flush),
    .smp_data    (smp_data),
    .cfg_load    (cfg_load),
    .cfg_alpha   (cfg_alpha),
    .cfg_clip    (cfg_clip),
    .buf_wen     (buf_wen),
    .buf_waddr   (buf_waddr),
    .buf_wdata   (buf_wdata),
    .win_live    (win_live),
    .win_done    (win_done),
    .win_warm    (win_warm),
    .win_count   (win_count),
    .win_alpha   (win_alpha),
    .win_clip    (win_clip),
    .win_release (win_release)
  );

  vd_sample_buffer u_buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (buf_wen),
    .waddr   (buf_waddr),
    .wdata   (buf_wdata),
    .ren     (buf_ren),
    .raddr   (buf_raddr),
    .rdata   (buf_rdata)
  );

  // lanes, window entry {region, lane}
  logic [3:0]                 rec_valid;
  logic [3:0]                 rec_slot;
  logic [3:0]                 rec_first;
  logic [3:0]                 rec_last;
  logic [3:0]                 rec_warm;
  logic [3:0]                 rec_align;
  logic [3:0][REC_W-1:0]      rec_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [3:0]            live;
    logic [3:0]            done;
    logic [3:0]            warm;
    logic [3:0][7:0]       count;
    logic [3:0][23:0]      alpha;
    logic [3:0][BM_W-1:0]  clip;
    logic [3:0]            release_entry;

    logic                  step_valid;
    logic                  step_slot;
    logic                  step_first;
    logic                  step_last;
    logic                  step_warm;
    logic                  step_align;
    logic [3:0][3:0]       step_pick;
    logic [23:0]           step_alpha;
    logic [BM_W-1:0]       step_clip;

    // Every lane keeps its own slot phase, so that its slot output has its
    // own register and no register drives record pins at both ends.
    logic                  phase;

    always_ff @(posedge clk) begin
      if (reset) begin
        phase <= 1'b0;
      end else begin
        phase <= ~phase;
      end
    end

    for (genvar region = 0; region < 4; region++) begin : g_region
      assign live[region] = win_live[4 * region + lane];
      assign done[region] = win_done[4 * region + lane];
      assign warm[region] = win_warm[4 * region + lane];
      assign count[region] = win_count[4 * region + lane];
      assign alpha[region] = win_alpha[4 * region + lane];
      assign clip[region] = win_clip[4 * region + lane];
      assign win_release[4 * region + lane] = release_entry[region];
    end

    vd_stage_read u_read (
      .clk         (clk),
      .reset       (reset),
      .phase       (phase),
      .win_live    (live),
      .win_done    (done),
      .win_warm    (warm),
      .win_count   (count),
      .win_alpha   (alpha),
      .win_clip    (clip),
      .win_release (release_entry),
      .buf_ren     (buf_ren[2 * lane +: 2]),
      .buf_raddr   (buf_raddr[lane]),
      .step_valid  (step_valid),
      .step_slot   (step_slot),
      .step_first  (step_first),
      .step_last   (step_last),
      .step_warm   (step_warm),
      .step_align  (step_align),
      .step_pick   (step_pick),
      .step_alpha  (step_alpha),
      .step_clip   (step_clip)
    );

    vd_preslicer u_slicer (
      .clk         (clk),
      .reset       (reset),
      .buf_rdata   (buf_rdata[2 * lane +: 2]),
      .step_valid  (step_valid),
      .step_slot   (step_slot),
      .step_first  (step_first),
      .step_last   (step_last),
      .step_warm   (step_warm),
      .step_align  (step_align),
      .step_pick   (step_pick),
      .step_alpha  (step_alpha),
      .step_clip   (step_clip),
      .rec_valid   (rec_valid[lane]),
      .rec_slot    (rec_slot[lane]),
      .rec_first   (rec_first[lane]),
      .rec_last    (rec_last[lane]),
      .rec_warm    (rec_warm[lane]),
      .rec_align   (rec_align[lane]),
      .rec_data    (rec_data[lane])
    );
  end

  assign rec0_valid = rec_valid[0];
  assign rec0_slot = rec_slot[0];
  assign rec0_first = rec_first[0];
  assign rec0_last = rec_last[0];
  assign rec0_warm = rec_warm[0];
  assign rec0_align = rec_align[0];
  assign rec0_data = rec_data[0];

  assign rec1_valid = rec_valid[1];
  assign rec1_slot = rec_slot[1];
  assign rec1_first = rec_first[1];
  assign rec1_last = rec_last[1];
  assign rec1_warm = rec_warm[1];
  assign rec1_align = rec_align[1];
  assign rec1_data = rec_data[1];

  assign rec2_valid = rec_valid[2];
  assign rec2_slot = rec_slot[2];
  assign rec2_first = rec_first[2];
  assign rec2_last = rec_last[2];
  assign rec2_warm = rec_warm[2];
  assign rec2_align = rec_align[2];
  assign rec2_data = rec_data[2];

  assign rec3_valid = rec_valid[3];
  assign rec3_slot = rec_slot[3];
  assign rec3_first = rec_first[3];
  assign rec3_last = rec_last[3];
  assign rec3_warm = rec_warm[3];
  assign rec3_align = rec_align[3];
  assign rec3_data = rec_data[3];

endmodule
