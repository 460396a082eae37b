// Window bookkeeping, traceback and block release of one lane
//
// We keep each slot's step count and survivor half, and at a window's last
// step scan the final metrics for the best state and take its entry from the
// last survivor word. The traceback then walks the slot's survivor memory one
// word every other cycle, on the phase opposite to that slot's ACS writes,
// turns each decided point into its label by a subset table read, and packs
// eight labels per reorder word, last symbol first. Blocks are released in
// order, on the later of their last decision and their grid cycle. A block
// without decisions leaves as soon as it is closed, and a block whose region
// is taken by the next window of the lane leaves in that cycle, so that a
// late first record never holds a region past its reuse.
module vd_traceback
  import vd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       step_valid,
  input  logic                       step_slot,
  input  logic                       step_first,
  input  logic                       step_last,
  input  logic                       step_warm,
  input  logic                       step_align,
  input  logic [1:0][7:0][PM_W-1:0]  path_metric,
  input  logic [1:0][55:0]           survivor_word,

  output logic [1:0]                 memory_write,
  output logic [1:0]                 memory_read,
  output logic [1:0][7:0]            memory_address,
  input  logic [1:0][63:0]           memory_data,

  output logic                       table_read,
  output logic [7:0]                 table_address,
  input  logic [31:0]                table_data,

  output logic                       reorder_write,
  output logic [5:0]                 reorder_address,
  output logic [63:0]                reorder_data,

  output logic                       dec_ready,
  output logic [5:0]                 dec_beats,
  output logic                       block_release,
  output logic [3:0][3:0]            block_words,
  output logic [3:0][2:0]            block_pad
);

  localparam int BLOCK_BEATS = BLOCK_SYMBOLS / 3;

  // A complete window with warm-up is ready 484 cycles after its first record
  // is at the lane's ports. The count starts 4 cycles after that record.
  localparam int RELEASE_COUNT = 480;
  localparam int LEAD_NO_WARM = 6;

  typedef struct packed {
    logic [2:0] state;
    logic [6:0] entry;
    logic [6:0] step;
    logic       warm;
    logic [4:0] tail;
    logic [6:0] position;
    logic       half;
    logic [1:0] region;
  } job_t;

  // slot of this cycle's ACS stage 2; the other slot may read its memory
  logic phase;
  logic current;

  assign current = step_valid ? step_slot : phase;

  always_ff @(posedge clk) begin
    phase <= !current && !rst;
  end

  // window bookkeeping
  logic [1:0]      half;
  logic [1:0][6:0] next_index;
  logic [1:0]      warm;
  logic [1:0][1:0] region;
  logic [1:0][5:0] beats;
  logic [1:0][1:0] third;
  logic [1:0]      next_region;

  logic       step_half;
  logic [6:0] step_index;
  logic       step_warmup;
  logic [1:0] step_region;
  logic [5:0] beats_in;
  logic [1:0] third_in;
  logic       counted;
  logic [5:0] beats_out;
  logic [1:0] third_out;

  assign step_half = step_first ? !half[step_slot] : half[step_slot];
  assign step_index = step_first ? 7'd0 : next_index[step_slot];
  assign step_warmup = step_first ? step_warm : warm[step_slot];
  assign step_region = step_first ? next_region : region[step_slot];
  assign beats_in = step_first ? 6'd0 : beats[step_slot];
  assign third_in = step_first ? 2'd0 : third[step_slot];

  // decided steps counted in beats of three, at most a block
  assign counted = (!step_warmup || step_index >= 7'(WARM_STEPS)) && beats_in != 6'(BLOCK_BEATS);
  assign third_out = !counted ? third_in : (third_in == 2'd2 ? 2'd0 : third_in + 2'd1);
  assign beats_out = beats_in + 6'(counted && third_in == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      half <= 2'b00;
    end else if (step_valid) begin
      half[step_slot] <= step_half;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      next_index[step_slot] <= step_index + 7'd1;
      warm[step_slot] <= step_warmup;
      region[step_slot] <= step_region;
      beats[step_slot] <= beats_out;
      third[step_slot] <= third_out;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_region <= 2'd0;
    end else begin
      next_region <= next_region + 2'(step_valid && step_first);
    end
  end

  // window close, the cycle after the last stage 2
  logic       close_valid;
  logic       close_slot;
  logic [6:0] close_index;
  logic       close_warm;
  logic       close_half;
  logic [1:0] close_region;
  logic [5:0] close_beats;

  always_ff @(posedge clk) begin
    close_valid <= step_valid && step_last && !rst;
    close_slot <= step_slot;
    close_index <= step_index;
    close_warm <= step_warmup;
    close_half <= step_half;
    close_region <= step_region;
    close_beats <= beats_out;
  end

  logic [6:0] decided;
  logic [2:0] close_pad;
  logic [3:0] close_words;
  logic       close_job;

  assign decided = {close_beats, 1'b0} + 7'(close_beats);
  assign close_pad = 3'(7'd0 - decided);
  assign close_words = 4'((decided + 7'd7) >> 3);
  assign close_job = close_beats != 6'd0;

  // best-state scan: the first of the smallest metrics in the modular order
  logic [7:0][PM_W-1:0] final_metric;
  logic [55:0]          final_word;
  logic [63:0]          below;
  logic [PM_W-1:0]      difference;
  logic [7:0]           best;
  logic [2:0]           best_state;
  logic [6:0]           best_entry;

  assign final_metric = close_slot ? path_metric[1] : path_metric[0];
  assign final_word = close_slot ? survivor_word[1] : survivor_word[0];

  // below[8a + b]: metric a is below metric b, for a > b
  always_comb begin
    below = '0;
    difference = '0;
    for (int a = 1; a < 8; a++) begin
      for (int b = 0; b < a; b++) begin
        difference = final_metric[a] - final_metric[b];
        below[8 * a + b] = difference[PM_W-1];
      end
    end
  end

  always_comb begin
    best = '1;
    best_state = '0;
    best_entry = '0;
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        if (b < a) begin
          best[a] = best[a] & below[8 * a + b];
        end
        if (b > a) begin
          best[a] = best[a] & !below[8 * b + a];
        end
      end
      best_state = best_state | ({3{best[a]}} & 3'(a));
      best_entry = best_entry | ({7{best[a]}} & final_word[7 * a +: 7]);
    end
  end

  job_t new_job;

  assign new_job.state = best_state;
  assign new_job.entry = best_entry;
  assign new_job.step = close_index;
  assign new_job.warm = close_warm;
  assign new_job.tail = 5'(close_index + 7'd1 - (close_warm ? 7'(WARM_STEPS) : 7'd0) - decided);
  assign new_job.position = {close_words - 4'd1, 3'b111};
  assign new_job.half = close_half;
  assign new_job.region = close_region;

  // traceback engines, one per slot, sharing the extraction on their phases
  logic [1:0]       active;
  logic [1:0]       starting;
  job_t [1:0]       job;
  logic [1:0]       pending;
  job_t [1:0]       pending_job;
  logic [1:0]       start;
  logic [1:0]       start_pending;
  logic [1:0]       park;
  job_t [1:0]       start_job;
  logic [1:0][7:0]  read_address;

  for (genvar slot = 0; slot < 2; slot++) begin : g_engine
    logic request_cycle;
    logic close_here;
    logic more;
    logic start_more;

    assign request_cycle = current != 1'(slot);
    assign close_here = close_valid && close_slot == 1'(slot) && close_job;

    // a window closed while its slot is still tracing back waits in the pending job
    assign start_pending[slot] = request_cycle && !active[slot] && pending[slot];
    assign start[slot] = start_pending[slot] || (close_here && !active[slot] && !pending[slot]);
    assign park[slot] = close_here && (active[slot] || pending[slot]);
    assign start_job[slot] = start_pending[slot] ? pending_job[slot] : new_job;

    // read the word of the step after the next extraction
    assign more = job[slot].warm ? job[slot].step > 7'(WARM_STEPS) : job[slot].step != 7'd0;
    assign start_more = start_job[slot].warm ? start_job[slot].step > 7'(WARM_STEPS) : start_job[slot].step != 7'd0;

    assign memory_write[slot] = step_valid && step_slot == 1'(slot);
    assign memory_read[slot] = start[slot] ? start_more : request_cycle && active[slot] && more;
    assign read_address[slot] = start[slot] ? {start_job[slot].half, start_job[slot].step - 7'd1} : {job[slot].half, job[slot].step - 7'd1};
    assign memory_address[slot] = memory_write[slot] ? {step_half, step_index} : read_address[slot];
  end

  // survivor word read two cycles earlier
  logic [1:0]  read_delay;
  logic        word_clk;
  logic [55:0] word_q;

  always_ff @(posedge clk) begin
    read_delay <= {read_delay[0], |memory_read} & {2{!rst}};
  end

  vd_clock_gate u_word_gate (
    .clk     (clk),
    .en      (read_delay[1]),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= current ? memory_data[0][55:0] : memory_data[1][55:0];
  end

  // extraction for the slot of this cycle
  job_t       run;
  logic       extract;
  logic [6:0] entry;
  logic [1:0] predecessor;
  logic       run_decided;
  logic       run_last;

  assign run = current ? job[1] : job[0];
  assign extract = active[current];
  assign entry = starting[current] ? run.entry : word_q[7 * run.state +: 7];
  assign predecessor = entry[1:0];
  assign run_decided = run.tail == 5'd0;
  assign run_last = run.warm ? run.step == 7'(WARM_STEPS) : run.step == 7'd0;

  assign table_read = extract && run_decided;
  assign table_address = {run.state[1:0] ^ predecessor, run.state[2], entry[6:2]};

  for (genvar slot = 0; slot < 2; slot++) begin : g_engine_state
    logic here;
    job_t job_q;
    job_t pending_q;
    logic active_q;
    logic pending_valid_q;
    logic starting_q;

    assign here = extract && current == 1'(slot);

    always_ff @(posedge clk) begin
      if (start[slot]) begin
        job_q <= start_job[slot];
      end else if (here) begin
        job_q.state <= {predecessor, run.state[2]};
        job_q.step <= run.step - 7'd1;
        job_q.tail <= run_decided ? run.tail : run.tail - 5'd1;
        job_q.position <= run_decided ? run.position - 7'd1 : run.position;
      end
      if (park[slot]) begin
        pending_q <= new_job;
      end
      if (start[slot]) begin
        starting_q <= 1'b1;
      end else if (here) begin
        starting_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        active_q <= 1'b0;
        pending_valid_q <= 1'b0;
      end else if (start[slot]) begin
        active_q <= 1'b1;
        pending_valid_q <= park[slot];
      end else begin
        active_q <= active_q && !(here && run_last);
        pending_valid_q <= pending_valid_q || park[slot];
      end
    end

    assign job[slot] = job_q;
    assign pending_job[slot] = pending_q;
    assign active[slot] = active_q;
    assign pending[slot] = pending_valid_q;
    assign starting[slot] = starting_q;
  end

  // table read in flight: two cycles to the label
  logic       label_valid;
  logic       label_slot;
  logic [2:0] label_lane;
  logic [3:0] label_word;
  logic [1:0] label_region;
  logic       label_last;
  logic       lookup_valid;
  logic       lookup_slot;
  logic [2:0] lookup_lane;
  logic [3:0] lookup_word;
  logic [1:0] lookup_region;
  logic       lookup_last;

  always_ff @(posedge clk) begin
    lookup_valid <= table_read && !rst;
    lookup_slot <= current;
    lookup_lane <= run.position[2:0];
    lookup_word <= run.position[6:3];
    lookup_region <= run.region;
    lookup_last <= run_last;
    label_valid <= lookup_valid && !rst;
    label_slot <= lookup_slot;
    label_lane <= lookup_lane;
    label_word <= lookup_word;
    label_region <= lookup_region;
    label_last <= lookup_last;
  end

  // packing: the label goes straight from the macro into the word registers
  logic [6:0]           label;
  logic                 complete;
  logic [1:0][7:1][6:0] packer;
  logic [7:0][6:0]      packed_word;

  assign label = table_data[6:0];
  assign complete = label_valid && (label_lane == 3'd0 || label_last);

  for (genvar slot = 0; slot < 2; slot++) begin : g_packer
    logic            packer_clk;
    logic [7:1][6:0] lanes_q;

    vd_clock_gate u_gate (
      .clk     (clk),
      .en      (label_valid && label_slot == 1'(slot)),
      .test_en (scan_en),
      .gclk    (packer_clk)
    );

    for (genvar lane = 1; lane < 8; lane++) begin : g_lane
      always_ff @(posedge packer_clk) begin
        if (label_lane == 3'(lane)) begin
          lanes_q[lane] <= label;
        end
      end
    end

    assign packer[slot] = lanes_q;
  end

  assign packed_word[0] = label;

  for (genvar lane = 1; lane < 8; lane++) begin : g_merge
    assign packed_word[lane] = label_lane == 3'(lane) ? label : (label_slot ? packer[1][lane] : packer[0][lane]);
  end

  logic            reorder_clk;
  logic [7:0][6:0] reorder_lanes;

  vd_clock_gate u_reorder_gate (
    .clk     (clk),
    .en      (complete),
    .test_en (scan_en),
    .gclk    (reorder_clk)
  );

  always_ff @(posedge clk) begin
    reorder_write <= complete && !rst;
    reorder_address <= {label_region, label_word};
  end

  always_ff @(posedge reorder_clk) begin
    reorder_lanes <= packed_word;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_reorder_lane
    assign reorder_data[8 * lane +: 8] = {1'b0, reorder_lanes[lane]};
  end

  // blocks of the lane, one region each, released in order
  logic [1:0]      head;
  logic [3:0]      live;
  logic [3:0]      done;
  logic [3:0][8:0] countdown;
  logic [3:0][5:0] region_beats;
  logic [3:0][3:0] region_words;
  logic [3:0][2:0] region_pad;
  logic            allocate;
  logic            reuse;
  logic            fire;

  assign allocate = step_valid && step_first;
  assign reuse = allocate && next_region == head;
  assign fire = live[head] && done[head] && (countdown[head] == 9'd0 || region_beats[head] == 6'd0 || reuse);

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (rst) begin
        live[r] <= 1'b0;
        done[r] <= 1'b0;
        countdown[r] <= 9'd0;
      end else if (allocate && next_region == 2'(r)) begin
        live[r] <= 1'b1;
        done[r] <= 1'b0;
        countdown[r] <= 9'(RELEASE_COUNT - (step_warm ? 0 : LEAD_NO_WARM) + (step_align ? 1 : 0));
      end else begin
        live[r] <= live[r] && !(fire && head == 2'(r));
        done[r] <= done[r] || (close_valid && !close_job && close_region == 2'(r)) || (label_valid && label_last && label_region == 2'(r));
        countdown[r] <= countdown[r] - 9'(countdown[r] != 9'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      region_beats[close_region] <= close_beats;
      region_words[close_region] <= close_words;
      region_pad[close_region] <= close_pad;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 2'd0;
    end else begin
      head <= head + 2'(fire);
    end
    dec_ready <= fire && !rst;
    dec_beats <= region_beats[head];
  end

  assign block_release = fire;
  assign block_words = region_words;
  assign block_pad = region_pad;

endmodule
