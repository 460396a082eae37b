// Output merge: pulls the blocks from the four lanes in order of G, lane 0 first after reset.
// Each lane's dec_ready goes into a queue of up to four blocks, and the merge
// starts the next block in the cycle after the last pull of the previous one,
// so blocks released 32 cycles apart leave without a gap. Lanes 2 and 3 have no
// midway register, so their ready is delayed one cycle and their pull two cycles
// here, so a pull decided in one cycle brings its beat back six cycles later from every lane.
module vd_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       dec_ready,
  input  logic [3:0][5:0]  dec_beats,
  output logic [3:0]       dec_pull,
  input  logic [3:0]       dec_valid,
  input  logic [3:0][20:0] dec_data,
  output logic             out_valid,
  output logic [20:0]      out_data
);

  logic [3:2]           far_ready;
  logic [3:2][5:0]      far_beats;
  logic [3:0]           ready;
  logic [3:0][5:0]      beats;

  logic [3:0]           queue_busy;
  logic [3:0]           head_valid;
  logic [3:0][5:0]      head_beats;
  logic [3:0]           store;
  logic [3:0]           pop;

  logic [1:0]           turn;
  logic [1:0]           pull_lane;
  logic [5:0]           pull_left;
  logic                 idle;
  logic                 take;
  logic                 start;
  logic [5:0]           next_beats;
  logic [3:0]           pull;
  logic [1:0]           near_pull;
  logic [3:2]           far_pull;
  logic [3:2]           far_pull_middle;
  logic [3:2]           far_pull_last;
  logic [20:0]          beat_data;

  // ready of lanes 2 and 3, one cycle to match the midway register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_ready <= '0;
    end else begin
      far_ready <= dec_ready[3:2];
    end
  end

  always_ff @(posedge clk) begin
    far_beats <= dec_beats[3:2];
  end

  assign ready = {far_ready, dec_ready[1:0]};
  assign beats = {far_beats, dec_beats[1:0]};

  // ready queues, with a bypass when empty
  for (genvar k = 0; k < 4; k++) begin : g_queue
    logic [3:0][5:0] entry;
    logic [1:0]      head;
    logic [1:0]      tail;
    logic [2:0]      count;
    logic            remove;

    assign queue_busy[k] = count != 3'd0;
    assign head_valid[k] = queue_busy[k] | ready[k];
    assign head_beats[k] = queue_busy[k] ? entry[head] : beats[k];
    assign store[k] = ready[k] & (queue_busy[k] | ~pop[k]);
    assign remove = pop[k] & queue_busy[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= 2'd0;
        tail <= 2'd0;
        count <= 3'd0;
      end else begin
        if (store[k]) begin
          tail <= tail + 2'd1;
        end
        if (remove) begin
          head <= head + 2'd1;
        end
        count <= count + {2'd0, store[k]} - {2'd0, remove};
      end
    end

    always_ff @(posedge clk) begin
      if (store[k]) begin
        entry[tail] <= beats[k];
      end
    end
  end

  // block order
  // A block with no beats is taken and skipped in one cycle. A block with
  // beats is taken in the cycle after its predecessor's last pull.
  assign idle = pull_left == 6'd0;
  assign next_beats = head_beats[turn];
  assign take = idle & head_valid[turn];
  assign start = take & (next_beats != 6'd0);

  always_comb begin
    pop = '0;
    pop[turn] = take;
  end

  always_comb begin
    pull = '0;
    if (start) begin
      pull[turn] = 1'b1;
    end else if (!idle) begin
      pull[pull_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
      pull_lane <= 2'd0;
      pull_left <= 6'd0;
      near_pull <= '0;
      far_pull <= '0;
      far_pull_middle <= '0;
      far_pull_last <= '0;
    end else begin
      if (take) begin
        turn <= turn + 2'd1;
      end
      if (start) begin
        pull_lane <= turn;
        pull_left <= next_beats - 6'd1;
      end else if (!idle) begin
        pull_left <= pull_left - 6'd1;
      end
      near_pull <= pull[1:0];
      far_pull <= pull[3:2];
      far_pull_middle <= far_pull;
      far_pull_last <= far_pull_middle;
    end
  end

  // pulls of lanes 2 and 3, two more cycles for the midway registers out and back
  assign dec_pull = {far_pull_last, near_pull};

  // output registers
  always_comb begin
    beat_data = '0;
    for (int k = 0; k < 4; k++) begin
      beat_data = beat_data | (dec_data[k] & {21{dec_valid[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= beat_data;
  end

endmodule
