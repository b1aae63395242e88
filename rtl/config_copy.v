// Configuration copy

`include "eva_defs.vh"

module config_copy #(
  parameter TIMEOUTS = 1,
  parameter CAPS     = 1,
  parameter CREDITS  = 0,
  parameter WATCHDOG = 0,
  parameter DISPATCH = 0
) (
  input  wire         clk,
  input  wire         rst,

  // register writes of page 0x00, word address
  input  wire         write,
  input  wire [5:0]   address,
  input  wire [29:0]  data,

  // register writes of page 0x03, same address and data
  input  wire         dispatch_write,

  output wire [63:0]  timeout_ticks,
  output wire [23:0]  watchdog_ticks,
  output wire [127:0] credit_limit,
  output wire [175:0] dest_slot_cap,
  output wire [223:0] dest_handle_cap,
  output wire [3:0]   dispatch_weighted,
  output wire [23:0]  dispatch_guard,
  output wire [15:0]  dispatch_strict,
  output reg          dispatch_weight_write,
  output reg  [3:0]   dispatch_weight_dest,
  output reg  [7:0]   dispatch_weight_value
);

  // capture the write port before any decode
  reg        write_held;
  reg [5:0]  address_held;
  // The fields that a copy does not keep leave bits unused, and a copy without the dispatch fields leaves the
  // page 0x03 write unused.
  /* verilator lint_off UNUSEDSIGNAL */
  reg [29:0] data_held;
  reg        dispatch_held;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk or posedge rst)
    if (rst) begin
      write_held    <= 1'b0;
      dispatch_held <= 1'b0;
      address_held  <= 6'd0;
      data_held     <= 30'd0;
    end else begin
      write_held    <= write;
      dispatch_held <= dispatch_write;
      address_held  <= address;
      data_held     <= data;
    end

  wire [3:0] entry = address_held[3:0];

  genvar index;
  generate
    // timeout of each class, words 0x08 to 0x0B
    if (TIMEOUTS) begin : timeouts
      reg [63:0] ticks;
      always @(posedge clk or posedge rst)
        if (rst)
          ticks <= `CFG_TIMEOUT_RESET;
        else if (write_held && address_held[5:2] == 4'b0010)
          ticks[16*address_held[1:0] +: 16] <= data_held[15:0];
      assign timeout_ticks = ticks;
    end else begin : no_timeouts
      assign timeout_ticks = 64'd0;
    end

    // watchdog, word 0x0C
    if (WATCHDOG) begin : watchdog
      reg [23:0] ticks;
      always @(posedge clk or posedge rst)
        if (rst)
          ticks <= `CFG_WATCHDOG_RESET;
        else if (write_held && address_held == 6'h0C)
          ticks <= data_held[23:0];
      assign watchdog_ticks = ticks;
    end else begin : no_watchdog
      assign watchdog_ticks = 24'd0;
    end

    // credit limit and caps of each destination, words 0x10 to 0x1F and 0x20 to 0x2F
    for (index = 0; index < 16; index = index + 1) begin : destination
      if (CREDITS) begin : credit
        reg [7:0] limit;
        always @(posedge clk or posedge rst)
          if (rst)
            limit <= `CFG_CREDIT_RESET;
          else if (write_held && address_held[5:4] == 2'b01 && entry == index)
            limit <= data_held[7:0];
        assign credit_limit[8*index +: 8] = limit;
      end else begin : no_credit
        assign credit_limit[8*index +: 8] = 8'd0;
      end

      if (CAPS) begin : caps
        reg [10:0] slots;
        reg [13:0] handles;
        always @(posedge clk or posedge rst)
          if (rst) begin
            slots   <= `CFG_SLOT_CAP_RESET;
            handles <= `CFG_HANDLE_CAP_RESET;
          end else if (write_held && address_held[5:4] == 2'b10 && entry == index) begin
            slots   <= data_held[10:0];
            handles <= data_held[29:16];
          end
        assign dest_slot_cap[11*index +: 11]   = slots;
        assign dest_handle_cap[14*index +: 14] = handles;
      end else begin : no_caps
        assign dest_slot_cap[11*index +: 11]   = 11'd0;
        assign dest_handle_cap[14*index +: 14] = 14'd0;
      end

      // strict bit of each destination, words 0x00 to 0x0F of page 0x03
      if (DISPATCH) begin : dispatch_class
        reg strict;
        always @(posedge clk or posedge rst)
          if (rst)
            strict <= `CFG_STRICT_RESET;
          else if (dispatch_held && address_held[5:4] == 2'b00 && entry == index)
            strict <= data_held[8];
        assign dispatch_strict[index] = strict;
      end else begin : no_dispatch_class
        assign dispatch_strict[index] = 1'b0;
      end
    end

    // mode and guard of each link, words 0x10 to 0x13 of page 0x03
    for (index = 0; index < 4; index = index + 1) begin : link
      if (DISPATCH) begin : mode
        reg       weighted;
        reg [5:0] guard;
        always @(posedge clk or posedge rst)
          if (rst) begin
            weighted <= `CFG_WEIGHTED_RESET;
            guard    <= `CFG_GUARD_RESET;
          end else if (dispatch_held && address_held[5:2] == 4'b0100 && address_held[1:0] == index) begin
            weighted <= data_held[0];
            guard    <= data_held[13:8];
          end
        assign dispatch_weighted[index]     = weighted;
        assign dispatch_guard[6*index +: 6] = guard;
      end else begin : no_mode
        assign dispatch_weighted[index]     = 1'b0;
        assign dispatch_guard[6*index +: 6] = 6'd0;
      end
    end
  endgenerate

  // Pass each weight write on to the arbiter's table instead of keeping a
  // copy, in the cycle in which a copy would have changed.
  always @(posedge clk or posedge rst)
    if (rst) begin
      dispatch_weight_write <= 1'b0;
      dispatch_weight_dest  <= 4'd0;
      dispatch_weight_value <= 8'd0;
    end else begin
      dispatch_weight_write <= DISPATCH != 0 && dispatch_held && address_held[5:4] == 2'b00;
      dispatch_weight_dest  <= entry;
      dispatch_weight_value <= data_held[7:0];
    end

endmodule
