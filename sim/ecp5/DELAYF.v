// Input delay model
`timescale 1ps / 1ps

module DELAYF (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  localparam TAP_PS = 25;

  // delay taps
  // LOADN low loads DEL_VALUE. Each falling edge of MOVE moves one tap, up for
  // DIRECTION low and down for DIRECTION high, and stops at 0 and 127 with CFLAG set.
  reg [6:0] tap;
  reg       limit;

  initial begin
    tap = DEL_VALUE;
    limit = 1'b0;
  end

  always @(negedge MOVE or negedge LOADN)
    if (!LOADN) begin
      tap <= DEL_VALUE;
      limit <= 1'b0;
    end else if (DIRECTION) begin
      limit <= tap == 7'd0;
      if (tap != 7'd0)
        tap <= tap - 7'd1;
    end else begin
      limit <= tap == 7'd127;
      if (tap != 7'd127)
        tap <= tap + 7'd1;
    end

  assign CFLAG = limit;

  wire input_seen = A;

  // use the cycle-based form in Verilator, unless a testbench with timing asks for the delay
`ifdef VERILATOR
`ifndef DELAYF_TIMED
`define DELAYF_CYCLE_BASED
`endif
`endif

`ifdef DELAYF_CYCLE_BASED
  // The testbench computes the delayed and sampled value at every edge of the
  // capture clock, because a cycle-based model has no time between edges.
  reg delayed_drive;

  initial delayed_drive = 1'b0;

  assign Z = delayed_drive;
`else
  reg delayed;

  always @(A)
    delayed <= #(tap * TAP_PS) A;

  assign Z = delayed;
`endif
`undef DELAYF_CYCLE_BASED

endmodule
