// Four-state reset check of naos_vd: no unknown control output after reset
`timescale 1ns/1ps
module naos_vd_reset_tb;

  localparam int RESET_CYCLES = 10;
  localparam int IDLE_CYCLES = 300;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid;
  logic        in_cfg;
  logic [95:0] in_data;
  logic        scan_en = 1'b0;
  logic [21:0] scan_in = '0;
  wire         out_valid;
  wire  [20:0] out_data;
  wire  [21:0] scan_out;

  int unknown = 0;

  naos_vd dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_cfg    (in_cfg),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 clk = ~clk;

  task automatic check(input string name, input logic value, input int cycle);
    if ($isunknown(value)) begin
      if (unknown < 10)
        $display("cycle %0d after reset: %s is %b", cycle, name, value);
      unknown++;
    end
  endtask

  // Every register starts unknown. Beats in flight during reset have known
  // valid bits and unknown contents, and the idle stream after it leaves
  // everything but in_valid unknown.
  initial begin
    rst_n = 1'b0;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      in_valid = $urandom % 2;
      in_cfg = 1'bx;
      in_data = 'x;
      @(posedge clk);
      #1;
    end

    rst_n = 1'b1;
    in_valid = 1'b0;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      check("out_valid", out_valid, cycle);
      @(posedge clk);
      #1;
    end

    if (unknown == 0)
      $display("RESET X PASS naos_vd");
    else
      $display("RESET X FAIL naos_vd: %0d unknown control outputs", unknown);
    $finish;
  end

endmodule
