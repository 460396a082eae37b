// Window entry rules of the write side, which the stage reader proof assumes
module stage_write
  import vd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               smp_valid,
  input  logic               smp_flush,
  input  logic [95:0]        smp_data,
  input  logic               cfg_load,
  input  logic [23:0]        cfg_alpha,
  input  logic [BM_W-1:0]    cfg_clip,
  input  logic [15:0]        win_release
);

  // reset, two stages as in vd_staging
  logic [1:0] reset_sync;
  logic       reset;
  logic       reset_next;

  always_ff @(posedge clk) begin
    reset_sync <= {reset_sync[0], rst_n};
  end

  assign reset = ~reset_sync[1];
  assign reset_next = ~reset_sync[0];

  logic [15:0]           win_live;
  logic [15:0]           win_done;
  logic [15:0]           win_warm;
  logic [15:0][7:0]      win_count;

  vd_stage_write u_write (
    .clk         (clk),
    .reset       (reset),
    .reset_next  (reset_next),
    .scan_en     (1'b0),
    .smp_valid   (smp_valid),
    .smp_flush   (smp_flush),
    .smp_data    (smp_data),
    .cfg_load    (cfg_load),
    .cfg_alpha   (cfg_alpha),
    .cfg_clip    (cfg_clip),
    .buf_wen     (),
    .buf_waddr   (),
    .buf_wdata   (),
    .win_live    (win_live),
    .win_done    (win_done),
    .win_warm    (win_warm),
    .win_count   (win_count),
    .win_alpha   (),
    .win_clip    (),
    .win_release (win_release)
  );

  // The proof starts in reset (Naos-VD plan, Reset).
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!reset_sync[0] && !reset_sync[1]);
    end
  end

  // A data beat and a flush beat never come together (Naos-VD interface,
  // vd_staging).
  always_comb begin
    assume (!(smp_valid && smp_flush));
  end

  logic [15:0] opening;

  for (genvar entry = 0; entry < 16; entry++) begin : g_opening
    assign opening[entry] = u_write.g_entry[entry].opening;
  end

  // Entries open one at a time in order of the block counter, from entry 0
  // after reset, and never in reset.
  logic [3:0]  expected;
  logic [15:0] opened;

  always_ff @(posedge clk) begin
    if (reset) begin
      expected <= 4'd0;
      opened <= '0;
    end else begin
      if (opening != '0) begin
        expected <= expected + 4'd1;
      end
      opened <= opened | opening;
    end
  end

`ifdef ORDER
  always_comb begin
    if (!first) begin
      if (reset) begin
        assert (opening == '0);
      end else begin
        assert (opening == '0 || opening == 16'd1 << expected);
      end
    end
  end
`endif

  // Per entry: the values after an opening, a count that only grows, up to
  // the window's length, and stops at done, and done before the lane's next
  // window (four openings on) opens. DONE names the lane whose entries are
  // checked and RULE the one entry, because abc pdr takes far longer on all
  // of them together. Lane 2's reader holds both staging mutants.
  logic [15:0]      was_opening;
  logic [15:0]      was_open;
  logic [15:0]      was_done;
  logic [15:0]      was_warm;
  logic [15:0][7:0] was_count;

  always_ff @(posedge clk) begin
    was_opening <= opening & {16{!reset}};
    was_open <= opened & ~opening & {16{!reset}};
    was_done <= win_done;
    was_warm <= win_warm;
    was_count <= win_count;
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_rule
    always_comb begin
      if (!first) begin
`ifdef ORDER
        if (was_opening[entry]) begin
          assert (!win_done[entry]);
          assert (win_count[entry] == (win_warm[entry] ? 8'd0 : 8'd2));
        end
`endif
`ifdef RULE
        if (was_open[entry] && entry == `RULE) begin
          assert (win_warm[entry] == was_warm[entry]);
          if (was_done[entry]) begin
            assert (win_done[entry]);
            assert (win_count[entry] == was_count[entry]);
          end else begin
            assert (win_count[entry] >= was_count[entry]);
            assert (win_count[entry] <= (was_warm[entry] ? 8'd128 : 8'd112));
            if (win_done[entry]) begin
              assert (win_count[entry] != 8'd0);
            end
          end
        end
`endif
`ifdef DONE
        if (opening[entry] && opened[(entry + 12) % 16] && entry % 4 == `DONE) begin
          assert (win_done[(entry + 12) % 16]);
        end
`endif
      end
    end
  end

endmodule
