// Context initialization through the host port
`timescale 1ps / 1ps

module context_init_tb;

  `include "eva_defs.vh"
  `include "eva_functions.vh"

  localparam [15:0] IRQ_STATUS         = 16'h0014;
  localparam [15:0] STATUS             = 16'h000C;
  localparam [15:0] CONTEXT_FLOW       = 16'h0100;
  localparam [15:0] CONTEXT_DATA       = 16'h0104;
  localparam [15:0] CONTEXT_COMMAND    = 16'h0108;
  localparam [15:0] CONTEXT_STATUS     = 16'h010C;
  localparam [15:0] CONTEXT_READ       = 16'h0110;
  localparam [15:0] CONTEXT_READ_CHECK = 16'h0114;
  localparam [15:0] CONTEXT_PHY_STATUS = 16'h0118;

  localparam [31:0] INIT_DATA   = 32'h1234ABCD;
  localparam [31:0] LATER_DATA  = 32'h4C8A0777;
  localparam [19:0] FIRST_FLOW  = 20'h00102;
  localparam [19:0] LATER_FLOW  = 20'h2A556;
  localparam [19:0] EVENT_FLOW0 = 20'h12344;
  localparam [19:0] EVENT_FLOW1 = 20'h31F03;
  localparam [15:0] EVENTS      = 16'd6;
  localparam        LAST_FILL   = `CAL_ADDRESS - 19'd1;

  integer failures    = 0;
  integer contentions = 0;

  // clocks
  reg core_clk = 1'b0;
  reg sram_clk = 1'b0;

  always #5333 core_clk = ~core_clk;
  always #3333 sram_clk = ~sram_clk;

  // domain resets as the clock and reset unit releases them
  reg       hold = 1'b1;
  reg       rst  = 1'b1;
  reg [1:0] release_stages;
  reg [1:0] view_stages;

  always @(posedge core_clk or posedge hold)
    if (hold)
      rst <= 1'b1;
    else
      rst <= 1'b0;

  always @(posedge sram_clk or posedge hold)
    if (hold)
      release_stages <= 2'b11;
    else
      release_stages <= {release_stages[0], 1'b0};

  always @(posedge core_clk or posedge hold)
    if (hold)
      view_stages <= 2'b11;
    else
      view_stages <= {view_stages[0], release_stages[1]};

  wire rst_sram      = release_stages[1];
  wire sram_in_reset = view_stages[1];

  // host port and both controllers, wired as in the top level
  reg         qspi_sclk = 1'b0;
  reg         qspi_cs_n = 1'b1;
  reg  [3:0]  qspi_drive = 4'd0;
  wire [3:0]  qspi_io_out;
  wire [3:0]  qspi_io_oe;
  wire [3:0]  qspi_io = (qspi_io_oe & qspi_io_out) | (~qspi_io_oe & qspi_drive);

  wire [1:0]   context_valid;
  wire [1:0]   context_acknowledge;
  wire [1:0]   context_command;
  wire [19:0]  context_flow;
  wire [31:0]  context_data;
  wire [1:0]   context_done;
  wire [71:0]  context_read_data;
  wire [31:0]  context_status;
  wire [1:0]   bank_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  host_port host (
    .clk                    (core_clk),
    .rst                    (rst),
    .qspi_sclk              (qspi_sclk),
    .qspi_cs_n              (qspi_cs_n),
    .qspi_io_in             (qspi_io),
    .qspi_io_out            (qspi_io_out),
    .qspi_io_oe             (qspi_io_oe),
    .host_irq_n             (),
    .status_pins            (),
    .ingress_enable         (),
    .config_write           (),
    .config_address         (),
    .config_data            (),
    .core_reset_request     (),
    .rx_reset_request       (),
    .tx_reset_request       (),
    .sram_reset_request     (),
    .context_valid          (context_valid),
    .context_acknowledge_in (context_acknowledge),
    .context_command        (context_command),
    .context_flow           (context_flow),
    .context_data           (context_data),
    .context_done_in        (context_done),
    .context_read_data_in   (context_read_data),
    .context_status_in      (context_status),
    .ingress_up_in          (8'hFF),
    .ingress_status_in      (256'd0),
    .egress_up_in           (4'hF),
    .bank_ready_in          (bank_ready),
    .plls_locked_in         (1'b1),
    .outstanding_in         (192'd0),
    .stat_increment_in      (110'd0)
  );

  // steering side of each bank: send only on a grant captured the cycle before
  reg  [1:0]   grant_seen;
  reg  [1:0]   send_valid;
  reg  [71:0]  send_data [0:1];
  wire [1:0]   in_ready;
  integer      to_send [0:1];
  integer      sent    [0:1];

  wire [19:0] event_flow [0:1];
  assign event_flow[0] = EVENT_FLOW0;
  assign event_flow[1] = EVENT_FLOW1;

  integer sender;
  always @(posedge core_clk) begin
    grant_seen <= in_ready;
    for (sender = 0; sender < 2; sender = sender + 1)
      if (grant_seen[sender] && sent[sender] < to_send[sender]) begin
        send_valid[sender] <= 1'b1;
        send_data[sender]  <= {event_flow[sender], 4'd5, 16'd64, 16'hE000 + sender[15:0], sent[sender][15:0]};
        sent[sender]        = sent[sender] + 1;
      end else
        send_valid[sender] <= 1'b0;
  end

  wire [1:0]   out_valid;
  wire [107:0] out_data [0:1];

  // each bank with its own SRAM, bank B answering later than bank A
  genvar index;
  generate
    for (index = 0; index < 2; index = index + 1) begin : banks
      wire        sram_clk_pad;
      wire [18:0] sram_addr;
      wire [35:0] sram_dq;
      wire        sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n, sram_cen_n;
      wire [1:0]  out_slice;
      wire [3:0]  stat_increment;

      context_controller #(.BANK(index)) controller (
        .clk              (core_clk),
        .rst              (rst),
        .sram_clk         (sram_clk),
        .rst_sram         (rst_sram),
        .sram_in_reset    (sram_in_reset),
        .in_valid         (send_valid[index]),
        .in_ready         (in_ready[index]),
        .in_data          (send_data[index]),
        .out_valid        (out_valid[index]),
        .out_slice        (out_slice),
        .out_ready        (4'hF),
        .out_data         (out_data[index]),
        .bank_ready       (bank_ready[index]),
        .host_valid       (context_valid[index]),
        .host_acknowledge (context_acknowledge[index]),
        .host_command     (context_command),
        .host_flow        (context_flow),
        .host_data        (context_data),
        .host_done        (context_done[index]),
        .host_read_data   (context_read_data[36*index +: 36]),
        .stat_increment   (stat_increment),
        .status           (context_status[16*index +: 16]),
        .sram_clk_pad     (sram_clk_pad),
        .sram_addr        (sram_addr),
        .sram_dq          (sram_dq),
        .sram_ce_n        (sram_ce_n),
        .sram_we_n        (sram_we_n),
        .sram_oe_n        (sram_oe_n),
        .sram_adv_n       (sram_adv_n),
        .sram_cen_n       (sram_cen_n)
      );

      sram_model #(
        .SEED            (11 + 12 * index),
        .CLOCK_TO_OUTPUT (index ? 4200 : 3400),
        .OUTPUT_HOLD     (index ? 2000 : 1300)
      ) sram (
        .clk     (sram_clk_pad),
        .address (sram_addr),
        .dq      (sram_dq),
        .ce_n    (sram_ce_n),
        .we_n    (sram_we_n),
        .oe_n    (sram_oe_n),
        .adv_n   (sram_adv_n),
        .cen_n   (sram_cen_n)
      );

      // both sides driving the bus, sampled away from the edges that change the enables
      always @(negedge sram_clk)
        if (!sram_oe_n && !(&controller.phy.dq_release))
          contentions = contentions + 1;

      always @(sram.written)
        fill_write(index, sram.written_address, sram.written_data);
    end
  endgenerate

  // report a failure
  task fail(input [8*96-1:0] message);
    begin
      failures = failures + 1;
      $display("context_init_tb: FAIL at %0.3f us: %0s", $realtime / 1.0e6, message);
    end
  endtask

  // QSPI host in mode 0 at 12.5 MHz
  localparam QSPI_HALF = 40000;

  task qspi_clock(input [3:0] nibble);
    begin
      qspi_drive = nibble;
      #QSPI_HALF qspi_sclk = 1'b1;
      #QSPI_HALF qspi_sclk = 1'b0;
    end
  endtask

  task qspi_header(input [7:0] command, input [15:0] address);
    integer shift;
    begin
      qspi_cs_n = 1'b0;
      qspi_clock(command[7:4]);
      qspi_clock(command[3:0]);
      for (shift = 12; shift >= 0; shift = shift - 4)
        qspi_clock(address[shift +: 4]);
    end
  endtask

  task qspi_end;
    begin
      #QSPI_HALF qspi_cs_n = 1'b1;
      qspi_drive = 4'd0;
      #(4 * QSPI_HALF);
    end
  endtask

  task host_write(input [15:0] address, input [31:0] value);
    integer shift;
    begin
      qspi_header(8'h02, address);
      for (shift = 28; shift >= 0; shift = shift - 4)
        qspi_clock(value[shift +: 4]);
      qspi_end;
    end
  endtask

  // the host samples each nibble just before the rising edge that follows its drive
  task host_read(input [15:0] address, output [31:0] value);
    integer index;
    begin
      qspi_header(8'h0B, address);
      for (index = 0; index < 4; index = index + 1)
        qspi_clock(4'd0);
      value = 32'd0;
      for (index = 0; index < 8; index = index + 1) begin
        #QSPI_HALF;
        if (qspi_io_oe !== 4'hF)
          fail("read data nibble not driven");
        value = {value[27:0], qspi_io_out};
        qspi_sclk = 1'b1;
        #QSPI_HALF qspi_sclk = 1'b0;
      end
      qspi_end;
    end
  endtask

  // expected words
  function [35:0] with_check(input [31:0] word);
    with_check = {context_check(word), word};
  endfunction

  wire [35:0] init_word = with_check({INIT_DATA[31:16], 16'd0});

  // bank readiness and the initializing flag, seen from the controllers
  realtime ready_fell [0:1];
  realtime ready_rose [0:1];
  realtime init_rose  [0:1];
  realtime init_fell  [0:1];
  reg      watching   = 1'b0;

  always @(negedge bank_ready[0]) if (watching) ready_fell[0] = $realtime;
  always @(negedge bank_ready[1]) if (watching) ready_fell[1] = $realtime;
  always @(posedge bank_ready[0]) if (watching) ready_rose[0] = $realtime;
  always @(posedge bank_ready[1]) if (watching) ready_rose[1] = $realtime;
  always @(posedge context_status[2])  if (watching) init_rose[0] = $realtime;
  always @(posedge context_status[18]) if (watching) init_rose[1] = $realtime;
  always @(negedge context_status[2])  if (watching) init_fell[0] = $realtime;
  always @(negedge context_status[18]) if (watching) init_fell[1] = $realtime;

  // fill writes at the pins, and any other write from the command to the last fill word
  realtime fill_first [0:1];
  realtime fill_last  [0:1];
  integer  fill_other [0:1];
  reg      fill_ended [0:1];

  task fill_write(input integer number, input [18:0] address, input [35:0] data);
    begin
      if (watching && !fill_ended[number]) begin
        if (data === init_word) begin
          if (fill_first[number] == 0)
            fill_first[number] = $realtime;
          fill_last[number] = $realtime;
          fill_ended[number] = address == LAST_FILL;
        end else
          fill_other[number] = fill_other[number] + 1;
      end
    end
  endtask

  // events leaving each bank, in order, with the context that the fill left and its sequence
  integer  received  [0:1];
  realtime out_first [0:1];

  integer receiver;
  always @(posedge core_clk)
    for (receiver = 0; receiver < 2; receiver = receiver + 1)
      if (out_valid[receiver]) begin
        if (out_first[receiver] == 0)
          out_first[receiver] = $realtime;
        if (out_data[receiver][`EVC_EVENT] !== {event_flow[receiver], 4'd5, 16'd64, 16'hE000 + receiver[15:0],
                                                received[receiver][15:0]})
          fail("event out of order or changed");
        if (out_data[receiver][`EVC_CONTEXT] !== with_check({INIT_DATA[31:16], received[receiver][15:0]}))
          fail("event context is not the initialized word with its sequence");
        received[receiver] = received[receiver] + 1;
      end

  // whole-bank check: every word written exactly once with the fill word, except the
  // calibration word and the words of later accesses
  task check_bank(input integer number);
    integer    address;
    integer    unwritten;
    integer    repeated;
    integer    wrong;
    reg [35:0] expected;
    reg [7:0]  count;
    reg [7:0]  written;
    reg [35:0] stored;
    begin
      unwritten = 0;
      repeated  = 0;
      wrong     = 0;
      for (address = 0; address < (1 << 19); address = address + 1) begin
        expected = init_word;
        count    = 8'd1;
        if (address == `CAL_ADDRESS)
          count = 8'd0;
        else if (address == context_address(event_flow[number])) begin
          expected = with_check({INIT_DATA[31:16], EVENTS[15:0]});
          count    = 1 + EVENTS;
        end else if (number == 1 && address == context_address(LATER_FLOW)) begin
          expected = with_check(LATER_DATA);
          count    = 8'd2;
        end
        stored  = number == 0 ? banks[0].sram.memory[address] : banks[1].sram.memory[address];
        written = number == 0 ? banks[0].sram.write_count[address] : banks[1].sram.write_count[address];
        if (written != count) begin
          if (written < count)
            unwritten = unwritten + 1;
          else
            repeated = repeated + 1;
          if (unwritten + repeated <= 4)
            $display("context_init_tb: bank %0d address %05h written %0d times, expected %0d", number, address,
                     written, count);
        end
        if (address != `CAL_ADDRESS && stored !== expected) begin
          wrong = wrong + 1;
          if (wrong <= 4)
            $display("context_init_tb: bank %0d address %05h holds %09h, expected %09h", number, address, stored,
                     expected);
        end
      end
      $display("context_init_tb: bank %0d: %0d words written too few times, %0d too often, %0d wrong",
               number, unwritten, repeated, wrong);
      if (unwritten || repeated || wrong)
        fail("bank contents after the initialization");
    end
  endtask

  integer    bank;
  reg [31:0] value;
  reg [31:0] check_bits;
  realtime   command_time;
  realtime   done_time;
  realtime   poll_start;
  integer    polls;

  initial begin
    for (bank = 0; bank < 2; bank = bank + 1) begin
      to_send[bank]    = 0;
      sent[bank]       = 0;
      received[bank]   = 0;
      out_first[bank]  = 0;
      fill_first[bank] = 0;
      fill_last[bank]  = 0;
      fill_other[bank] = 0;
      fill_ended[bank] = 1'b0;
      ready_fell[bank] = 0;
      ready_rose[bank] = 0;
      init_rose[bank]  = 0;
      init_fell[bank]  = 0;
    end
    grant_seen = 2'b00;
    send_valid = 2'b00;

    // bring both banks up
    #1000000 hold = 1'b0;
    $display("context_init_tb: reset released, waiting for calibration");
    wait (bank_ready == 2'b11);
    host_read(STATUS, value);
    if (value[13:12] != 2'b11)
      fail("STATUS does not show both banks ready");
    host_read(CONTEXT_PHY_STATUS, value);
    $display("context_init_tb: both banks ready at %0.1f us, CONTEXT_PHY_STATUS %08h", $realtime / 1.0e6, value);
    host_write(IRQ_STATUS, 32'h1F);

    // start the initialization, counting SRAM writes from here
    host_write(CONTEXT_FLOW, FIRST_FLOW);
    host_write(CONTEXT_DATA, INIT_DATA);
    banks[0].sram.clear_counts;
    banks[1].sram.clear_counts;
    watching = 1'b1;
    command_time = $realtime;
    host_write(CONTEXT_COMMAND, 32'd3);
    $display("context_init_tb: initialization requested at %0.1f us with CONTEXT_DATA %08h", command_time / 1.0e6,
             INIT_DATA);

    // status while it runs
    host_read(CONTEXT_STATUS, value);
    if (value != 32'd1)
      fail("CONTEXT_STATUS is not busy after the command");
    host_read(CONTEXT_PHY_STATUS, value);
    if (!value[2] || !value[18])
      fail("CONTEXT_PHY_STATUS does not show both banks initializing");
    host_read(STATUS, value);
    if (value[13:12] != 2'b00)
      fail("STATUS shows a bank ready during the initialization");

    // events wait, registers written meanwhile keep their new values, and a second command is refused
    to_send[0] = EVENTS;
    to_send[1] = EVENTS;
    host_write(CONTEXT_FLOW, LATER_FLOW);
    host_write(CONTEXT_DATA, LATER_DATA);
    host_write(CONTEXT_COMMAND, 32'd2);
    host_read(CONTEXT_STATUS, value);
    if (value != 32'd3)
      fail("CONTEXT_STATUS does not show busy and refused after a command during the initialization");
    host_read(CONTEXT_FLOW, value);
    if (value != LATER_FLOW)
      fail("CONTEXT_FLOW written during the initialization does not read back");
    host_read(CONTEXT_DATA, value);
    if (value != LATER_DATA)
      fail("CONTEXT_DATA written during the initialization does not read back");

    // poll until done, closely once the fill nears its end
    // Every read that finds the access busy must start before both banks have ended their initialization
    // (plus 1 us), and the first that finds it idle must follow both ends.
    polls = 0;
    value = 32'd1;
    while (value[0] && $realtime < command_time + 5.0e9) begin
      if ($realtime < command_time + 3.15e9)
        #250000000;
      poll_start = $realtime;
      host_read(CONTEXT_STATUS, value);
      polls = polls + 1;
      if (value[0] && init_fell[0] != 0 && init_fell[1] != 0 &&
          poll_start > (init_fell[0] > init_fell[1] ? init_fell[0] : init_fell[1]) + 1.0e6)
        fail("CONTEXT_STATUS still busy 1 us after both banks ended the initialization");
      if (!value[0] && (init_fell[0] == 0 || init_fell[1] == 0))
        fail("CONTEXT_STATUS idle before both banks ended the initialization");
      if (polls % 40 == 1 || !value[0])
        $display("context_init_tb: %0.1f us, CONTEXT_STATUS %0h, fill words written in bank A %0d, bank B %0d",
                 $realtime / 1.0e6, value, banks[0].sram.writes, banks[1].sram.writes);
    end
    done_time = $realtime;
    $display("context_init_tb: CONTEXT_STATUS idle after %0d reads", polls);
    if (value != 32'd2)
      fail("CONTEXT_STATUS is not idle with the refusal kept after the initialization");

    // access right after it: a read and a write that take the registers written during the fill
    host_read(IRQ_STATUS, value);
    if (value[4:0] != 5'b10010)
      fail("IRQ_STATUS does not show the access done and the readiness changes alone");
    host_read(STATUS, value);
    if (value[13:12] != 2'b11)
      fail("STATUS does not show both banks ready after the initialization");
    host_read(CONTEXT_PHY_STATUS, value);
    if (value[2] || value[18])
      fail("CONTEXT_PHY_STATUS still shows an initialization");
    host_write(CONTEXT_COMMAND, 32'd1);
    host_read(CONTEXT_STATUS, value);
    if (value != 32'd0)
      fail("CONTEXT_STATUS after the read right after the initialization");
    host_read(CONTEXT_READ, value);
    host_read(CONTEXT_READ_CHECK, check_bits);
    if ({check_bits[3:0], value} !== init_word)
      fail("read right after the initialization does not return the fill word");
    $display("context_init_tb: read of flow %05h right after: %09h", LATER_FLOW, {check_bits[3:0], value});
    host_write(CONTEXT_COMMAND, 32'd2);
    host_read(CONTEXT_STATUS, value);
    if (value != 32'd0)
      fail("CONTEXT_STATUS after the write right after the initialization");
    host_write(CONTEXT_COMMAND, 32'd1);
    host_read(CONTEXT_STATUS, value);
    if (value != 32'd0)
      fail("CONTEXT_STATUS after the read back");
    host_read(CONTEXT_READ, value);
    host_read(CONTEXT_READ_CHECK, check_bits);
    if ({check_bits[3:0], value} !== with_check(LATER_DATA))
      fail("write after the initialization does not read back");
    #2000000;

    // timing of the fill in each bank
    for (bank = 0; bank < 2; bank = bank + 1) begin
      $display("context_init_tb: bank %0d fill %0.1f to %0.1f us (%0.3f ms), not ready %0.1f to %0.1f us, initializing %0.1f to %0.1f us, first event out %0.1f us, %0d of %0d events",
               bank, fill_first[bank] / 1.0e6, fill_last[bank] / 1.0e6, (fill_last[bank] - fill_first[bank]) / 1.0e9,
               ready_fell[bank] / 1.0e6, ready_rose[bank] / 1.0e6, init_rose[bank] / 1.0e6, init_fell[bank] / 1.0e6,
               out_first[bank] / 1.0e6, received[bank], EVENTS);
      if (fill_first[bank] == 0 || fill_last[bank] == 0)
        fail("no fill write seen");
      if (fill_other[bank] != 0)
        fail("another write met the fill");
      if (fill_last[bank] - fill_first[bank] != LAST_FILL * 6666.0)
        fail("the fill does not write one word per sram_clk cycle");
      if (!(command_time < ready_fell[bank] && ready_fell[bank] < fill_first[bank] &&
            fill_last[bank] < ready_rose[bank] && ready_rose[bank] < done_time))
        fail("bank readiness does not frame the fill");
      if (!(command_time < init_rose[bank] && init_rose[bank] < fill_first[bank] &&
            fill_last[bank] < init_fell[bank] && init_fell[bank] < done_time))
        fail("initializing flag does not frame the fill");
      if (sent[bank] != EVENTS || received[bank] != EVENTS)
        fail("events sent during the initialization were not all delivered");
      if (!(out_first[bank] > fill_last[bank]))
        fail("an event left before the fill ended");
    end
    if (contentions || banks[0].sram.bursts || banks[1].sram.bursts)
      fail("bus contention or burst at an SRAM");

    // every word of both banks
    check_bank(0);
    check_bank(1);

    if (failures == 0)
      $display("context_init_tb: PASS");
    else
      $display("context_init_tb: FAIL, %0d failures", failures);
    $finish;
  end

  initial begin
    #10000000000;
    fail("time-out at 10 ms");
    $display("context_init_tb: FAIL, %0d failures", failures);
    $finish;
  end

endmodule
