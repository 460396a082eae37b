// Slice testbench with a waveform dump that opens at the power window's start
`timescale 1ns / 1ps

module stage_power_window;

  naos_vd_tb bench ();

  real start_ns;
  string dump;

  // The first values are written at the end of the start's time step, so
  // changes at the start itself count as history and those at the end count
  // as toggles.
  initial begin
    if (!$value$plusargs("dump_start_ns=%f", start_ns)) start_ns = 0.0;
    if (!$value$plusargs("dump=%s", dump)) dump = "activity.vcd";
    #(start_ns);
    $dumpfile(dump);
    $dumpvars;
  end

endmodule
