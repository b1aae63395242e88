// First word after an ingress link reset
`timescale 1ps / 1ps

module ingress_reset_tb;

  // clocks
  reg core_clk = 1'b0;
  reg rx_clk   = 1'b0;

  always #5333 core_clk = ~core_clk;
  always #2000 rx_clk = ~rx_clk;

  // rx domain sequence of clock_reset
  reg       rx_hold = 1'b1;
  reg [1:0] release_stages;
  reg [1:0] view_stages;

  always @(posedge rx_clk or posedge rx_hold)
    if (rx_hold)
      release_stages <= 2'b11;
    else
      release_stages <= {release_stages[0], 1'b0};

  always @(posedge core_clk or posedge rx_hold)
    if (rx_hold)
      view_stages <= 2'b11;
    else
      view_stages <= {view_stages[0], release_stages[1]};

  wire rst_rx      = release_stages[1];
  wire rx_in_reset = view_stages[1];

  // send a count, one bit per lane and bit time, from the middle of each bit time
  reg  [15:0] pattern = 16'd0;
  reg         rx_d0   = 1'b0;
  reg         rx_d1   = 1'b0;
  integer     bit_time = 0;

  always @(rx_clk) begin
    #1000;
    rx_d0    = pattern[bit_time % 16];
    rx_d1    = ~pattern[bit_time % 16];
    bit_time = bit_time + 1;
    if (bit_time % 16 == 0)
      pattern = pattern + 16'd1;
  end

  // unit under test
  reg          rst = 1'b1;
  wire         rx_reset_request;
  wire [1:0]   event_valid;
  wire [143:0] event_data;
  wire         release_valid;
  wire [55:0]  release_data;
  wire         up;
  wire [31:0]  status;
  wire [5:0]   stat_increment;

  // take each head with a registered one-cycle pulse, as steering does, and leave it alone until it clears
  reg  [2:0]   taken_1 = 3'd0;
  reg  [2:0]   taken_2 = 3'd0;
  reg  [2:0]   taken_3 = 3'd0;
  wire [2:0]   take = {release_valid, event_valid} & ~(taken_1 | taken_2 | taken_3);

  always @(posedge core_clk) begin
    taken_1 <= take;
    taken_2 <= taken_1;
    taken_3 <= taken_2;
  end

  ingress_link dut (
    .clk              (core_clk),
    .rst              (rst),
    .rx_clk           (rx_clk),
    .rst_rx           (rst_rx),
    .rx_in_reset      (rx_in_reset),
    .rx_d0            (rx_d0),
    .rx_d1            (rx_d1),
    .rx_reset_request (rx_reset_request),
    .enable           (1'b1),
    .event_valid      (event_valid),
    .event_ready      (taken_1[1:0]),
    .event_data       (event_data),
    .release_valid    (release_valid),
    .release_ready    (taken_1[2]),
    .release_data     (release_data),
    .up               (up),
    .status           (status),
    .stat_increment   (stat_increment)
  );

  // count edges from the one at which rst_rx falls, which counts as edge 0
  integer rx_edges   = 0;
  integer core_edges = 0;
  integer word_edge  = -1;
  integer read_edge  = -1;
  reg     counting   = 1'b0;

  always @(posedge rx_clk) begin
    #1 rx_edges = rx_edges + 1;
    if (counting && dut.rx_word_valid && word_edge < 0)
      word_edge = rx_edges;
  end

  always @(posedge core_clk) begin
    #1 core_edges = core_edges + 1;
    if (counting && dut.word_valid && read_edge < 0)
      read_edge = core_edges;
  end

  always @(negedge rst_rx) begin
    rx_edges   = -1;
    core_edges = 0;
  end

  integer trial;
  integer failures = 0;

  initial begin
    #20000 rx_hold = 1'b0;
    @(posedge core_clk);
    #100 rst = 1'b0;

    // reset the rx domain at several phases against both clocks
    for (trial = 0; trial < 16; trial = trial + 1) begin
      #(100000 + 700 * trial) rx_hold = 1'b1;
      counting  = 1'b0;
      word_edge = -1;
      read_edge = -1;
      #40000 rx_hold = 1'b0;
      counting = 1'b1;
      wait (!rst_rx);
      #200000;
      $display("ingress_reset: trial %0d, first word written at rx_clk edge %0d, read by the core after core_clk edge %0d, state %0d",
               trial, word_edge, read_edge, status[31:28]);
      if (word_edge != 4 || read_edge != 6)
        failures = failures + 1;
    end

    if (failures != 0)
      $fatal(1, "ingress_reset: FAIL, %0d of 16 trials wrong", failures);
    $display("ingress_reset: passed, 16 trials");
    $finish;
  end

endmodule
