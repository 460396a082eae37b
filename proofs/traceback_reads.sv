// Survivor memory ports of the traceback under the lane's record rule
module traceback_reads
  import vd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       step_valid,
  input  logic                       step_slot,
  input  logic                       step_first,
  input  logic                       step_last,
  input  logic                       step_warm,
  input  logic                       step_align,
  input  logic [1:0][7:0][PM_W-1:0]  path_metric,
  input  logic [1:0][55:0]           survivor_word,
  input  logic [1:0][63:0]           memory_data,
  input  logic [31:0]                table_data
);

  logic [1:0]      memory_write;
  logic [1:0]      memory_read;
  logic [1:0][7:0] memory_address;

  vd_traceback u_traceback (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .step_valid      (step_valid),
    .step_slot       (step_slot),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_warm       (step_warm),
    .step_align      (step_align),
    .path_metric     (path_metric),
    .survivor_word   (survivor_word),
    .memory_write    (memory_write),
    .memory_read     (memory_read),
    .memory_address  (memory_address),
    .memory_data     (memory_data),
    .table_read      (),
    .table_address   (),
    .table_data      (table_data),
    .reorder_write   (),
    .reorder_address (),
    .reorder_data    (),
    .dec_ready       (),
    .dec_beats       (),
    .block_release   (),
    .block_words     (),
    .block_pad       ()
  );

  // The proof starts in reset, as the lane does.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end
  end

  // Record rule: two records of a lane are an even number of cycles apart
  // exactly when they carry the same slot. The first record after a reset
  // may carry either. vd_bm_acs passes rec_valid and rec_slot to step_valid
  // and step_slot through two registers, and clears the valid in reset.
  logic expected_slot;
  logic anchored;
  logic was_reset;

  always_ff @(posedge clk) begin
    expected_slot <= !(step_valid ? step_slot : expected_slot);
    anchored <= !rst && (anchored || step_valid);
    was_reset <= rst;
  end

`ifndef ANY_SLOT
  always_comb begin
    if (step_valid && anchored) begin
      assume (step_slot == expected_slot);
    end
  end
`endif

  always_comb begin
    if (was_reset) begin
      assume (!step_valid);
    end
  end

  // memory read two cycles earlier, cleared by reset like read_delay
  logic [1:0][1:0] read_before;

  always_ff @(posedge clk) begin
    read_before <= {read_before[0], memory_read} & {4{!rst}};
  end

  // No read meets a write of the same memory, one memory is read at a time,
  // and the word register takes the memory read two cycles earlier. The
  // first cycle of reset still shows the state from before it.
  always_comb begin
    if (!first) begin
      assert (!(memory_write[0] && memory_read[0]));
      assert (!(memory_write[1] && memory_read[1]));
      assert (!(memory_read[0] && memory_read[1]));
      assert (u_traceback.read_delay[1] == |read_before[1]);
      if (u_traceback.read_delay[1]) begin
        assert (read_before[1] == (u_traceback.current ? 2'b01 : 2'b10));
      end
    end
  end

  // Until the first record after a reset nothing is traced back, and from
  // then on the expected slot is the traceback's own phase.
  always_comb begin
    if (!first && !anchored) begin
      assert (!u_traceback.close_valid);
      assert (u_traceback.active == 2'b00);
      assert (u_traceback.pending == 2'b00);
      assert (u_traceback.read_delay == 2'b00);
      assert (read_before == '0);
    end
    if (!first && anchored) begin
      assert (expected_slot == u_traceback.phase);
    end
  end

  // reads of both slots in the run
  always_comb begin
    cover (!first && u_traceback.read_delay[1] && read_before[1] == 2'b01);
    cover (!first && u_traceback.read_delay[1] && read_before[1] == 2'b10);
  end

endmodule
