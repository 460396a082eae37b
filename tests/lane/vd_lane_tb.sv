// Unit bench of the lane: model vectors in, released blocks pulled like the merge does
`timescale 1ns / 1ps

module vd_lane_tb;

  localparam int MAX_CYCLES = 20000;
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_PROBES = 16;

  logic         clk;
  logic         rst_n;
  logic         rec_valid;
  logic         rec_slot;
  logic         rec_first;
  logic         rec_last;
  logic         rec_warm;
  logic         rec_align;
  logic [vd_pkg::REC_W-1:0] rec_data;
  logic         tbl_we;
  logic [7:0]   tbl_addr;
  logic [31:0]  tbl_data;
  logic         dec_ready;
  logic [5:0]   dec_beats;
  logic         dec_pull;
  logic         dec_valid;
  logic [20:0]  dec_data;
  logic [3:0]   scan_out;

  vd_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rec_valid (rec_valid),
    .rec_slot  (rec_slot),
    .rec_first (rec_first),
    .rec_last  (rec_last),
    .rec_warm  (rec_warm),
    .rec_align (rec_align),
    .rec_data  (rec_data),
    .tbl_we    (tbl_we),
    .tbl_addr  (tbl_addr),
    .tbl_data  (tbl_data),
    .dec_ready (dec_ready),
    .dec_beats (dec_beats),
    .dec_pull  (dec_pull),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .scan_en   (1'b0),
    .scan_in   (4'b0),
    .scan_out  (scan_out)
  );

  // vectors
  logic [vd_pkg::REC_W+47:0] stim [MAX_CYCLES];
  logic [20:0]  expected_beat [MAX_BEATS];
  int           ready_cycle [MAX_BLOCKS];
  int           block_beats [MAX_BLOCKS];
  int           pull_delay [MAX_BLOCKS];
  int           blocks;
  int           cycles;
  int           probe_cycle [MAX_PROBES];
  int           probe_count [MAX_PROBES];
  int           probe_read [MAX_PROBES];
  int           probe_reset [MAX_PROBES];
  int           probes;
  string        folder;

  initial begin
    int handle;
    int count;
    int ready;
    int beats;
    int delay;
    int beat_count;
    int at;
    int queued;
    int reading;
    int resetting;
    if (!$value$plusargs("dir=%s", folder)) begin
      folder = "build/units/lane/vectors";
    end
    handle = $fopen({folder, "/blocks.txt"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: no vectors in %s", folder);
      $finish;
    end
    count = $fscanf(handle, "%d\n", cycles);
    blocks = 0;
    beat_count = 0;
    count = $fscanf(handle, "%d %d %d\n", ready, beats, delay);
    while (count == 3) begin
      ready_cycle[blocks] = ready;
      block_beats[blocks] = beats;
      pull_delay[blocks] = delay;
      beat_count += beats;
      blocks++;
      count = $fscanf(handle, "%d %d %d\n", ready, beats, delay);
    end
    $readmemh({folder, "/stim.hex"}, stim, 0, cycles - 1);
    $readmemh({folder, "/beats.hex"}, expected_beat, 0, beat_count - 1);
    $fclose(handle);
    probes = 0;
    handle = $fopen({folder, "/probes.txt"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: no probes in %s", folder);
      $finish;
    end
    count = $fscanf(handle, "%d %d %d %d\n", at, queued, reading, resetting);
    while (count == 4 && probes < MAX_PROBES) begin
      probe_cycle[probes] = at;
      probe_count[probes] = queued;
      probe_read[probes] = reading;
      probe_reset[probes] = resetting;
      probes++;
      count = $fscanf(handle, "%d %d %d %d\n", at, queued, reading, resetting);
    end
    $fclose(handle);
  end

  // clock and inputs, changed at the falling edge
  int cycle;

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = 1'b1;
      #0.5 clk = 1'b0;
    end
  end

  // Gated macro ports. A port enabled at a rising edge must see a rising
  // edge on its own clock pin; edges are counted from one falling edge to
  // the next, so the order of events inside a time step does not matter.
  int   table_edges = 0;
  int   write_edges = 0;
  int   read_edges = 0;
  logic table_asked = 1'b0;
  logic write_asked = 1'b0;
  logic read_asked = 1'b0;

  always @(posedge dut.u_subset_table.u_ram.clk) begin
    if (dut.u_subset_table.u_ram.clk === 1'b1) begin
      table_edges++;
    end
  end

  always @(posedge dut.u_reorder.u_ram.wclk) begin
    if (dut.u_reorder.u_ram.wclk === 1'b1) begin
      write_edges++;
    end
  end

  always @(posedge dut.u_reorder.u_ram.rclk) begin
    if (dut.u_reorder.u_ram.rclk === 1'b1) begin
      read_edges++;
    end
  end

  always @(posedge clk) begin
    table_asked <= dut.u_subset_table.u_ram.ce_in === 1'b1;
    write_asked <= dut.u_reorder.u_ram.wen_in === 1'b1;
    read_asked <= dut.u_reorder.u_ram.ren_in === 1'b1;
  end

  // a traceback, running or waiting, reads this half of the slot
  function automatic logic traced_half(int slot, logic half);
    if (slot == 0) begin
      return (dut.u_traceback.g_engine_state[0].active_q && dut.u_traceback.g_engine_state[0].job_q.half == half)
          || (dut.u_traceback.g_engine_state[0].pending_valid_q && dut.u_traceback.g_engine_state[0].pending_q.half == half);
    end
    return (dut.u_traceback.g_engine_state[1].active_q && dut.u_traceback.g_engine_state[1].job_q.half == half)
        || (dut.u_traceback.g_engine_state[1].pending_valid_q && dut.u_traceback.g_engine_state[1].pending_q.half == half);
  endfunction

  // checks
  int errors;
  int released;
  int pulled_block;
  int next_pull;
  int pull_cycle [MAX_BEATS];
  int pulls;
  int pull_index;
  int answered;
  int probes_seen;
  int table_seen;
  int write_seen;
  int read_seen;
  int table_accesses;
  int write_accesses;
  int read_accesses;
  string closed;

  initial begin
    errors = 0;
    released = 0;
    pulls = 0;
    pull_index = 0;
    answered = 0;
    probes_seen = 0;
    table_seen = 0;
    write_seen = 0;
    read_seen = 0;
    table_accesses = 0;
    write_accesses = 0;
    read_accesses = 0;
    next_pull = 0;
    cycle = 0;
    rst_n = 1'b0;
    {rec_valid, rec_slot, rec_first, rec_last, rec_warm, rec_align} = '0;
    rec_data = '0;
    {tbl_we, tbl_addr, tbl_data} = '0;
    dec_pull = 1'b0;
    @(posedge clk);
    wait (cycles > 0);
    // a port cycle runs from one rising edge to the next; its outputs and
    // inputs are handled at the falling edge inside it
    forever begin
      @(negedge clk);
      cycle++;

      // outputs of this cycle
      if (dec_ready === 1'b1) begin
        if (released >= blocks) begin
          $display("cycle %0d: ready of an extra block", cycle);
          errors++;
        end else begin
          if (cycle != ready_cycle[released]) begin
            $display("cycle %0d: block %0d ready, expected at %0d", cycle, released, ready_cycle[released]);
            errors++;
          end
          if (dec_beats != 6'(block_beats[released])) begin
            $display("cycle %0d: block %0d has %0d beats, expected %0d", cycle, released, dec_beats, block_beats[released]);
            errors++;
          end
          // the merge pulls one block at a time, in consecutive cycles
          next_pull = (cycle + pull_delay[released] > next_pull) ? cycle + pull_delay[released] : next_pull;
          for (int j = 0; j < block_beats[released]; j++) begin
            pull_cycle[pulls] = next_pull;
            pulls++;
            next_pull++;
          end
          released++;
        end
      end else if (dec_ready !== 1'b0 && cycle > 12) begin
        $display("cycle %0d: dec_ready unknown", cycle);
        errors++;
      end

      if (dec_valid === 1'b1) begin
        if (answered >= pulls || cycle != pull_cycle[answered] + 3) begin
          $display("cycle %0d: beat without a pull 3 cycles before", cycle);
          errors++;
        end else if (dec_data !== expected_beat[answered]) begin
          $display("cycle %0d: beat %0d is %06x, expected %06x", cycle, answered, dec_data, expected_beat[answered]);
          errors++;
        end
        answered++;
      end else if (dec_valid !== 1'b0 && cycle > 12) begin
        $display("cycle %0d: dec_valid unknown", cycle);
        errors++;
      end else if (answered < pulls && cycle == pull_cycle[answered] + 3) begin
        $display("cycle %0d: no beat for the pull of cycle %0d", cycle, pull_cycle[answered]);
        errors++;
        answered++;
      end

      // gated macro ports
      closed = "";
      if (table_asked) begin
        table_accesses++;
        if (table_edges == table_seen) begin
          closed = "subset table";
        end
      end
      if (write_asked) begin
        write_accesses++;
        if (write_edges == write_seen) begin
          closed = "reorder write";
        end
      end
      if (read_asked) begin
        read_accesses++;
        if (read_edges == read_seen) begin
          closed = "reorder read";
        end
      end
      table_seen = table_edges;
      write_seen = write_edges;
      read_seen = read_edges;
      if (closed != "") begin
        $display("cycle %0d: %s access with its clock gate closed", cycle, closed);
        $display("BENCH FAIL");
        $finish;
      end

      // regions and survivor halves are taken in rotation, each only after
      // the block before it in that place has let it go
      if (dut.u_traceback.allocate === 1'b1 && dut.u_traceback.live[dut.u_traceback.next_region] === 1'b1
          && !(dut.u_traceback.fire === 1'b1 && dut.u_traceback.head == dut.u_traceback.next_region)) begin
        $display("cycle %0d: a window takes region %0d before its block is released", cycle,
                 dut.u_traceback.next_region);
        errors++;
      end
      if (dut.u_reorder.write === 1'b1 && dut.u_reorder.released != 3'd0
          && 3'(2'(dut.u_reorder.write_address[5:4] - dut.u_reorder.fetch_region)) < dut.u_reorder.released) begin
        $display("cycle %0d: a decision word lands in region %0d before its block is fetched", cycle,
                 dut.u_reorder.write_address[5:4]);
        errors++;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (dut.u_traceback.memory_write[slot] === 1'b1
            && traced_half(slot, dut.u_traceback.memory_address[slot][7])) begin
          $display("cycle %0d: slot %0d writes survivor half %0d under its traceback", cycle, slot,
                   dut.u_traceback.memory_address[slot][7]);
          errors++;
        end
      end

      // write queue, looked at inside the lane
      if (dut.u_subset_table.port_write === 1'b1 && dut.u_subset_table.count === 4'd8) begin
        $display("cycle %0d: a table write finds the queue full", cycle);
        errors++;
      end
      for (int j = 0; j < probes; j++) begin
        if (cycle == probe_cycle[j]) begin
          if (dut.u_subset_table.count !== 4'(probe_count[j]) || dut.u_subset_table.read !== 1'(probe_read[j])
              || dut.rst !== 1'(probe_reset[j])) begin
            $display("cycle %0d: queue holds %0d with read %b and reset %b, expected %0d, %0d and %0d", cycle,
                     dut.u_subset_table.count, dut.u_subset_table.read, dut.rst, probe_count[j], probe_read[j],
                     probe_reset[j]);
            errors++;
          end
          probes_seen++;
        end
      end

      if (cycle >= cycles) begin
        if (probes_seen != probes) begin
          $display("%0d of %0d queue probes seen", probes_seen, probes);
          errors++;
        end
        if (released != blocks) begin
          $display("%0d of %0d blocks released", released, blocks);
          errors++;
        end
        if (answered != pulls) begin
          $display("%0d of %0d beats answered", answered, pulls);
          errors++;
        end
        if (table_accesses == 0 || write_accesses == 0 || read_accesses == 0) begin
          $display("a gated port was never accessed");
          errors++;
        end
        $display("gated clocks: %0d subset table, %0d reorder write, %0d reorder read accesses checked",
                 table_accesses, write_accesses, read_accesses);
        $display("FIGURE cycles %0d", cycle);
        $display("blocks %0d beats %0d errors %0d", released, answered, errors);
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL");
        end
        $finish;
      end

      // inputs of this cycle
      rst_n = stim[cycle][vd_pkg::REC_W+47];
      {rec_valid, rec_slot, rec_first, rec_last, rec_warm, rec_align} = stim[cycle][vd_pkg::REC_W+46:vd_pkg::REC_W+41];
      rec_data = stim[cycle][vd_pkg::REC_W+40:41];
      {tbl_we, tbl_addr, tbl_data} = stim[cycle][40:0];
      dec_pull = pull_index < pulls && pull_cycle[pull_index] == cycle;
      if (dec_pull) begin
        pull_index++;
      end
    end
  end

  // watchdog
  initial begin
    #(MAX_CYCLES * 1.0 + 100);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
