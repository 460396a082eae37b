// Four-state reset check of vd_lane: no unknown control output after reset
`timescale 1ns/1ps
module vd_lane_reset_tb
  import vd_pkg::*;
;

  localparam int RESET_CYCLES = 10;
  localparam int IDLE_CYCLES = 300;

  logic             clk = 1'b0;
  logic             rst_n;
  logic             rec_valid;
  logic             rec_slot = 1'b0;
  logic             rec_first;
  logic             rec_last;
  logic             rec_warm;
  logic             rec_align;
  logic [REC_W-1:0] rec_data;
  logic             tbl_we;
  logic [7:0]       tbl_addr;
  logic [31:0]      tbl_data;
  wire              dec_ready;
  wire  [5:0]       dec_beats;
  logic             dec_pull;
  wire              dec_valid;
  wire  [20:0]      dec_data;
  logic             scan_en = 1'b0;
  logic [3:0]       scan_in = '0;
  wire  [3:0]       scan_out;

  int unknown = 0;

  vd_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rec_valid (rec_valid),
    .rec_slot  (rec_slot),
    .rec_first (rec_first),
    .rec_last  (rec_last),
    .rec_warm  (rec_warm),
    .rec_align (rec_align),
    .rec_data  (rec_data),
    .tbl_we    (tbl_we),
    .tbl_addr  (tbl_addr),
    .tbl_data  (tbl_data),
    .dec_ready (dec_ready),
    .dec_beats (dec_beats),
    .dec_pull  (dec_pull),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 clk = ~clk;

  // the lane's phase follows rec_slot, which toggles every cycle
  always @(posedge clk) rec_slot <= #1 ~rec_slot;

  task automatic check(input string name, input logic value, input int cycle);
    if ($isunknown(value)) begin
      if (unknown < 10)
        $display("cycle %0d after reset: %s is %b", cycle, name, value);
      unknown++;
    end
  endtask

  // Every register starts unknown. Transfers in flight during reset have
  // known valid bits and unknown contents, and after it only the valid
  // bits, the pull and the slot phase are known.
  initial begin
    rst_n = 1'b0;
    rec_first = 1'bx;
    rec_last = 1'bx;
    rec_warm = 1'bx;
    rec_align = 1'bx;
    rec_data = 'x;
    tbl_addr = 'x;
    tbl_data = 'x;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      rec_valid = $urandom % 2;
      tbl_we = $urandom % 2;
      dec_pull = $urandom % 2;
      @(posedge clk);
      #1;
    end

    rst_n = 1'b1;
    rec_valid = 1'b0;
    tbl_we = 1'b0;
    dec_pull = 1'b0;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      check("dec_ready", dec_ready, cycle);
      check("dec_valid", dec_valid, cycle);
      if (dec_ready !== 1'b0)
        check("dec_beats", ^dec_beats, cycle);
      @(posedge clk);
      #1;
    end

    if (unknown == 0)
      $display("RESET X PASS vd_lane");
    else
      $display("RESET X FAIL vd_lane: %0d unknown control outputs", unknown);
    $finish;
  end

endmodule
