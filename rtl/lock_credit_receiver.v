// Lock table credit receiver

module lock_credit_receiver #(
  parameter WIDTH = 13
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             in_valid,
  input  wire [WIDTH-1:0] in_data,
  output reg              in_credit,
  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  // capture the pulses
  reg             valid_in;
  reg [WIDTH-1:0] data_in;

  always @(posedge clk or posedge rst)
    if (rst) begin
      valid_in <= 1'b0;
      data_in  <= {WIDTH{1'b0}};
    end else begin
      valid_in <= in_valid;
      data_in  <= in_data;
    end

  // Queue one entry per credit that the sender holds, pass the captured
  // entry straight on when the queue is empty, and return a credit with each
  // entry taken. Offer nothing in the cycle after a take, because a slice
  // takes a decision ahead of its grants and would otherwise starve them.
  wire             empty;
  wire [WIDTH-1:0] stored_head;
  wire             take = out_valid && out_ready;

  assign out_valid = (!empty || valid_in) && !in_credit;
  assign out_data  = empty ? data_in : stored_head;

  dispatch_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(2)) waiting (
    .clk       (clk),
    .rst       (rst),
    .push      (valid_in && !(take && empty)),
    .push_data (data_in),
    .pop       (take && !empty),
    .empty     (empty),
    .head      (stored_head),
    .count     ()
  );

  always @(posedge clk or posedge rst)
    if (rst)
      in_credit <= 1'b0;
    else
      in_credit <= take;

endmodule
