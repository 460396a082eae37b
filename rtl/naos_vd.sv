// Naos-VD detector slice: ingress, configuration, staging, four lanes and the output merge
module naos_vd
  import vd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_cfg,
  input  logic [95:0] in_data,
  output logic        out_valid,
  output logic [20:0] out_data,
  input  logic        scan_en,
  input  logic [21:0] scan_in,
  output logic [21:0] scan_out
);

  // reset
  logic       west_rst_n;
  logic       staging_rst_n;
  logic [3:0] lane_rst_n;
  logic       merge_rst_n;

  vd_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .west_rst_n    (west_rst_n),
    .staging_rst_n (staging_rst_n),
    .lane_rst_n    (lane_rst_n),
    .merge_rst_n   (merge_rst_n)
  );

  // input and configuration
  logic            cfg_valid;
  logic [95:0]     cfg_data;
  logic            data_beat;
  logic            cfg_flush;
  logic            smp_valid;
  logic            smp_flush;
  logic [95:0]     smp_data;
  logic            cfg_load;
  logic [23:0]     cfg_alpha;
  logic [BM_W-1:0] cfg_clip;
  logic            tbl_we;
  logic [7:0]      tbl_addr;
  logic [31:0]     tbl_data;

  vd_ingress u_ingress (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .in_valid  (in_valid),
    .in_cfg    (in_cfg),
    .in_data   (in_data),
    .cfg_valid (cfg_valid),
    .cfg_data  (cfg_data),
    .data_beat (data_beat),
    .cfg_flush (cfg_flush),
    .smp_valid (smp_valid),
    .smp_flush (smp_flush),
    .smp_data  (smp_data)
  );

  vd_config u_config (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .cfg_valid (cfg_valid),
    .cfg_data  (cfg_data),
    .data_beat (data_beat),
    .cfg_flush (cfg_flush),
    .cfg_load  (cfg_load),
    .cfg_alpha (cfg_alpha),
    .cfg_clip  (cfg_clip),
    .tbl_we    (tbl_we),
    .tbl_addr  (tbl_addr),
    .tbl_data  (tbl_data)
  );

  // staging
  logic [3:0]            rec_valid;
  logic [3:0]            rec_slot;
  logic [3:0]            rec_first;
  logic [3:0]            rec_last;
  logic [3:0]            rec_warm;
  logic [3:0]            rec_align;
  logic [3:0][REC_W-1:0] rec_data;

  vd_staging u_staging (
    .clk         (clk),
    .rst_n       (staging_rst_n),
    .smp_valid   (smp_valid),
    .smp_flush   (smp_flush),
    .smp_data    (smp_data),
    .cfg_load    (cfg_load),
    .cfg_alpha   (cfg_alpha),
    .cfg_clip    (cfg_clip),
    .rec0_valid  (rec_valid[0]),
    .rec0_slot   (rec_slot[0]),
    .rec0_first  (rec_first[0]),
    .rec0_last   (rec_last[0]),
    .rec0_warm   (rec_warm[0]),
    .rec0_align  (rec_align[0]),
    .rec0_data   (rec_data[0]),
    .rec1_valid  (rec_valid[1]),
    .rec1_slot   (rec_slot[1]),
    .rec1_first  (rec_first[1]),
    .rec1_last   (rec_last[1]),
    .rec1_warm   (rec_warm[1]),
    .rec1_align  (rec_align[1]),
    .rec1_data   (rec_data[1]),
    .rec2_valid  (rec_valid[2]),
    .rec2_slot   (rec_slot[2]),
    .rec2_first  (rec_first[2]),
    .rec2_last   (rec_last[2]),
    .rec2_warm   (rec_warm[2]),
    .rec2_align  (rec_align[2]),
    .rec2_data   (rec_data[2]),
    .rec3_valid  (rec_valid[3]),
    .rec3_slot   (rec_slot[3]),
    .rec3_first  (rec_first[3]),
    .rec3_last   (rec_last[3]),
    .rec3_warm   (rec_warm[3]),
    .rec3_align  (rec_align[3]),
    .rec3_data   (rec_data[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  // lanes
  logic [3:0]       lane_ready;
  logic [3:0][5:0]  lane_beats;
  logic [3:0]       lane_pull;
  logic [3:0]       lane_valid;
  logic [3:0][20:0] lane_data;

  vd_lane u_lane0 (
    .clk       (clk),
    .rst_n     (lane_rst_n[0]),
    .rec_valid (rec_valid[0]),
    .rec_slot  (rec_slot[0]),
    .rec_first (rec_first[0]),
    .rec_last  (rec_last[0]),
    .rec_warm  (rec_warm[0]),
    .rec_align (rec_align[0]),
    .rec_data  (rec_data[0]),
    .tbl_we    (tbl_we),
    .tbl_addr  (tbl_addr),
    .tbl_data  (tbl_data),
    .dec_ready (lane_ready[0]),
    .dec_beats (lane_beats[0]),
    .dec_pull  (lane_pull[0]),
    .dec_valid (lane_valid[0]),
    .dec_data  (lane_data[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  vd_lane u_lane1 (
    .clk       (clk),
    .rst_n     (lane_rst_n[1]),
    .rec_valid (rec_valid[1]),
    .rec_slot  (rec_slot[1]),
    .rec_first (rec_first[1]),
    .rec_last  (rec_last[1]),
    .rec_warm  (rec_warm[1]),
    .rec_align (rec_align[1]),
    .rec_data  (rec_data[1]),
    .tbl_we    (tbl_we),
    .tbl_addr  (tbl_addr),
    .tbl_data  (tbl_data),
    .dec_ready (lane_ready[1]),
    .dec_beats (lane_beats[1]),
    .dec_pull  (lane_pull[1]),
    .dec_valid (lane_valid[1]),
    .dec_data  (lane_data[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  vd_lane u_lane2 (
    .clk       (clk),
    .rst_n     (lane_rst_n[2]),
    .rec_valid (rec_valid[2]),
    .rec_slot  (rec_slot[2]),
    .rec_first (rec_first[2]),
    .rec_last  (rec_last[2]),
    .rec_warm  (rec_warm[2]),
    .rec_align (rec_align[2]),
    .rec_data  (rec_data[2]),
    .tbl_we    (tbl_we),
    .tbl_addr  (tbl_addr),
    .tbl_data  (tbl_data),
    .dec_ready (lane_ready[2]),
    .dec_beats (lane_beats[2]),
    .dec_pull  (lane_pull[2]),
    .dec_valid (lane_valid[2]),
    .dec_data  (lane_data[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  vd_lane u_lane3 (
    .clk       (clk),
    .rst_n     (lane_rst_n[3]),
    .rec_valid (rec_valid[3]),
    .rec_slot  (rec_slot[3]),
    .rec_first (rec_first[3]),
    .rec_last  (rec_last[3]),
    .rec_warm  (rec_warm[3]),
    .rec_align (rec_align[3]),
    .rec_data  (rec_data[3]),
    .tbl_we    (tbl_we),
    .tbl_addr  (tbl_addr),
    .tbl_data  (tbl_data),
    .dec_ready (lane_ready[3]),
    .dec_beats (lane_beats[3]),
    .dec_pull  (lane_pull[3]),
    .dec_valid (lane_valid[3]),
    .dec_data  (lane_data[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16])
  );

  // decisions, midway registers of lanes 0 and 1
  // Lanes 0 and 1 sit more than 300 um from the merge, so their decision
  // paths take a register on the way in both directions. These registers take
  // no reset: they follow the merge's and the lanes' own reset within a cycle.
  logic [1:0]       midway_pull;
  logic [1:0]       midway_ready;
  logic [1:0][5:0]  midway_beats;
  logic [1:0]       midway_valid;
  logic [1:0][20:0] midway_data;

  logic [3:0]       merge_ready;
  logic [3:0][5:0]  merge_beats;
  logic [3:0]       merge_pull;
  logic [3:0]       merge_valid;
  logic [3:0][20:0] merge_data;

  always_ff @(posedge clk) begin
    midway_pull <= merge_pull[1:0];
    midway_ready <= lane_ready[1:0];
    midway_beats <= lane_beats[1:0];
    midway_valid <= lane_valid[1:0];
    midway_data <= lane_data[1:0];
  end

  assign lane_pull = {merge_pull[3:2], midway_pull};
  assign merge_ready = {lane_ready[3:2], midway_ready};
  assign merge_beats = {lane_beats[3:2], midway_beats};
  assign merge_valid = {lane_valid[3:2], midway_valid};
  assign merge_data = {lane_data[3:2], midway_data};

  // output merge
  vd_merge u_merge (
    .clk       (clk),
    .rst_n     (merge_rst_n),
    .dec_ready (merge_ready),
    .dec_beats (merge_beats),
    .dec_pull  (merge_pull),
    .dec_valid (merge_valid),
    .dec_data  (merge_data),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // The top's own chains are stitched by the scan insertion of the flow.
  assign scan_out[21:20] = 2'b00;

endmodule
