// Ingress framer

`include "eva_defs.vh"

module ingress_framer (
  input  wire        clk,
  input  wire        rst,
  input  wire        word_valid,
  input  wire [15:0] word_data,
  input  wire [7:0]  bit_select,
  input  wire        hunting,
  output reg         candidate_fail,
  output reg         frame_valid,
  output reg         frame_crc_ok,
  output reg         frame_sync_ok,
  output reg  [3:0]  frame_type,
  output reg         frame_bank,
  output reg  [71:0] frame_payload
);

  `include "eva_functions.vh"

  // align to the frame bit offset
  // The offset comes one-hot, so that each aligned bit is a two-level AND-OR rather than an 8:1 mux.
  reg  [15:0] previous;
  wire [31:0] window = {previous, word_data};
  reg  [15:0] aligned;
  integer     offset;
  always @* begin
    aligned = 16'd0;
    for (offset = 0; offset < 8; offset = offset + 1)
      if (bit_select[offset])
        aligned = aligned | window[2 * offset +: 16];
  end

  always @(posedge clk or posedge rst)
    if (rst)
      previous <= 16'd0;
    else if (word_valid)
      previous <= word_data;

  // check the frame as it arrives
  reg  [2:0]  index;
  reg         skip;
  reg  [31:0] crc;
  reg         sync_ok;
  reg  [3:0]  type_field;
  reg  [71:0] fields;
  reg         high_match;

  wire        head_ok    = aligned[15:8] == `EVA_SYNC;
  wire        head_good  = head_ok && aligned[7:6] == 2'b00;
  wire [31:0] crc_base   = (index == 3'd0) ? `EVA_CRC_INIT : crc;
  wire [31:0] crc_next   = crc32_byte(crc32_byte(crc_base, aligned[15:8]), aligned[7:0]);
  wire        crc_match  = high_match && crc[15:0] == aligned;
  wire        frame_last = word_valid && !skip && index == 3'd7;

  // Only the index and the failure flag wait for the head check. The fields, the CRC and the
  // sync flag of a head word are loaded even when the candidate fails, because the next head
  // word loads them again before any is used.
  wire        take_word  = word_valid && !skip;
  wire        head_fail  = take_word && index == 3'd0 && hunting;

  always @(posedge clk or posedge rst)
    if (rst) begin
      index          <= 3'd0;
      skip           <= 1'b0;
      crc            <= `EVA_CRC_INIT;
      sync_ok        <= 1'b0;
      type_field     <= 4'd0;
      fields         <= 72'd0;
      high_match     <= 1'b0;
      candidate_fail <= 1'b0;
    end else begin
      candidate_fail <= 1'b0;

      if (word_valid) begin
        if (skip)
          skip <= 1'b0;

        // slip one word when the head is wrong while hunting
        else if (head_fail && !head_good)
          candidate_fail <= 1'b1;

        else
          index <= index + 1'b1;

        // load the word at its index
        if (!skip) begin
          if (index <= 3'd5)
            crc <= crc_next;
          case (index)
            3'd0: begin
              sync_ok       <= head_ok;
              type_field    <= aligned[7:4];
              fields[71:68] <= aligned[3:0];
            end
            3'd1: fields[67:52] <= aligned;
            3'd2: fields[51:36] <= aligned;
            3'd3: fields[35:20] <= aligned;
            3'd4: fields[19:4]  <= aligned;
            3'd5: fields[3:0]   <= aligned[15:12];
            3'd6: high_match <= crc[31:16] == aligned;
            default: ;
          endcase

          // slip one word after a bad frame while hunting
          if (index == 3'd7 && hunting && !(crc_match && sync_ok)) begin
            skip           <= 1'b1;
            candidate_fail <= 1'b1;
          end
        end
      end
    end

  // register the frame result
  always @(posedge clk or posedge rst)
    if (rst) begin
      frame_valid   <= 1'b0;
      frame_crc_ok  <= 1'b0;
      frame_sync_ok <= 1'b0;
      frame_type    <= 4'd0;
      frame_bank    <= 1'b0;
      frame_payload <= 72'd0;
    end else begin
      frame_valid <= frame_last;
      if (frame_last) begin
        frame_crc_ok  <= crc_match;
        frame_sync_ok <= sync_ok;
        frame_type    <= type_field;
        frame_bank    <= bank_of(fields[71:52]);
        frame_payload <= fields;
      end
    end

endmodule
