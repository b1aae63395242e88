// Fabric models of IO primitives for out-of-context runs

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output wire Z,
  output wire CFLAG
);
  assign Z     = A;
  assign CFLAG = LOADN & MOVE & DIRECTION;
endmodule

module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  output wire Z
);
  assign Z = A;
endmodule

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= D;
      Q1 <= ~D;
    end
endmodule

// An SDR output through ODDRX1F has both halves equal, which an XOR would turn into a constant.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output reg  Q
);
  always @(posedge SCLK or posedge RST)
    if (RST)
      Q <= 1'b0;
    else
      Q <= D0 | D1;
endmodule

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire D3,
  input  wire D2,
  input  wire D1,
  input  wire D0,
  output reg  Q
);
  reg [3:0] word;

  // take the word on the slow clock and send it on the edge clock
  always @(posedge SCLK or posedge RST)
    if (RST)
      word <= 4'd0;
    else
      word <= {D3, D2, D1, D0};

  always @(posedge ECLK or posedge RST)
    if (RST)
      Q <= 1'b0;
    else
      Q <= ^word;
endmodule

module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire PD,
  input  wire SP,
  input  wire D,
  output reg  Q
);
  always @(posedge SCLK or posedge PD)
    if (PD)
      Q <= 1'b1;
    else if (SP)
      Q <= D;
endmodule

module BB (
  input  wire I,
  input  wire T,
  output wire O,
  inout  wire B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
