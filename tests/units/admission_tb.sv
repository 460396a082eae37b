// Unit bench of the admission of table beats: reset, ingress and configuration wired as in the top
`timescale 1ns / 1ps

module admission_tb
  import vd_pkg::*;
;

  localparam int RESET_CYCLES = 10;
  localparam int QUIET_CYCLES = 520;
  localparam int TABLE_SPACING = 240;
  localparam int MAX_CYCLES = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_cfg = 1'b0;
  logic [95:0] in_data = '0;

  logic            west_rst_n;
  logic            staging_rst_n;
  logic [3:0]      lane_rst_n;
  logic            merge_rst_n;
  logic            cfg_valid;
  logic [95:0]     cfg_data;
  logic            data_beat;
  logic            cfg_flush;
  logic            smp_valid;
  logic            smp_flush;
  logic [95:0]     smp_data;
  logic            cfg_load;
  logic [23:0]     cfg_alpha;
  logic [BM_W-1:0] cfg_clip;
  logic            tbl_we;
  logic [7:0]      tbl_addr;
  logic [31:0]     tbl_data;

  always #0.5 clk = ~clk;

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

  // pins of every cycle, by the rising edge that samples them
  typedef struct packed {
    logic        rst_n;
    logic        valid;
    logic        cfg;
    logic [95:0] data;
  } pins_t;

  pins_t pins [MAX_CYCLES];
  int    expect_take [MAX_CYCLES];
  string expect_name [MAX_CYCLES];
  int    sampled = 0;
  int    errors = 0;
  int    directed = 0;
  int    taken = 0;
  int    refused = 0;
  int    quiet_taken = 0;
  int    reset_loads = 0;

  // Each count is the distance from the event to the beat's cycle; reset
  // restarts both.
  int idle_since = QUIET_CYCLES + 1;
  int spaced_since = TABLE_SPACING;

  logic        bus_known = 1'b0;
  logic [7:0]  bus_addr;
  logic [31:0] bus_data;
  logic [7:0]  last_addr;
  logic [31:0] last_data;

  function automatic logic is_table(pins_t beat);
    return beat.rst_n && beat.valid && beat.cfg && beat.data[95:92] == 4'd3;
  endfunction

  // The pins of edge n give tbl_we after edge n + 1, read here at the falling edge.
  always @(negedge clk) begin
    pins_t beat;
    logic  want;
    logic  quiet;
    int    n;
    n = sampled - 2;
    if (n >= 0) begin
      beat = pins[n];
      want = 1'b0;
      quiet = 1'b0;
      if (!beat.rst_n) begin
        idle_since = QUIET_CYCLES + 1;
        spaced_since = TABLE_SPACING;
        bus_known = 1'b0;
      end else begin
        if (is_table(beat)) begin
          quiet = idle_since > QUIET_CYCLES;
          want = quiet || spaced_since >= TABLE_SPACING;
        end
        idle_since = (beat.valid && !beat.cfg) ? 1 : idle_since + 1;
        spaced_since = want ? 1 : spaced_since + 1;
      end

      if (tbl_we !== want) begin
        $display("ERROR edge %0d: tbl_we is %b, the rule gives %b", n, tbl_we, want);
        errors++;
      end
      if (expect_take[n] >= 0) begin
        directed++;
        if (want !== 1'(expect_take[n])) begin
          $display("ERROR edge %0d: %s: the bench's rule gives %b", n, expect_name[n], want);
          errors++;
        end
        if (tbl_we !== 1'(expect_take[n])) begin
          $display("ERROR edge %0d: %s: tbl_we is %b", n, expect_name[n], tbl_we);
          errors++;
        end
      end

      if (want) begin
        bus_known = 1'b1;
        bus_addr = beat.data[39:32];
        bus_data = beat.data[31:0];
        taken++;
        quiet_taken += quiet;
      end else if (is_table(beat)) begin
        refused++;
      end
      if (bus_known && {tbl_addr, tbl_data} !== {bus_addr, bus_data}) begin
        $display("ERROR edge %0d: table bus %h %h, the last taken beat set %h %h", n, tbl_addr, tbl_data, bus_addr, bus_data);
        errors++;
      end
      if (!beat.rst_n && {tbl_addr, tbl_data} !== {last_addr, last_data}) begin
        reset_loads++;
      end
      last_addr = tbl_addr;
      last_data = tbl_data;
    end
  end

  // one cycle of pins, with an optional expectation for a table beat
  task automatic step(logic reset_n, logic valid, logic cfg, logic [3:0] operation, int expect_value = -1, string name = "");
    rst_n = reset_n;
    in_valid = valid;
    in_cfg = cfg;
    in_data = {operation, 28'($urandom), $urandom, $urandom};
    @(posedge clk);
    pins[sampled] = {reset_n, valid, cfg, in_data};
    expect_take[sampled] = expect_value;
    expect_name[sampled] = name;
    sampled++;
    #0.2;
  endtask

  task automatic reset(int length);
    repeat (length) step(1'b0, $urandom_range(1), $urandom_range(1), 4'($urandom_range(4)));
  endtask

  task automatic data(int count);
    repeat (count) step(1'b1, 1'b1, 1'b0, 4'($urandom));
  endtask

  // cycles without a data beat: idle cycles and other configuration beats
  task automatic no_data(int count);
    repeat (count) begin
      if ($urandom_range(2) == 0) begin
        step(1'b1, 1'b1, 1'b1, 4'd0);
      end else begin
        step(1'b1, 1'b0, $urandom_range(1), 4'd3);
      end
    end
  endtask

  task automatic table_beat(int expect_value, string name);
    step(1'b1, 1'b1, 1'b1, 4'd3, expect_value, name);
  endtask

  // random traffic against the rule alone
  task automatic traffic(int count, int data_percent, int table_percent);
    repeat (count) begin
      int pick;
      pick = $urandom_range(99);
      if (pick < data_percent) begin
        step(1'b1, 1'b1, 1'b0, 4'($urandom));
      end else if (pick < data_percent + table_percent) begin
        step(1'b1, 1'b1, 1'b1, 4'd3);
      end else begin
        step(1'b1, $urandom_range(1), 1'b1, 4'($urandom_range(15)));
      end
    end
  endtask

  initial begin
    for (int n = 0; n < MAX_CYCLES; n++) begin
      expect_take[n] = -1;
    end
    #0.2;

    // quiet: every table beat after reset and before data, at any spacing,
    // the first one in the first cycle after reset
    reset(RESET_CYCLES);
    table_beat(1, "quiet, first cycle after reset");
    table_beat(1, "quiet, back to back");
    table_beat(1, "quiet, back to back");
    no_data(3);
    table_beat(1, "quiet, 4 cycles apart");

    // quiet limit with spacing shut: data at d, a spaced take at d + 300,
    // then beats at d + 520 (519 cycles without data) and d + 521 (520)
    data(1);
    no_data(299);
    table_beat(1, "spaced, 301 cycles after the last take");
    no_data(219);
    table_beat(0, "519 cycles without data, 220 after a take");
    table_beat(1, "520 cycles without data, 221 after a take");
    table_beat(1, "quiet, back to back after the limit");
    table_beat(1, "quiet, back to back after the limit");

    // spacing limit with data flowing: 239 refused, 240 taken
    data(1);
    no_data(300);
    data(1);
    table_beat(1, "spaced, data in the cycle before");
    data(238);
    table_beat(0, "239 cycles after a take");
    table_beat(1, "240 cycles after a take");
    data(50);
    table_beat(0, "51 cycles after a take");
    data(187);
    table_beat(0, "239 cycles after a take, a refused beat between");
    table_beat(1, "240 cycles after a take, refused beats between");

    // refused beats change nothing, also back to back
    repeat (20) table_beat(0, "refused, back to back");
    data(3);
    repeat (5) begin
      table_beat(0, "refused among data");
      data(1);
    end

    // spacing alone across a reset: a take, reset, data in the first cycle
    // after it, then a table beat 13 cycles after the take
    data(220);
    table_beat(1, "take before a reset");
    reset(RESET_CYCLES);
    data(1);
    data(1);
    table_beat(1, "spacing restarted by reset, data since reset");
    data(10);
    table_beat(0, "11 cycles after a take, data since reset");

    // quiet alone across a reset: data up to the reset and in it, a take in
    // the first cycle after it and a second beat 5 cycles later
    data(600);
    repeat (RESET_CYCLES) step(1'b0, 1'b1, 1'b0, 4'($urandom));
    table_beat(1, "first cycle after reset, data just before it and in it");
    no_data(4);
    table_beat(1, "quiet restarted by reset, 5 cycles after a take");

    // table beats in reset are ignored, and one in the cycle before the
    // reset is still written
    data(300);
    table_beat(1, "take in the last cycle before reset");
    repeat (RESET_CYCLES) step(1'b0, 1'b1, 1'b1, 4'd3, 0, "table beat in reset");
    data(1);
    table_beat(1, "first table beat after reset");
    data(1);
    table_beat(0, "second table beat after reset, 2 cycles later");

    // longer resets, and a reset of one cycle more than the minimum
    data(250);
    table_beat(1, "take before a long reset");
    reset(RESET_CYCLES + 7);
    data(5);
    table_beat(1, "first after a long reset");
    reset(RESET_CYCLES + 1);
    table_beat(1, "first after another reset");

    // random traffic of every density, with resets and quiet stretches
    for (int round = 0; round < 40; round++) begin
      traffic(400 + $urandom_range(800), (round % 4) * 30, 2 + (round % 5) * 6);
      if (round % 3 == 0) begin
        no_data(QUIET_CYCLES - 3 + $urandom_range(6));
        traffic(20, 0, 50);
      end
      if (round % 7 == 3) begin
        reset(RESET_CYCLES + $urandom_range(4));
      end
    end

    step(1'b1, 1'b0, 1'b0, 4'd0);
    step(1'b1, 1'b0, 1'b0, 4'd0);
    $display("admission: %0d directed beats, %0d table beats taken (%0d quiet), %0d refused, %0d cycles",
             directed, taken, quiet_taken, refused, sampled);
    if (reset_loads != 0) begin
      $display("ERROR: the table bus changed in %0d reset cycles without tbl_we", reset_loads);
      errors++;
    end
    if (directed < 40 || quiet_taken == 0 || refused == 0) begin
      $display("ERROR: the run missed its directed cases");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS admission_tb");
    end else begin
      $display("FAIL admission_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
