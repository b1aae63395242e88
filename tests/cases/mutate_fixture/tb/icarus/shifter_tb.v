// Shift register testbench

module shifter_tb;

  reg        clk = 1'b0;
  reg        load = 1'b0;
  reg  [7:0] data = 8'd0;
  wire [7:0] value;
  integer    errors = 0;
  integer    step;

  shifter unit (.clk(clk), .load(load), .data(data), .value(value));

  always #5 clk = !clk;

  initial begin
    // load 3, then expect it to move up one place a cycle
    @(negedge clk);
    load = 1'b1;
    data = 8'd3;
    @(negedge clk);
    load = 1'b0;
    for (step = 0; step < 4; step = step + 1) begin
      if (value !== (8'd3 << step)) begin
        $display("shifter_tb: value %h after %0d shifts, expected %h", value, step, 8'd3 << step);
        errors = errors + 1;
      end
      @(negedge clk);
    end
    $display("shifter_tb: %s", errors ? "FAIL" : "PASS");
    $finish;
  end

endmodule
