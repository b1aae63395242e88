// Lock table credit sender

module lock_credit_sender #(
  parameter WIDTH = 31
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             in_valid,
  output reg              in_ready,
  input  wire [WIDTH-1:0] in_data,
  output reg              out_valid,
  output reg  [WIDTH-1:0] out_data,
  input  wire             out_credit
);

  // Take a request in any cycle in which valid and ready are both high, and
  // send it on as a one-cycle pulse against one of four credits.
  reg       credit_in;
  reg [2:0] credits;

  wire       take         = in_valid && in_ready;
  wire [2:0] credits_next = credits - {2'd0, take} + {2'd0, credit_in};

  always @(posedge clk or posedge rst)
    if (rst) begin
      credit_in <= 1'b0;
      credits   <= 3'd4;
      in_ready  <= 1'b0;
      out_valid <= 1'b0;
      out_data  <= {WIDTH{1'b0}};
    end else begin
      credit_in <= out_credit;
      credits   <= credits_next;
      in_ready  <= credits_next != 3'd0;
      out_valid <= take;
      if (take)
        out_data <= in_data;
    end

endmodule
