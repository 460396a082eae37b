// Stage reader against a mutant of it, fed by one lane's window entries
module stage_read
  import vd_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   open,
  input  logic                   open_warm,
  input  logic [3:0][7:0]        next_count,
  input  logic [3:0]             next_done,
  input  logic [3:0][23:0]       win_alpha,
  input  logic [3:0][BM_W-1:0]   win_clip
);

  // lane phase, as in vd_staging
  logic phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Window entries of one lane, region r standing for entry 4 r + lane.
  // The lane's entries open in turn from region 0 after reset and never in
  // reset, with done clear and a count of 0, or 2 for a window without
  // warm-up (stage_write.sby, task order). Live is kept as vd_stage_write
  // keeps it.
  logic [3:0]      live;
  logic [3:0]      done;
  logic [3:0][7:0] count;
  logic [3:0]      warm;
  logic [3:0]      opened;
  logic [1:0]      turn;
  logic [3:0]      opening;

  logic [3:0]             reference_release;
  logic [3:0]             mutant_release;

  assign opening = (open & ~reset) ? 4'b0001 << turn : 4'b0000;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 2'd0;
    end else if (open) begin
      turn <= turn + 2'd1;
    end
  end

  for (genvar region = 0; region < 4; region++) begin : g_entry
    always_ff @(posedge clk) begin
      if (reset) begin
        live[region] <= 1'b0;
        opened[region] <= 1'b0;
      end else if (opening[region]) begin
        live[region] <= 1'b1;
        opened[region] <= 1'b1;
      end else if (reference_release[region]) begin
        live[region] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (opening[region]) begin
        warm[region] <= open_warm;
        count[region] <= open_warm ? 8'd0 : 8'd2;
        done[region] <= 1'b0;
      end else begin
        count[region] <= next_count[region];
        done[region] <= next_done[region];
      end
    end

    // Between openings the count only grows, up to 128 symbols (112 without
    // warm-up), and stops at done, done holds, and a done window has a
    // symbol (stage_write.sby, tasks rule2 to rule14).
    always_comb begin
      if (opened[region] && !opening[region] && !reset) begin
        if (done[region]) begin
          assume (next_done[region]);
          assume (next_count[region] == count[region]);
        end else begin
          assume (next_count[region] >= count[region]);
          assume (next_count[region] <= (warm[region] ? 8'd128 : 8'd112));
          if (next_done[region]) begin
            assume (next_count[region] != 8'd0);
          end
        end
      end
    end

    // A window is done before the lane opens its next one (stage_write.sby,
    // task done).
    always_comb begin
      if (opening[region] && opened[(region + 3) % 4]) begin
        assume (done[(region + 3) % 4]);
      end
    end
  end

  // Slot pace, from the Naos-VD plan (Blocks and windows, Closing). For each
  // slot we follow its newest window W, which has k steps once it is done.
  // The slot's next window opens
  //   no earlier than 2 (k - c) - 1 cycles after any cycle in which W was
  //   open and not done with c symbols written,
  //   no earlier than 8 cycles after W is seen done,
  //   and, for a window without warm-up, no earlier than 2 k + 2 cycles
  //   after W opened.
  // In a stream a slot's next window opens 256 beats after the last (250
  // after block 0), a close cuts k to the symbols written and comes before
  // any restart, and the lane takes two cycles a step. This rule is taken
  // from the plan and is not proved here. The proof fails without it
  // (tasks m10_any_pace and m13_any_pace).
  //
  // history holds the largest (cycle - 2 c) of W so far, counted from the
  // current cycle, so the first rule reads history + 2 k <= 1.
  logic [1:0]               slot_has;
  logic [1:0]               slot_upper;
  logic signed [11:0]       history_q [2];
  logic signed [11:0]       history [2];
  logic [4:0]               done_age_q [2];
  logic [4:0]               done_age [2];
  logic [8:0]               open_age_q [2];
  logic [8:0]               open_age [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_pace
    logic [1:0]         newest;
    logic signed [11:0] aged;
    logic signed [11:0] written;
    logic signed [11:0] need;

    assign newest = {slot_upper[slot], 1'(slot)};
    assign aged = (history_q[slot] <= -12'sd1024) ? -12'sd1024 : history_q[slot] - 12'sd1;
    assign written = -12'sd2 * $signed({4'd0, count[newest]});
    assign history[slot] = (!done[newest] && written > aged) ? written : aged;
    assign done_age[slot] = !done[newest] ? 5'd0 : (done_age_q[slot] == 5'd31) ? 5'd31 : done_age_q[slot] + 5'd1;
    assign open_age[slot] = (open_age_q[slot] == 9'd511) ? 9'd511 : open_age_q[slot] + 9'd1;
    assign need = history[slot] + 12'sd2 * $signed({4'd0, count[newest]});

