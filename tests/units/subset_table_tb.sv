// Unit bench of vd_subset_table: the write queue in traffic, its drain in reset and its clear
`timescale 1ns / 1ps

module subset_table_tb;

  localparam int DEPTH = 8;
  localparam int RESET_CYCLES = 10;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        tbl_we = 1'b0;
  logic [7:0]  tbl_addr = '0;
  logic [31:0] tbl_data = '0;
  logic        read = 1'b0;
  logic [7:0]  read_address = '0;
  logic [31:0] read_data;

  always #0.5 clk = ~clk;

  vd_subset_table dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .tbl_we       (tbl_we),
    .tbl_addr     (tbl_addr),
    .tbl_data     (tbl_data),
    .read         (read),
    .read_address (read_address),
    .read_data    (read_data)
  );

  int errors = 0;
  int cycle = 0;
  int cases = 0;

  // writes that reach the macro, seen at its pins
  int          macro_writes = 0;
  logic [7:0]  write_address [$];
  logic [31:0] write_entry [$];
  logic        tracking = 1'b0;
  logic        powered = 1'b0;
  int          unknown_at_power_up = 0;

  // The queue count is unknown until the clear at power-up, so the macro
  // enable of the first cycle after that reset may be unknown too. That is
  // counted apart; any other unknown enable is an error.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.u_ram.ce_in === 1'b1 && dut.u_ram.we_in === 1'b1) begin
      macro_writes++;
      if (tracking) begin
        write_address.push_back(dut.u_ram.addr_in);
        write_entry.push_back(dut.u_ram.wd_in);
      end
    end else if (!rst && ($isunknown(dut.u_ram.ce_in) || (dut.u_ram.ce_in && $isunknown(dut.u_ram.we_in)))) begin
      if (powered) begin
        $display("ERROR cycle %0d: macro enable %b, write %b", cycle, dut.u_ram.ce_in, dut.u_ram.we_in);
        errors++;
      end else begin
        unknown_at_power_up++;
      end
    end
  end

  // Gated macro clock: every cycle whose rising edge finds ce_in high must
  // bring a rising edge on the macro's own clock pin. Edges are counted
  // between falling edges, so the order of events inside a time step does
  // not matter.
  int   table_edges = 0;
  int   table_edges_seen = 0;
  int   table_accesses = 0;
  logic table_asked = 1'b0;

  always @(posedge dut.u_ram.clk) begin
    if (dut.u_ram.clk === 1'b1) begin
      table_edges++;
    end
  end

  always @(posedge clk) begin
    table_asked <= dut.u_ram.ce_in === 1'b1;
  end

  always @(negedge clk) begin
    if (table_asked) begin
      table_accesses++;
      if (table_edges == table_edges_seen) begin
        $display("ERROR cycle %0d: macro enabled, no edge on its gated clock pin", cycle);
        $display("FAIL subset_table_tb: table access with its clock gate closed");
        $finish;
      end
    end
    table_edges_seen = table_edges;
  end

  // the table as it should be, and the writes a case expects at the macro
  logic [31:0] model [256];
  logic        model_valid [256];
  logic [7:0]  addresses [$];
  logic [31:0] entries [$];

  // inputs change just after the rising edge
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  // one cycle at the port: a write or not, a read or not
  task automatic port(logic write, logic [7:0] address, logic [31:0] entry, logic reading, logic [7:0] where = '0);
    tbl_we = write;
    tbl_addr = write ? address : 8'($urandom);
    tbl_data = write ? entry : $urandom;
    read = reading;
    read_address = reading ? where : 8'($urandom);
    tick();
  endtask

  task automatic idle(int count);
    repeat (count) port(1'b0, '0, '0, 1'b0);
  endtask

  // Reads back every valid entry through the read port: a read in cycle t
  // gives its entry in cycle t + 2.
  task automatic read_back(string name);
    for (int a = 0; a <= 256; a++) begin
      if (a < 256) begin
        port(1'b0, '0, '0, 1'b1, 8'(a));
      end else begin
        port(1'b0, '0, '0, 1'b0);
      end
      if (a >= 1) begin
        logic [7:0] got;
        got = 8'(a - 1);
        if (model_valid[got]) begin
          if (read_data !== model[got]) begin
            $display("ERROR %s: entry %02x reads %h, expected %h", name, got, read_data, model[got]);
            errors++;
          end
        end
      end
    end
  endtask

  // Compares the writes that reached the macro since tracking began with
  // those the case expects, and puts the expected ones into the model.
  task automatic expect_writes(string name);
    if (write_address.size() != addresses.size()) begin
      $display("ERROR %s: %0d writes reached the macro, expected %0d", name, write_address.size(), addresses.size());
      errors++;
    end
    for (int j = 0; j < addresses.size() && j < write_address.size(); j++) begin
      if (write_address[j] !== addresses[j] || write_entry[j] !== entries[j]) begin
        $display("ERROR %s: write %0d is %02x %h, expected %02x %h", name, j, write_address[j], write_entry[j], addresses[j], entries[j]);
        errors++;
      end
    end
    for (int j = 0; j < addresses.size(); j++) begin
      model[addresses[j]] = entries[j];
      model_valid[addresses[j]] = 1'b1;
    end
    write_address.delete();
    write_entry.delete();
    addresses.delete();
    entries.delete();
    cases++;
  endtask

  task automatic check_empty(string name);
    logic [2:0] distance;
    distance = dut.tail - dut.head;
    if (dut.count !== 4'd0 || distance !== 3'd0) begin
      $display("ERROR %s: queue count %0d, head %0d, tail %0d after reset", name, dut.count, dut.head, dut.tail);
      errors++;
    end
  endtask

  // k writes queued behind reads, then a reset of the given length whose
  // first cycle still has a read. The last write is the one the top can
  // still send: it reaches the port register in the lane's last cycle
  // before reset.
  //
  // The case starts 12 cycles after the previous reset. The clear needs 9
  // cycles of reset in a row, so a reset that follows another one closely
  // drains the queue as a first reset does.
  task automatic queued_at_reset(int k, int length, logic read_in_reset, string name);
    logic [7:0]  base;
    idle(12);
    base = 8'($urandom);
    for (int j = 0; j < k; j++) begin
      addresses.push_back(base + 8'(37 * j));
      entries.push_back($urandom);
    end
    tracking = 1'b1;
    for (int j = 0; j < k; j++) begin
      port(1'b1, addresses[j], entries[j], 1'b1, 8'($urandom));
    end
    port(1'b0, '0, '0, 1'b1, 8'($urandom));
    if (k == DEPTH && dut.count !== 4'(DEPTH)) begin
      $display("ERROR %s: the queue holds %0d before reset", name, dut.count);
      errors++;
    end
    rst = 1'b1;
    port(1'b0, '0, '0, read_in_reset, 8'($urandom));
    repeat (length - 1) port(1'b0, '0, '0, 1'b0);
    rst = 1'b0;
    check_empty(name);
    idle(2);
    tracking = 1'b0;
    expect_writes(name);
  endtask

  // A start state as scan shift can leave it, then a reset of 10 cycles.
  // After it the queue must be empty, and writes behind reads must come out
  // in order.
  task automatic scan_state(int count, string name);
    int k;
    @(negedge clk);
    dut.count = 4'(count);
    dut.head = 3'($urandom);
    dut.tail = 3'($urandom);
    dut.reset_history = 9'($urandom);
    dut.port_write = $urandom_range(1);
    dut.g_entry[0].address_q = 8'($urandom);
    dut.g_entry[3].data_q = $urandom;
    dut.g_entry[7].address_q = 8'($urandom);
    rst = 1'b1;
    tick();
    repeat (RESET_CYCLES - 1) port(1'b0, '0, '0, 1'b0);
    rst = 1'b0;
    check_empty(name);

    // A pop in the clearing cycle still reaches the macro in the next one.
    idle(1);
    write_address.delete();
    write_entry.delete();

    // the drain wrote whatever the queue held, so the table is unknown
    for (int a = 0; a < 256; a++) begin
      model_valid[a] = 1'b0;
    end

    k = 1 + $urandom_range(DEPTH - 1);
    for (int j = 0; j < k; j++) begin
      addresses.push_back(8'($urandom));
      entries.push_back($urandom);
    end
    tracking = 1'b1;
    for (int j = 0; j < k; j++) begin
      port(1'b1, addresses[j], entries[j], 1'b1, 8'($urandom));
    end
    port(1'b0, '0, '0, 1'b1, 8'($urandom));
    if (dut.count !== 4'(k)) begin
      $display("ERROR %s: %0d writes queued, the count reads %0d", name, k, dut.count);
      errors++;
    end
    idle(k + 3);
    tracking = 1'b0;
    expect_writes(name);
  endtask

  initial begin
    for (int a = 0; a < 256; a++) begin
      model_valid[a] = 1'b0;
    end

    // power-up: reset of the minimum length from an unknown queue
    rst = 1'b1;
    repeat (RESET_CYCLES) tick();
    rst = 1'b0;
    check_empty("power-up reset");
    idle(2);
    powered = 1'b1;

    // a full load without reads, one write a cycle
    tracking = 1'b1;
    for (int a = 0; a < 256; a++) begin
      addresses.push_back(8'(a));
      entries.push_back($urandom);
      port(1'b1, 8'(a), entries[$], 1'b0);
    end
    idle(3);
    tracking = 1'b0;
    expect_writes("load");
    read_back("load");

    // Reads win the port: eight writes wait behind reads in every cycle,
    // then leave one per free cycle, also when reads come every other cycle.
    for (int pattern = 0; pattern < 3; pattern++) begin
      addresses.delete();
      entries.delete();
      for (int j = 0; j < DEPTH; j++) begin
        addresses.push_back(8'(17 * j + pattern));
        entries.push_back($urandom);
      end
      tracking = 1'b1;
      for (int j = 0; j < DEPTH; j++) begin
        port(1'b1, addresses[j], entries[j], 1'b1, 8'($urandom));
      end
      repeat (5) port(1'b0, '0, '0, 1'b1, 8'($urandom));
      if (write_address.size() != 0) begin
        $display("ERROR pattern %0d: a write took a read cycle", pattern);
        errors++;
      end
      for (int j = 0; j < 3 * DEPTH; j++) begin
        port(1'b0, '0, '0, pattern == 0 ? 1'b0 : (pattern == 1 ? 1'(j % 2) : 1'(j % 3 != 0)), 8'($urandom));
      end
      tracking = 1'b0;
      expect_writes($sformatf("reads first, pattern %0d", pattern));
    end
    read_back("after queued writes");

    // writes and reads interleaved at random, never more than 8 queued
    addresses.delete();
    entries.delete();
    tracking = 1'b1;
    for (int j = 0; j < 3000; j++) begin
      logic write;
      logic reading;
      write = $urandom_range(3) == 0 && dut.count < 4'(DEPTH - 1);
      reading = $urandom_range(4) != 0;
      if (write) begin
        addresses.push_back(8'($urandom));
        entries.push_back($urandom);
        port(1'b1, addresses[$], entries[$], reading, 8'($urandom));
      end else begin
        port(1'b0, '0, '0, reading, 8'($urandom));
      end
    end
    idle(DEPTH + 3);
    tracking = 1'b0;
    expect_writes("random traffic");
    read_back("random traffic");

    // 0 to 8 writes queued at a reset of 10 cycles, with and without a read
    // in the reset's first cycle, and at longer resets
    for (int k = 0; k <= DEPTH; k++) begin
      queued_at_reset(k, RESET_CYCLES, 1'b1, $sformatf("%0d queued, read in the first reset cycle", k));
      queued_at_reset(k, RESET_CYCLES, 1'b0, $sformatf("%0d queued, no read in reset", k));
    end
    queued_at_reset(DEPTH, RESET_CYCLES + 1, 1'b1, "8 queued, reset of 11 cycles");
    queued_at_reset(DEPTH, RESET_CYCLES + 20, 1'b1, "8 queued, reset of 30 cycles");

    // A second reset 1 to 9 cycles after the first, with no reads, as right
    // after reset in the lane, and every write the top can send between:
    // their write strobes come from the last cycle of the first reset to the
    // second cycle before the second. Each goes to the table, the last one
    // in the first cycle of the second reset.
    for (int gap = 1; gap <= 9; gap++) begin
      idle(12);
      rst = 1'b1;
      repeat (RESET_CYCLES - 1) tick();
      tracking = 1'b1;
      for (int j = 0; j < gap; j++) begin
        addresses.push_back(8'(29 * j + gap));
        entries.push_back($urandom);
        port(1'b1, addresses[$], entries[$], 1'b0);
        rst = 1'b0;
      end
      port(1'b0, '0, '0, 1'b0);
      rst = 1'b1;
      repeat (RESET_CYCLES) tick();
      rst = 1'b0;
      check_empty($sformatf("second reset %0d cycles after the first", gap));
      idle(2);
      tracking = 1'b0;
      expect_writes($sformatf("second reset %0d cycles after the first", gap));
    end
    // The same with reads in every cycle between the resets, so that the
    // writes are still queued when the second reset comes: they drain in it.
    for (int gap = 1; gap <= 9; gap++) begin
      idle(12);
      rst = 1'b1;
      repeat (RESET_CYCLES - 1) tick();
      tracking = 1'b1;
      for (int j = 0; j < gap; j++) begin
        if (j < DEPTH) begin
          addresses.push_back(8'(31 * j + gap + 100));
          entries.push_back($urandom);
          port(1'b1, addresses[$], entries[$], 1'b1, 8'($urandom));
        end else begin
          port(1'b0, '0, '0, 1'b1, 8'($urandom));
        end
        rst = 1'b0;
      end
      port(1'b0, '0, '0, 1'b1, 8'($urandom));
      rst = 1'b1;
      port(1'b0, '0, '0, 1'b1, 8'($urandom));
      idle(RESET_CYCLES - 1);
      rst = 1'b0;
      check_empty($sformatf("second reset %0d cycles after the first, writes behind reads", gap));
      idle(2);
      tracking = 1'b0;
      expect_writes($sformatf("second reset %0d cycles after the first, writes behind reads", gap));
    end
    read_back("after the resets");

    // every count a scan shift can leave, and random pointers and history
    for (int count = 0; count < 16; count++) begin
      repeat (4) scan_state(count, $sformatf("scan state with count %0d", count));
    end
    read_back("after the scan states");

    $display("subset table: %0d cases, %0d macro writes", cases, macro_writes);
    $display("gated clock: %0d table accesses checked", table_accesses);
    if (table_accesses == 0) begin
      $display("ERROR no table access reached the gated clock check");
      errors++;
    end
    if (unknown_at_power_up != 0) begin
      $display("note: macro enable unknown in %0d cycles after the power-up reset", unknown_at_power_up);
    end
    if (errors == 0) begin
      $display("PASS subset_table_tb");
    end else begin
      $display("FAIL subset_table_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
