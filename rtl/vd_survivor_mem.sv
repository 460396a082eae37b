// Survivor memory of one slot: ACS writes and traceback reads on alternate cycles
module vd_survivor_mem (
  input  logic        clk,
  input  logic        rst,

  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [55:0] write_data,
  output logic [63:0] read_data
);

  logic       enable_q;
  logic       write_q;
  logic [7:0] address_q;

  // write_data is already the ACS bank register, so it feeds the macro directly
  always_ff @(posedge clk) begin
    enable_q <= (write || read) && !rst;
    write_q <= write;
    address_q <= address;
  end

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   ({8'b0, write_data}),
    .rd_out  (read_data)
  );

endmodule