`ifndef ANY_PACE
    always_comb begin
      if (open && !reset && turn[0] == 1'(slot) && slot_has[slot]) begin
        assume (need <= 12'sd1);
        assume (done_age[slot] >= 5'd9);
        if (!warm[newest]) begin
          assume ({1'b0, open_age[slot]} >= {1'b0, count[newest], 1'b0} + 10'd2);
        end
      end
    end
`endif

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_has[slot] <= 1'b0;
        slot_upper[slot] <= 1'b0;
        history_q[slot] <= -12'sd1024;
        done_age_q[slot] <= 5'd0;
        open_age_q[slot] <= 9'd0;
      end else if (open && turn[0] == 1'(slot)) begin
        slot_has[slot] <= 1'b1;
        slot_upper[slot] <= turn[1];
        history_q[slot] <= -12'sd1024;
        done_age_q[slot] <= 5'd0;
        open_age_q[slot] <= 9'd0;
      end else begin
        history_q[slot] <= history[slot];
        done_age_q[slot] <= done_age[slot];
        open_age_q[slot] <= open_age[slot];
      end
    end
  end

  // the two readers
  logic [1:0]            reference_buf_ren;
  logic [6:0]            reference_buf_raddr;
  logic                  reference_step_valid;
  logic                  reference_step_slot;
  logic                  reference_step_first;
  logic                  reference_step_last;
  logic                  reference_step_warm;
  logic                  reference_step_align;
  logic [3:0][3:0]       reference_step_pick;
  logic [23:0]           reference_step_alpha;
  logic [BM_W-1:0]       reference_step_clip;

  logic [1:0]            mutant_buf_ren;
  logic [6:0]            mutant_buf_raddr;
  logic                  mutant_step_valid;
  logic                  mutant_step_slot;
  logic                  mutant_step_first;
  logic                  mutant_step_last;
  logic                  mutant_step_warm;
  logic                  mutant_step_align;
  logic [3:0][3:0]       mutant_step_pick;
  logic [23:0]           mutant_step_alpha;
  logic [BM_W-1:0]       mutant_step_clip;

  vd_stage_read u_reference (
    .clk         (clk),
    .reset       (reset),
    .phase       (phase),
    .win_live    (live),
    .win_done    (done),
    .win_warm    (warm),
    .win_count   (count),
    .win_alpha   (win_alpha),
    .win_clip    (win_clip),
    .win_release (reference_release),
    .buf_ren     (reference_buf_ren),
    .buf_raddr   (reference_buf_raddr),
    .step_valid  (reference_step_valid),
    .step_slot   (reference_step_slot),
    .step_first  (reference_step_first),
    .step_last   (reference_step_last),
    .step_warm   (reference_step_warm),
    .step_align  (reference_step_align),
    .step_pick   (reference_step_pick),
    .step_alpha  (reference_step_alpha),
    .step_clip   (reference_step_clip)
  );

  vd_stage_read_mutant u_mutant (
    .clk         (clk),
    .reset       (reset),
    .phase       (phase),
    .win_live    (live),
    .win_done    (done),
    .win_warm    (warm),
    .win_count   (count),
    .win_alpha   (win_alpha),
    .win_clip    (win_clip),
    .win_release (mutant_release),
    .buf_ren     (mutant_buf_ren),
    .buf_raddr   (mutant_buf_raddr),
    .step_valid  (mutant_step_valid),
    .step_slot   (mutant_step_slot),
    .step_first  (mutant_step_first),
    .step_last   (mutant_step_last),
    .step_warm   (mutant_step_warm),
    .step_align  (mutant_step_align),
    .step_pick   (mutant_step_pick),
    .step_alpha  (mutant_step_alpha),
    .step_clip   (mutant_step_clip)
  );

  // The proof starts in reset, with both readers in one arbitrary state.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (reset);
      assume (u_mutant.upper == u_reference.upper);
      assume (u_mutant.step == u_reference.step);
      assume (u_mutant.ahead == u_reference.ahead);
      assume (u_mutant.seen == u_reference.seen);
      assume (u_mutant.pending == u_reference.pending);
      assume (mutant_step_valid == reference_step_valid);
      assume (mutant_step_slot == reference_step_slot);
      assume (mutant_step_first == reference_step_first);
      assume (mutant_step_last == reference_step_last);
      assume (mutant_step_warm == reference_step_warm);
      assume (mutant_step_align == reference_step_align);
      assume (mutant_step_pick == reference_step_pick);
      assume (mutant_step_alpha == reference_step_alpha);
      assume (mutant_step_clip == reference_step_clip);
    end
  end

  // Same outputs in every cycle after the first. In the first cycle the
  // release and read ports still show the arbitrary state from before reset.
  always_comb begin
    if (!first) begin
      assert (mutant_release == reference_release);
      assert (mutant_buf_ren == reference_buf_ren);
      assert (mutant_buf_raddr == reference_buf_raddr);
      assert (mutant_step_valid == reference_step_valid);
      assert (mutant_step_slot == reference_step_slot);
      assert (mutant_step_first == reference_step_first);
      assert (mutant_step_last == reference_step_last);
      assert (mutant_step_warm == reference_step_warm);
      assert (mutant_step_align == reference_step_align);
      assert (mutant_step_pick == reference_step_pick);
      assert (mutant_step_alpha == reference_step_alpha);
      assert (mutant_step_clip == reference_step_clip);
    end
  end

  // An entry opens again only after its reader has released it. This is
  // proved, not assumed.
`ifndef ANY_PACE
  always_comb begin
    assert ((opening & live) == 4'b0000);
  end
`endif

  // Reach the cases that the mutants need: a one-step window and a window
  // without warm-up after it in the same slot, the mutated seen bit of the
  // cover task's mutant 10, a done window's last step in slot 1, a reader
  // still finishing one window while its slot's next is open, an entry used
  // twice, and a reset in mid-traffic.
  logic one_step;
  logic reset_in_traffic;

  always_ff @(posedge clk) begin
    if (first) begin
      one_step <= 1'b0;
      reset_in_traffic <= 1'b0;
    end else begin
      if (reset) begin
        one_step <= 1'b0;
      end else if (u_reference.issue[0] && u_reference.last[0] && u_reference.step[0] == 7'd0) begin
        one_step <= 1'b1;
      end
      if (reset && live != 4'b0000) begin
        reset_in_traffic <= 1'b1;
      end
    end
  end

  always_comb begin
    if (!first) begin
      cover (one_step && u_reference.issue[0] && u_reference.step[0] == 7'd0 && !u_reference.warm[0]);
      cover (u_mutant.seen != u_reference.seen);
      cover (u_reference.issue[1] && u_reference.last[1] && u_reference.step[1] != 7'd0);
      cover (live[{u_reference.upper[0], 1'b0}] && u_reference.upper[0] != slot_upper[0]);
      cover (live[{u_reference.upper[1], 1'b1}] && u_reference.upper[1] != slot_upper[1]);
      cover ((opening & opened) != 4'b0000);
      cover (reset_in_traffic && u_reference.issue != 2'b00);
    end
  end

`ifdef LEMMAS
  // Entries: regions open in turn from 0 after reset, every opened window
  // but the newest is done, and only a reader's window or its slot's newest
  // can be live.
  always_comb begin
    if (!first) begin
      case (opened)
        4'b0000: assert (turn == 2'd0);
        4'b0001: assert (turn == 2'd1);
        4'b0011: assert (turn == 2'd2);
        4'b0111: assert (turn == 2'd3);
        4'b1111: ;
        default: assert (1'b0);
      endcase
    end
  end

  for (genvar region = 0; region < 4; region++) begin : g_entry_lemma
    always_comb begin
      if (!first) begin
        if (!opened[region]) begin
          assert (!live[region]);
        end else begin
          assert (count[region] <= 8'd128);
          if (!warm[region]) begin
            assert (count[region] >= 8'd2 && count[region] <= 8'd112);
          end
          if (done[region]) begin
            assert (count[region] != 8'd0);
          end
          if (2'(region) != turn - 2'd1) begin
            assert (done[region]);
          end
        end
      end
    end
  end

  // Readers: the mutant keeps the reference's state, but for a seen bit
  // that nothing reads, and each slot is in one of four cases against its
  // newest window: none yet, waiting for the next, on the newest, or still
  // finishing the one before it. behind is how many cycles after the
  // earliest next opening that the first pace rule allows the reader would
  // finish, late the same against the rule for a window without warm-up,
  // and catching the cycles since the newest window opened plus the work
  // left on the one before it.
  for (genvar slot = 0; slot < 2; slot++) begin : g_reader_lemma
    logic [1:0]         reader;
    logic [1:0]         newest;
    logic [6:0]         step;
    logic [7:0]         ahead;
    logic               issue;
    logic signed [11:0] behind;
    logic signed [11:0] late;
    logic signed [11:0] catching;

    assign reader = {u_reference.upper[slot], 1'(slot)};
    assign newest = {slot_upper[slot], 1'(slot)};
    assign step = u_reference.step[slot];
    assign ahead = u_reference.ahead[slot];
    assign issue = u_reference.issue[slot];
    assign behind = -12'sd2 * $signed({5'd0, step}) - history[slot] - 12'(issue);
    assign late = $signed({3'd0, open_age[slot]}) - 12'sd2 * $signed({5'd0, step}) - 12'(issue);
    assign catching = $signed({3'd0, open_age[slot]}) + 12'sd2 * ($signed({4'd0, count[reader]}) - $signed({5'd0, step})) - 12'(issue);

    always_comb begin
      if (!first) begin
        assert (ahead == {1'b0, step} + 8'd1);
        assert (u_mutant.upper[slot] == u_reference.upper[slot]);
        assert (u_mutant.step[slot] == step);
        assert (u_mutant.ahead[slot] == ahead);
        assert (u_mutant.pending[slot] == u_reference.pending[slot]);
        if (u_mutant.seen[slot] != u_reference.seen[slot]) begin
          assert (phase != 1'(slot));
          assert (step != 7'd0 || !live[reader]);
        end

        assert (slot_has[slot] == opened[slot]);
        if (slot_has[slot]) begin
          assert (newest == turn - 2'd1 || newest == turn - 2'd2);
          assert (history[slot] <= 12'sd0);
          if (done[newest]) begin
            assert ({4'd0, done_age[slot]} < open_age[slot]);
          end
          if (open_age[slot] < 9'd511) begin
            assert (history[slot] >= 12'sd1 - $signed({3'd0, open_age[slot]}) - (warm[newest] ? 12'sd0 : 12'sd4));
          end
        end

        for (int region = 0; region < 4; region++) begin
          if (region % 2 == slot && live[region]) begin
            assert (2'(region) == reader || 2'(region) == newest);
          end
        end

        if (!slot_has[slot]) begin
          assert (reader == 2'(slot));
          assert (step == 7'd0);
        end else if (!live[reader]) begin
          assert (step == 7'd0);
          assert (reader != newest);
          assert (!live[newest]);
        end else if (reader != newest) begin
          assert (live[newest]);
          assert (done[reader]);
          assert (count[reader] > {1'b0, step});
          assert (catching <= 12'sd4);
        end else begin
          assert (count[reader] > {1'b0, step} || step == 7'd0);
          assert (behind <= 12'sd3 || (!warm[newest] && late <= 12'sd5));
          if (done[newest] && count[newest] == 8'd1 && step == 7'd0) begin
            assert (done_age[slot] <= 5'd5);
          end
        end
      end
    end
  end
`endif

endmodule
