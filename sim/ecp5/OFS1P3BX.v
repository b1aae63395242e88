// Output flip-flop model with preset
`timescale 1ps / 1ps

module OFS1P3BX (
  input      SCLK,
  input      PD,
  input      SP,
  input      D,
  output reg Q
);

  parameter GSR = "ENABLED";

  // start set, as the global set leaves it after configuration
  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD)
    if (PD)
      Q <= 1'b1;
    else if (SP)
      Q <= D;

endmodule
