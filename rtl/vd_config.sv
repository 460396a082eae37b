// Decoder of configuration beats: window parameters, table writes and flush
//
// We admit table beats here, once for every lane, by their input timing
// alone. A table beat is taken when no data beat came in the QUIET_CYCLES
// cycles before it (or none since reset), or when it comes at least
// TABLE_SPACING cycles after the last table beat taken. Any other table beat
// is refused, and no lane sees it.
module vd_config
  import vd_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            cfg_valid,
  input  logic [95:0]     cfg_data,
  input  logic            data_beat,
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

  // Table-beat admission. 240 cycles is the least spacing at which no lane's
  // write queue can fill, and 520 cycles outlast every pending table read.
  localparam int QUIET_CYCLES = 520;
  localparam int TABLE_SPACING = 240;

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

  // Admission. idle counts the cycles since the last data beat and spacing
  // those since the last table beat taken, both saturating; reset leaves
  // both at their limits. For a table beat sampled in cycle c, idle reads
  // the cycles between the last data beat and c, and spacing reads c less
  // the cycle of the last taken table beat, less 1.
  logic [9:0] idle;
  logic [7:0] spacing;
  logic       quiet;
  logic       spaced;
  logic       take_table;

  assign quiet = idle == 10'(QUIET_CYCLES);
  assign spaced = spacing == 8'(TABLE_SPACING - 1);
  assign take_table = set_table & rst_n & (quiet | spaced);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 10'(QUIET_CYCLES);
      spacing <= 8'(TABLE_SPACING - 1);
    end else begin
      if (data_beat) begin
        idle <= '0;
      end else if (!quiet) begin
        idle <= idle + 10'd1;
      end
      if (take_table) begin
        spacing <= '0;
      end else if (!spaced) begin
        spacing <= spacing + 8'd1;
      end
    end
  end

  // table writes, broadcast to every lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_we <= 1'b0;
    end else begin
      tbl_we <= take_table;
    end
  end

  // Address and entry load only on a write, to keep the four long buses quiet.
  always_ff @(posedge clk) begin
    if (take_table) begin
      tbl_addr <= cfg_data[39:32];
      tbl_data <= cfg_data[31:0];
    end
  end

endmodule
