// Unit testbench of the input side: reset, ingress and configuration, wired as in the top
module ingress_tb
  import vd_pkg::*;
;

  localparam int RESET_CYCLES = 10;
  localparam int QUIET_CYCLES = 520;
  localparam int TABLE_SPACING = 240;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_cfg = 1'b0;
  logic [95:0] in_data = '0;

  logic        west_rst_n;
  logic        staging_rst_n;
  logic [3:0]  lane_rst_n;
  logic        merge_rst_n;
  logic        cfg_valid;
  logic [95:0] cfg_data;
  logic        data_beat;
  logic        cfg_flush;
  logic        smp_valid;
  logic        smp_flush;
  logic [95:0] smp_data;
  logic        cfg_load;
  logic [23:0] cfg_alpha;
  logic [BM_W-1:0] cfg_clip;
  logic        tbl_we;
  logic [7:0]  tbl_addr;
  logic [31:0] tbl_data;

  vd_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .west_rst_n    (west_rst_n),
    .staging_rst_n (staging_rst_n),
    .lane_rst_n    (lane_rst_n),
    .merge_rst_n   (merge_rst_n)
  );

  vd_ingress u_ingress (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .in_valid  (in_valid),
    .in_cfg    (in_cfg),
    .in_data   (in_data),
    .cfg_valid (cfg_valid),
    .cfg_data  (cfg_data),
    .data_beat (data_beat),
    .cfg_flush (cfg_flush),
    .smp_valid (smp_valid),
    .smp_flush (smp_flush),
    .smp_data  (smp_data)
  );

  vd_config u_config (
    .clk       (clk),
    .rst_n     (west_rst_n),
    .cfg_valid (cfg_valid),
    .cfg_data  (cfg_data),
    .data_beat (data_beat),
    .cfg_flush (cfg_flush),
    .cfg_load  (cfg_load),
    .cfg_alpha (cfg_alpha),
    .cfg_clip  (cfg_clip),
    .tbl_we    (tbl_we),
    .tbl_addr  (tbl_addr),
    .tbl_data  (tbl_data)
  );

  // pin history: what the pins carried three, two and one cycles ago
  typedef struct packed {
    logic        rst_n;
    logic        valid;
    logic        cfg;
    logic [95:0] data;
  } pins_t;

  pins_t oldest;
  pins_t older;
  pins_t old;
  int    cycle = 0;
  int    errors = 0;
  int    beats_taken = 0;
  int    first_after_reset = 0;
  int    tables_taken = 0;
  int    tables_refused = 0;
  int    tables_quiet = 0;

  // expected state behind the ports
  logic [23:0]     model_alpha = '0;
  logic [BM_W-1:0] model_clip = '1;
  logic [7:0]      model_addr;
  logic [31:0]     model_data;

  // Admission of table beats, in pin cycles since the last reset: a beat is
  // taken with no data beat in the 520 cycles before it, or 240 or more
  // cycles after the last one taken. Each count is the distance from the
  // event to the beat's cycle.
  int idle_since = QUIET_CYCLES + 1;
  int spaced_since = TABLE_SPACING;

  // A refused beat leaves the table bus as the last taken one set it.
  logic table_known = 1'b0;

  task automatic check(string what, logic [95:0] got, logic [95:0] want);
    if (got !== want) begin
      $display("ERROR cycle %0d: %s is %h, expected %h", cycle, what, got, want);
      errors++;
    end
  endtask

  // Every output in cycle t+2 follows from the pins in cycle t.
  always @(negedge clk) begin
    logic [3:0] operation;
    logic       take;
    logic       want_valid;
    logic       want_flush;
    logic       want_load;
    logic       want_we;
    if (cycle >= 2) begin
      operation = older.data[95:92];
      take = older.rst_n & older.valid;
      want_valid = take & ~older.cfg;
      want_flush = take & older.cfg & (operation == 4'd4);
      want_load = take & older.cfg & ((operation == 4'd1) | (operation == 4'd2));
      want_we = take & older.cfg & (operation == 4'd3);
      if (!older.rst_n) begin
        idle_since = QUIET_CYCLES + 1;
        spaced_since = TABLE_SPACING;
      end else begin
        if (want_we) begin
          if (idle_since > QUIET_CYCLES) begin
            tables_quiet++;
          end
          want_we = idle_since > QUIET_CYCLES || spaced_since >= TABLE_SPACING;
          if (want_we) begin
            tables_taken++;
          end else begin
            tables_refused++;
          end
        end
        idle_since = want_valid ? 1 : idle_since + 1;
        spaced_since = want_we ? 1 : spaced_since + 1;
      end
      if (!older.rst_n) begin
        model_alpha = '0;
        model_clip = '1;
      end else if (take & older.cfg & (operation == 4'd1)) begin
        model_alpha = older.data[23:0];
      end else if (take & older.cfg & (operation == 4'd2)) begin
        model_clip = older.data[BM_W-1:0];
      end
      if (want_we) begin
        model_addr = older.data[39:32];
        model_data = older.data[31:0];
        table_known = 1'b1;
      end else if (!older.rst_n) begin
        table_known = 1'b0;
      end
      check("smp_valid", 96'(smp_valid), 96'(want_valid));
      check("smp_flush", 96'(smp_flush), 96'(want_flush));
      if (want_valid) begin
        check("smp_data", smp_data, older.data);
        beats_taken++;
      end
      check("cfg_load", 96'(cfg_load), 96'(want_load));
      check("cfg_alpha", 96'(cfg_alpha), 96'(model_alpha));
      check("cfg_clip", 96'(cfg_clip), 96'(model_clip));
      check("tbl_we", 96'(tbl_we), 96'(want_we));
      if (table_known) begin
        check("tbl_addr", 96'(tbl_addr), 96'(model_addr));
        check("tbl_data", 96'(tbl_data), 96'(model_data));
      end
      check("partition resets", 96'({staging_rst_n, lane_rst_n, merge_rst_n}), 96'({6{old.rst_n}}));
      if (want_valid && !oldest.rst_n) begin
        first_after_reset++;
      end
    end
  end

  // one clock edge, pins recorded
  task automatic clock_pins();
    @(posedge clk);
    oldest = older;
    older = old;
    old = {rst_n, in_valid, in_cfg, in_data};
    cycle++;
    #2;
  endtask

  // random pins, changed away from the rising edge
  task automatic drive(logic reset_n, int cfg_percent, int table_percent = 10);
    logic [95:0] data;
    data = {$urandom, $urandom, $urandom};
    if ($urandom_range(99) < table_percent) begin
      data[95:92] = 4'd3;
    end else if ($urandom_range(99) < 50) begin
      data[95:92] = 4'($urandom_range(5));
    end
    rst_n = reset_n;
    in_valid = $urandom_range(99) < 85;
    in_cfg = $urandom_range(99) < cfg_percent;
    in_data = data;
    clock_pins();
  endtask

  // Each round starts with a data beat in the first cycle after reset, or
  // with table beats before any data. The traffic then has stretches without
  // data around the quiet limit, and in some rounds the reset comes in the
  // cycle after a table beat.
  initial begin
    #2;
    repeat (RESET_CYCLES) drive(1'b0, 30);
    for (int round = 0; round < 8; round++) begin
      rst_n = 1'b1;
      in_valid = 1'b1;
      in_cfg = round % 2;
      in_data = {4'd3, 92'({$urandom, $urandom, $urandom})};
      clock_pins();
      if (round % 2) begin
        repeat (40) drive(1'b1, 100, 60);
      end
      repeat (300) drive(1'b1, 30);
      repeat (2) begin
        repeat (QUIET_CYCLES - 6 + $urandom_range(12)) drive(1'b1, 100, 5);
        repeat (20) drive(1'b1, 100, 40);
        repeat (200) drive(1'b1, 20, 40);
      end
      if (round >= 4) begin
        rst_n = 1'b1;
        in_valid = 1'b1;
        in_cfg = 1'b1;
        in_data = {4'd3, 92'({$urandom, $urandom, $urandom})};
        clock_pins();
      end
      repeat (RESET_CYCLES) drive(1'b0, 30);
    end
    rst_n = 1'b1;
    in_valid = 1'b0;
    repeat (3) clock_pins();
    if (first_after_reset != 4) begin
      $display("ERROR: %0d of 4 first data beats after reset reached staging", first_after_reset);
      errors++;
    end
    $display("table beats: %0d taken (%0d quiet), %0d refused", tables_taken, tables_quiet, tables_refused);
    if (tables_quiet == 0 || tables_refused == 0 || tables_taken == tables_quiet) begin
      $display("ERROR: the run lacks quiet, spaced or refused table beats");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS ingress_tb: %0d beats taken, every first beat after reset among them", beats_taken);
    end else begin
      $display("FAIL ingress_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
