// Reorder buffer of the lane's decisions and the unpacker that answers the merge
//
// The register file holds four regions of 16 words, one region per block of
// the lane, eight 7-bit decisions per word. A block's decisions sit in its
// words so that the block ends at the top of a word, its first word padded
// at the bottom. Once a block is released we fetch its words in order into a
// queue of three (two registers and the macro's own output), and every pull
// takes the next three decisions from the queue, answered 3 cycles later.
module vd_reorder (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            write,
  input  logic [5:0]      write_address,
  input  logic [63:0]     write_data,

  input  logic            block_release,
  input  logic [3:0][3:0] block_words,
  input  logic [3:0][2:0] block_pad,

  input  logic            dec_pull,
  output logic            dec_valid,
  output logic [20:0]     dec_data
);

  // pulls, answered from the queue two cycles after the port register
  logic pull_q;
  logic pull_late;

  always_ff @(posedge clk) begin
    pull_q <= dec_pull && !rst;
    pull_late <= pull_q && !rst;
  end

  // word queue: q0 and q1 in registers, q2 in the macro's output
  logic            q0_valid;
  logic            q1_valid;
  logic            q2_valid;
  logic [7:0][6:0] q0_word;
  logic [7:0][6:0] q1_word;
  logic [7:0][6:0] q2_word;
  logic            q1_first;
  logic [2:0]      q1_pad;
  logic            q2_first;
  logic [2:0]      q2_pad;
  logic [2:0]      offset;
  logic [63:0]     read_data;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign q2_word[lane] = read_data[8 * lane +: 7];
  end

  // next beat
  logic [15:0][6:0] window;
  logic [3:0]       reach;
  logic             advance;
  logic [2:0][6:0]  beat;

  assign window = {q1_word, q0_word};
  assign reach = 4'(offset) + 4'd3;
  assign advance = pull_late && reach[3];

  for (genvar k = 0; k < 3; k++) begin : g_beat
    assign beat[k] = window[4'(offset) + 4'(k)];
  end

  // queue moves; a word skips q1 when both registers are empty
  logic move01;
  logic move02;
  logic move12;
  logic q0_free;
  logic q1_free;

  assign q0_free = !q0_valid || advance;
  assign move01 = q1_valid && q0_free;
  assign move02 = !q1_valid && q2_valid && q0_free;
  assign q1_free = !q1_valid || move01;
  assign move12 = q2_valid && !move02 && q1_free;

  // fetch of released blocks
  logic [2:0] released;
  logic [1:0] fetch_region;
  logic [3:0] fetch_word;
  logic [1:0] held;
  logic [3:0] words_here;
  logic       skip;
  logic       issue;
  logic       finish;
  logic       read_q;
  logic [5:0] read_address_q;
  logic       read_first_q;
  logic [2:0] read_pad_q;

  assign words_here = block_words[fetch_region];
  assign skip = released != 3'd0 && words_here == 4'd0;
  assign issue = released != 3'd0 && words_here != 4'd0 && held - 2'(advance) != 2'd3;
  assign finish = skip || (issue && fetch_word + 4'd1 == words_here);

  always_ff @(posedge clk) begin
    if (rst) begin
      released <= 3'd0;
      fetch_region <= 2'd0;
      fetch_word <= 4'd0;
      held <= 2'd0;
      read_q <= 1'b0;
    end else begin
      released <= released + 3'(block_release) - 3'(finish);
      fetch_region <= fetch_region + 2'(finish);
      fetch_word <= finish ? 4'd0 : fetch_word + 4'(issue);
      held <= held + 2'(issue) - 2'(advance);
      read_q <= issue;
    end
    read_address_q <= {fetch_region, fetch_word};
    read_first_q <= fetch_word == 4'd0;
    read_pad_q <= block_pad[fetch_region];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q0_valid <= 1'b0;
      q1_valid <= 1'b0;
      q2_valid <= 1'b0;
    end else begin
      q0_valid <= (q0_valid && !advance) || move01 || move02;
      q1_valid <= (q1_valid && !move01) || move12;
      q2_valid <= read_q || (q2_valid && !move12 && !move02);
    end
  end

  // the first word of a block sets the offset to its pad
  always_ff @(posedge clk) begin
    if (move01 && q1_first) begin
      offset <= q1_pad;
    end else if (move02 && q2_first) begin
      offset <= q2_pad;
    end else if (pull_late) begin
      offset <= reach[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      q2_first <= read_first_q;
      q2_pad <= read_pad_q;
    end
    if (move12) begin
      q1_first <= q2_first;
      q1_pad <= q2_pad;
    end
  end

  logic q0_clk;
  logic q1_clk;

  vd_clock_gate u_q0_gate (
    .clk     (clk),
    .en      (move01 || move02),
    .test_en (scan_en),
    .gclk    (q0_clk)
  );

  vd_clock_gate u_q1_gate (
    .clk     (clk),
    .en      (move12),
    .test_en (scan_en),
    .gclk    (q1_clk)
  );

  always_ff @(posedge q0_clk) begin
    q0_word <= move01 ? q1_word : q2_word;
  end

  always_ff @(posedge q1_clk) begin
    q1_word <= q2_word;
  end

  // output register
  logic data_clk;

  vd_clock_gate u_data_gate (
    .clk     (clk),
    .en      (pull_late),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge clk) begin
    dec_valid <= pull_late && !rst;
  end

  always_ff @(posedge data_clk) begin
    dec_data <= beat;
  end

  // macro clocks, each gated by its port's enable
  logic write_clk;
  logic read_clk;

  vd_clock_gate u_write_gate (
    .clk     (clk),
    .en      (write),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  vd_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_q),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  // write masks are tied to ones
  fakeregfile_64x64 u_ram (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .waddr_in  (write_address),
    .raddr_in  (read_address_q),
    .wen_in    (write),
    .ren_in    (read_q),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
