// Sample buffers: two 128x64 register files per lane, even and odd words
module vd_sample_buffer (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [7:0]       wen,
  input  logic [7:0][6:0]  waddr,
  input  logic [1:0][63:0] wdata,
  input  logic [7:0]       ren,
  input  logic [3:0][6:0]  raddr,
  output logic [7:0][63:0] rdata
);

  // instance 2 * lane + buffer
  // Each port's clock pin is gated by that port's own enable: the macro's
  // views charge every clock edge, access or not.
  for (genvar i = 0; i < 8; i++) begin : g_ram
    logic write_clk;
    logic read_clk;

    vd_clock_gate u_write_gate (
      .clk     (clk),
      .en      (wen[i]),
      .test_en (scan_en),
      .gclk    (write_clk)
    );

    vd_clock_gate u_read_gate (
      .clk     (clk),
      .en      (ren[i]),
      .test_en (scan_en),
      .gclk    (read_clk)
    );

    fakeregfile_128x64 u_ram (
      .wclk      (write_clk),
      .rclk      (read_clk),
      .waddr_in  (waddr[i]),
      .raddr_in  (raddr[i / 2]),
      .wen_in    (wen[i]),
      .ren_in    (ren[i]),
      .wdata_in  (wdata[i % 2]),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (rdata[i])
    );
  end

endmodule
