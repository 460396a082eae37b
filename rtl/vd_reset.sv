// Reset distribution: the edge register, one copy for each end of the strip
module vd_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       west_rst_n,
  output logic       staging_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       merge_rst_n
);

  logic edge_west_rst_n;
  logic edge_east_rst_n;

  // Every destination gets rst_n one cycle after the pin, and no later. With a
  // partition's own two stages, staging then leaves reset in the cycle in which
  // the first beat after reset sits in its input register, and a further stage
  // here would drop that beat. So the register is duplicated instead, one copy
  // for the units up to staging and one for lanes 2 and 3 and the merge.
  // Kept, because synthesis merges equal registers.
  (* keep *)
  always_ff @(posedge clk) begin
    edge_west_rst_n <= rst_n;
    edge_east_rst_n <= rst_n;
  end

  assign west_rst_n = edge_west_rst_n;
  assign staging_rst_n = edge_west_rst_n;
  assign lane_rst_n = {{2{edge_east_rst_n}}, {2{edge_west_rst_n}}};
  assign merge_rst_n = edge_east_rst_n;

endmodule
