// Decoder of configuration beats: window parameters, table writes and flush
module vd_config
  import vd_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            cfg_valid,
  input  logic [95:0]     cfg_data,
  output logic            cfg_flush,
  output logic            cfg_load,
  output logic [23:0]     cfg_alpha,
  output logic [BM_W-1:0] cfg_clip,
  output logic            tbl_we,
  output logic [7:0]      tbl_addr,
  output logic [31:0]     tbl_data
);

  localparam logic [3:0] OP_ALPHA = 4'd1;
  localparam logic [3:0] OP_CLIP = 4'd2;
  localparam logic [3:0] OP_TABLE = 4'd3;
  localparam logic [3:0] OP_FLUSH = 4'd4;

  logic [3:0] operation;
  logic       set_alpha;
  logic       set_clip;
  logic       set_table;

  // operation decode
  assign operation = cfg_data[95:92];
  assign set_alpha = cfg_valid & (operation == OP_ALPHA);
  assign set_clip = cfg_valid & (operation == OP_CLIP);
  assign set_table = cfg_valid & (operation == OP_TABLE);
  assign cfg_flush = cfg_valid & (operation == OP_FLUSH);

  // window parameters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_alpha <= '0;
      cfg_clip <= '1;
      cfg_load <= 1'b0;
    end else begin
      if (set_alpha) begin
        cfg_alpha <= cfg_data[23:0];
      end
      if (set_clip) begin
        cfg_clip <= cfg_data[BM_W-1:0];
      end
      cfg_load <= set_alpha | set_clip;
    end
  end

  // table writes, broadcast to every lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_we <= 1'b0;
    end else begin
      tbl_we <= set_table;
    end
  end

  // Address and entry load only on a write, to keep the four long buses quiet.
  always_ff @(posedge clk) begin
    if (set_table) begin
      tbl_addr <= cfg_data[39:32];
      tbl_data <= cfg_data[31:0];
    end
  end

endmodule
