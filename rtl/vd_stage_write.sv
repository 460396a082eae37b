// Input side of staging: packs the samples two symbols to a 64-bit word, the
// even one low, and writes each window's words to its lane's buffers straight
// from the input register. While two windows overlap every word goes to both,
// and they always sit in different lanes. The module keeps the block counter,
// opens and closes windows, and holds for each window entry (G mod 16) what the
// readers need: symbols written, warm-up, done, and the window's alpha and clip.
module vd_stage_write
  import vd_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     reset_next,
  input  logic                     scan_en,

  input  logic                     smp_valid,
  input  logic                     smp_flush,
  input  logic [95:0]              smp_data,
  input  logic                     cfg_load,
  input  logic [23:0]              cfg_alpha,
  input  logic [BM_W-1:0]          cfg_clip,

  output logic [7:0]               buf_wen,
  output logic [7:0][6:0]          buf_waddr,
  output logic [1:0][63:0]         buf_wdata,

  output logic [15:0]              win_live,
  output logic [15:0]              win_done,
  output logic [15:0]              win_warm,
  output logic [15:0][7:0]         win_count,
  output logic [15:0][23:0]        win_alpha,
  output logic [15:0][BM_W-1:0]    win_clip,
  input  logic [15:0]              win_release
);

  localparam int OPEN_BEAT = (BLOCK_SYMBOLS - WARM_STEPS) / 3;
  localparam int LAST_BEAT = (TAIL_STEPS - 1) / 3;
  localparam int BLOCK_BEATS = BLOCK_SYMBOLS / 3;

  // Input registers. The valid bits are cleared by the reset of the next
  // cycle, so that the first beat after reset, which reaches them in the last
  // cycle of reset, is taken.
  logic            beat_valid;
  logic            beat_flush;
  logic            beat_load;
  logic [95:0]     beat_data;
  logic [23:0]     beat_alpha;
  logic [BM_W-1:0] beat_clip;

  always_ff @(posedge clk) begin
    if (reset_next) begin
      beat_valid <= 1'b0;
      beat_flush <= 1'b0;
      beat_load <= 1'b0;
    end else begin
      beat_valid <= smp_valid;
      beat_flush <= smp_flush;
      beat_load <= cfg_load;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= smp_data;
    beat_alpha <= cfg_alpha;
    beat_clip <= cfg_clip;
  end

  // current alpha and clip
  logic                cfg_clk;
  logic [23:0]         alpha_now;
  logic [BM_W-1:0]     clip_now;

  vd_clock_gate u_cfg_gate (
    .clk     (clk),
    .en      (beat_load | reset),
    .test_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      alpha_now <= '0;
      clip_now <= '1;
    end else begin
      alpha_now <= beat_alpha;
      clip_now <= beat_clip;
    end
  end

  // stream state
  logic         active;
  logic         overlap;
  logic [4:0]   beat_index;
  logic         at_open;
  logic         at_last;
  logic         at_first;
  logic         word0_buffer;
  logic [3:0]   block_count;
  logic [5:0]   idle_count;
  logic         idle_close;
  logic [15:0]  newest;
  logic         new_credit_on;
  logic [8:0]   new_credit;
  logic [8:0]   old_credit;
  logic [7:0]   new_count;
  logic [7:0]   old_count;

  logic start;
  logic advance;
  logic grow;
  logic finish;
  logic credit_start;
  logic close;

  assign start = beat_valid & ~active;
  assign advance = beat_valid & active;
  assign grow = advance & at_open;
  assign finish = advance & overlap & at_last;
  assign credit_start = start | (advance & at_first);

  // Closes by timeout and credit fall in cycles without a data beat. Their
  // counters are compared a cycle ahead (idle_close), because the close
  // steers every write and count.
  assign close = (active & beat_flush) | (~beat_valid & idle_close);

  // word packing
  logic        odd;
  logic [31:0] pending;
  logic [63:0] word0;
  logic [63:0] word1;
  logic        put0;
  logic        put1;
  logic        half0;

  assign odd = beat_index[0];
  assign word0 = odd ? {beat_data[31:0], pending} : beat_data[63:0];
  assign word1 = beat_data[95:32];

  // A close with a symbol pending writes it as a half word, so that no word
  // ever holds symbols of two streams.
  assign put0 = beat_valid | (close & odd);
  assign put1 = beat_valid & odd;
  assign half0 = ~beat_valid;

  logic pending_clk;

  vd_clock_gate u_pending_gate (
    .clk     (clk),
    .en      (beat_valid),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= beat_data[95:64];
  end

  // windows taking this beat's words
  logic [3:0] new_block;
  logic [3:0] old_block;
  logic       old_put1;
  logic [7:0] new_gain;
  logic [7:0] old_gain;

  assign new_block = start ? block_count : block_count - 4'd1;
  assign old_block = block_count - 4'd2;
  assign old_put1 = put1 & ~at_last;
  assign new_gain = (put0 ? (half0 ? 8'd1 : 8'd2) : 8'd0) + (put1 ? 8'd2 : 8'd0);
  assign old_gain = (put0 ? (half0 ? 8'd1 : 8'd2) : 8'd0) + (old_put1 ? 8'd2 : 8'd0);

  // Word j of a window goes to buffer j mod 2 at row j div 2, so with an odd
  // first word the even buffer takes the following word, one row further on.
  logic [7:0]      new_base;
  logic [5:0]      new_first;
  logic [5:0]      old_first;
  logic [1:0]      new_wen;
  logic [1:0]      old_wen;
  logic [1:0][6:0] new_waddr;
  logic [1:0][6:0] old_waddr;

  assign new_base = start ? 8'd0 : new_count;
  assign new_first = new_base[6:1];
  assign old_first = old_count[6:1];
  assign new_wen[0] = word0_buffer ? put1 : put0;
  assign new_wen[1] = word0_buffer ? put0 : put1;
  assign old_wen[0] = overlap & (word0_buffer ? old_put1 : put0);
  assign old_wen[1] = overlap & (word0_buffer ? put0 : old_put1);
  assign new_waddr[0] = {new_block[3:2], new_first[5:1] + 5'(new_first[0])};
  assign new_waddr[1] = {new_block[3:2], new_first[5:1]};
  assign old_waddr[0] = {old_block[3:2], old_first[5:1] + 5'(old_first[0])};
  assign old_waddr[1] = {old_block[3:2], old_first[5:1]};

  // Buffer writes leave straight from the input register, so that a word is
  // written in the cycle after its last symbol reaches the ports.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
      logic new_here;
      logic old_here;

      assign new_here = new_block[1:0] == 2'(lane);
      assign old_here = old_block[1:0] == 2'(lane);
      assign buf_wen[2 * lane + buffer] = (new_here & new_wen[buffer]) | (old_here & old_wen[buffer]);
      assign buf_waddr[2 * lane + buffer] = new_here ? new_waddr[buffer] : old_waddr[buffer];
    end
  end

  assign buf_wdata[0] = word0_buffer ? word1 : word0;
  assign buf_wdata[1] = word0_buffer ? word0 : word1;

  // stream control
  logic active_next;
  logic overlap_next;
  logic new_credit_on_next;

  assign active_next = ~close & (active | start);
  assign overlap_next = ~close & (grow | (overlap & ~finish));
  assign new_credit_on_next = ~close & (credit_start | (new_credit_on & ~grow));

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      overlap <= 1'b0;
      new_credit_on <= 1'b0;
    end else begin
      active <= active_next;
      overlap <= overlap_next;
      new_credit_on <= new_credit_on_next;
    end
  end

  // Beat position in the block, with its landmarks and the buffer of the first
  // word decoded ahead. A stream's first word always goes to buffer 0.
  logic [4:0] beat_next;

  always_comb begin
    beat_next = beat_index;
    if (reset | close) begin
      beat_next = '0;
    end else if (beat_valid) begin
      beat_next = (beat_index == 5'(BLOCK_BEATS - 1)) ? '0 : beat_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    beat_index <= beat_next;
    at_open <= beat_next == 5'(OPEN_BEAT);
    at_last <= beat_next == 5'(LAST_BEAT);
    at_first <= beat_next == 5'd0;
    word0_buffer <= beat_next[1] ^ beat_next[0];
  end

  // Entry of the newest window, one-hot beside the counter for quick decodes.
  // Before the first window it points at entry 15.
  always_ff @(posedge clk) begin
    if (reset) begin
      block_count <= '0;
      newest <= 16'h8000;
    end else if (start | grow) begin
      block_count <= block_count + 4'd1;
      newest <= {newest[14:0], newest[15]};
    end
  end

  logic [5:0] idle_next;

  always_comb begin
    idle_next = idle_count;
    if (reset | beat_valid | close) begin
      idle_next = '0;
    end else if (active) begin
      idle_next = idle_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    idle_count <= idle_next;
  end

  // Input credit: minus one per cycle, plus two per symbol of the window,
  // saturating. Both live windows take three symbols of every beat.
  logic [8:0] new_credit_next;
  logic [8:0] old_credit_next;

  function automatic logic [8:0] credit_step(input logic [8:0] credit, input logic valid);
    logic [9:0] raised;
    raised = {1'b0, credit} + 10'd5;
    if (!valid) begin
      return credit - 9'd1;
    end else if (raised > 10'(CREDIT_MAX)) begin
      return 9'(CREDIT_MAX);
    end else begin
      return raised[8:0];
    end
  endfunction

  assign new_credit_next = credit_step(new_credit, beat_valid);
  assign old_credit_next = credit_step(old_credit, beat_valid);

  logic [8:0] new_credit_load;
  logic [8:0] old_credit_load;

  assign new_credit_load = credit_start ? 9'(CREDIT_START) : new_credit_next;
  assign old_credit_load = grow ? new_credit_next : old_credit_next;

  always_ff @(posedge clk) begin
    new_credit <= new_credit_load;
    old_credit <= old_credit_load;
  end

  // A window runs out of credit, or F idle cycles pass, if the next cycle
  // brings no data beat.
  logic timeout_next;
  logic new_starved_next;
  logic old_starved_next;
  logic idle_close_next;

  assign timeout_next = idle_next == 6'(FLUSH_GAP - 1);
  assign new_starved_next = new_credit_on_next & (new_credit_load == 9'd1);
  assign old_starved_next = overlap_next & (old_credit_load == 9'd1);
  assign idle_close_next = active_next & (timeout_next | new_starved_next | old_starved_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_close <= 1'b0;
    end else begin
      idle_close <= idle_close_next;
    end
  end

  // Symbols written to the two live windows, counted here once and copied
  // into their entries.
  logic [7:0] new_total;
  logic [7:0] old_total;

  assign new_total = new_base + new_gain;
  assign old_total = old_count + old_gain;

  always_ff @(posedge clk) begin
    new_count <= grow ? 8'd0 : new_total;
    old_count <= grow ? new_total : old_total;
  end

  // window entries, G mod 16
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic opening;
    logic is_new;
    logic is_old;
    logic param_clk;
    logic done;
    logic done_next;
    logic warm;
    logic [7:0] count;
    logic [23:0] alpha;
    logic [BM_W-1:0] clip;

    assign opening = (start | grow) & newest[(entry + 15) % 16];
    assign is_new = start ? newest[(entry + 15) % 16] : newest[entry];
    assign is_old = overlap & newest[(entry + 1) % 16];

    always_ff @(posedge clk) begin
      if (reset) begin
        win_live[entry] <= 1'b0;
      end else if (opening) begin
        win_live[entry] <= 1'b1;
      end else if (win_release[entry]) begin
        win_live[entry] <= 1'b0;
      end
    end

    assign done_next = ~opening & (done | ((is_new | is_old) & close) | (is_old & finish));

    always_ff @(posedge clk) begin
      done <= done_next;
    end

    always_ff @(posedge clk) begin
      if (is_new) begin
        count <= new_total;
      end else if (opening) begin
        count <= 8'd0;
      end else if (is_old) begin
        count <= old_total;
      end
    end

    always_ff @(posedge clk) begin
      if (opening) begin
        warm <= grow;
      end
    end

    assign win_done[entry] = done;
    assign win_count[entry] = count;
    assign win_warm[entry] = warm;

    vd_clock_gate u_param_gate (
      .clk     (clk),
      .en      (opening),
      .test_en (scan_en),
      .gclk    (param_clk)
    );

    always_ff @(posedge param_clk) begin
      alpha <= alpha_now;
      clip <= clip_now;
    end

    assign win_alpha[entry] = alpha;
    assign win_clip[entry] = clip;
  end

endmodule
