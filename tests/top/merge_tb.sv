// Unit testbench of vd_merge: four lane models, the top's midway registers on lanes 0 and 1
module merge_tb;

  localparam int MAX_BLOCKS = 512;
  localparam int RESET_CYCLES = 10;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  // merge reset, and the lanes' reset two cycles later as in the top
  logic merge_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;
  logic lane_rst_delay_n = 1'b0;

  always_ff @(posedge clk) begin
    lane_rst_delay_n <= merge_rst_n;
    lane_rst_n <= lane_rst_delay_n;
  end

  // lane ports
  logic [3:0]       lane_ready;
  logic [3:0][5:0]  lane_beats;
  logic [3:0]       lane_pull;
  logic [3:0]       lane_valid;
  logic [3:0][20:0] lane_data;

  // merge ports
  logic [3:0]       merge_ready;
  logic [3:0][5:0]  merge_beats;
  logic [3:0]       merge_pull;
  logic [3:0]       merge_valid;
  logic [3:0][20:0] merge_data;
  logic             out_valid;
  logic [20:0]      out_data;

  // midway registers of lanes 0 and 1, as in the top
  logic [1:0]       midway_pull;
  logic [1:0]       midway_ready;
  logic [1:0][5:0]  midway_beats;
  logic [1:0]       midway_valid;
  logic [1:0][20:0] midway_data;

  always_ff @(posedge clk) begin
    midway_pull <= merge_pull[1:0];
    midway_ready <= lane_ready[1:0];
    midway_beats <= lane_beats[1:0];
    midway_valid <= lane_valid[1:0];
    midway_data <= lane_data[1:0];
  end

  assign lane_pull = {merge_pull[3:2], midway_pull};
  assign merge_ready = {lane_ready[3:2], midway_ready};
  assign merge_beats = {lane_beats[3:2], midway_beats};
  assign merge_valid = {lane_valid[3:2], midway_valid};
  assign merge_data = {lane_data[3:2], midway_data};

  vd_merge dut (
    .clk       (clk),
    .rst_n     (merge_rst_n),
    .dec_ready (merge_ready),
    .dec_beats (merge_beats),
    .dec_pull  (merge_pull),
    .dec_valid (merge_valid),
    .dec_data  (merge_data),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // scenario: block G has block_beats[G] beats and may be released from block_release[G]
  int block_count = 0;
  int block_beats[MAX_BLOCKS];
  int block_release[MAX_BLOCKS];
  int block_ready_cycle[MAX_BLOCKS];
  int block_first_out[MAX_BLOCKS];

  function automatic logic [20:0] beat_word(int block, int beat);
    return {block[13:0], beat[4:0], block[1:0]};
  endfunction

  // lane models
  // A lane releases its blocks in order, not before block_release and not
  // before the block four places earlier in that lane has left the merge
  // (the lane's reorder buffer holds four blocks). A pull is answered with
  // the next beat of the oldest ready block exactly 3 cycles later.
  int lane_next[4];
  int lane_list[4][$];
  int lane_sent[4];
  logic [3:0][1:0] pull_stage;
  logic [3:0][1:0][20:0] data_stage;
  int done_blocks = 0;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        lane_ready[k] <= 1'b0;
        lane_beats[k] <= 6'd0;
        lane_valid[k] <= 1'b0;
        lane_data[k] <= 21'h0;
        pull_stage[k] <= '0;
        lane_next[k] = k;
        lane_list[k].delete();
        lane_sent[k] = 0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        int g;
        g = lane_next[k];

        // release
        lane_ready[k] <= 1'b0;
        lane_beats[k] <= 6'($urandom_range(63));
        if (g < block_count && cycle + 1 >= block_release[g] && g - 16 < done_blocks) begin
          lane_ready[k] <= 1'b1;
          lane_beats[k] <= 6'(block_beats[g]);
          block_ready_cycle[g] = cycle + 1;
          if (block_beats[g] != 0) begin
            lane_list[k].push_back(g);
          end
          lane_next[k] = g + 4;
        end

        // pulls
        pull_stage[k][0] <= 1'b0;
        if (lane_pull[k]) begin
          if (lane_list[k].size() == 0) begin
            $display("ERROR cycle %0d: pull on lane %0d with no ready beat", cycle, k);
            errors++;
          end else begin
            g = lane_list[k][0];
            pull_stage[k][0] <= 1'b1;
            data_stage[k][0] <= beat_word(g, lane_sent[k]);
            lane_sent[k]++;
            if (lane_sent[k] == block_beats[g]) begin
              void'(lane_list[k].pop_front());
              lane_sent[k] = 0;
            end
          end
        end
        pull_stage[k][1] <= pull_stage[k][0];
        data_stage[k][1] <= data_stage[k][0];
        lane_valid[k] <= pull_stage[k][1];
        lane_data[k] <= pull_stage[k][1] ? data_stage[k][1] : 21'($urandom);
      end
    end
  end

  // output checker
  int expect_block = 0;
  int expect_beat = 0;
  int last_out_cycle = -1;
  int first_beat_cycle = -1;
  int beats_out = 0;
  int gaps_in_block = 0;
  int gaps_between = 0;
  logic checking = 1'b0;

  function automatic void skip_empty();
    while (expect_block < block_count && block_beats[expect_block] == 0) begin
      expect_block++;
    end
    done_blocks = expect_block;
  endfunction

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking && out_valid) begin
      skip_empty();
      if (expect_block >= block_count) begin
        $display("ERROR cycle %0d: beat %h after the last block", cycle, out_data);
        errors++;
      end else begin
        if (out_data !== beat_word(expect_block, expect_beat)) begin
          $display("ERROR cycle %0d: beat %h, expected block %0d beat %0d (%h)",
                   cycle, out_data, expect_block, expect_beat, beat_word(expect_block, expect_beat));
          errors++;
        end
        if (expect_beat == 0) begin
          block_first_out[expect_block] = cycle;
          if (last_out_cycle >= 0 && cycle != last_out_cycle + 1) begin
            gaps_between++;
          end
        end else if (cycle != last_out_cycle + 1) begin
          $display("ERROR cycle %0d: gap inside block %0d before beat %0d", cycle, expect_block, expect_beat);
          gaps_in_block++;
          errors++;
        end
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
        last_out_cycle = cycle;
        beats_out++;
        expect_beat++;
        if (expect_beat == block_beats[expect_block]) begin
          expect_beat = 0;
          expect_block++;
          skip_empty();
        end
      end
    end
  end

  // queue occupancy, to show that the burst case fills every queue
  int queue_peak[4];

  int queue_now[4];

  assign queue_now[0] = int'(dut.g_queue[0].count);
  assign queue_now[1] = int'(dut.g_queue[1].count);
  assign queue_now[2] = int'(dut.g_queue[2].count);
  assign queue_now[3] = int'(dut.g_queue[3].count);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (queue_now[k] > queue_peak[k]) begin
        queue_peak[k] = queue_now[k];
      end
    end
  end

  // scenario control
  task automatic reset_all(int hold);
    checking = 1'b0;
    merge_rst_n = 1'b0;
    repeat (hold) @(posedge clk);
    block_count = 0;
    expect_block = 0;
    expect_beat = 0;
    last_out_cycle = -1;
    first_beat_cycle = -1;
    beats_out = 0;
    gaps_between = 0;
    gaps_in_block = 0;
    done_blocks = 0;
    #1;
    merge_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    checking = 1'b1;
  endtask

  task automatic wait_drained(string name, int limit);
    int waited;
    waited = 0;
    while ((expect_block < block_count) && waited < limit) begin
      @(posedge clk);
      #1;
      skip_empty();
      waited++;
    end
    repeat (12) @(posedge clk);
    #1;
    if (expect_block < block_count) begin
      $display("ERROR %s: stopped at block %0d beat %0d of %0d blocks", name, expect_block, expect_beat, block_count);
      errors++;
    end
  endtask

  task automatic report(string name);
    int total;
    int span;
    total = 0;
    for (int g = 0; g < block_count; g++) begin
      total += block_beats[g];
    end
    span = last_out_cycle - first_beat_cycle + 1;
    if (beats_out != total) begin
      $display("ERROR %s: %0d beats out, %0d expected", name, beats_out, total);
      errors++;
    end
    $display("%s: %0d blocks, %0d beats in %0d cycles, %0d gaps between blocks, %0d inside blocks",
             name, block_count, beats_out, span, gaps_between, gaps_in_block);
  endtask

  // full rate: 32-beat blocks released every 32 cycles from base
  task automatic grid(int first, int count, int base);
    for (int g = first; g < first + count; g++) begin
      block_beats[g] = 32;
      block_release[g] = base + 32 * (g - first);
    end
    block_count = first + count;
  endtask

  initial begin
    int base;
    int span;
    int latency;

    // full rate after reset, lane 0 first
    reset_all(RESET_CYCLES);
    grid(0, 48, cycle + 5);
    wait_drained("grid", 4000);
    report("grid");
    span = last_out_cycle - first_beat_cycle + 1;
    latency = block_first_out[0] - block_ready_cycle[0];
    $display("grid: decisions_per_kcycle %0d, dec_ready at the lane to first beat %0d cycles", 3 * beats_out * 1000 / span, latency);
    if (gaps_between != 0 || span != beats_out) begin
      $display("ERROR grid: output not seamless");
      errors++;
    end
    for (int g = 0; g < block_count; g++) begin
      if (block_first_out[g] - block_ready_cycle[g] != latency) begin
        $display("ERROR grid: block %0d first beat %0d cycles after its ready", g, block_first_out[g] - block_ready_cycle[g]);
        errors++;
      end
    end

    // streams that start on lanes 1, 2 and 3 after empty blocks
    reset_all(RESET_CYCLES);
    base = cycle + 5;
    for (int g = 0; g < 7; g++) begin
      block_beats[g] = 0;
      block_release[g] = base + 8 * g;
    end
    grid(7, 20, base + 80);
    for (int g = 27; g < 30; g++) begin
      block_beats[g] = 0;
      block_release[g] = base + 80 + 32 * 20 + 8 * (g - 27);
    end
    for (int g = 30; g < 50; g++) begin
      block_beats[g] = 32;
      block_release[g] = base + 800 + 32 * (g - 30);
    end
    block_count = 50;
    wait_drained("restart", 4000);
    report("restart");
    for (int g = 8; g < 27; g++) begin
      if (block_first_out[g] != block_first_out[g - 1] + 32) begin
        $display("ERROR restart: block %0d not seamless after block %0d", g, g - 1);
        errors++;
      end
    end
    for (int g = 31; g < 50; g++) begin
      if (block_first_out[g] != block_first_out[g - 1] + 32) begin
        $display("ERROR restart: block %0d not seamless after block %0d", g, g - 1);
        errors++;
      end
    end

    // short, empty and late blocks, readiness out of block order
    reset_all(RESET_CYCLES);
    base = cycle + 5;
    for (int g = 0; g < 400; g++) begin
      int pick;
      pick = $urandom_range(99);
      if (pick < 20) begin
        block_beats[g] = 0;
      end else if (pick < 55) begin
        block_beats[g] = 32;
      end else if (pick < 65) begin
        block_beats[g] = 1;
      end else begin
        block_beats[g] = $urandom_range(31, 1);
      end
      block_release[g] = base + 26 * g + $urandom_range(90);
    end
    block_count = 400;
    wait_drained("mixed", 20000);
    report("mixed");

    // many blocks ready at once: queues fill to four on every lane
    reset_all(RESET_CYCLES);
    base = cycle + 5;
    for (int g = 0; g < 64; g++) begin
      block_beats[g] = (g % 3 == 0) ? 0 : 1 + (g * 7) % 32;
      block_release[g] = base + ((g % 4 == 0) ? 300 : 0);
    end
    block_count = 64;
    for (int k = 0; k < 4; k++) begin
      queue_peak[k] = 0;
    end
    wait_drained("burst", 6000);
    report("burst");
    $display("burst: queue peaks %0d %0d %0d %0d", queue_peak[0], queue_peak[1], queue_peak[2], queue_peak[3]);
    if (queue_peak[1] != 4 || queue_peak[2] != 4 || queue_peak[3] != 4) begin
      $display("ERROR burst: the lane queues did not fill");
      errors++;
    end

    // reset in mid-traffic, then full rate again from lane 0
    reset_all(RESET_CYCLES);
    grid(0, 40, cycle + 5);
    repeat (700) @(posedge clk);
    #1;
    $display("reset: %0d beats out before the reset", beats_out);
    reset_all(RESET_CYCLES);
    grid(0, 24, cycle + 2);
    wait_drained("after reset", 4000);
    report("after reset");
    span = last_out_cycle - first_beat_cycle + 1;
    if (gaps_between != 0 || span != beats_out) begin
      $display("ERROR after reset: output not seamless");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS merge_tb");
    end else begin
      $display("FAIL merge_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL merge_tb: time-out");
    $finish;
  end

endmodule
