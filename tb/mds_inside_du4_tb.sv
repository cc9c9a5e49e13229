// Bench top for the project's own runs with the checks bound inside the slice of four distance units

`timescale 1ns / 1ps

module mds_inside_du4_tb;

  mds_du4_tb top ();

  always_comb begin
    bench_pins::clk = top.clk;
    bench_pins::rst_n = top.rst_n;
    bench_pins::scan_en = top.scan_en;
  end

endmodule
