// Table reads, write queues and table-beat admission of the four lanes while a stimulus file is replayed
`timescale 1ns / 1ps

module table_reads_tb;

  localparam int STIM_DEPTH = 65536;
  localparam int DRAIN_CYCLES = 1200;
  localparam int CYCLES = STIM_DEPTH + DRAIN_CYCLES;

  localparam int QUEUE_DEPTH = 8;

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
  logic [3:0]       table_read;
  logic [3:0]       queue_write;
  logic [3:0][3:0]  queue_count;
  logic [3:0]       queue_clear;
  logic [3:0]       queue_pop;
  logic [3:0]       macro_write;
  logic [3:0][7:0]  macro_address;
  logic [3:0][31:0] macro_entry;
  logic             top_write;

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
  assign queue_clear[0] = dut.u_lane0.u_subset_table.clear;
  assign queue_clear[1] = dut.u_lane1.u_subset_table.clear;
  assign queue_clear[2] = dut.u_lane2.u_subset_table.clear;
  assign queue_clear[3] = dut.u_lane3.u_subset_table.clear;
  assign queue_pop[0] = dut.u_lane0.u_subset_table.pop;
  assign queue_pop[1] = dut.u_lane1.u_subset_table.pop;
  assign queue_pop[2] = dut.u_lane2.u_subset_table.pop;
  assign queue_pop[3] = dut.u_lane3.u_subset_table.pop;
  assign macro_write[0] = dut.u_lane0.u_subset_table.u_ram.ce_in && dut.u_lane0.u_subset_table.u_ram.we_in;
  assign macro_write[1] = dut.u_lane1.u_subset_table.u_ram.ce_in && dut.u_lane1.u_subset_table.u_ram.we_in;
  assign macro_write[2] = dut.u_lane2.u_subset_table.u_ram.ce_in && dut.u_lane2.u_subset_table.u_ram.we_in;
  assign macro_write[3] = dut.u_lane3.u_subset_table.u_ram.ce_in && dut.u_lane3.u_subset_table.u_ram.we_in;
  assign macro_address[0] = dut.u_lane0.u_subset_table.u_ram.addr_in;
  assign macro_address[1] = dut.u_lane1.u_subset_table.u_ram.addr_in;
  assign macro_address[2] = dut.u_lane2.u_subset_table.u_ram.addr_in;
  assign macro_address[3] = dut.u_lane3.u_subset_table.u_ram.addr_in;
  assign macro_entry[0] = dut.u_lane0.u_subset_table.u_ram.wd_in;
  assign macro_entry[1] = dut.u_lane1.u_subset_table.u_ram.wd_in;
  assign macro_entry[2] = dut.u_lane2.u_subset_table.u_ram.wd_in;
  assign macro_entry[3] = dut.u_lane3.u_subset_table.u_ram.wd_in;
  assign top_write = dut.u_config.tbl_we;

  initial begin : clock
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  logic [99:0] stim [STIM_DEPTH];
  // admission rule and landing window, from the model
  int          quiet_cycles;
  int          table_spacing;
  int          landing_first_cycle;
  int          landing_last_cycle;

  string       file;
  string       reads_file;
  int          reads_handle;
  int          cutoff;
  int          lines;
  int          cycle;

  // table beats at the pins and the rule's decision on each
  int          offered;
  int          taken;
  int          quiet_taken;
  int          last_data;
  int          last_taken;
  bit          expected_write [CYCLES];
  int          taken_cycle [STIM_DEPTH];
  bit          taken_quiet [STIM_DEPTH];
  logic [7:0]  taken_address [STIM_DEPTH];
  logic [31:0] taken_entry [STIM_DEPTH];
  int          admission_errors;
  int          top_writes;

  // lane figures
  int          run [4];
  int          longest [4];
  int          longest_end [4];
  int          deepest [4];
  int          dropped [4];
  int          cleared [4];
  int          landed [4];
  int          landing_errors [4];
  int          landing_first [4];
  int          landing_last [4];
  int          quiet_last [4];

  // Every signal is sampled at the rising edge that ends its cycle, so pin
  // cycle c is line c of the file, and a macro write seen in cycle w serves
  // every traceback read made in cycle w or later.
  always @(posedge clk) begin
    logic [3:0] operation;
    bit         quiet;
    int         landing;
    int         index;

    // admission rule at the pins
    operation = in_data[95:92];
    if (!rst_n) begin
      last_data = -quiet_cycles - 1;
      last_taken = -table_spacing;
    end else if (in_valid && !in_cfg) begin
      last_data = cycle;
    end else if (in_valid && operation == 4'd3) begin
      offered++;
      quiet = cycle - last_data > quiet_cycles;
      if (quiet || cycle - last_taken >= table_spacing) begin
        taken_cycle[taken] = cycle;
        taken_quiet[taken] = quiet;
        taken_address[taken] = in_data[39:32];
        taken_entry[taken] = in_data[31:0];
        if (quiet) quiet_taken++;
        taken++;
        last_taken = cycle;
        if (cycle + 2 < CYCLES) expected_write[cycle + 2] = 1'b1;
      end
    end

    // the top's write to the lanes, two cycles after the pins
    if (top_write) top_writes++;
    if (top_write != expected_write[cycle]) begin
      admission_errors++;
      if (admission_errors <= 10) begin
        $display("admission cycle %0d design %0d rule %0d", cycle - 2, top_write, expected_write[cycle]);
      end
    end

    $fdisplay(reads_handle, "%h", table_read);

    for (int lane = 0; lane < 4; lane++) begin

      // runs of reads (those that end before +before=CYCLE if given)
      if (table_read[lane]) begin
        run[lane]++;
      end else begin
        if (run[lane] > longest[lane] && cycle < cutoff) begin
          longest[lane] = run[lane];
          longest_end[lane] = cycle;
        end
        run[lane] = 0;
      end

      // queue
      if (queue_count[lane] > deepest[lane]) deepest[lane] = queue_count[lane];
      if (queue_write[lane] && queue_count[lane] >= 4'(QUEUE_DEPTH)) begin
        dropped[lane]++;
        $display("dropped lane %0d cycle %0d", lane, cycle);
      end
      // A clear loses the queued writes but the one leaving in that cycle.
      if (queue_clear[lane] && (queue_count[lane] > 4'(queue_pop[lane]) || queue_write[lane])) begin
        cleared[lane] += int'(queue_count[lane]) - int'(queue_pop[lane]) + int'(queue_write[lane]);
        $display("cleared lane %0d cycle %0d count %0d write %0d", lane, cycle, queue_count[lane],
                 queue_write[lane]);
      end

      // landing of the taken beats, in order
      if (macro_write[lane]) begin
        index = landed[lane];
        if (index >= taken) begin
          landing_errors[lane]++;
          $display("landing lane %0d cycle %0d: a write with no taken beat", lane, cycle);
        end else begin
          landing = cycle - taken_cycle[index];
          if (macro_address[lane] != taken_address[index] || macro_entry[lane] != taken_entry[index]) begin
            landing_errors[lane]++;
            $display("landing lane %0d cycle %0d: %02h %08h, beat of cycle %0d has %02h %08h", lane, cycle,
                     macro_address[lane], macro_entry[lane], taken_cycle[index], taken_address[index],
                     taken_entry[index]);
          end
          if (landing < landing_first_cycle || landing > landing_last_cycle
              || taken_quiet[index] && landing != landing_first_cycle) begin
            landing_errors[lane]++;
            $display("landing lane %0d: beat of cycle %0d lands in cycle %0d (%0d later, quiet %0d)", lane,
                     taken_cycle[index], cycle, landing, taken_quiet[index]);
          end
          if (landed[lane] == 0 || landing < landing_first[lane]) landing_first[lane] = landing;
          if (landing > landing_last[lane]) landing_last[lane] = landing;
          if (taken_quiet[index] && landing > quiet_last[lane]) quiet_last[lane] = landing;
        end
        landed[lane]++;
      end
    end

    cycle++;
  end

  initial begin : replay
    if (!$value$plusargs("stim=%s", file)) $fatal(1, "no +stim=FILE given");
    if (!$value$plusargs("reads=%s", reads_file)) $fatal(1, "no +reads=FILE given");
    if (!$value$plusargs("before=%d", cutoff)) cutoff = CYCLES;
    if (!$value$plusargs("quiet=%d", quiet_cycles)) $fatal(1, "no +quiet=CYCLES given");
    if (!$value$plusargs("spacing=%d", table_spacing)) $fatal(1, "no +spacing=CYCLES given");
    if (!$value$plusargs("landing_first=%d", landing_first_cycle)) $fatal(1, "no +landing_first=CYCLES given");
    if (!$value$plusargs("landing_last=%d", landing_last_cycle)) $fatal(1, "no +landing_last=CYCLES given");
    last_data = -quiet_cycles - 1;
    last_taken = -table_spacing;
    reads_handle = $fopen(reads_file, "w");
    if (reads_handle == 0) $fatal(1, "cannot write %s", reads_file);
    for (int index = 0; index < STIM_DEPTH; index++) stim[index] = '0;
    $readmemh(file, stim);
    lines = 0;
    while (lines < STIM_DEPTH && !stim[lines][99]) lines++;
    if (lines == STIM_DEPTH) $fatal(1, "%s has no end marker", file);

    for (int line = 0; line < lines + DRAIN_CYCLES; line++) begin
      if (line < lines) {rst_n, in_valid, in_cfg, in_data} = stim[line][98:0];
      else {rst_n, in_valid, in_cfg, in_data} = {1'b1, 98'b0};
      @(negedge clk);
    end
    $fclose(reads_handle);

    // Cycles count from the first line of the file, as in the model's .info files.
    $display("cycles %0d", cycle);
    $display("table offered %0d taken %0d quiet %0d writes %0d admission_errors %0d", offered, taken,
             quiet_taken, top_writes, admission_errors);
    for (int lane = 0; lane < 4; lane++) begin
      $display("lane %0d longest %0d ending %0d deepest %0d dropped %0d cleared %0d landed %0d landing_errors %0d landing_first %0d landing_last %0d quiet_last %0d",
               lane, longest[lane], longest_end[lane], deepest[lane], dropped[lane], cleared[lane], landed[lane],
               landing_errors[lane], landing_first[lane], landing_last[lane], quiet_last[lane]);
    end
    $finish;
  end

endmodule
