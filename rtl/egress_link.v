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
  output reg         take,
  output reg         link_up,
  output reg         flush_valid,
  output reg  [31:0] flush_tag,
  input  wire        tx_ready,
  output wire        tx_clk_pad,
  output wire        tx_d0,
  output wire        tx_d1,
  output reg  [2:0]  stat_increment
);

  // capture the arbiter's read-out beats and grant
  reg        beat_in_valid;
  reg        beat_in_first;
  reg        beat_in_last;
  reg [1:0]  beat_in_words;
  reg [63:0] beat_in_data;
  reg        grant_seen;

  always @(posedge clk or posedge rst)
    if (rst) begin
      beat_in_valid <= 1'b0;
      grant_seen    <= 1'b0;
    end else begin
      beat_in_valid <= readout_valid;
      grant_seen    <= grant;
    end

  always @(posedge clk) begin
    beat_in_first <= readout_first;
    beat_in_last  <= readout_last;
    beat_in_words <= readout_words;
    beat_in_data  <= readout_data;
  end

  // hold the write side in reset with the tx domain
  // Both flops capture tx_in_reset, which is the whole input stage for it.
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
  wire        write_beat  = beat_in_valid && !discard_now;
  wire [31:0] beat_tag    = {tag_high, beat_in_data[63:36]};
  wire        tag_done    = beat_in_valid && beat_second;

  // frame FIFO across to the tx clock
  wire [5:0]  fifo_level;
  wire        beat_valid;
  wire        beat_ready;
  wire [67:0] beat_data;

  /* verilator lint_off UNUSEDSIGNAL */
  wire        fifo_ready;
  wire [5:0]  fifo_read_level;
  /* verilator lint_on UNUSEDSIGNAL */

  // The frame FIFO holds at most LEAD_BEATS plus one full frame of 18 beats, 30 of its 32 entries. It sits in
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
    .wr_data  ({beat_in_first, beat_in_last, beat_in_words, beat_in_data}),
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

  wire link_state = up_core && !tx_held && !flush_all;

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

  // a vector is pending from its grant to its last beat
  wire pending_next = !link_state || (beat_in_valid && beat_in_last) ? 1'b0 : grant_seen || pending;

  always @(posedge clk)
    if (tag_done && !discard_now)
      tags[tag_write[3:0]] <= beat_tag;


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
      link_up        <= 1'b0;
      take           <= 1'b0;
      stat_increment <= 3'd0;
    end else begin
      // follow beats through each frame
      if (beat_in_valid) begin
        beat_second <= beat_in_first;
        in_frame    <= !beat_in_last;
        if (beat_in_first)
          tag_high <= beat_in_data[3:0];
        if (beat_in_last)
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

      pending <= pending_next;

      // drive the arbiter from flip-flops
      link_up <= link_state;
      take    <= link_state && !pending_next && fifo_level < `LEAD_BEATS;

      link_was_up    <= link_state;
      stat_increment <= {link_was_up && !link_state,
                         direct || (pop && !sent_edge),
                         pop && sent_edge};
    end

`ifndef SYNTHESIS
  // The arbiter masks the link from a grant until it sees take low, so no grant meets a pending vector, and the
  // take rule leaves room for a whole frame, so the frame FIFO never refuses a beat.
  reg reset_seen;
  reg checking;
  initial begin
    reset_seen = 1'b0;
    checking   = 1'b0;
  end

  always @(posedge clk or posedge rst)
    if (rst)
      reset_seen <= 1'b1;

  always @(posedge clk or posedge rst)
    if (rst)
      checking <= 1'b0;
    else
      checking <= reset_seen && !tx_held;

  always @(posedge clk)
    if (checking && grant_seen && pending) begin
      $display("ERROR: %t egress_link %0d: grant while a granted vector is pending", $time, LINK);
      $stop;
    end

  always @(posedge clk)
    if (checking && write_beat && !fifo_ready) begin
      $display("ERROR: %t egress_link %0d: frame FIFO full", $time, LINK);
      $stop;
    end
`endif

endmodule
