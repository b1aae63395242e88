// Lock release credit buffer

module lock_credit_adapter (
  input  wire        clk,
  input  wire        rst,

  input  wire        in_valid,
  input  wire [19:0] in_flow,
  output reg         in_credit,

  output wire        release_valid,
  input  wire        release_ready,
  output wire [19:0] release_flow
);

  // Hold the releases the arbiter sends against its four credits and hand
  // one credit back for each release the lock table takes.
  wire empty;
  wire take = release_valid && release_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  dispatch_fifo #(.WIDTH(20), .DEPTH_LOG2(2)) buffer (
    .clk       (clk),
    .rst       (rst),
    .push      (in_valid),
    .push_data (in_flow),
    .pop       (take),
    .empty     (empty),
    .head      (release_flow),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign release_valid = !empty;

  always @(posedge clk or posedge rst)
    if (rst)
      in_credit <= 1'b0;
    else
      in_credit <= take;

`ifndef SYNTHESIS
  // check that the sender keeps to its credits
  reg reset_seen;
  reg checking;
  initial begin
    reset_seen = 1'b0;
    checking   = 1'b0;
  end

  always @(posedge clk or posedge rst)
    if (rst)
      reset_seen <= 1'b1;

  always @(posedge clk or posedge rst)
    if (rst)
      checking <= 1'b0;
    else
      checking <= reset_seen;

  always @(posedge clk)
    if (checking && in_valid && !take && buffer.count == 3'd4) begin
      $display("ERROR: %t lock_credit_adapter: lock release sent without a credit", $time);
      $stop;
    end
`endif

endmodule
