// Egress transmit side

`include "eva_defs.vh"

module egress_transmit (
  input  wire        tx_clk,
  input  wire        tx_eclk,
  input  wire        rst_tx,
  input  wire        tx_ready,
  input  wire        fifo_valid,
  output wire        fifo_ready,
  input  wire [67:0] fifo_data,
  output reg         up,
  /* verilator lint_off PROCASSINIT */
  output reg         sent_toggle  = 1'b0,
  output reg         flush_toggle = 1'b0,
  /* verilator lint_on PROCASSINIT */
  output wire        tx_clk_pad,
  output wire        tx_d0,
  output wire        tx_d1
);

  `include "eva_functions.vh"

  localparam FRAME_IDLE = 2'd0;
  localparam FRAME_DATA = 2'd1;
  localparam FRAME_CRC  = 2'd2;

  // follow the far-end ready
  wire       ready;
  reg  [1:0] low_cycles;
  reg  [6:0] high_cycles;

  sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) ready_sync (
    .clk (tx_clk),
    .rst (rst_tx),
    .d   (tx_ready),
    .q   (ready)
  );

  always @(posedge tx_clk or posedge rst_tx)
    if (rst_tx) begin
      low_cycles  <= 2'd0;
      high_cycles <= 7'd0;
      up          <= 1'b0;
    end else if (ready) begin
      low_cycles <= 2'd0;
      if (high_cycles != 7'd64)
        high_cycles <= high_cycles + 1'b1;
      if (high_cycles == 7'd63)
        up <= 1'b1;
    end else begin
      high_cycles <= 7'd0;
      if (low_cycles != 2'd2)
        low_cycles <= low_cycles + 1'b1;
      if (low_cycles == 2'd1)
        up <= 1'b0;
    end

  // head beat for the serializer
  reg        beat_valid;
  reg [67:0] beat;
  wire       beat_ready;
  wire       beat_first = beat[67];
  wire       beat_last  = beat[66];
  wire [1:0] beat_words = beat[65:64];
  wire [63:0] beat_data = beat[63:0];
  wire       beat_free  = !beat_valid || beat_ready;

  // load the head beat straight from the FIFO's output register
  // The frame FIFO sits in LUT RAM and ends in a plain flip-flop, so the head beat needs no landing register in
  // front of it, and every frame starts a tx_clk cycle sooner.
  assign fifo_ready = beat_free;

  always @(posedge tx_clk or posedge rst_tx)
    if (rst_tx) begin
      beat_valid <= 1'b0;
      beat       <= 68'd0;
    end else if (beat_free) begin
      beat_valid <= fifo_valid;
      beat       <= fifo_data;
    end

  // serializer state
  reg  [1:0]  phase;
  reg  [31:0] shift;
  reg  [31:0] crc;
  reg  [1:0]  frame_state;
  reg         frame_open;
  reg         lower_next;
  reg         crc_next;
  reg         discarding;
  reg  [1:0]  quiet;
  reg  [3:0]  lane0_bits;
  reg  [3:0]  lane1_bits;

  wire [31:0] crc_step  = crc32_byte(crc, shift[31:24]);
  wire        word_end  = phase == 2'd3;
  // A frame whose CRC word is already in the shift register leaves whole, so only data words are cut.
  wire        abort     = frame_open && frame_state == FRAME_DATA &&
                          (!up || (word_end && !crc_next && !lower_next && !beat_valid));
  wire        dropping  = (!up || discarding) && !frame_open && quiet == 2'd0;
  wire        start     = word_end && up && !discarding && frame_state != FRAME_DATA &&
                          beat_valid && beat_first;
  wire        stray     = word_end && up && !discarding && frame_state != FRAME_DATA &&
                          beat_valid && !beat_first;
  wire        next_data = word_end && up && frame_state == FRAME_DATA && !crc_next &&
                          (lower_next || beat_valid);
  wire        take_word = start || next_data;
  wire        take_beat = take_word && (lower_next || beat_words != 2'd2);

  assign beat_ready = dropping ? beat_valid : (take_beat || stray);

  always @(posedge tx_clk or posedge rst_tx)
    if (rst_tx) begin
      phase        <= 2'd0;
      shift        <= `EVA_EGRESS_TRAINING;
      crc          <= `EVA_CRC_INIT;
      frame_state  <= FRAME_IDLE;
      frame_open   <= 1'b0;
      lower_next   <= 1'b0;
      crc_next     <= 1'b0;
      discarding   <= 1'b0;
      quiet        <= 2'd0;
      lane0_bits   <= 4'd0;
      lane1_bits   <= 4'd0;
    end else begin
      phase <= phase + 1'b1;
      if (quiet != 2'd0)
        quiet <= quiet - 1'b1;

      // shift one byte out per cycle, four bits per lane
      lane0_bits <= {shift[25], shift[27], shift[29], shift[31]};
      lane1_bits <= {shift[24], shift[26], shift[28], shift[30]};
      shift      <= {shift[23:0], 8'd0};
      crc        <= (frame_state == FRAME_DATA && !abort) ? crc_step : `EVA_CRC_INIT;

      // choose the next word
      if (word_end) begin
        if (!up)
          shift <= `EVA_EGRESS_TRAINING;
        else if (abort)
          shift <= `EVA_EGRESS_IDLE;
        else if (frame_state == FRAME_DATA && crc_next)
          shift <= crc_step;
        else if (take_word)
          shift <= lower_next ? beat_data[31:0] : beat_data[63:32];
        else
          shift <= `EVA_EGRESS_IDLE;
      end

      // follow the frame
      if (abort) begin
        frame_state <= FRAME_IDLE;
        frame_open  <= 1'b0;
        lower_next  <= 1'b0;
        crc_next    <= 1'b0;
        if (crc_next)
          quiet <= 2'd3;
        else
          discarding <= 1'b1;
      end else if (word_end) begin
        if (frame_state == FRAME_CRC) begin
          frame_state <= FRAME_IDLE;
          frame_open  <= 1'b0;
          quiet       <= 2'd3;
        end
        if (frame_state == FRAME_DATA && crc_next) begin
          frame_state <= FRAME_CRC;
          crc_next    <= 1'b0;
        end
        if (take_word) begin
          frame_state <= FRAME_DATA;
          frame_open  <= 1'b1;
          lower_next  <= !lower_next && beat_words == 2'd2;
          if (take_beat && beat_last)
            crc_next <= 1'b1;
        end
      end

      // drop the beats of frames that cannot be sent
      if (dropping && beat_valid) begin
        discarding <= !beat_last;
        if (beat_last)
          quiet <= 2'd3;
      end
    end

  // report finished frames
  // A frame counts as sent at the edge after the one that loads its last CRC byte, because that edge hands the
  // byte to the ODDRX2F outputs. A reset stops tx_clk at once, so a frame cut before that edge never flips its
  // sent toggle and stays in the core's queue to be flushed. The two toggles have no reset, so that a frame
  // finished just before a reset still reaches the core.
  reg sent_pending;

  wire frame_sent    = !abort && word_end && frame_state == FRAME_CRC;
  wire frame_flushed = (abort && crc_next) || (dropping && beat_valid && beat_last);

  always @(posedge tx_clk or posedge rst_tx)
    if (rst_tx)
      sent_pending <= 1'b0;
    else
      sent_pending <= frame_sent;

  always @(posedge tx_clk) begin
    if (sent_pending)
      sent_toggle <= ~sent_toggle;
    if (frame_flushed)
      flush_toggle <= ~flush_toggle;
  end

  // let a sent frame's last byte leave the pins
  // The outputs and the forwarded clock are held out of reset for two tx_clk cycles after the sent toggle
  // flips, so a reset in that time still shifts the last byte out on tx_eclk, which runs on until the stretched
  // reset request ends. Any other reset stops the pins at once. The hold is cleared synchronously, because
  // tx_clk is stopped while the reset is asserted and the hold must survive until the clock returns.
  reg [1:0] tail_hold;

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge tx_clk)
    if (rst_tx)
      tail_hold <= 2'd0;
    else if (sent_pending)
      tail_hold <= 2'd2;
    else if (tail_hold != 2'd0)
      tail_hold <= tail_hold - 1'b1;
  /* verilator lint_on SYNCASYNCNET */

  wire output_reset = rst_tx && tail_hold == 2'd0;

  // serialize through the DDR outputs
  ODDRX2F data0 (
    .SCLK (tx_clk),
    .ECLK (tx_eclk),
    .RST  (output_reset),
    .D0   (lane0_bits[0]),
    .D1   (lane0_bits[1]),
    .D2   (lane0_bits[2]),
    .D3   (lane0_bits[3]),
    .Q    (tx_d0)
  );

  ODDRX2F data1 (
    .SCLK (tx_clk),
    .ECLK (tx_eclk),
    .RST  (output_reset),
    .D0   (lane1_bits[0]),
    .D1   (lane1_bits[1]),
    .D2   (lane1_bits[2]),
    .D3   (lane1_bits[3]),
    .Q    (tx_d1)
  );

  ODDRX2F clock (
    .SCLK (tx_clk),
    .ECLK (tx_eclk),
    .RST  (output_reset),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (tx_clk_pad)
  );

endmodule
