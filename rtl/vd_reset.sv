// Reset distribution: the west-edge register, fanned out to every partition and top unit
module vd_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       west_rst_n,
  output logic       staging_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       merge_rst_n
);

  logic edge_rst_n;

  // Every destination gets rst_n one cycle after the pin, and no later. With a
  // partition's own two stages, staging then leaves reset in the cycle in which
  // the first beat after reset sits in its input register, and a further stage
  // here would drop that beat. The net runs in a full cycle to the far end.
  always_ff @(posedge clk) begin
    edge_rst_n <= rst_n;
  end

  assign west_rst_n = edge_rst_n;
  assign staging_rst_n = edge_rst_n;
  assign lane_rst_n = {4{edge_rst_n}};
  assign merge_rst_n = edge_rst_n;

endmodule
