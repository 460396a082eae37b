// Table reads and write queues of the four lanes while a stimulus file is replayed
`timescale 1ns / 1ps

module table_reads_tb;

  localparam int STIM_DEPTH = 65536;
  localparam int DRAIN_CYCLES = 1200;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_cfg;
  logic [95:0] in_data;
  logic        out_valid;
  logic [20:0] out_data;
  logic [21:0] scan_out;

  naos_vd dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_cfg    (in_cfg),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .scan_en   (1'b0),
    .scan_in   (22'b0),
    .scan_out  (scan_out)
  );

  // lane probes
  logic [3:0]      table_read;
  logic [3:0]      queue_write;
  logic [3:0][3:0] queue_count;

  assign table_read[0] = dut.u_lane0.u_traceback.table_read;
  assign table_read[1] = dut.u_lane1.u_traceback.table_read;
  assign table_read[2] = dut.u_lane2.u_traceback.table_read;
  assign table_read[3] = dut.u_lane3.u_traceback.table_read;
  assign queue_write[0] = dut.u_lane0.u_subset_table.port_write;
  assign queue_write[1] = dut.u_lane1.u_subset_table.port_write;
  assign queue_write[2] = dut.u_lane2.u_subset_table.port_write;
  assign queue_write[3] = dut.u_lane3.u_subset_table.port_write;
  assign queue_count[0] = dut.u_lane0.u_subset_table.count;
  assign queue_count[1] = dut.u_lane1.u_subset_table.count;
  assign queue_count[2] = dut.u_lane2.u_subset_table.count;
  assign queue_count[3] = dut.u_lane3.u_subset_table.count;

  initial begin : clock
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  logic [99:0] stim [STIM_DEPTH];
  string       file;
  int          cutoff;
  int          lines;
  int          cycle;
  int          run [4];
  int          longest [4];
  int          longest_end [4];
  int          deepest [4];
  int          dropped [4];

  // Runs of cycles with a table read in every cycle (those that end before
  // +before=CYCLE if given), the deepest queue, and writes that find the
  // queue full
  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (table_read[lane]) begin
        run[lane]++;
      end else begin
        if (run[lane] > longest[lane] && cycle < cutoff) begin
          longest[lane] = run[lane];
          longest_end[lane] = cycle;
        end
        run[lane] = 0;
      end
      if (queue_count[lane] > deepest[lane]) deepest[lane] = queue_count[lane];
      if (queue_write[lane] && queue_count[lane] == 4'd8) begin
        dropped[lane]++;
        $display("dropped lane %0d cycle %0d", lane, cycle);
      end
    end
  end

  initial begin : replay
    if (!$value$plusargs("stim=%s", file)) $fatal(1, "no +stim=FILE given");
    if (!$value$plusargs("before=%d", cutoff)) cutoff = STIM_DEPTH + DRAIN_CYCLES;
    for (int index = 0; index < STIM_DEPTH; index++) stim[index] = '0;
    $readmemh(file, stim);
    lines = 0;
    while (lines < STIM_DEPTH && !stim[lines][99]) lines++;
    if (lines == STIM_DEPTH) $fatal(1, "%s has no end marker", file);

    for (cycle = 0; cycle < lines + DRAIN_CYCLES; cycle++) begin
      if (cycle < lines) {rst_n, in_valid, in_cfg, in_data} = stim[cycle][98:0];
      else {rst_n, in_valid, in_cfg, in_data} = {1'b1, 98'b0};
      @(negedge clk);
    end

    // Cycles count from the first line of the file, as in the model's .info files.
    for (int lane = 0; lane < 4; lane++) begin
      $display("lane %0d longest %0d ending %0d deepest %0d dropped %0d",
               lane, longest[lane], longest_end[lane], deepest[lane], dropped[lane]);
    end
    $finish;
  end

endmodule
