// Staging unit bench: drives the ports from a stimulus file and logs every record
module staging_tb;
  import vd_pkg::*;

  localparam int MAX_CYCLES = 200000;

  // stimulus line: end [131], rst_n, smp_valid, smp_flush, cfg_load [127],
  // cfg_clip [126:120], cfg_alpha [119:96], smp_data [95:0]
  logic [131:0] stimulus [0:MAX_CYCLES-1];

  logic             clk;
  logic             rst_n;
  logic             smp_valid;
  logic             smp_flush;
  logic [95:0]      smp_data;
  logic             cfg_load;
  logic [23:0]      cfg_alpha;
  logic [BM_W-1:0]  cfg_clip;

  logic [3:0]             rec_valid;
  logic [3:0]             rec_slot;
  logic [3:0]             rec_first;
  logic [3:0]             rec_last;
  logic [3:0]             rec_warm;
  logic [3:0]             rec_align;
  logic [3:0][REC_W-1:0]  rec_data;
  logic [3:0]             scan_out;

  vd_staging dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_flush  (smp_flush),
    .smp_data   (smp_data),
    .cfg_load   (cfg_load),
    .cfg_alpha  (cfg_alpha),
    .cfg_clip   (cfg_clip),
    .rec0_valid (rec_valid[0]),
    .rec0_slot  (rec_slot[0]),
    .rec0_first (rec_first[0]),
    .rec0_last  (rec_last[0]),
    .rec0_warm  (rec_warm[0]),
    .rec0_align (rec_align[0]),
    .rec0_data  (rec_data[0]),
    .rec1_valid (rec_valid[1]),
    .rec1_slot  (rec_slot[1]),
    .rec1_first (rec_first[1]),
    .rec1_last  (rec_last[1]),
    .rec1_warm  (rec_warm[1]),
    .rec1_align (rec_align[1]),
    .rec1_data  (rec_data[1]),
    .rec2_valid (rec_valid[2]),
    .rec2_slot  (rec_slot[2]),
    .rec2_first (rec_first[2]),
    .rec2_last  (rec_last[2]),
    .rec2_warm  (rec_warm[2]),
    .rec2_align (rec_align[2]),
    .rec2_data  (rec_data[2]),
    .rec3_valid (rec_valid[3]),
    .rec3_slot  (rec_slot[3]),
    .rec3_first (rec_first[3]),
    .rec3_last  (rec_last[3]),
    .rec3_warm  (rec_warm[3]),
    .rec3_align (rec_align[3]),
    .rec3_data  (rec_data[3]),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #500 clk = ~clk;
  end

  // Gated buffer ports, write ports 0 to 7 and read ports 8 to 15. A port
  // enabled at a rising edge must see a rising edge on the macro's own clock
  // pin. Edges are counted from one falling edge to the next, so the order
  // of events inside a time step does not matter.
  int                log_file;
  logic [15:0]       port_closed;
  logic [15:0][31:0] port_accesses;

  for (genvar port = 0; port < 16; port++) begin : g_port
    logic enable;
    logic pin;
    logic asked = 1'b0;
    logic closed = 1'b0;
    int   cycle = -1;
    int   edges = 0;
    int   edges_seen = 0;
    int   accesses = 0;

    if (port < 8) begin : g_write
      assign enable = dut.u_buffer.g_ram[port].u_ram.wen_in;
      assign pin = dut.u_buffer.g_ram[port].u_ram.wclk;
    end else begin : g_read
      assign enable = dut.u_buffer.g_ram[port - 8].u_ram.ren_in;
      assign pin = dut.u_buffer.g_ram[port - 8].u_ram.rclk;
    end

    always @(posedge pin) begin
      if (pin === 1'b1) begin
        edges++;
      end
    end

    // Cycles are numbered as in the main loop. They are counted on rising
    // edges, because Icarus sees a falling edge when clk leaves x at time 0.
    always @(posedge clk) begin
      asked <= enable === 1'b1;
      cycle <= cycle + 1;
    end

    always @(negedge clk) begin
      if (asked) begin
        accesses++;
        if (edges == edges_seen && !closed) begin
          closed = 1'b1;
          $fdisplay(log_file, "G %0d %s %0d", cycle, port < 8 ? "write" : "read", port % 8);
        end
      end
      edges_seen = edges;
    end

    assign port_closed[port] = closed;
    assign port_accesses[port] = accesses;
  end

  // Outputs are sampled and the next inputs applied at the falling edge, so
  // that line n of the stimulus sits on the ports in cycle n.
  initial begin
    string stim_path;
    string log_path;
    int    cycle;
    int    unknown;
    int    records;

    if (!$value$plusargs("stim=%s", stim_path)) begin
      $fatal(1, "no +stim=");
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "no +log=");
    end
    for (int i = 0; i < MAX_CYCLES; i++) begin
      stimulus[i] = '0;
    end
    $readmemh(stim_path, stimulus);
    log_file = $fopen(log_path, "w");
    if (log_file == 0) begin
      $fatal(1, "cannot write %s", log_path);
    end

    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_flush = 1'b0;
    smp_data = '0;
    cfg_load = 1'b0;
    cfg_alpha = '0;
    cfg_clip = '1;
    unknown = 0;
    records = 0;

    for (cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      @(negedge clk);

      // control outputs must be known once the first reset has passed
      if (cycle > 4 && (^{rec_valid, scan_out}) === 1'bx) begin
        unknown++;
        $fdisplay(log_file, "X %0d", cycle);
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (rec_valid[lane] === 1'b1) begin
          if ((^{rec_slot[lane], rec_first[lane], rec_last[lane], rec_warm[lane], rec_align[lane]}) === 1'bx) begin
            unknown++;
            $fdisplay(log_file, "X %0d", cycle);
          end
          $fdisplay(log_file, "R %0d %0d %0d %0d %0d %0d %0d %h", cycle, lane, rec_slot[lane], rec_first[lane],
                    rec_last[lane], rec_warm[lane], rec_align[lane], rec_data[lane]);
          records++;
        end
      end

      // A gated access found at this falling edge stops the run here or at
      // the next one, as the port checks run in any order with this loop.
      if (stimulus[cycle][131] || port_closed != '0) begin
        break;
      end
      rst_n = stimulus[cycle][130];
      smp_valid = stimulus[cycle][129];
      smp_flush = stimulus[cycle][128];
      cfg_load = stimulus[cycle][127];
      cfg_clip = stimulus[cycle][120 +: BM_W];
      cfg_alpha = stimulus[cycle][96 +: 24];
      smp_data = stimulus[cycle][95:0];
    end

    $fdisplay(log_file, "A %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
              port_accesses[0], port_accesses[1], port_accesses[2], port_accesses[3],
              port_accesses[4], port_accesses[5], port_accesses[6], port_accesses[7],
              port_accesses[8], port_accesses[9], port_accesses[10], port_accesses[11],
              port_accesses[12], port_accesses[13], port_accesses[14], port_accesses[15]);
    $fdisplay(log_file, "E %0d %0d %0d", cycle, records, unknown);
    $fclose(log_file);
    $finish;
  end

endmodule
