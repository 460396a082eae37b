// Record scheduler of one lane: slot s works through window entries {0 or 1, s}
// in turn and issues one step in each cycle of phase s. Step j waits until
// symbol j is written and its successor is written or the window done, so that
// the last flag is known. The read address leaves without a register, so a word
// is read one cycle after its write at the earliest. A window without warm-up
// starts a cycle late, which puts its first record on the grid of a warm-up
// window, whose second symbol comes a beat after its first.
module vd_stage_read
  import vd_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   phase,

  input  logic [3:0]             win_live,
  input  logic [3:0]             win_done,
  input  logic [3:0]             win_warm,
  input  logic [3:0][7:0]        win_count,
  input  logic [3:0][23:0]       win_alpha,
  input  logic [3:0][BM_W-1:0]   win_clip,
  output logic [3:0]             win_release,

  output logic [1:0]             buf_ren,
  output logic [6:0]             buf_raddr,

  output logic                   step_valid,
  output logic                   step_slot,
  output logic                   step_first,
  output logic                   step_last,
  output logic                   step_warm,
  output logic                   step_align,
  output logic [3:0][3:0]        step_pick,
  output logic [23:0]            step_alpha,
  output logic [BM_W-1:0]        step_clip
);

  // slot state
  logic [1:0]      upper;
  logic [1:0][6:0] step;
  logic [1:0][7:0] ahead;
  logic [1:0]      seen;
  logic [1:0]      pending;

  logic [1:0][1:0] region;
  logic [1:0]      data_ok;
  logic [1:0]      ready;
  logic [1:0]      last;
  logic [1:0]      issue;
  logic [1:0]      warm;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [7:0] count;
    logic       done;

    assign region[slot] = {upper[slot], 1'(slot)};
    assign count = win_count[region[slot]];
    assign done = win_done[region[slot]];
    assign warm[slot] = win_warm[region[slot]];

    // ahead is j + 1, kept beside j to spare the compare an incrementer
    // symbol j written, and j+1 written or the window done
    assign data_ok[slot] = win_live[region[slot]] & ((count > ahead[slot]) | (done & (count == ahead[slot])));
    assign ready[slot] = data_ok[slot] & ((step[slot] != 7'd0) | warm[slot] | seen[slot]);
    assign last[slot] = done & (count == ahead[slot]);
    assign issue[slot] = ready[slot] & (phase == 1'(slot));

    always_ff @(posedge clk) begin
      if (reset) begin
        upper[slot] <= 1'b0;
        step[slot] <= '0;
        ahead[slot] <= 8'd1;
        seen[slot] <= 1'b0;
        pending[slot] <= 1'b0;
      end else begin
        seen[slot] <= data_ok[slot] & (step[slot] == 7'd0) & ~issue[slot];
        pending[slot] <= ready[slot] & ~issue[slot];
        if (issue[slot]) begin
          step[slot] <= last[slot] ? 7'd0 : ahead[slot][6:0];
          ahead[slot] <= last[slot] ? 8'd1 : ahead[slot] + 8'd1;
        end
        if (issue[slot] & last[slot]) begin
          upper[slot] <= ~upper[slot];
        end
      end
    end
  end

  always_comb begin
    win_release = '0;
    for (int slot = 0; slot < 2; slot++) begin
      if (issue[slot] & last[slot]) begin
        win_release[region[slot]] = 1'b1;
      end
    end
  end

  // Read: word j div 2 of the window sits in buffer (j div 2) mod 2 at row
  // {region, j div 4}. Only the slot of this cycle's phase can issue.
  logic [6:0] current;

  assign current = step[phase];
  assign buf_ren[0] = issue[phase] & ~current[1];
  assign buf_ren[1] = issue[phase] & current[1];
  assign buf_raddr = {region[phase], current[6:2]};

  // The symbol pick is kept once per sample dimension, each copy driving that
  // dimension's eight multiplexers, to keep its fan-out off the buffer output
  // path. The copies must not be merged.
  for (genvar d = 0; d < 4; d++) begin : g_pick
    (* keep *) logic [3:0] pick;

    always_ff @(posedge clk) begin
      pick <= 4'b0001 << current[1:0];
    end

    assign step_pick[d] = pick;
  end

  // step, aligned with the buffer output
  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= issue[phase];
    end
  end

  always_ff @(posedge clk) begin
    step_slot <= phase;
    step_first <= current == 7'd0;
    step_last <= last[phase];
    step_warm <= warm[phase];
    step_align <= ~pending[phase];
    step_alpha <= win_alpha[region[phase]];
    step_clip <= win_clip[region[phase]];
  end

endmodule
