// Flow context controller

// The bank number only names the instance, because both banks behave alike.
/* verilator lint_off UNUSEDPARAM */
module context_controller #(
  parameter BANK          = 0,
  parameter TAP_STEP      = 2,
  parameter SETTLE_CYCLES = 8,
  parameter MIN_WINDOW    = 16
) (
/* verilator lint_on UNUSEDPARAM */
  input  wire         clk,
  input  wire         rst,
  input  wire         sram_clk,
  input  wire         rst_sram,
  input  wire         sram_in_reset,

  input  wire         in_valid,
  output wire         in_ready,
  input  wire [71:0]  in_data,
  output wire         out_valid,
  output wire [1:0]   out_slice,
  input  wire [3:0]   out_ready,
  output wire [107:0] out_data,
  output reg          bank_ready,

  input  wire         host_valid,
  output reg          host_acknowledge,
  input  wire [1:0]   host_command,
  input  wire [19:0]  host_flow,
  input  wire [31:0]  host_data,
  output wire         host_done,
  output wire [35:0]  host_read_data,
  output wire [3:0]   stat_increment,
  output reg  [15:0]  status,

  output wire         sram_clk_pad,
  output wire [18:0]  sram_addr,
  inout  wire [35:0]  sram_dq,
  output wire         sram_ce_n,
  output wire         sram_we_n,
  output wire         sram_oe_n,
  output wire         sram_adv_n,
  output wire         sram_cen_n
);

  wire        fifo_reset;
  wire        restart_acknowledge;
  wire        fifo_reset_sram;
  wire        link_reset = rst_sram | fifo_reset_sram;
  wire        restart;
  wire        restart_clear;
  wire        restart_core;
  wire        calibrated;
  wire        calibrated_core;
  wire        calibration_failed;
  wire [6:0]  calibration_tap;
  wire        calibration_fall;
  wire [1:0]  calibration_latency;
  wire [10:0] calibration_core;
  wire        restarting;
  wire        initializing;
  wire        pipeline_bank_ready;
  wire        event_valid, event_ready;
  wire [71:0] event_data;
  reg  [3:0]  slice_permit;
  reg         sram_in_reset_captured;
  reg         host_valid_captured;
  reg         request_valid;
  reg  [1:0]  request_command;
  reg  [19:0] request_flow;
  reg  [31:0] request_data;
  wire        request_ready;

  wire        read_valid, read_ready;
  wire [18:0] read_address;
  wire        write_valid, write_ready;
  wire [55:0] write_command;
  wire        response_valid, response_ready;
  wire [42:0] response_data;

  wire        sram_read_valid, sram_read_ready;
  wire [18:0] sram_read_address;
  wire        sram_write_valid, sram_write_ready;
  wire [55:0] sram_write_command;
  wire        sram_response_valid;
  wire [42:0] sram_response_data;
  wire [4:0]  sram_response_level;

  // events from flow steering, captured before any logic
  context_event_receiver #(.WIDTH(72)) events_in (
    .clk         (clk),
    .rst         (rst),
    .link_valid  (in_valid),
    .link_select (1'b0),
    .link_data   (in_data),
    .link_ready  (in_ready),
    .out_valid   (event_valid),
    .out_ready   (event_ready),
    .out_data    (event_data)
  );

  // grants of the slices, the PHY reset view and readiness to steering, all through registers
  always @(posedge clk or posedge rst)
    if (rst) begin
      slice_permit           <= 4'd0;
      sram_in_reset_captured <= 1'b1;
      bank_ready             <= 1'b0;
    end else begin
      slice_permit           <= out_ready;
      sram_in_reset_captured <= sram_in_reset;
      bank_ready             <= pipeline_bank_ready;
    end

  // take a host request once and hold it for the pipeline
  // The host keeps host_valid high until it has captured host_acknowledge. The acknowledge therefore stays high
  // until host_valid is seen low again, so that the copies of host_valid still on their way are not taken.
  wire host_load = host_valid_captured && !host_acknowledge && !request_valid;

  always @(posedge clk or posedge rst)
    if (rst) begin
      host_valid_captured <= 1'b0;
      host_acknowledge    <= 1'b0;
      request_valid       <= 1'b0;
    end else begin
      host_valid_captured <= host_valid;
      if (host_load) begin
        host_acknowledge <= 1'b1;
        request_valid    <= 1'b1;
      end else begin
        if (!host_valid_captured)
          host_acknowledge <= 1'b0;
        if (request_ready)
          request_valid <= 1'b0;
      end
    end

  // capture the request fields while no request is held
  always @(posedge clk)
    if (!request_valid) begin
      request_command <= host_command;
      request_flow    <= host_flow;
      request_data    <= host_data;
    end

  context_pipeline pipeline (
    .clk            (clk),
    .rst            (rst),
    .sram_in_reset  (sram_in_reset_captured),
    .phy_restart    (restart_core),
    .phy_calibrated (calibrated_core),
    .fifo_reset     (fifo_reset),
    .restart_acknowledge (restart_acknowledge),
    .restarting     (restarting),
    .initializing   (initializing),
    .in_valid       (event_valid),
    .in_ready       (event_ready),
    .in_data        (event_data),
    .out_valid      (out_valid),
    .out_slice      (out_slice),
    .out_permit     (slice_permit),
    .out_data       (out_data),
    .bank_ready     (pipeline_bank_ready),
    .host_valid     (request_valid),
    .host_ready     (request_ready),
    .host_command   (request_command),
    .host_flow      (request_flow),
    .host_data      (request_data),
    .host_done      (host_done),
    .host_read_data (host_read_data),
    .stat_increment (stat_increment),
    .read_valid     (read_valid),
    .read_ready     (read_ready),
    .read_address   (read_address),
    .write_valid    (write_valid),
    .write_ready    (write_ready),
    .write_command  (write_command),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data)
  );

  // core to SRAM commands
  // The FIFO levels are left open where flow control needs only ready.
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(19), .DEPTH_LOG2(4)) read_fifo (
    .wr_clk   (clk),
    .wr_rst   (fifo_reset),
    .wr_valid (read_valid),
    .wr_ready (read_ready),
    .wr_data  (read_address),
    .wr_level (),
    .rd_clk   (sram_clk),
    .rd_rst   (fifo_reset_sram),
    .rd_valid (sram_read_valid),
    .rd_ready (sram_read_ready),
    .rd_data  (sram_read_address),
    .rd_level ()
  );

  async_fifo #(.WIDTH(56), .DEPTH_LOG2(4)) write_fifo (
    .wr_clk   (clk),
    .wr_rst   (fifo_reset),
    .wr_valid (write_valid),
    .wr_ready (write_ready),
    .wr_data  (write_command),
    .wr_level (),
    .rd_clk   (sram_clk),
    .rd_rst   (fifo_reset_sram),
    .rd_valid (sram_write_valid),
    .rd_ready (sram_write_ready),
    .rd_data  (sram_write_command),
    .rd_level ()
  );

  // SRAM to core responses
  async_fifo #(.WIDTH(43), .DEPTH_LOG2(4)) response_fifo (
    .wr_clk   (sram_clk),
    .wr_rst   (fifo_reset_sram),
    .wr_valid (sram_response_valid),
    .wr_ready (),
    .wr_data  (sram_response_data),
    .wr_level (sram_response_level),
    .rd_clk   (clk),
    .rd_rst   (fifo_reset),
    .rd_valid (response_valid),
    .rd_ready (response_ready),
    .rd_data  (response_data),
    .rd_level ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // reset handshake between the domains
  sync_bit #(.RESET_VALUE(1'b1)) fifo_reset_sync (
    .clk (sram_clk),
    .rst (fifo_reset),
    .d   (1'b0),
    .q   (fifo_reset_sram)
  );

  sync_bit restart_clear_sync (
    .clk (sram_clk),
    .rst (rst_sram),
    .d   (restart_acknowledge),
    .q   (restart_clear)
  );

  sync_bit #(.RESET_VALUE(1'b1)) restart_sync (
    .clk (clk),
    .rst (rst),
    .d   (restart),
    .q   (restart_core)
  );

  sync_bit calibrated_sync (
    .clk (clk),
    .rst (rst),
    .d   (calibrated),
    .q   (calibrated_core)
  );

  // calibration result, static once calibrated is seen
  wire [10:0] calibration_sram = {calibration_latency, calibration_fall, calibration_tap, calibration_failed};
  genvar index;
  generate
    for (index = 0; index < 11; index = index + 1) begin : status_sync
      sync_bit calibration_bit (
        .clk (clk),
        .rst (rst),
        .d   (calibration_sram[index]),
        .q   (calibration_core[index])
      );
    end
  endgenerate

  // register the status for the host
  always @(posedge clk or posedge rst)
    if (rst)
      status <= 16'd0;
    else
      status <= {2'd0, calibration_core[10:1], restarting, initializing, calibration_core[0], calibrated_core};

  sram_phy #(
    .TAP_STEP            (TAP_STEP),
    .SETTLE_CYCLES       (SETTLE_CYCLES),
    .MIN_WINDOW          (MIN_WINDOW),
    .RESPONSE_DEPTH_LOG2 (4)
  ) phy (
    .clk                 (sram_clk),
    .rst                 (rst_sram),
    .link_reset          (link_reset),
    .restart_clear       (restart_clear),
    .restart             (restart),
    .calibrated          (calibrated),
    .calibration_failed  (calibration_failed),
    .calibration_tap     (calibration_tap),
    .calibration_fall    (calibration_fall),
    .calibration_latency (calibration_latency),
    .read_valid          (sram_read_valid),
    .read_ready          (sram_read_ready),
    .read_address        (sram_read_address),
    .write_valid         (sram_write_valid),
    .write_ready         (sram_write_ready),
    .write_command       (sram_write_command),
    .response_valid      (sram_response_valid),
    .response_data       (sram_response_data),
    .response_level      (sram_response_level),
    .sram_clk_pad        (sram_clk_pad),
    .sram_addr           (sram_addr),
    .sram_dq             (sram_dq),
    .sram_ce_n           (sram_ce_n),
    .sram_we_n           (sram_we_n),
    .sram_oe_n           (sram_oe_n),
    .sram_adv_n          (sram_adv_n),
    .sram_cen_n          (sram_cen_n)
  );

endmodule
