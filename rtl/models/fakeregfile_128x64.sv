// Behavioral model of the 128x64 1R1W register file, pins as in its LEF
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:127];

  // masked write, overwriting
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read that meets a write to the same address in the same cycle returns
  // unknown data, so that a simulation shows the collision instead of either word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
