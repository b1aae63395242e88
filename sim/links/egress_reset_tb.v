// Transmit reset at the end of a frame
`timescale 1ps / 1ps

module egress_reset_tb;

  // clocks
  reg core_clk    = 1'b0;
  reg eclk_source = 1'b0;

  always #5333 core_clk = ~core_clk;
  always #2000 eclk_source = ~eclk_source;

  // transmit side sequence of clock_reset
  reg       tx_hold = 1'b1;
  reg [4:0] count;
  reg       edge_stop;
  reg       divider_reset;
  reg       sequence_hold;
  reg [1:0] release_stages;
  reg [1:0] view_stages;
  wire      tx_eclk;
  wire      tx_clk;

  always @(posedge core_clk or posedge tx_hold)
    if (tx_hold) begin
      count         <= 5'd0;
      edge_stop     <= 1'b0;
      divider_reset <= 1'b1;
      sequence_hold <= 1'b1;
    end else begin
      if (count != 5'd31)
        count <= count + 5'd1;
      edge_stop     <= count >= 5'd4 && count < 5'd20;
      divider_reset <= count < 5'd12;
      sequence_hold <= count < 5'd28;
    end

  ECLKSYNCB edge_sync (.ECLKI(eclk_source), .STOP(edge_stop), .ECLKO(tx_eclk));
  CLKDIVF #(.GSR("DISABLED"), .DIV("2.0")) divider (.CLKI(tx_eclk), .RST(divider_reset), .ALIGNWD(1'b0),
                                                   .CDIVX(tx_clk));

  always @(posedge tx_clk or posedge sequence_hold)
    if (sequence_hold)
      release_stages <= 2'b11;
    else
      release_stages <= {release_stages[0], 1'b0};

  always @(posedge core_clk or posedge tx_hold)
    if (tx_hold)
      view_stages <= 2'b11;
    else
      view_stages <= {view_stages[0], release_stages[1]};

  wire rst_tx      = release_stages[1];
  wire tx_in_reset = view_stages[1];

  // unit under test
  reg         rst           = 1'b1;
  reg         readout_valid = 1'b0;
  reg         readout_first = 1'b0;
  reg         readout_last  = 1'b0;
  reg  [1:0]  readout_words = 2'd0;
  reg  [63:0] readout_data  = 64'd0;
  reg         grant         = 1'b0;
  wire        take;
  wire        link_up;
  wire        flush_valid;
  wire [31:0] flush_tag;
  wire [2:0]  stat_increment;
  wire        tx_clk_pad;
  wire        tx_d0;
  wire        tx_d1;

  egress_link dut (
    .clk            (core_clk),
    .rst            (rst),
    .tx_clk         (tx_clk),
    .tx_eclk        (tx_eclk),
    .rst_tx         (rst_tx),
    .tx_in_reset    (tx_in_reset),
    .readout_valid  (readout_valid),
    .readout_first  (readout_first),
    .readout_last   (readout_last),
    .readout_words  (readout_words),
    .readout_data   (readout_data),
    .grant          (grant),
    .take           (take),
    .link_up        (link_up),
    .flush_valid    (flush_valid),
    .flush_tag      (flush_tag),
    .tx_ready       (1'b1),
    .tx_clk_pad     (tx_clk_pad),
    .tx_d0          (tx_d0),
    .tx_d1          (tx_d1),
    .stat_increment (stat_increment)
  );

  // sample both lanes in the middle of every bit time while the forwarded clock runs
  reg [1:0] pins [0:65535];
  time      pin_time [0:65535];
  integer   pin_count = 0;

  always @(tx_clk_pad) begin
    #1000;
    pins[pin_count]     = {tx_d0, tx_d1};
    pin_time[pin_count] = $time - 1000;
    pin_count           = pin_count + 1;
  end

  // count the results
  integer    sent    = 0;
  integer    flushed = 0;
  reg [31:0] last_flush_tag;

  always @(posedge core_clk) begin
    if (stat_increment[0])
      sent = sent + 1;
    if (stat_increment[1])
      flushed = flushed + 1;
    if (flush_valid)
      last_flush_tag = flush_tag;
  end

  // note the CRC word of each frame
  reg [31:0] crc_word;

  always @(posedge tx_clk)
    if (dut.transmit.word_end && dut.transmit.frame_state == 2'd1 && dut.transmit.crc_next && !dut.transmit.abort)
      #1 crc_word = dut.transmit.shift;

  // count edges from the end of a reset and from its start
  integer tx_edges    = 0;
  integer up_edge     = -1;
  integer core_edges  = 0;
  integer flush_edge  = -1;
  reg     counting    = 1'b0;

  always @(posedge tx_clk) begin
    #1 tx_edges = tx_edges + 1;
    if (dut.up_tx && up_edge < 0)
      up_edge = tx_edges;
  end

  always @(posedge core_clk)
    if (counting) begin
      core_edges = core_edges + 1;
      if (flush_valid && flush_edge < 0)
        flush_edge = core_edges;
    end

  // the edge at which rst_tx falls counts as edge 0
  always @(negedge rst_tx) begin
    tx_edges = -1;
    up_edge  = -1;
  end

  // grant one frame of three beats
  task send_frame(input [31:0] tag);
    begin
      @(posedge core_clk);
      #100 grant = 1'b1;
      @(posedge core_clk);
      #100 grant = 1'b0;
      readout_valid = 1'b1;
      readout_first = 1'b1;
      readout_words = 2'd2;
      readout_data  = {32'hD5100000, 28'h1234567, tag[31:28]};
      @(posedge core_clk);
      #100 readout_first = 1'b0;
      readout_words = 2'd1;
      readout_data  = {tag[27:0], 4'h9, 32'h0};
      @(posedge core_clk);
      #100 readout_last = 1'b1;
      readout_words = 2'd2;
      readout_data  = {32'hCAFEBABE, tag ^ 32'h5A5A1234};
      @(posedge core_clk);
      #100 readout_valid = 1'b0;
      readout_last = 1'b0;
    end
  endtask

  // find the 16 bit times of a word among the pin samples
  integer found_at;

  function found(input [31:0] word, input integer from);
    integer position, bit_time, match;
    begin
      found    = 0;
      found_at = -1;
      for (position = from; position + 16 <= pin_count; position = position + 1) begin
        match = 1;
        for (bit_time = 0; bit_time < 16; bit_time = bit_time + 1)
          if (pins[position + bit_time] !== {word[31 - 2 * bit_time], word[30 - 2 * bit_time]})
            match = 0;
        if (match && found_at < 0) begin
          found    = 1;
          found_at = position;
        end
      end
    end
  endfunction

  // note when the link captures the first beat of a frame
  time first_beat_at;
  time start_least = 1000000;
  time start_most  = 0;

  always @(posedge core_clk)
    if (readout_valid && readout_first)
      first_beat_at = $time;

  integer    offset;
  integer    start_pins;
  integer    sent_before;
  integer    flushed_before;
  integer    delivered;
  integer    frames     = 0;
  integer    mismatches = 0;
  reg [31:0] tag;

  initial begin
    // bring the link up
    #20000 tx_hold = 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    #100 rst = 1'b0;
    wait (link_up);
    $display("egress_reset: link up at %0t ps", $time);

    // reset the transmit side at each offset from the edge that loads the last CRC byte
    for (offset = -7500; offset <= 28000; offset = offset + 500) begin
      tag = 32'h10000000 * (offset / 500 + 30) + 32'h00ABC;
      wait (take);
      start_pins     = pin_count;
      sent_before    = sent;
      flushed_before = flushed;
      send_frame(tag);
      @(posedge dut.transmit.frame_sent);
      #(8000 + offset);
      core_edges = 0;
      flush_edge = -1;
      counting   = 1'b1;
      tx_hold    = 1'b1;
      repeat (20) @(posedge core_clk);
      #100 tx_hold = 1'b0;

      // check the frame at the pins against its report
      wait (!rst_tx);
      wait (link_up);
      #1;
      if (up_edge != 66 || !take) begin
        $display("egress_reset: FAIL up at tx_clk edge %0d after rst_tx fell, take %0d", up_edge, take);
        mismatches = mismatches + 1;
      end
      repeat (8) @(posedge core_clk);
      counting  = 1'b0;
      if (found(32'hD5100000, start_pins)) begin
        if (pin_time[found_at] - first_beat_at < start_least)
          start_least = pin_time[found_at] - first_beat_at;
        if (pin_time[found_at] - first_beat_at > start_most)
          start_most = pin_time[found_at] - first_beat_at;
      end
      delivered = found(crc_word, start_pins);
      frames    = frames + 1;
      $display("egress_reset: reset %6d ps after the load edge, complete %0d, sent %0d, flushed %0d, flush seen at core edge %0d",
               offset, delivered, sent - sent_before, flushed - flushed_before, flush_edge);
      if (delivered != sent - sent_before || sent - sent_before + flushed - flushed_before != 1 ||
          (delivered == 0 && (flush_edge != 7 || last_flush_tag != tag))) begin
        $display("egress_reset: FAIL at offset %0d ps", offset);
        mismatches = mismatches + 1;
      end
    end

    if (frames != 72 || mismatches != 0)
      $fatal(1, "egress_reset: FAIL, %0d of %0d frames wrong", mismatches, frames);
    $display("egress_reset: first header bit %0d to %0d ps after the edge that captures the first beat",
             start_least, start_most);
    $display("egress_reset: passed, %0d frames", frames);
    $finish;
  end

endmodule
