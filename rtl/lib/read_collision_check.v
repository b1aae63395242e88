// Block RAM read during write check

module read_collision_check #(
  parameter MEMORY = "memory"
) (
  input clk,
  input rst,
  input collision,
  input used
);

`ifndef SYNTHESIS
  // Check from the cycle after the first reset, because the registers start
  // with random values.
  reg reset_seen;
  reg checking;
  initial begin
    reset_seen = 1'b0;
    checking = 1'b0;
  end

  always @(posedge clk or posedge rst)
    if (rst)
      reset_seen <= 1'b1;

  always @(posedge clk or posedge rst)
    if (rst)
      checking <= 1'b0;
    else
      checking <= reset_seen;

  // stop when undefined read data is taken
  always @(posedge clk)
    if (checking && collision && used) begin
      $display("ERROR: %t %m: %0s read a word written in the same cycle, and the data is used", $time, MEMORY);
      $stop;
    end
`endif

endmodule
