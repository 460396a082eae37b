// Survivor memory against a mutant of it, as the traceback uses them
module survivor_read (
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [55:0] write_data
);

  logic [63:0] reference_data;
  logic [63:0] mutant_data;

  vd_survivor_mem u_reference (
    .clk        (clk),
    .rst        (rst),
    .write      (write),
    .read       (read),
    .address    (address),
    .write_data (write_data),
    .read_data  (reference_data)
  );

  vd_survivor_mem_mutant u_mutant (
    .clk        (clk),
    .rst        (rst),
    .write      (write),
    .read       (read),
    .address    (address),
    .write_data (write_data),
    .read_data  (mutant_data)
  );

  // One word at any address stands for all of them. The register has no
  // start value and holds it.
  logic [7:0] watched;

  always_ff @(posedge clk) begin
    watched <= watched;
  end

  // common start
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_reference.u_ram.mem[watched] == u_mutant.u_ram.mem[watched]);
      assume (u_reference.u_ram.rd_out == u_mutant.u_ram.rd_out);
      assume (u_reference.enable_q == u_mutant.enable_q);
      assume (u_reference.write_q == u_mutant.write_q);
      assume (u_reference.address_q == u_mutant.address_q);
    end
  end

  // The traceback never reads a survivor memory in a cycle in which the
  // add-compare-select writes it (traceback_reads.sby proves this).
`ifndef ANY_ACCESS
  always_comb begin
    assume (!(write && read));
  end
`endif

  // The traceback takes the word two cycles after its read, unless a reset
  // came between (read_delay in vd_traceback).
  logic [1:0]      asked = 2'b00;
  logic [1:0][7:0] asked_address;

  always_ff @(posedge clk) begin
    asked <= {asked[0], read} & {2{!rst}};
    asked_address <= {asked_address[0], address};
  end

  always_comb begin
    assert (u_reference.u_ram.mem[watched] == u_mutant.u_ram.mem[watched]);
    if (asked[1] && asked_address[1] == watched) begin
      assert (reference_data == mutant_data);
    end
  end

  // The checked read can carry data, and the mutant's read register does
  // differ in other cycles.
  always_comb begin
    cover (asked[1] && asked_address[1] == watched && reference_data != '0);
    cover (reference_data != mutant_data);
  end

endmodule
