// Lane partition: add-compare-select, traceback and reorder of two slots
module vd_lane
  import vd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               rec_valid,
  input  logic               rec_slot,
  input  logic               rec_first,
  input  logic               rec_last,
  input  logic               rec_warm,
  input  logic               rec_align,
  input  logic [REC_W-1:0]   rec_data,

  input  logic               tbl_we,
  input  logic [7:0]         tbl_addr,
  input  logic [31:0]        tbl_data,

  output logic               dec_ready,
  output logic [5:0]         dec_beats,
  input  logic               dec_pull,
  output logic               dec_valid,
  output logic [20:0]        dec_data,

  input  logic               scan_en,
  input  logic [3:0]         scan_in,
  output logic [3:0]         scan_out
);

  // chains are stitched after placement
  assign scan_out = 4'b0;

  // reset, two stages before its fan-out
  logic reset_q;
  logic rst;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
    rst <= reset_q;
  end

  // add-compare-select
  logic                       step_valid;
  logic                       step_slot;
  logic                       step_first;
  logic                       step_last;
  logic                       step_warm;
  logic                       step_align;
  logic [1:0][7:0][PM_W-1:0]  path_metric;
  logic [1:0][55:0]           survivor_word;

  vd_bm_acs u_bm_acs (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_slot      (rec_slot),
    .rec_first     (rec_first),
    .rec_last      (rec_last),
    .rec_warm      (rec_warm),
    .rec_align     (rec_align),
    .rec_data      (rec_data),
    .step_valid    (step_valid),
    .step_slot     (step_slot),
    .step_first    (step_first),
    .step_last     (step_last),
    .step_warm     (step_warm),
    .step_align    (step_align),
    .path_metric   (path_metric),
    .survivor_word (survivor_word)
  );

  // survivor memories, one per slot
  logic [1:0]       memory_write;
  logic [1:0]       memory_read;
  logic [1:0][7:0]  memory_address;
  logic [1:0][63:0] memory_data;

  for (genvar slot = 0; slot < 2; slot++) begin : g_survivor
    vd_survivor_mem u_memory (
      .clk        (clk),
      .rst        (rst),
      .write      (memory_write[slot]),
      .read       (memory_read[slot]),
      .address    (memory_address[slot]),
      .write_data (survivor_word[slot]),
      .read_data  (memory_data[slot])
    );
  end

  // subset table
  logic        table_read;
  logic [7:0]  table_address;
  logic [31:0] table_data;

  vd_subset_table u_subset_table (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .tbl_we       (tbl_we),
    .tbl_addr     (tbl_addr),
    .tbl_data     (tbl_data),
    .read         (table_read),
    .read_address (table_address),
    .read_data    (table_data)
  );

  // traceback and release
  logic            reorder_write;
  logic [5:0]      reorder_address;
  logic [63:0]     reorder_data;
  logic            block_release;
  logic [3:0][3:0] block_words;
  logic [3:0][2:0] block_pad;

  vd_traceback u_traceback (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .step_valid      (step_valid),
    .step_slot       (step_slot),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_warm       (step_warm),
    .step_align      (step_align),
    .path_metric     (path_metric),
    .survivor_word   (survivor_word),
    .memory_write    (memory_write),
    .memory_read     (memory_read),
    .memory_address  (memory_address),
    .memory_data     (memory_data),
    .table_read      (table_read),
    .table_address   (table_address),
    .table_data      (table_data),
    .reorder_write   (reorder_write),
    .reorder_address (reorder_address),
    .reorder_data    (reorder_data),
    .dec_ready       (dec_ready),
    .dec_beats       (dec_beats),
    .block_release   (block_release),
    .block_words     (block_words),
    .block_pad       (block_pad)
  );

  // reorder buffer and unpacker
  vd_reorder u_reorder (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write         (reorder_write),
    .write_address (reorder_address),
    .write_data    (reorder_data),
    .block_release (block_release),
    .block_words   (block_words),
    .block_pad     (block_pad),
    .dec_pull      (dec_pull),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data)
  );

endmodule
