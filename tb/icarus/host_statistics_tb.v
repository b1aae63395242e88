// Statistics counters at their worst increment rate
`timescale 1ns / 1ps

module host_statistics_tb;

  parameter COUNT_BITS = 8;
  parameter COUNTERS   = 126;
  parameter SEED       = 1;

  localparam LATENCY  = 5;

  // Host counter reads come at least 12 core cycles apart, because each needs six qspi_sclk rising edges and the
  // edge detector sees at most one edge in two core cycles.
  localparam READ_SPACING = 12;

  reg                 clk = 1'b0;
  reg                 rst = 1'b1;
  reg  [COUNTERS-1:0] increment = {COUNTERS{1'b0}};
  reg                 read_valid = 1'b0;
  reg  [6:0]          read_index = 7'd0;
  wire [31:0]         read_value;

  host_statistics #(
    .COUNTERS   (COUNTERS),
    .COUNT_BITS (COUNT_BITS)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .increment  (increment),
    .read_valid (read_valid),
    .read_index (read_index),
    .read_value (read_value)
  );

  always #5 clk = !clk;

  // reference counts of the increments taken so far
  reg [31:0] expected [0:COUNTERS-1];
  integer    counter;

  always @(posedge clk)
    for (counter = 0; counter < COUNTERS; counter = counter + 1)
      if (rst)
        expected[counter] <= 32'd0;
      else if (increment[counter])
        expected[counter] <= expected[counter] + 1'b1;

  // stimulus modes
  localparam ALL_EVERY_CYCLE = 0;
  localparam RANDOM_HALF     = 1;
  localparam RANDOM_SPARSE   = 2;
  localparam SOME_EVERY_CYCLE = 3;

  integer mode = ALL_EVERY_CYCLE;
  integer seed = SEED;

  always @(posedge clk) begin
    #1;
    for (counter = 0; counter < COUNTERS; counter = counter + 1)
      case (mode)
        ALL_EVERY_CYCLE:  increment[counter] = 1'b1;
        RANDOM_HALF:      increment[counter] = $random(seed) & 1;
        RANDOM_SPARSE:    increment[counter] = ($random(seed) & 15) == 0;
        SOME_EVERY_CYCLE: increment[counter] = counter % 3 == 0 || ($random(seed) & 3) == 0;
        default:          increment[counter] = 1'b0;
      endcase
  end

  // host reads and their checks
  integer reads = 0;
  integer failures = 0;
  reg [31:0] snapshot;

  task read_counter(input [6:0] index);
    begin
      @(posedge clk);
      #2;
      read_valid = 1'b1;
      read_index = index;
      @(posedge clk);
      snapshot = expected[index];
      #2;
      read_valid = 1'b0;
      repeat (LATENCY - 1) @(posedge clk);
      #2;
      reads = reads + 1;
      if (read_value !== snapshot) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("host_statistics_tb: at %0t ns counter %0d reads %0d, expected %0d", $time, index, read_value,
                   snapshot);
      end
      repeat (READ_SPACING - LATENCY - 1) @(posedge clk);
    end
  endtask

  task read_burst(input integer count, input integer spacing);
    integer step;
    begin
      for (step = 0; step < count; step = step + 1) begin
        read_counter({$random(seed)} % COUNTERS);
        repeat (spacing) @(posedge clk);
      end
    end
  endtask

  // read counters the sweep has just visited or is about to visit, so that their updates overlap
  task read_near_sweep(input integer count);
    integer step;
    begin
      for (step = 0; step < count; step = step + 1) begin
        @(negedge clk);
        read_counter((dut.sweep_index + COUNTERS + 2 - step % 7) % COUNTERS);
      end
    end
  endtask

  task read_all;
    integer index;
    begin
      for (index = 0; index < COUNTERS; index = index + 1)
        read_counter(index);
    end
  endtask

  // move the stored high bits of one counter close to the wrap, while no slot of it is in flight
  task near_wrap(input [6:0] index);
    reg [31:0] stored;
    reg [31:0] raised;
    begin
      wait (dut.sweep_index == (index + 55) % COUNTERS && !read_valid);
      @(negedge clk);
      stored = dut.memory[index];
      raised = stored | (32'hFFFFFFFF << COUNT_BITS);
      dut.memory[index] = raised;
      expected[index] = expected[index] + (raised - stored);
    end
  endtask

  initial begin
    $display("host_statistics_tb: %0d counters, %0d-bit low counts, seed %0d", COUNTERS, COUNT_BITS, SEED);
    repeat (4) @(posedge clk);
    #3 rst = 1'b0;

    // every counter every cycle, reads as close as they can come
    $display("host_statistics_tb: every counter incremented every cycle, reads every %0d cycles", READ_SPACING);
    mode = ALL_EVERY_CYCLE;
    read_burst(200, 0);

    $display("host_statistics_tb: reads of counters next to the sweep");
    read_near_sweep(300);

    // every counter every cycle, with reads spaced as a 15 MHz host spaces them
    $display("host_statistics_tb: every counter every cycle, reads every 48 cycles");
    read_burst(100, 36);

    // random rates
    $display("host_statistics_tb: random increments, reads every %0d cycles", READ_SPACING);
    mode = RANDOM_HALF;
    read_burst(200, 0);
    mode = RANDOM_SPARSE;
    read_burst(200, 0);
    mode = SOME_EVERY_CYCLE;
    read_burst(200, 0);

    // 32-bit wrap
    $display("host_statistics_tb: counters 0, 57 and %0d across the 32-bit wrap", COUNTERS - 1);
    mode = ALL_EVERY_CYCLE;
    near_wrap(0);
    near_wrap(57);
    near_wrap(COUNTERS - 1);
    read_burst(200, 0);
    read_all;

    // a reset in full traffic, with reads from right after it
    $display("host_statistics_tb: core reset under full traffic");
    @(posedge clk);
    #3 rst = 1'b1;
    repeat (3) @(posedge clk);
    #3 rst = 1'b0;
    read_burst(200, 0);

    // quiet, then every counter once
    $display("host_statistics_tb: increments stop, every counter read");
    mode = -1;
    repeat (300) @(posedge clk);
    read_all;

    $display("host_statistics_tb: %0d reads, %0d wrong", reads, failures);
    if (failures != 0)
      $fatal(1, "host_statistics_tb: FAIL");
    $display("host_statistics_tb: PASS");
    $finish;
  end

endmodule
