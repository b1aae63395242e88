// Shift register

module shifter (
  input  wire       clk,
  input  wire       load,
  input  wire [7:0] data,
  output reg  [7:0] value
);

  always @(posedge clk)
    if (load) value <= data;
    else if (value != 8'd0) value <= (value << 1);

endmodule
