// Model of the kit's integrated clock gate for RTL simulation
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;

  // The enable is taken at the falling edge instead of through a latch open
  // while CLK is low. Every enable in the design comes from rising-edge
  // registers, so both forms hold the same value at the next rising edge.
  always_ff @(negedge CLK) begin
    enable_held <= ENA | SE;
  end

  assign GCLK = CLK & enable_held;

endmodule
