// Top-level testbench of naos_vd: replays one case of tests/cases and checks every output beat
`timescale 1ns / 1ps

module naos_vd_tb;

  // case files
  localparam int STIM_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 32768;
  localparam logic [23:0] SEGMENT_MARK = 24'h400000;
  localparam logic [23:0] FILE_MARK = 24'h800000;

  // limits and sizes of the specification
  localparam int LATENCY_LIMIT = 520;
  localparam int FULL_RATE_LATENCY = 500;
  localparam int RESET_MIN = 10;
  localparam int FLUSH_GAP = 37;
  localparam int CREDIT_START = 40;
  localparam int CREDIT_MAX = 511;
  localparam int WARM_STEPS = 16;
  localparam int BLOCK_SYMBOLS = 96;
  localparam int TAIL_STEPS = 16;
  localparam int BLOCK_BEATS = BLOCK_SYMBOLS / 3;
  localparam int WORKLOAD_WINDOWS = 40;
  localparam int WORKLOAD_RATE = 3000;

  // bench margins
  localparam int QUIET_CYCLES = 64;
  localparam int WATCHDOG_MARGIN = 200;

  typedef struct {
    int cycle;
    int stream;
    int block;
    int window;
  } beat_t;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_cfg;
  logic [95:0] in_data;
  logic        out_valid;
  logic [20:0] out_data;
  logic        scan_en;
  logic [21:0] scan_in;
  logic [21:0] scan_out;

  naos_vd dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_cfg    (in_cfg),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clock
  real period_ns = 1.111;
  real high_ns = 0.555;
  real low_ns = 0.556;
  real watchdog_ns = 0.0;
  bit  clock_ready = 1'b0;

  initial begin : clock
    clk = 1'b0;
    wait (clock_ready);
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // case
  logic [99:0] stim [STIM_DEPTH];
  logic [23:0] expected [EXPECT_DEPTH];
  string test;
  int stim_lines;
  int cycle;
  bit done;

  // reset and segments
  int low_run;
  bit reset_acted;
  bit running;
  int segment;
  int expect_pos;
  int segment_start;
  int segment_in;
  int segment_out;

  // beats on their way through the design
  beat_t pending [$];
  beat_t last_beat;
  bit have_last;
  int last_out;
  int first_out;
  int beats_out;
  int max_latency;
  int quiet;
  int stream_latency [int];
  int stream_gap [int];
  bit stream_irregular [int];

  // streams and windows, as staging opens and closes them
  bit stream_open;
  int stream_id;
  int stream_beats;
  int last_data_cycle;
  int idle_cycles;
  int credit [4];
  int windows_opened;
  int segment_windows;
  int stream_first_window;
  int streams_total;
  bit all_full;

  task automatic fail(string reason);
    if (!done) begin
      done = 1'b1;
      $display("ERROR cycle %0d: %s", cycle, reason);
      $display("BENCH FAIL %s: %s", test, reason);
      $finish;
    end
  endtask

  function automatic int window_start(int block);
    return (block == 0) ? 0 : BLOCK_SYMBOLS * block - WARM_STEPS;
  endfunction

  function automatic int window_last(int block);
    return BLOCK_SYMBOLS * block + BLOCK_SYMBOLS + TAIL_STEPS - 1;
  endfunction

  function automatic int lowest_window(int symbol);
    return (symbol <= BLOCK_SYMBOLS + TAIL_STEPS - 1) ? 0 : (symbol - (BLOCK_SYMBOLS + TAIL_STEPS - 1) + BLOCK_SYMBOLS - 1) / BLOCK_SYMBOLS;
  endfunction

  function automatic int highest_window(int symbol);
    return (symbol + WARM_STEPS) / BLOCK_SYMBOLS;
  endfunction

  function automatic string decisions(logic [20:0] beat);
    return $sformatf("%02h %02h %02h", beat[6:0], beat[13:7], beat[20:14]);
  endfunction

  // stream tracking
  task automatic close_stream();
    stream_open = 1'b0;
    idle_cycles = 0;
  endtask

  task automatic data_beat();
    int first;
    int last;
    int received;
    bit credit_out;
    beat_t beat;

    if (!stream_open) begin
      stream_open = 1'b1;
      stream_id++;
      streams_total++;
      stream_beats = 0;
      stream_first_window = segment_windows;
    end else if (last_data_cycle != cycle - 1) begin
      stream_irregular[stream_id] = 1'b1;
      all_full = 1'b0;
    end

    beat.cycle = cycle;
    beat.stream = stream_id;
    beat.block = stream_beats / BLOCK_BEATS;
    beat.window = stream_first_window + beat.block;
    pending.push_back(beat);
    segment_in++;

    // Credit starts at the first decided symbol and moves in every later cycle.
    first = 3 * stream_beats;
    last = first + 2;
    credit_out = 1'b0;
    for (int block = lowest_window(first); block <= highest_window(last); block++) begin
      received = 0;
      for (int symbol = first; symbol <= last; symbol++) begin
        if (symbol >= window_start(block) && symbol <= window_last(block)) received++;
      end
      if (received == 0) continue;
      if (window_start(block) >= first) begin
        windows_opened++;
        segment_windows++;
      end
      if (window_last(block) <= last) continue;
      if (BLOCK_SYMBOLS * block >= first && BLOCK_SYMBOLS * block <= last) begin
        credit[block % 4] = CREDIT_START;
      end else if (BLOCK_SYMBOLS * block < first) begin
        credit[block % 4] = credit[block % 4] - 1 + 2 * received;
        if (credit[block % 4] > CREDIT_MAX) credit[block % 4] = CREDIT_MAX;
        if (credit[block % 4] <= 0) credit_out = 1'b1;
      end
    end

    stream_beats++;
    last_data_cycle = cycle;
    idle_cycles = 0;
    if (credit_out) close_stream();
  endtask

  task automatic no_data_beat();
    int received;
    bit credit_out;

    if (!stream_open) return;
    idle_cycles++;
    received = 3 * stream_beats;
    credit_out = 1'b0;
    for (int block = lowest_window(received - 1); block <= highest_window(received - 1); block++) begin
      if (window_start(block) > received - 1 || window_last(block) < received) continue;
      if (BLOCK_SYMBOLS * block > received - 1) continue;
      credit[block % 4] = credit[block % 4] - 1;
      if (credit[block % 4] <= 0) credit_out = 1'b1;
    end
    if (idle_cycles >= FLUSH_GAP || credit_out) close_stream();
  endtask

  // input side
  task automatic apply_line(logic [99:0] line);
    rst_n = line[98];
    in_valid = line[97];
    in_cfg = line[96];
    in_data = line[95:0];

    // Mode func has no setup check from scan_in, so every run drives it at
    // random in every cycle with scan_en low, and the decisions must not change.
    scan_in = 22'($urandom);

    if (!line[98]) begin
      low_run++;
      segment_windows = 0;
      close_stream();
      return;
    end
    if (low_run > 0 && low_run < RESET_MIN) fail($sformatf("reset held %0d cycles, under the minimum of %0d", low_run, RESET_MIN));
    low_run = 0;
    running = 1'b1;

    if (line[97] && !line[96]) data_beat();
    else if (line[97] && line[95:92] == 4'd4) close_stream();
    else no_data_beat();
  endtask

  // The reset has reached every unit once it has been low for the minimum length: the old segment
  // may have put out only a prefix of its beats, and the rest is dropped.
  task automatic close_segment();
    int listed;

    listed = 0;
    while (expected[expect_pos] != SEGMENT_MARK) begin
      if (expected[expect_pos] == FILE_MARK) begin
        fail($sformatf("the expected file has no segment end for the reset of segment %0d", segment));
        return;
      end
      expect_pos++;
      listed++;
    end
    listed += segment_out;
    if (listed > segment_in) fail($sformatf("segment %0d lists %0d expected beats for %0d data beats", segment, listed, segment_in));
    $display("segment %0d cut by reset: %0d of %0d listed beats out, %0d data beats in", segment, segment_out, listed, segment_in);
    expect_pos++;
    segment++;
    segment_start = expect_pos;
    segment_in = 0;
    segment_out = 0;
    pending.delete();
    running = 1'b0;
  endtask

  // output side
  task automatic check_output();
    beat_t beat;
    int latency;
    logic [23:0] want;

    if (low_run >= RESET_MIN) begin
      reset_acted = 1'b1;
      if (running) close_segment();
    end
    if (!reset_acted) return;

    if ($isunknown(out_valid)) fail("out_valid is unknown after reset");
    if (out_valid === 1'b1) begin
      if (low_run >= RESET_MIN) fail($sformatf("output beat in the %0dth cycle of reset", low_run));
      if (pending.size() == 0) fail($sformatf("output beat %0d of segment %0d has no data beat waiting for it", segment_out, segment));
      if (done) return;

      beat = pending.pop_front();
      latency = cycle - beat.cycle;
      want = expected[expect_pos];
      if (want[23:22] != 2'b00) begin
        fail($sformatf("output beat %0d of segment %0d is beyond the %0d expected beats", segment_out, segment, expect_pos - segment_start));
      end else if ($isunknown(out_data) || out_data !== want[20:0]) begin
        fail($sformatf("output beat %0d of segment %0d (data beat of cycle %0d, window G=%0d of lane %0d) is %s, expected %s",
                       segment_out, segment, beat.cycle, beat.window, beat.window % 4, decisions(out_data),
                       decisions(want[20:0])));
      end
      if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d of the data beat of cycle %0d is over %0d", latency, beat.cycle, LATENCY_LIMIT));

      // Gaps between blocks are allowed unless the whole stream came at full rate, which is known later.
      if (have_last && beat.stream == last_beat.stream && cycle != last_out + 1) begin
        if (beat.block == last_beat.block) begin
          fail($sformatf("gap of %0d cycles inside block %0d of stream %0d", cycle - last_out - 1, beat.block, beat.stream));
        end else if (!stream_gap.exists(beat.stream)) begin
          stream_gap[beat.stream] = cycle;
        end
      end
      if (!stream_latency.exists(beat.stream) || latency > stream_latency[beat.stream]) stream_latency[beat.stream] = latency;

      if (beats_out == 0) first_out = cycle;
      last_out = cycle;
      last_beat = beat;
      have_last = 1'b1;
      beats_out++;
      segment_out++;
      expect_pos++;
      if (latency > max_latency) max_latency = latency;
    end

    if (low_run == 0 && pending.size() > 0 && cycle - pending[0].cycle > LATENCY_LIMIT) begin
      fail($sformatf("no output beat for the data beat of cycle %0d within %0d cycles", pending[0].cycle, LATENCY_LIMIT));
    end
  endtask

  task automatic finish_run();
    longint decisions_scaled;
    longint span;

    if (expected[expect_pos] == SEGMENT_MARK) begin
      fail($sformatf("the expected file has more segments than the stimulus has resets (%0d)", segment));
      return;
    end
    if (expected[expect_pos] != FILE_MARK) begin
      fail($sformatf("segment %0d lists more expected beats than its %0d data beats", segment, segment_in));
      return;
    end
    if (beats_out == 0) begin
      fail("no output beat in the whole run");
      return;
    end
    $display("segment %0d complete: %0d data beats in, %0d beats out; %0d streams, %0d windows in the run",
             segment, segment_in, segment_out, streams_total, windows_opened);
    foreach (stream_gap[stream]) begin
      if (!stream_irregular.exists(stream)) begin
        fail($sformatf("stream %0d came at full rate, but its output stops before the block that starts in cycle %0d", stream, stream_gap[stream]));
        return;
      end
    end
    foreach (stream_latency[stream]) begin
      if (!stream_irregular.exists(stream) && stream_latency[stream] > FULL_RATE_LATENCY) begin
        fail($sformatf("stream %0d came at full rate, but has a latency of %0d, over %0d", stream, stream_latency[stream], FULL_RATE_LATENCY));
        return;
      end
    end
    $display("FIGURE latency_cycles %0d", max_latency);

    if (test == "workload") begin
      span = longint'(last_out - first_out + 1);
      decisions_scaled = longint'(3000) * longint'(beats_out);
      if (decisions_scaled % span == 0) begin
        $display("FIGURE decisions_per_kcycle %0d", decisions_scaled / span);
      end else begin
        $display("FIGURE decisions_per_kcycle %0d.%0d", decisions_scaled / span, (decisions_scaled * 10 / span) % 10);
      end
      if (streams_total != 1 || !all_full) fail("the workload does not hold in_valid high from its first data beat to its last");
      if (decisions_scaled != longint'(WORKLOAD_RATE) * span) fail("the workload gives fewer than 3000 decisions per 1000 cycles");
      if (windows_opened < WORKLOAD_WINDOWS) fail($sformatf("the workload opens %0d windows, fewer than %0d", windows_opened, WORKLOAD_WINDOWS));
    end

    if (!done) begin
      done = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // replay
  initial begin : replay
    string text;
    logic [99:0] line;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_cfg = 1'b0;
    in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    done = 1'b0;
    cycle = 0;
    low_run = 0;
    reset_acted = 1'b0;
    running = 1'b0;
    segment = 0;
    expect_pos = 0;
    segment_start = 0;
    segment_in = 0;
    segment_out = 0;
    have_last = 1'b0;
    last_out = 0;
    first_out = 0;
    beats_out = 0;
    max_latency = 0;
    quiet = 0;
    stream_open = 1'b0;
    stream_id = 0;
    stream_beats = 0;
    stream_latency.delete();
    stream_gap.delete();
    stream_irregular.delete();
    last_data_cycle = 0;
    idle_cycles = 0;
    windows_opened = 0;
    segment_windows = 0;
    stream_first_window = 0;
    streams_total = 0;
    all_full = 1'b1;
    for (int index = 0; index < 4; index++) credit[index] = 0;
    for (int index = 0; index < STIM_DEPTH; index++) stim[index] = '0;
    for (int index = 0; index < EXPECT_DEPTH; index++) expected[index] = '0;

    test = "";
    if (!$value$plusargs("test=%s", test)) fail("no +test=NAME given");
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    if (period_ns <= 0.0) fail("+period_ns must be positive");
    high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    clock_ready = 1'b1;

    $readmemh({"tests/cases/", test, ".stim"}, stim);
    $readmemh({"tests/cases/", test, ".exp"}, expected);

    // The end marker is the only line with bit 99 set, and nothing else is set there.
    stim_lines = -1;
    for (int index = 0; index < STIM_DEPTH && stim_lines < 0; index++) begin
      if (stim[index][99]) stim_lines = index;
    end
    if (stim_lines < 0) fail({"tests/cases/", test, ".stim has no end marker"});
    else if (stim[stim_lines][98:0] != '0) fail("the end marker of the stimulus carries other bits");
    else if (stim_lines == 0 || stim[0][98]) fail("the stimulus does not open with a reset");
    begin : expected_file
      int index;
      for (index = 0; index < EXPECT_DEPTH; index++) begin
        if (expected[index] == FILE_MARK) break;
        if (expected[index][23] || expected[index][21] || (expected[index][22] && expected[index] != SEGMENT_MARK)) begin
          fail($sformatf("line %0d of the expected file is no beat or marker", index + 1));
        end
      end
      if (index == EXPECT_DEPTH) fail({"tests/cases/", test, ".exp has no end marker"});
    end
    watchdog_ns = period_ns * real'(stim_lines + LATENCY_LIMIT + QUIET_CYCLES + 2 * WATCHDOG_MARGIN);
    $display("case %s: %0d cycles, period %0.4f ns", test, stim_lines, period_ns);

    if (!done) apply_line(stim[0]);
    while (!done) begin
      @(negedge clk);
      cycle++;
      check_output();
      if (cycle < stim_lines) begin
        apply_line(stim[cycle]);
      end else begin
        if (cycle == stim_lines && stream_open) fail("the stimulus ends with windows open, whose decisions the expected file leaves out");
        line = '0;
        line[98] = rst_n;
        apply_line(line);
        quiet = (pending.size() == 0) ? quiet + 1 : 0;
        if (quiet >= QUIET_CYCLES) finish_run();
        if (cycle > stim_lines + LATENCY_LIMIT + QUIET_CYCLES + WATCHDOG_MARGIN) fail("watchdog: the run did not end");
      end
    end
  end

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail("watchdog: the clock stopped");
  end

endmodule
