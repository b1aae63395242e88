// Egress link

`include "eva_defs.vh"

/* verilator lint_off UNUSEDPARAM */
module egress_link #(
  parameter LINK = 0
) (
/* verilator lint_on UNUSEDPARAM */
  input  wire        clk,
  input  wire        rst,
  input  wire        tx_clk,
  input  wire        tx_eclk,
  input  wire        rst_tx,
  input  wire        tx_in_reset,
  input  wire        readout_valid,
  input  wire        readout_first,
  input  wire        readout_last,
  input  wire [1:0]  readout_words,
  input  wire [63:0] readout_data,
  input  wire        grant,
  output wire        take,
  output wire        link_up,
  output reg         flush_valid,
  output reg  [31:0] flush_tag,
  input  wire        tx_ready,
  output wire        tx_clk_pad,
  output wire        tx_d0,
  output wire        tx_d1,
  output reg  [2:0]  stat_increment
);

  // hold the write side in reset with the tx domain
  reg fifo_reset;
  reg tx_held;

  always @(posedge clk or posedge rst)
    if (rst) begin
      fifo_reset <= 1'b1;
      tx_held    <= 1'b1;
    end else begin
      fifo_reset <= tx_in_reset;
      tx_held    <= tx_in_reset;
    end

  // track the frame being read out
  reg        beat_second;
  reg        in_frame;
  reg        discard_frame;
  reg        flush_all;
  reg  [3:0] tag_high;

  wire        discard_now = discard_frame || tx_held || flush_all;
  wire        write_beat  = readout_valid && !discard_now;
  wire [31:0] beat_tag    = {tag_high, readout_data[63:36]};
  wire        tag_done    = readout_valid && beat_second;

  // frame FIFO across to the tx clock
  wire [5:0]  fifo_level;
  wire        beat_valid;
  wire        beat_ready;
  wire [67:0] beat_data;

  /* verilator lint_off UNUSEDSIGNAL */
  wire        fifo_ready;
  wire [5:0]  fifo_read_level;
  /* verilator lint_on UNUSEDSIGNAL */

  // The frame FIFO holds at most LEAD_BEATS plus one full frame of 18 beats, 29 of its 32 entries. It sits in
  // LUT RAM, because the two DP16KD that a 68-bit beat per core cycle would need are not left on the device.
  async_fifo #(
    .WIDTH      (68),
    .DEPTH_LOG2 (5),
    .BLOCK_RAM  (0)
  ) frames (
    .wr_clk   (clk),
    .wr_rst   (fifo_reset),
    .wr_valid (write_beat),
    .wr_ready (fifo_ready),
    .wr_data  ({readout_first, readout_last, readout_words, readout_data}),
    .wr_level (fifo_level),
    .rd_clk   (tx_clk),
    .rd_rst   (rst_tx),
    .rd_valid (beat_valid),
    .rd_ready (beat_ready),
    .rd_data  (beat_data),
    .rd_level (fifo_read_level)
  );

  // transmit side
  wire up_tx;
  wire sent_toggle;
  wire flush_toggle;

  egress_transmit transmit (
    .tx_clk       (tx_clk),
    .tx_eclk      (tx_eclk),
    .rst_tx       (rst_tx),
    .tx_ready     (tx_ready),
    .fifo_valid   (beat_valid),
    .fifo_ready   (beat_ready),
    .fifo_data    (beat_data),
    .up           (up_tx),
    .sent_toggle  (sent_toggle),
    .flush_toggle (flush_toggle),
    .tx_clk_pad   (tx_clk_pad),
    .tx_d0        (tx_d0),
    .tx_d1        (tx_d1)
  );

  // bring the results back to the core clock
  wire up_core;
  wire sent_sync;
  wire flush_sync;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) up_bit    (.clk(clk), .rst(rst), .d(up_tx),        .q(up_core));
  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) sent_bit  (.clk(clk), .rst(rst), .d(sent_toggle),  .q(sent_sync));
  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) flush_bit (.clk(clk), .rst(rst), .d(flush_toggle), .q(flush_sync));

  assign link_up = up_core && !tx_held && !tx_in_reset && !flush_all;

  // queue the tags of frames in flight
  reg  [31:0] tags [0:15];
  reg  [4:0]  tag_write;
  reg  [4:0]  tag_read;
  reg         sent_seen;
  reg         flush_seen;
  reg         pending;
  reg         link_was_up;
  reg  [1:0]  settle;

  // drain the queue only after the results still crossing have landed
  // The toggles keep their values through a tx reset, and a change made just before the reset
  // takes up to three core cycles to pass its synchronizer, so the queue is drained as flushed
  // only from the fourth cycle of the flush.
  wire tags_empty = tag_write == tag_read;
  wire settled    = settle == 2'd3;
  wire direct     = tag_done && discard_now;
  wire sent_edge  = sent_sync != sent_seen;
  wire flush_edge = flush_sync != flush_seen && !direct;
  wire drain      = flush_all && settled && !tags_empty && !direct;
  wire pop        = (sent_edge || flush_edge || drain) && !tags_empty;

  always @(posedge clk)
    if (tag_done && !discard_now)
      tags[tag_write[3:0]] <= beat_tag;

  assign take = link_up && !pending && fifo_level < `LEAD_BEATS;

  always @(posedge clk or posedge rst)
    if (rst) begin
      beat_second    <= 1'b0;
      in_frame       <= 1'b0;
      discard_frame  <= 1'b0;
      flush_all      <= 1'b0;
      tag_high       <= 4'd0;
      tag_write      <= 5'd0;
      tag_read       <= 5'd0;
      sent_seen      <= 1'b0;
      flush_seen     <= 1'b0;
      pending        <= 1'b0;
      link_was_up    <= 1'b0;
      settle         <= 2'd0;
      flush_valid    <= 1'b0;
      flush_tag      <= 32'd0;
      stat_increment <= 3'd0;
    end else begin
      // follow beats through each frame
      if (readout_valid) begin
        beat_second <= readout_first;
        in_frame    <= !readout_last;
        if (readout_first)
          tag_high <= readout_data[3:0];
        if (readout_last)
          discard_frame <= 1'b0;
        else if (tx_held || flush_all)
          discard_frame <= 1'b1;
      end else if (tx_held && in_frame)
        discard_frame <= 1'b1;

      if (tag_done && !discard_now)
        tag_write <= tag_write + 1'b1;

      // flush every queued tag once the tx domain is reset
      if (tx_held && !flush_all)
        flush_all <= 1'b1;
      else if (!tx_held && flush_all && (tags_empty || (pop && tag_read + 1'b1 == tag_write)))
        flush_all <= 1'b0;

      if (!flush_all)
        settle <= 2'd0;
      else if (!settled)
        settle <= settle + 1'b1;

      // follow the result toggles, which after a core reset may show one change to an empty queue
      if (sent_edge)
        sent_seen <= sent_sync;
      if (flush_edge)
        flush_seen <= flush_sync;

      if (pop)
        tag_read <= tag_read + 1'b1;

      // report flushed tags
      flush_valid <= direct || (pop && !sent_edge);
      flush_tag   <= direct ? beat_tag : tags[tag_read[3:0]];

      // a vector is pending from its grant to its last beat
      if (!link_up || (readout_valid && readout_last))
        pending <= 1'b0;
      else if (grant)
        pending <= 1'b1;

      link_was_up    <= link_up;
      stat_increment <= {link_was_up && !link_up,
                         direct || (pop && !sent_edge),
                         pop && sent_edge};
    end

endmodule
