// Four-state reset check of vd_staging: no unknown control output after reset
`timescale 1ns/1ps
module vd_staging_reset_tb
  import vd_pkg::*;
;

  localparam int RESET_CYCLES = 10;
  localparam int IDLE_CYCLES = 300;

  logic            clk = 1'b0;
  logic            rst_n;
  logic            smp_valid;
  logic            smp_flush;
  logic [95:0]     smp_data;
  logic            cfg_load;
  logic [23:0]     cfg_alpha;
  logic [BM_W-1:0] cfg_clip;
  wire  [3:0]      rec_valid;
  wire  [3:0]      rec_slot;
  wire  [3:0]      rec_first;
  wire  [3:0]      rec_last;
  wire  [3:0]      rec_warm;
  wire  [3:0]      rec_align;
  wire [REC_W-1:0] rec_data [4];
  logic            scan_en = 1'b0;
  logic [3:0]      scan_in = '0;
  wire  [3:0]      scan_out;

  int unknown = 0;

  vd_staging dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_flush  (smp_flush),
    .smp_data   (smp_data),
    .cfg_load   (cfg_load),
    .cfg_alpha  (cfg_alpha),
    .cfg_clip   (cfg_clip),
    .rec0_valid (rec_valid[0]),
    .rec0_slot  (rec_slot[0]),
    .rec0_first (rec_first[0]),
    .rec0_last  (rec_last[0]),
    .rec0_warm  (rec_warm[0]),
    .rec0_align (rec_align[0]),
    .rec0_data  (rec_data[0]),
    .rec1_valid (rec_valid[1]),
    .rec1_slot  (rec_slot[1]),
    .rec1_first (rec_first[1]),
    .rec1_last  (rec_last[1]),
    .rec1_warm  (rec_warm[1]),
    .rec1_align (rec_align[1]),
    .rec1_data  (rec_data[1]),
    .rec2_valid (rec_valid[2]),
    .rec2_slot  (rec_slot[2]),
    .rec2_first (rec_first[2]),
    .rec2_last  (rec_last[2]),
    .rec2_warm  (rec_warm[2]),
    .rec2_align (rec_align[2]),
    .rec2_data  (rec_data[2]),
    .rec3_valid (rec_valid[3]),
    .rec3_slot  (rec_slot[3]),
    .rec3_first (rec_first[3]),
    .rec3_last  (rec_last[3]),
    .rec3_warm  (rec_warm[3]),
    .rec3_align (rec_align[3]),
    .rec3_data  (rec_data[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 clk = ~clk;

  task automatic check(input string name, input int lane, input logic value, input int cycle);
    if ($isunknown(value)) begin
      if (unknown < 10)
        $display("cycle %0d after reset: rec%0d_%s is %b", cycle, lane, name, value);
      unknown++;
    end
  endtask

  // Every register starts unknown. Beats in flight during reset have known
  // strobes and unknown contents, and after it only the strobes are known.
  // The slot phase is checked in every cycle, the flags with a record.
  initial begin
    rst_n = 1'b0;
    smp_data = 'x;
    cfg_alpha = 'x;
    cfg_clip = 'x;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      smp_valid = $urandom % 2;
      smp_flush = !smp_valid && ($urandom % 2);
      cfg_load = $urandom % 2;
      @(posedge clk);
      #1;
    end

    rst_n = 1'b1;
    smp_valid = 1'b0;
    smp_flush = 1'b0;
    cfg_load = 1'b0;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      for (int lane = 0; lane < 4; lane++) begin
        check("valid", lane, rec_valid[lane], cycle);
        check("slot", lane, rec_slot[lane], cycle);
        if (rec_valid[lane] !== 1'b0) begin
          check("first", lane, rec_first[lane], cycle);
          check("last", lane, rec_last[lane], cycle);
          check("warm", lane, rec_warm[lane], cycle);
          check("align", lane, rec_align[lane], cycle);
        end
      end
      @(posedge clk);
      #1;
    end

    if (unknown == 0)
      $display("RESET X PASS vd_staging");
    else
      $display("RESET X FAIL vd_staging: %0d unknown control outputs", unknown);
    $finish;
  end

endmodule
