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

  localparam [15:0] RESET            = 16'h0010;
  localparam [15:0] IRQ_ENABLE       = 16'h0018;
  localparam [31:0] CORE_START_DATA  = 32'h2468F00D;
  localparam [31:0] CORE_MIDDLE_DATA = 32'h35790001;
  localparam [31:0] PHY_DATA         = 32'h0ACE5EED;
  localparam [18:0] MIDDLE           = 19'h40000;
  localparam        START_DELAY      = 2;
  localparam [35:0] PATTERN_A        = 36'h5A5A5A5A5;
  localparam [35:0] PATTERN_C        = 36'hA5A5A5A5A;
  localparam real   CYCLE            = 6666.0;
  localparam        PASSES           = 4;

  integer failures    = 0;
  integer contentions = 0;

  // clocks
  reg core_clk = 1'b0;
  reg sram_clk = 1'b0;

  always #5333 core_clk = ~core_clk;
  always #3333 sram_clk = ~sram_clk;

  // domain resets as the clock and reset unit drives them
  // Every request is held for 16 core cycles. A core request holds every domain, a PHY request only its own bank.
  // The requests come from the host port's RESET register, or from the testbench where a reset must land within
  // a few cycles of an event.
  reg        hold = 1'b1;
  wire       core_reset_request;
  wire [1:0] sram_reset_request;
  reg        bench_core_request = 1'b0;
  reg  [1:0] bench_sram_request = 2'b00;
  reg  [1:0] base_sync          = 2'b11;
  reg  [2:0] request_seen       = 3'd0;
  reg  [3:0] cause_count [0:3];
  reg  [3:0] cause_held         = 4'hF;
  reg        core_hold          = 1'b1;
  reg  [1:0] sram_hold          = 2'b11;
  reg  [1:0] core_release       = 2'b11;

  always @(posedge core_clk or posedge hold)
    if (hold)
      base_sync <= 2'b11;
    else
      base_sync <= {base_sync[0], 1'b0};

  always @(posedge core_clk or posedge hold)
    if (hold)
      request_seen <= 3'd0;
    else
      request_seen <= {sram_reset_request | bench_sram_request, core_reset_request | bench_core_request};

  wire [3:0] cause = {request_seen, base_sync[1]};

  integer cause_index;
  always @(posedge core_clk or posedge hold)
    if (hold)
      for (cause_index = 0; cause_index < 4; cause_index = cause_index + 1) begin
        cause_count[cause_index] <= 4'd15;
        cause_held[cause_index]  <= 1'b1;
      end
    else
      for (cause_index = 0; cause_index < 4; cause_index = cause_index + 1) begin
        if (cause[cause_index])
          cause_count[cause_index] <= 4'd15;
        else if (cause_count[cause_index] != 4'd0)
          cause_count[cause_index] <= cause_count[cause_index] - 4'd1;
        cause_held[cause_index] <= cause[cause_index] || cause_count[cause_index] != 4'd0;
      end

  always @(posedge core_clk or posedge hold)
    if (hold) begin
      core_hold <= 1'b1;
      sram_hold <= 2'b11;
    end else begin
      core_hold <= cause_held[0] | cause_held[1];
      sram_hold <= {2{cause_held[0] | cause_held[1]}} | cause_held[3:2];
    end

  always @(posedge core_clk or posedge core_hold)
    if (core_hold)
      core_release <= 2'b11;
    else
      core_release <= {core_release[0], 1'b0};

  wire rst = core_release[1];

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
  wire         host_irq_n;

  /* verilator lint_off PINCONNECTEMPTY */
  host_port host (
    .clk                    (core_clk),
    .rst                    (rst),
    .qspi_sclk              (qspi_sclk),
    .qspi_cs_n              (qspi_cs_n),
    .qspi_io_in             (qspi_io),
    .qspi_io_out            (qspi_io_out),
    .qspi_io_oe             (qspi_io_oe),
    .host_irq_n             (host_irq_n),
    .status_pins            (),
    .ingress_enable         (),
    .config_write           (),
    .config_address         (),
    .config_data            (),
    .core_reset_request     (core_reset_request),
    .rx_reset_request       (),
    .tx_reset_request       (),
    .sram_reset_request     (sram_reset_request),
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
      reg  [1:0]  release_stages = 2'b11;
      reg  [1:0]  view_stages    = 2'b11;

      // release the bank's PHY domain and report it to the core
      always @(posedge sram_clk or posedge sram_hold[index])
        if (sram_hold[index])
          release_stages <= 2'b11;
        else
          release_stages <= {release_stages[0], 1'b0};

      always @(posedge core_clk or posedge sram_hold[index])
        if (sram_hold[index])
          view_stages <= 2'b11;
        else
          view_stages <= {view_stages[0], release_stages[1]};

      wire rst_sram      = release_stages[1];
      wire sram_in_reset = view_stages[1];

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

      always @(sram.written) begin
        fill_write(index, sram.written_address, sram.written_data);
        track_write(index, sram.written_address, sram.written_data);
      end

      always @(posedge rst_sram)
        reset_seen(index);

      always @(posedge controller.calibrated)
        calibrated_time[index] = $realtime;

      always @(posedge core_clk)
        if (context_done[index])
          done_seen(index);
    end
  endgenerate

  // report a failure
  task fail(input [8*120-1:0] message);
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

  // whole initialization with events and host accesses meeting it
  task fill_case;
    begin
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
      // every word of both banks
      check_bank(0);
      check_bank(1);
      watching = 1'b0;
    end
  endtask

  // fill passes at the pins of each bank, in the reset cases
  // A pass is a run of fill words at consecutive addresses in consecutive sram_clk cycles. Writes issued before a
  // reset still reach the pins up to four cycles after it and continue their pass. The pass cut by the reset may
  // end in a corrupt word.
  reg        tracking  = 1'b0;
  reg        core_cut  = 1'b0;
  reg [35:0] fill_word = 36'd0;
  realtime   case_start;
  realtime   acknowledge_time;
  realtime   core_reset_time;
  realtime   irq_time;
  integer    pass_count      [0:1];
  integer    pass_first      [0:1][0:PASSES-1];
  integer    pass_end        [0:1][0:PASSES-1];
  realtime   pass_begin      [0:1][0:PASSES-1];
  realtime   pass_finish     [0:1][0:PASSES-1];
  reg        pass_cut        [0:1][0:PASSES-1];
  realtime   cut_time        [0:1][0:PASSES-1];
  realtime   reset_time      [0:1];
  realtime   calibrated_time [0:1];
  realtime   bank_done_time  [0:1];
  integer    cut_words       [0:1];
  reg [8*120-1:0] message;

  function complete(input integer number);
    integer last;
    begin
      last     = pass_count[number] - 1;
      complete = last >= 0 && pass_first[number][last] == 0 && pass_end[number][last] == LAST_FILL;
    end
  endfunction

  // start a pass, after checking how the one before it ended
  task start_pass(input integer number, input [18:0] address);
    integer last;
    begin
      last = pass_count[number] - 1;
      if (last >= 0 && pass_end[number][last] != LAST_FILL && !pass_cut[number][last]) begin
        $sformat(message, "bank %0d fill stopped after %05h without a reset of its own", number,
                 pass_end[number][last]);
        fail(message);
      end
      if (address != 19'd0) begin
        $sformat(message, "bank %0d fill started again at address %05h instead of 0", number, address);
        fail(message);
      end
      if (reset_time[number] > case_start && !(calibrated_time[number] > reset_time[number])) begin
        $sformat(message, "bank %0d fill started before the bank had calibrated again", number);
        fail(message);
      end
      $display("context_init_tb: %0.3f us, bank %0d fill pass %0d starts at %05h", $realtime / 1.0e6, number,
               last + 2, address);
      if (last + 1 == PASSES)
        fail("more fill passes than the testbench records");
      else begin
        pass_first[number][last + 1]  = {13'd0, address};
        pass_end[number][last + 1]    = {13'd0, address};
        pass_begin[number][last + 1]  = $realtime;
        pass_finish[number][last + 1] = $realtime;
        pass_cut[number][last + 1]    = 1'b0;
        pass_count[number]            = last + 2;
      end
    end
  endtask

  // classify every write at the pins
  task track_write(input integer number, input [18:0] address, input [35:0] data);
    integer last;
    reg     follows;
    begin
      if (tracking) begin
        last    = pass_count[number] - 1;
        follows = last >= 0 && {13'd0, address} == pass_end[number][last] + 1 &&
                  $realtime - pass_finish[number][last] == CYCLE &&
                  (!pass_cut[number][last] || $realtime <= cut_time[number][last] + 4 * CYCLE);
        if (address == `CAL_ADDRESS) begin
          if (data !== PATTERN_A && data !== PATTERN_C) begin
            $sformat(message, "bank %0d wrote %09h to the calibration word", number, data);
            fail(message);
          end
        end else if (follows && (data === fill_word || pass_cut[number][last])) begin
          if (data !== fill_word) begin
            cut_words[number] = cut_words[number] + 1;
            $display("context_init_tb: %0.3f us, bank %0d wrote %09h to %05h as its reset cut the write",
                     $realtime / 1.0e6, number, data, address);
          end
          pass_end[number][last]    = {13'd0, address};
          pass_finish[number][last] = $realtime;
        end else if (core_cut) begin
          $sformat(message, "bank %0d wrote %09h to %05h after the core reset", number, data, address);
          fail(message);
        end else if (data === fill_word)
          start_pass(number, address);
        else begin
          $sformat(message, "bank %0d wrote %09h to %05h, neither the fill word nor a calibration pattern", number,
                   data, address);
          fail(message);
        end
      end
    end
  endtask

  // mark the pass that a reset of the bank cuts
  task reset_seen(input integer number);
    integer last;
    begin
      reset_time[number] = $realtime;
      last = pass_count[number] - 1;
      if (tracking) begin
        if (last >= 0 && pass_end[number][last] != LAST_FILL && !pass_cut[number][last] &&
            $realtime - pass_finish[number][last] <= CYCLE) begin
          pass_cut[number][last] = 1'b1;
          cut_time[number][last] = $realtime;
        end
        if (last >= 0)
          $display("context_init_tb: %0.3f us, bank %0d PHY domain in reset, %0.3f ms after the acknowledge, fill at %05h",
                   $realtime / 1.0e6, number, ($realtime - acknowledge_time) / 1.0e9, pass_end[number][last]);
        else
          $display("context_init_tb: %0.3f us, bank %0d PHY domain in reset, %0.1f ns after the acknowledge, before any fill write",
                   $realtime / 1.0e6, number, ($realtime - acknowledge_time) / 1.0e3);
      end
    end
  endtask

  // a controller may end its initialization only after a whole pass of its bank
  task done_seen(input integer number);
    begin
      if (tracking) begin
        bank_done_time[number] = $realtime;
        $display("context_init_tb: %0.3f us, bank %0d controller reports the initialization done", $realtime / 1.0e6,
                 number);
        if (core_cut) begin
          $sformat(message, "bank %0d reported an initialization done after the core reset", number);
          fail(message);
        end else if (!complete(number)) begin
          $sformat(message, "bank %0d ended its initialization before a whole fill pass", number);
          fail(message);
        end
      end
    end
  endtask

  always @(posedge context_acknowledge[0])
    if (tracking)
      acknowledge_time = $realtime;

  always @(posedge rst)
    if (tracking) begin
      core_cut        = 1'b1;
      core_reset_time = $realtime;
    end

  always @(negedge host_irq_n)
    if (tracking) begin
      irq_time = $realtime;
      $display("context_init_tb: %0.3f us, done interrupt", $realtime / 1.0e6);
      if (!complete(0) || !complete(1) || !(bank_done_time[0] > case_start) || !(bank_done_time[1] > case_start))
        fail("done interrupt before both banks ended their fill");
    end

  // whole-bank check after a reset case: each word written once by every pass that covered it, holding the fill
  // word if one did and its contents from before the command if none did
  reg [35:0] snapshot [0:1][0:(1<<19)-1];

  task check_bank_passes(input integer number);
    integer    address;
    integer    pass;
    integer    count;
    integer    filled;
    integer    kept;
    integer    unwritten;
    integer    repeated;
    integer    wrong;
    reg        cut_here;
    reg [35:0] expected;
    reg [35:0] stored;
    reg [7:0]  written;
    begin
      filled    = 0;
      kept      = 0;
      unwritten = 0;
      repeated  = 0;
      wrong     = 0;
      for (address = 0; address < (1 << 19); address = address + 1) begin
        stored  = number == 0 ? banks[0].sram.memory[address] : banks[1].sram.memory[address];
        written = number == 0 ? banks[0].sram.write_count[address] : banks[1].sram.write_count[address];
        if (address == `CAL_ADDRESS) begin
          if (stored !== PATTERN_A && stored !== PATTERN_C) begin
            $sformat(message, "bank %0d calibration word holds %09h", number, stored);
            fail(message);
          end
        end else begin
          count    = 0;
          cut_here = 1'b0;
          for (pass = 0; pass < pass_count[number]; pass = pass + 1)
            if (address >= pass_first[number][pass] && address <= pass_end[number][pass]) begin
              count    = count + 1;
              cut_here = pass_cut[number][pass] && address == pass_end[number][pass];
            end
          expected = count ? fill_word : snapshot[number][address];
          if (count)
            filled = filled + 1;
          else
            kept = kept + 1;
          if (written != count[7:0]) begin
            if (written < count[7:0])
              unwritten = unwritten + 1;
            else
              repeated = repeated + 1;
            if (unwritten + repeated <= 4)
              $display("context_init_tb: bank %0d address %05h written %0d times, expected %0d", number, address,
                       written, count);
          end
          if (stored !== expected && !cut_here) begin
            wrong = wrong + 1;
            if (wrong <= 4)
              $display("context_init_tb: bank %0d address %05h holds %09h, expected %09h", number, address, stored,
                       expected);
          end
        end
      end
      $display("context_init_tb: bank %0d: %0d words hold the fill word, %0d kept their contents, %0d written too few times, %0d too often, %0d wrong",
               number, filled, kept, unwritten, repeated, wrong);
      if (unwritten || repeated || wrong) begin
        $sformat(message, "bank %0d contents after the reset case", number);
        fail(message);
      end
    end
  endtask

  // clear the interrupt, take the contents as they are and write CONTEXT_DATA
  task start_case(input [31:0] data);
    integer address;
    integer number;
    begin
      host_write(IRQ_STATUS, 32'h1F);
      host_write(IRQ_ENABLE, 32'h10);
      host_write(CONTEXT_DATA, data);
      for (address = 0; address < (1 << 19); address = address + 1) begin
        snapshot[0][address] = banks[0].sram.memory[address];
        snapshot[1][address] = banks[1].sram.memory[address];
      end
      banks[0].sram.clear_counts;
      banks[1].sram.clear_counts;
      for (number = 0; number < 2; number = number + 1) begin
        pass_count[number]     = 0;
        cut_words[number]      = 0;
        bank_done_time[number] = 0;
      end
      fill_word        = with_check({data[31:16], 16'd0});
      core_cut         = 1'b0;
      irq_time         = 0;
      case_start       = $realtime;
      acknowledge_time = $realtime;
      tracking         = 1'b1;
    end
  endtask

  // wait until a bank's fill passes an address
  task wait_fill(input integer number, input integer address, input realtime limit);
    begin
      while (!(pass_count[number] > 0 && pass_end[number][pass_count[number] - 1] >= address) && $realtime < limit)
        #1000000;
      if ($realtime >= limit) begin
        $sformat(message, "bank %0d fill did not reach %05h", number, address);
        fail(message);
      end
    end
  endtask

  // pulse a reset request a few core cycles after a controller has taken the command
  task command_with_reset(input integer number, input core);
    fork
      host_write(CONTEXT_COMMAND, 32'd3);
      begin
        wait (context_acknowledge[number]);
        repeat (START_DELAY)
          @(posedge core_clk);
        if (core)
          bench_core_request <= 1'b1;
        else
          bench_sram_request[number] <= 1'b1;
        @(posedge core_clk);
        bench_core_request <= 1'b0;
        bench_sram_request <= 2'b00;
      end
    join
  endtask

  // core reset at the start or in the middle of the fill, then the status seen by the host
  task core_reset_case(input at_start, input [31:0] data);
    integer  number;
    realtime limit;
    begin
      start_case(data);
      if (at_start) begin
        $display("context_init_tb: %0.1f us, initialization with CONTEXT_DATA %08h, core reset %0d core cycles after the acknowledge",
                 $realtime / 1.0e6, data, START_DELAY);
        command_with_reset(0, 1'b1);
      end else begin
        $display("context_init_tb: %0.1f us, initialization with CONTEXT_DATA %08h, core reset through RESET once bank A passes %05h",
                 $realtime / 1.0e6, data, MIDDLE);
        host_write(CONTEXT_COMMAND, 32'd3);
        wait_fill(0, MIDDLE, case_start + 4.0e9);
        host_write(RESET, 32'h00010000);
      end

      // both banks calibrate again
      limit = $realtime + 200.0e6;
      while (!(core_cut && bank_ready == 2'b11) && $realtime < limit)
        #1000000;
      if (!core_cut)
        fail("no core reset seen");
      if (bank_ready != 2'b11)
        fail("banks not ready 200 us after the core reset");
      $display("context_init_tb: %0.3f us, core reset %0.3f us after the acknowledge, banks ready %0.1f us after it",
               core_reset_time / 1.0e6, (core_reset_time - acknowledge_time) / 1.0e6,
               ($realtime - core_reset_time) / 1.0e6);

      // registers show no initialization and no access done
      host_read(CONTEXT_STATUS, value);
      if (value != 32'd0)
        fail("CONTEXT_STATUS is not idle after the core reset");
      host_read(CONTEXT_PHY_STATUS, value);
      $display("context_init_tb: after the core reset CONTEXT_PHY_STATUS %08h", value);
      if (value[2] || value[18])
        fail("CONTEXT_PHY_STATUS shows an initialization after the core reset");
      if (!value[0] || !value[16])
        fail("CONTEXT_PHY_STATUS does not show both banks calibrated after the core reset");
      host_read(STATUS, value);
      if (value[13:12] != 2'b11)
        fail("STATUS does not show both banks ready after the core reset");
      host_read(IRQ_STATUS, value);
      if (value[4])
        fail("IRQ_STATUS shows the access done after the core reset");
      host_write(IRQ_ENABLE, 32'h10);
      #20000000;
      host_read(IRQ_STATUS, value);
      if (value[4] || !host_irq_n)
        fail("done interrupt after the core reset");

      // writes stopped where the reset found them
      for (number = 0; number < 2; number = number + 1) begin
        if (pass_count[number] == 0)
          $display("context_init_tb: bank %0d wrote no fill word before the core reset", number);
        else
          $display("context_init_tb: bank %0d fill ended at %05h, last write %0.1f ns after the reset",
                   number, pass_end[number][pass_count[number] - 1],
                   (pass_finish[number][pass_count[number] - 1] - core_reset_time) / 1.0e3);
        if (pass_count[number] > 1 || (pass_count[number] == 1 && !pass_cut[number][0])) begin
          $sformat(message, "bank %0d fill was not ended by the core reset", number);
          fail(message);
        end
      end
      if (!at_start && !(pass_count[0] == 1 && pass_end[0][0] >= MIDDLE))
        fail("the core reset did not land in the fill of bank A");
      check_bank_passes(0);
      check_bank_passes(1);
    end
  endtask

  // PHY reset of bank B right after the command and of bank A in the middle of its fill
  task phy_reset_case(input [31:0] data);
    integer  number;
    integer  last;
    realtime limit;
    realtime later_end;
    begin
      start_case(data);
      $display("context_init_tb: %0.1f us, initialization with CONTEXT_DATA %08h, PHY reset of bank B %0d core cycles after the acknowledge and of bank A through RESET once it passes %05h",
               $realtime / 1.0e6, data, START_DELAY, MIDDLE);
      command_with_reset(1, 1'b0);
      host_read(CONTEXT_STATUS, value);
      if (value != 32'd1)
        fail("CONTEXT_STATUS is not busy after the command");
      wait_fill(0, MIDDLE, case_start + 4.0e9);
      host_write(RESET, 32'h00000400);

      // bank B ends first, and the command stays busy
      limit = case_start + 4.5e9;
      while (!(bank_done_time[1] > case_start) && $realtime < limit)
        #1000000;
      host_read(CONTEXT_STATUS, value);
      if (value != 32'd1)
        fail("CONTEXT_STATUS is not busy while bank A fills again");
      host_read(CONTEXT_PHY_STATUS, value);
      $display("context_init_tb: %0.1f us, bank B done, CONTEXT_PHY_STATUS %08h", $realtime / 1.0e6, value);
      if (!value[2] || value[18])
        fail("CONTEXT_PHY_STATUS does not show bank A alone initializing");
      host_read(STATUS, value);
      if (value[13:12] != 2'b10)
        fail("STATUS does not show bank B alone ready");
      host_read(IRQ_STATUS, value);
      if (value[4])
        fail("IRQ_STATUS shows the access done while bank A fills again");

      // done interrupt once bank A has filled again
      limit = reset_time[0] + 4.0e9;
      while (host_irq_n && $realtime < limit)
        #1000000;
      if (host_irq_n)
        fail("no done interrupt within 4 ms of the PHY reset of bank A");
      host_read(IRQ_STATUS, value);
      if (!value[4])
        fail("IRQ_STATUS does not show the access done");
      host_read(CONTEXT_STATUS, value);
      if (value != 32'd0)
        fail("CONTEXT_STATUS is not idle after the initialization");
      host_read(CONTEXT_PHY_STATUS, value);
      if (value[2] || value[18] || !value[0] || !value[16])
        fail("CONTEXT_PHY_STATUS after the initialization");
      host_read(STATUS, value);
      if (value[13:12] != 2'b11)
        fail("STATUS does not show both banks ready after the initialization");

      // bank A filled again from address 0 after calibrating, bank B went on through that reset
      for (number = 0; number < 2; number = number + 1) begin
        last = pass_count[number] - 1;
        if (last >= 0)
          $display("context_init_tb: bank %0d: fill passes %0d, the last from %0.3f to %0.3f us, reset %0.3f us, calibrated %0.3f us, done %0.3f us",
                   number, pass_count[number], pass_begin[number][last] / 1.0e6, pass_finish[number][last] / 1.0e6,
                   reset_time[number] / 1.0e6, calibrated_time[number] / 1.0e6, bank_done_time[number] / 1.0e6);
        if (!complete(number)) begin
          $sformat(message, "bank %0d fill did not start again at address 0 and complete after its reset", number);
          fail(message);
        end
      end
      if (pass_count[0] != 2 || !pass_cut[0][0])
        fail("bank A fill was not cut once by its PHY reset");
      else
        $display("context_init_tb: bank 0 cut at %05h, %0.3f ms after the acknowledge, filled again from %0.3f us, %0.1f us after its reset",
                 pass_end[0][0], (reset_time[0] - acknowledge_time) / 1.0e9, pass_begin[0][1] / 1.0e6,
                 (pass_begin[0][1] - reset_time[0]) / 1.0e6);
      last = pass_count[1] - 1;
      if (!(reset_time[1] > case_start))
        fail("no PHY reset of bank B seen");
      if (last < 0 || !(pass_begin[1][last] < reset_time[0] && pass_finish[1][last] > pass_begin[0][1]))
        fail("bank B fill did not run through the reset and restart of bank A");
      later_end = pass_finish[0][pass_count[0] - 1] > pass_finish[1][last] ? pass_finish[0][pass_count[0] - 1] :
                                                                            pass_finish[1][last];
      $display("context_init_tb: done interrupt %0.3f us after the later bank's last fill write", (irq_time - later_end) / 1.0e6);
      if (!(irq_time > later_end && irq_time < later_end + 5.0e6))
        fail("done interrupt not within 5 us after the last fill write");
      check_bank_passes(0);
      check_bank_passes(1);
    end
  endtask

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

    // run the cases, or the one that a planted-fault run asks for
    if (!$test$plusargs("phy_reset_only"))
      fill_case;
    if (!$test$plusargs("fill_only")) begin
      if (!$test$plusargs("phy_reset_only")) begin
        core_reset_case(1'b1, CORE_START_DATA);
        core_reset_case(1'b0, CORE_MIDDLE_DATA);
      end
      phy_reset_case(PHY_DATA);
    end
    if (contentions || banks[0].sram.bursts || banks[1].sram.bursts)
      fail("bus contention or burst at an SRAM");

    if (failures == 0)
      $display("context_init_tb: PASS");
    else
      $display("context_init_tb: FAIL, %0d failures", failures);
    $finish;
  end

  initial begin
    #20000000000;
    fail("time-out at 20 ms");
    $display("context_init_tb: FAIL, %0d failures", failures);
    $finish;
  end

endmodule
