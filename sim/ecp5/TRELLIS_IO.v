// I/O buffer cell model for the netlist run
`timescale 1ps / 1ps

module TRELLIS_IO (
  inout  B,
  input  I,
  input  T,
  output O
);

  parameter DIR = "INPUT";

  // drive the pad while T is low, unless the buffer is an input
  assign B = DIR != "INPUT" && !T ? I : 1'bz;
  assign O = B;

endmodule
