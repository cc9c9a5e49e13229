// Paced bench top with the slice built for four distance units

`timescale 1ns / 1ps

module mds_paced_du4_tb;

  mds_paced_tb #(.DISTANCE_UNITS(4)) paced ();

endmodule
