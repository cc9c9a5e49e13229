// Bench top that records the slice's ports for the layout's power test

`timescale 1ns / 1ps

module mds_ports_tb;

  mds_tb bench ();

  // The window starts after reset and configuration, so that it holds events in steady flow.
  string   file = "ports.vcd";
  realtime from_ns = 0;
  real     value;

  initial begin
    if ($value$plusargs("vcd=%s", file)) begin end
    if ($value$plusargs("vcd_from_ns=%f", value)) from_ns = value;
    $dumpfile(file);
    $dumpvars(1, bench.dut);
    $dumpoff;
    #(from_ns);
    $dumpon;
  end

endmodule
