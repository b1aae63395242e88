// Dispatch register copy timing
`timescale 1ns / 1ps

module host_registers_tb;

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg         qspi_sclk = 1'b0;
  reg         qspi_cs_n = 1'b1;
  reg  [3:0]  qspi_io = 4'd0;
  wire [3:0]  qspi_io_out;
  wire [3:0]  qspi_io_oe;
  wire        config_write;
  wire [5:0]  config_address;
  wire [29:0] config_data;
  wire        dispatch_write;

  host_port host (
    .clk                    (clk),
    .rst                    (rst),
    .qspi_sclk              (qspi_sclk),
    .qspi_cs_n              (qspi_cs_n),
    .qspi_io_in             (qspi_io),
    .qspi_io_out            (qspi_io_out),
    .qspi_io_oe             (qspi_io_oe),
    .host_irq_n             (),
    .status_pins            (),
    .ingress_enable         (),
    .config_write           (config_write),
    .config_address         (config_address),
    .config_data            (config_data),
    .dispatch_write         (dispatch_write),
    .core_reset_request     (),
    .rx_reset_request       (),
    .tx_reset_request       (),
    .sram_reset_request     (),
    .context_valid          (),
    .context_acknowledge_in (2'd0),
    .context_command        (),
    .context_flow           (),
    .context_data           (),
    .context_done_in        (2'd0),
    .context_read_data_in   (72'd0),
    .context_status_in      (32'd0),
    .ingress_up_in          (8'd0),
    .ingress_status_in      (256'd0),
    .egress_up_in           (4'd0),
    .bank_ready_in          (2'd0),
    .plls_locked_in         (1'b0),
    .outstanding_in         (192'd0),
    .stat_increment_in      (126'd0)
  );

  wire [23:0]  watchdog_ticks;
  wire [127:0] credit_limit;
  wire [3:0]   dispatch_weighted;
  wire [23:0]  dispatch_guard;
  wire [15:0]  dispatch_strict;
  wire         weight_write;
  wire [3:0]   weight_dest;
  wire [7:0]   weight_value;

  config_copy #(.TIMEOUTS(0), .CAPS(0), .CREDITS(1), .WATCHDOG(1), .DISPATCH(1)) copy (
    .clk               (clk),
    .rst               (rst),
    .write             (config_write),
    .address           (config_address),
    .data              (config_data),
    .dispatch_write    (dispatch_write),
    .timeout_ticks     (),
    .watchdog_ticks    (watchdog_ticks),
    .credit_limit      (credit_limit),
    .dest_slot_cap     (),
    .dest_handle_cap   (),
    .dispatch_weighted (dispatch_weighted),
    .dispatch_guard    (dispatch_guard),
    .dispatch_strict   (dispatch_strict),
    .dispatch_weight_write (weight_write),
    .dispatch_weight_dest  (weight_dest),
    .dispatch_weight_value (weight_value)
  );

  // The arbiter keeps the weights in a table behind the copy's write port, so
  // model its contents as a port would show them, from the cycle of the write.
  reg [127:0] weight_kept;
  reg [127:0] dispatch_weight;

  always @(posedge clk or posedge rst)
    if (rst)
      weight_kept <= {16{8'd1}};
    else
      weight_kept <= dispatch_weight;

  always @* begin
    dispatch_weight = weight_kept;
    if (weight_write)
      dispatch_weight[8*weight_dest +: 8] = weight_value;
  end

  always #5 clk = !clk;

  integer failures = 0;

  task fail(input [8*80-1:0] text);
    begin
      failures = failures + 1;
      $display("host_registers_tb: at %0t ns %0s", $time, text);
    end
  endtask

  // QSPI write of one word, the host driving on the falling edge
  task send_nibble(input [3:0] nibble);
    begin
      qspi_io = nibble;
      #40 qspi_sclk = 1'b1;
      #40 qspi_sclk = 1'b0;
    end
  endtask

  task host_write(input [15:0] address, input [31:0] data);
    integer step;
    begin
      qspi_cs_n = 1'b0;
      #40;
      send_nibble(4'h0);
      send_nibble(4'h2);
      for (step = 3; step >= 0; step = step - 1)
        send_nibble(address[4*step +: 4]);
      for (step = 7; step >= 0; step = step - 1)
        send_nibble(data[4*step +: 4]);
      #40 qspi_cs_n = 1'b1;
      #200;
    end
  endtask

  // cycles from the host port's write to the change of the copy
  integer strobe_cycle = 0;
  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (host.write_strobe)
      strobe_cycle <= cycle;
  end

  reg [179:0] copy_last;
  integer     credit_delay;
  integer     dispatch_delay;

  always @(posedge clk) begin
    copy_last <= {credit_limit[7:0], dispatch_weighted, dispatch_guard, dispatch_strict, dispatch_weight};
    if (credit_limit[7:0] != copy_last[179:172])
      credit_delay = cycle - strobe_cycle;
    if ({dispatch_weighted, dispatch_guard, dispatch_strict, dispatch_weight} != copy_last[171:0])
      dispatch_delay = cycle - strobe_cycle;
  end

  integer index;

  initial begin
    $display("host_registers_tb: dispatch registers through the host port into the arbiter's copy");
    repeat (4) @(posedge clk);
    #3 rst = 1'b0;
    repeat (4) @(posedge clk);

    // reset values
    $display("host_registers_tb: reset values");
    if (dispatch_weighted !== 4'd0 || dispatch_strict !== 16'd0)
      fail("weighted or strict bits not 0 after reset");
    for (index = 0; index < 16; index = index + 1)
      if (dispatch_weight[8*index +: 8] !== 8'd1)
        fail("weight not 1 after reset");
    for (index = 0; index < 4; index = index + 1)
      if (dispatch_guard[6*index +: 6] !== 6'd16)
        fail("guard not 16 after reset");

    // a page 0x00 write and a page 0x03 write take equally long
    $display("host_registers_tb: CREDIT_LIMIT[0] and DISPATCH_CLASS[0] written, cycles to the copy compared");
    credit_delay   = -1;
    dispatch_delay = -1;
    host_write(16'h0040, 32'd7);
    host_write(16'h0300, 32'h0000_0142);
    $display("host_registers_tb: credit limit after %0d cycles, dispatch class after %0d cycles", credit_delay,
             dispatch_delay);
    if (credit_delay < 1 || dispatch_delay != credit_delay)
      fail("the dispatch copy and the credit limit take different times");
    if (dispatch_weight[7:0] !== 8'h42 || dispatch_strict[0] !== 1'b1)
      fail("DISPATCH_CLASS[0] not copied");

    dispatch_delay = -1;
    host_write(16'h034C, 32'h0000_2A01);
    $display("host_registers_tb: dispatch mode after %0d cycles", dispatch_delay);
    if (dispatch_delay != credit_delay)
      fail("the dispatch mode copy and the credit limit take different times");
    if (dispatch_weighted !== 4'b1000 || dispatch_guard[23:18] !== 6'd42)
      fail("DISPATCH_MODE[3] not copied");

    // a field of 0 reaches the copy as 1
    $display("host_registers_tb: weight and guard of 0");
    host_write(16'h0314, 32'hFFFF_FF00);
    host_write(16'h0344, 32'hFFFF_C0FF);
    if (dispatch_weight[47:40] !== 8'd1 || dispatch_strict[5] !== 1'b1)
      fail("a weight of 0 is not copied as 1");
    if (dispatch_guard[11:6] !== 6'd1 || dispatch_weighted[1] !== 1'b1)
      fail("a guard of 0 is not copied as 1");

    // the pages do not alias: words 0x0C and 0x10 of page 0x00 against page 0x03
    $display("host_registers_tb: page 0x00 and page 0x03 words of one number");
    host_write(16'h0030, 32'd1000);
    host_write(16'h0330, 32'h0000_0033);
    host_write(16'h0040, 32'd9);
    host_write(16'h0340, 32'h0000_0701);
    if (watchdog_ticks !== 24'd1000)
      fail("a DISPATCH_CLASS write reached the watchdog");
    if (credit_limit[7:0] !== 8'd9 || dispatch_guard[5:0] !== 6'd7 || dispatch_weighted[0] !== 1'b1)
      fail("CREDIT_LIMIT[0] and DISPATCH_MODE[0] are mixed up");
    if (dispatch_weight[103:96] !== 8'h33 || credit_limit[103:96] !== 8'd16)
      fail("DISPATCH_CLASS[12] and CREDIT_LIMIT[12] are mixed up");

    // unused words of page 0x03 change nothing
    host_write(16'h0350, 32'hFFFF_FFFF);
    if (dispatch_guard !== {6'd42, 6'd16, 6'd1, 6'd7} || dispatch_weighted !== 4'b1011)
      fail("a write to word 0x14 of page 0x03 changed a mode");

    $display("host_registers_tb: %0d wrong", failures);
    if (failures != 0)
      $fatal(1, "host_registers_tb: FAIL");
    $display("host_registers_tb: PASS");
    $finish;
  end

endmodule
