// Ingress link

`include "eva_defs.vh"

/* verilator lint_off UNUSEDPARAM */
module ingress_link #(
  parameter LINK = 0
) (
/* verilator lint_on UNUSEDPARAM */
  input  wire         clk,
  input  wire         rst,
  input  wire         rx_clk,
  input  wire         rst_rx,
  input  wire         rx_in_reset,
  input  wire         rx_d0,
  input  wire         rx_d1,
  output wire         rx_reset_request,
  input  wire         enable,
  output wire [1:0]   event_valid,
  input  wire [1:0]   event_ready,
  output wire [143:0] event_data,
  output wire         release_valid,
  input  wire         release_ready,
  output wire [55:0]  release_data,
  output reg          up,
  output reg  [31:0]  status,
  output reg  [5:0]   stat_increment
);

  // capture and gear in the rx clock
  wire [1:0]  delay_load;
  wire [1:0]  delay_move;
  wire        delay_direction;
  wire        rx_word_valid;
  wire [15:0] rx_word_data;
  wire        alive_toggle;

  ingress_capture capture (
    .rx_clk          (rx_clk),
    .rst_rx          (rst_rx),
    .rx_d0           (rx_d0),
    .rx_d1           (rx_d1),
    .delay_load      (delay_load),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .word_valid      (rx_word_valid),
    .word_data       (rx_word_data),
    .alive_toggle    (alive_toggle)
  );

  // capture the core-side inputs
  reg       rx_reset_seen;
  reg       enable_seen;
  reg [1:0] event_ready_seen;
  reg       release_ready_seen;

  always @(posedge clk or posedge rst)
    if (rst) begin
      rx_reset_seen      <= 1'b1;
      enable_seen        <= 1'b1;
      event_ready_seen   <= 2'b00;
      release_ready_seen <= 1'b0;
    end else begin
      rx_reset_seen      <= rx_in_reset;
      enable_seen        <= enable;
      event_ready_seen   <= event_ready;
      release_ready_seen <= release_ready;
    end

  // hold the read side in reset with the rx domain
  // A second capture of rx_in_reset drives the asynchronous resets, apart from the one that the logic reads.
  reg crossing_reset;

  always @(posedge clk or posedge rst)
    if (rst)
      crossing_reset <= 1'b1;
    else
      crossing_reset <= rx_in_reset;

  // cross to the core clock
  wire        word_valid;
  wire [15:0] word_data;

  ingress_crossing crossing (
    .rx_clk      (rx_clk),
    .rst_rx      (rst_rx),
    .write_valid (rx_word_valid),
    .write_data  (rx_word_data),
    .clk         (clk),
    .rst         (crossing_reset),
    .read_valid  (word_valid),
    .read_data   (word_data)
  );

  wire alive;

  sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) alive_sync (
    .clk (clk),
    .rst (rst),
    .d   (alive_toggle),
    .q   (alive)
  );

  // align and check frames
  wire [7:0]  bit_select;
  wire        hunting;
  wire        candidate_fail;
  wire        frame_valid;
  wire        frame_crc_ok;
  wire        frame_sync_ok;
  wire [3:0]  frame_type;
  wire        frame_bank;
  wire [71:0] frame_payload;

  ingress_framer framer (
    .clk            (clk),
    .rst            (rst),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .bit_select     (bit_select),
    .hunting        (hunting),
    .candidate_fail (candidate_fail),
    .frame_valid    (frame_valid),
    .frame_crc_ok   (frame_crc_ok),
    .frame_sync_ok  (frame_sync_ok),
    .frame_type     (frame_type),
    .frame_bank     (frame_bank),
    .frame_payload  (frame_payload)
  );

  // link state and delay training
  wire        link_up;
  wire        link_drop;
  wire [31:0] link_status;

  ingress_control control (
    .clk              (clk),
    .rst              (rst),
    .rx_in_reset      (rx_reset_seen),
    .alive            (alive),
    .candidate_fail   (candidate_fail),
    .frame_valid      (frame_valid),
    .frame_good       (frame_crc_ok && frame_sync_ok),
    .rx_reset_request (rx_reset_request),
    .hunting          (hunting),
    .bit_select       (bit_select),
    .delay_load       (delay_load),
    .delay_move       (delay_move),
    .delay_direction  (delay_direction),
    .link_up          (link_up),
    .link_drop        (link_drop),
    .status           (link_status)
  );

  // decode accepted frames
  wire accept      = frame_valid && link_up && !rx_reset_seen;
  wire well_formed = frame_crc_ok && frame_sync_ok && frame_type[3:2] == 2'b00;
  wire is_event    = accept && well_formed && frame_type == `EVA_TYPE_EVENT && enable_seen;
  wire is_release  = accept && well_formed && frame_type == `EVA_TYPE_RELEASE && enable_seen;
  wire message_drop;

  // choose the queue from the frame alone, so the decode above only gates the write
  wire [1:0] message_queue = frame_type == `EVA_TYPE_RELEASE ? 2'd2 : {1'b0, frame_bank};

  ingress_message_fifo messages (
    .clk           (clk),
    .rst           (rst),
    .write_valid   (is_event || is_release),
    .write_queue   (message_queue),
    .write_data    (frame_payload),
    .write_drop    (message_drop),
    .event_valid   (event_valid),
    .event_ready   (event_ready_seen),
    .event_data    (event_data),
    .release_valid (release_valid),
    .release_ready (release_ready_seen),
    .release_data  (release_data)
  );

  // count link occurrences and drive the link state from flip-flops
  always @(posedge clk or posedge rst)
    if (rst) begin
      up             <= 1'b0;
      status         <= 32'd0;
      stat_increment <= 6'd0;
    end else begin
      up             <= link_up;
      status         <= link_status;
      stat_increment <= {link_drop,
                         message_drop,
                         accept && frame_crc_ok && !well_formed,
                         accept && !frame_crc_ok,
                         is_release && !message_drop,
                         is_event && !message_drop};
    end

endmodule
