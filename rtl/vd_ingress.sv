// Input stage: west-edge registers, data beats to staging, configuration beats to the decoder
module vd_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_cfg,
  input  logic [95:0] in_data,
  output logic        cfg_valid,
  output logic [95:0] cfg_data,
  output logic        data_beat,
  input  logic        cfg_flush,
  output logic        smp_valid,
  output logic        smp_flush,
  output logic [95:0] smp_data
);

  logic        beat_valid;
  logic        beat_cfg;
  logic [95:0] beat_data;

  // input registers
  // These take no reset, because the beat sampled in the first cycle after
  // rst_n rises must be taken. A beat sampled during reset is dropped at the
  // next stage, where rst_n has the same one-cycle delay as the beat.
  always_ff @(posedge clk) begin
    beat_valid <= in_valid;
    beat_cfg <= in_cfg;
    beat_data <= in_data;
  end

  // configuration beats
  assign cfg_valid = beat_valid & beat_cfg;
  assign cfg_data = beat_data;

  // data beats, for the admission of table beats
  assign data_beat = beat_valid & ~beat_cfg;

  // output registers toward staging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_flush <= 1'b0;
    end else begin
      smp_valid <= beat_valid & ~beat_cfg;
      smp_flush <= cfg_flush;
    end
  end

  always_ff @(posedge clk) begin
    smp_data <= beat_data;
  end

endmodule
