// Subset table of point labels and levels, with its queue of configuration writes
//
// The traceback reads the table on fixed cycles and always wins the port.
// Configuration writes wait in an eight-entry queue and go to the macro,
// oldest first, in cycles without a read. The top admits table beats at a
// spacing under which the queue never fills.
// While the lane's reset holds the tracebacks, the queue goes on draining
// into the macro, and after CLEAR_DELAY cycles of reset it is cleared, which
// also mends a state that scan shift left; so a write in flight at reset
// lands in every lane or in none.
module vd_subset_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        tbl_we,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_data,

  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  // port register
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_data;

  // Not gated by reset: the table write of the first beat after reset reaches
  // this register in the lane's last reset cycle, and the queue takes it in the
  // next one. The top clears tbl_we while it is in reset itself.
  always_ff @(posedge clk) begin
    port_write <= tbl_we;
    port_address <= tbl_addr;
    port_data <= tbl_data;
  end

  // Reset clears the queue only once it has held for CLEAR_DELAY cycles in a
  // row: by then the at most 8 queued writes have gone to the macro, one in
  // each cycle after the first, since the tracebacks read nothing in reset.
  localparam int CLEAR_DELAY = 9;

  logic [CLEAR_DELAY-1:0] reset_history;
  logic                   clear;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[CLEAR_DELAY-2:0], rst};
  end

  assign clear = rst && &reset_history;

  // write queue
  logic [2:0]             head;
  logic [2:0]             tail;
  logic [3:0]             count;
  logic                   push;
  logic                   pop;
  logic [7:0][7:0]        queue_address;
  logic [7:0][31:0]       queue_data;

  assign push = port_write && count != 4'd8;
  assign pop = count != 4'd0 && !read;

  always_ff @(posedge clk) begin
    if (clear) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
    end else begin
      head <= head + 3'(pop);
      tail <= tail + 3'(push);
      count <= count + 4'(push) - 4'(pop);
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        entry_clk;
    logic [7:0]  address_q;
    logic [31:0] data_q;

    vd_clock_gate u_gate (
      .clk     (clk),
      .en      (push && tail == 3'(entry)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address_q <= port_address;
      data_q <= port_data;
    end

    assign queue_address[entry] = address_q;
    assign queue_data[entry] = data_q;
  end

  // macro inputs
  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] data_q;
  logic        data_clk;

  always_ff @(posedge clk) begin
    enable_q <= read || pop;
    write_q <= !read;
    address_q <= read ? read_address : queue_address[head];
  end

  vd_clock_gate u_data_gate (
    .clk     (clk),
    .en      (pop),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= queue_data[head];
  end

  // macro clock, gated by the registered chip enable
  logic ram_clk;

  vd_clock_gate u_ram_gate (
    .clk     (clk),
    .en      (enable_q),
    .test_en (scan_en),
    .gclk    (ram_clk)
  );

  fakeram7_256x32 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (data_q),
    .rd_out  (read_data)
  );

endmodule
