// Ingress link control

module ingress_control (
  input  wire        clk,
  input  wire        rst,
  input  wire        rx_in_reset,
  input  wire        alive,
  input  wire        candidate_fail,
  input  wire        frame_valid,
  input  wire        frame_good,
  output reg         rx_reset_request,
  output wire        hunting,
  output reg  [7:0]  bit_select,
  output reg  [1:0]  delay_load,
  output reg  [1:0]  delay_move,
  output wire        delay_direction,
  output wire        link_up,
  output reg         link_drop,
  output wire [31:0] status
);

  localparam STATE_REQUEST = 4'd0;
  localparam STATE_RELEASE = 4'd1;
  localparam STATE_HUNT    = 4'd2;
  localparam STATE_TAPS    = 4'd3;
  localparam STATE_SCAN    = 4'd4;
  localparam STATE_VERIFY  = 4'd5;
  localparam STATE_UP      = 4'd6;
  localparam STATE_SCORE   = 4'd7;
  localparam STATE_DECIDE  = 4'd8;

  localparam LOST_CYCLES   = 7'd64;
  localparam LOCK_FRAMES   = 3'd4;
  localparam SETTLE_FRAMES = 5'd2;
  localparam SCAN_FRAMES   = 5'd16;
  localparam MIN_EYE       = 8'd8;
  localparam DROP_FRAMES   = 4'd8;
  localparam COARSE_STEP   = 7'd16;
  localparam FIRST_TAP     = 7'd64;
  localparam BIT_TAPS      = 7'd80;
  localparam OFFSET_TRIES  = 4'd9;

  // DIRECTION low moves the delay up, the only direction used
  assign delay_direction = 1'b0;

  reg  [3:0] state;
  reg  [2:0] bit_offset;
  reg  [2:0] word_offset;
  reg  [3:0] after_taps;
  reg  [6:0] tap0, tap1;
  reg  [6:0] target0, target1;
  reg  [1:0] step;
  reg  [2:0] streak;
  reg  [3:0] candidates;
  reg  [2:0] offsets_tried;
  reg        scan_lane;
  reg  [4:0] scan_frames;
  reg        scan_bad;
  reg        scan_pass;
  reg  [6:0] run_start, best_start;
  reg  [7:0] run_length, best_length;
  reg  [6:0] best_centre;
  reg  [7:0] best_room;
  reg        other_bit, returning;
  reg  [6:0] first_tap0, first_tap1;
  reg  [7:0] first_length;
  reg        cut_top, cut_bottom;
  reg  [5:0] window_frames;
  reg  [3:0] bad_frames;
  reg  [6:0] silent_cycles;
  reg  [6:0] quiet_cycles;
  reg        alive_seen;

  assign hunting = state == STATE_HUNT;
  assign link_up = state == STATE_UP;

  // watch the rx clock toggle
  // The lost-clock count is held during a reset of the link, so that it does not ask for the reset again. The
  // status bit has a count of its own, which only a change of the toggle clears.
  wire clock_lost = silent_cycles == LOST_CYCLES;
  wire clock_seen = quiet_cycles != LOST_CYCLES;

  always @(posedge clk or posedge rst)
    if (rst) begin
      alive_seen    <= 1'b0;
      silent_cycles <= 7'd0;
      quiet_cycles  <= 7'd0;
    end else begin
      alive_seen <= alive;
      if (alive != alive_seen || rx_in_reset || state == STATE_REQUEST || state == STATE_RELEASE)
        silent_cycles <= 7'd0;
      else if (!clock_lost)
        silent_cycles <= silent_cycles + 1'b1;
      if (alive != alive_seen)
        quiet_cycles <= 7'd0;
      else if (clock_seen)
        quiet_cycles <= quiet_cycles + 1'b1;
    end

  // score the current tap setting
  wire [6:0] scan_tap     = scan_lane ? tap1 : tap0;
  wire       scan_counted = scan_frames >= SETTLE_FRAMES;
  wire [7:0] run_length_next = scan_pass ? run_length + 1'b1 : 8'd0;
  wire [6:0] run_start_next  = (scan_pass && run_length == 8'd0) ? scan_tap : run_start;
  wire [6:0] centre          = best_centre;
  wire [6:0] coarse_next     = {tap0[6:4], 4'd0} + COARSE_STEP;

  // find where a lane's eye is cut by the delay range
  // best_centre and best_room follow every change of the best run, so no adder is left before the decision
  wire       reach_top    = best_length == best_room;
  wire       reach_bottom = best_start == 7'd0;
  wire       shift_down   = cut_top || reach_top;
  wire       shift_up     = cut_bottom || reach_bottom;

  // Both lanes' eyes of the neighbouring bit lie one bit time (80 taps) away, so they can
  // lie whole inside the delay range where the eyes of this bit are cut.
  wire       down_fits   = tap0 >= BIT_TAPS && centre >= BIT_TAPS;
  wire       up_fits     = tap0 <= 7'd127 - BIT_TAPS && centre <= 7'd127 - BIT_TAPS;
  wire       try_other   = shift_down ? down_fits : shift_up && up_fits;
  wire [6:0] other_tap0  = shift_down ? tap0 - BIT_TAPS : tap0 + BIT_TAPS;
  wire [6:0] other_tap1  = shift_down ? centre - BIT_TAPS : centre + BIT_TAPS;

  always @(posedge clk or posedge rst)
    if (rst) begin
      state            <= STATE_REQUEST;
      after_taps       <= STATE_HUNT;
      rx_reset_request <= 1'b0;
      bit_offset       <= 3'd0;
      bit_select       <= 8'd1;
      word_offset      <= 3'd0;
      delay_load       <= 2'b11;
      delay_move       <= 2'b00;
      tap0             <= 7'd0;
      tap1             <= 7'd0;
      target0          <= FIRST_TAP;
      target1          <= FIRST_TAP;
      step             <= 2'd0;
      streak           <= 3'd0;
      candidates       <= 4'd0;
      offsets_tried    <= 3'd0;
      scan_lane        <= 1'b0;
      scan_frames      <= 5'd0;
      scan_bad         <= 1'b0;
      scan_pass        <= 1'b0;
      run_start        <= 7'd0;
      run_length       <= 8'd0;
      best_start       <= 7'd0;
      best_length      <= 8'd0;
      best_centre      <= 7'd0;
      best_room        <= 8'd128;
      other_bit        <= 1'b0;
      returning        <= 1'b0;
      first_tap0       <= 7'd0;
      first_tap1       <= 7'd0;
      first_length     <= 8'd0;
      cut_top          <= 1'b0;
      cut_bottom       <= 1'b0;
      window_frames    <= 6'd0;
      bad_frames       <= 4'd0;
      link_drop        <= 1'b0;
    end else begin
      link_drop <= 1'b0;

      if (candidate_fail)
        word_offset <= word_offset + 1'b1;

      // leave any live state on a reset or a lost clock
      if (state != STATE_REQUEST && state != STATE_RELEASE && (rx_in_reset || clock_lost)) begin
        link_drop        <= state == STATE_UP;
        state            <= rx_in_reset ? STATE_RELEASE : STATE_REQUEST;
        rx_reset_request <= !rx_in_reset;
        delay_load       <= 2'b00;
        delay_move       <= 2'b00;
      end else
        case (state)
          // hold the request until the rx domain is in reset
          STATE_REQUEST: begin
            delay_load       <= 2'b00;
            rx_reset_request <= 1'b1;
            if (rx_in_reset) begin
              rx_reset_request <= 1'b0;
              state            <= STATE_RELEASE;
            end
          end

          // wait for the rx clock to release its reset
          STATE_RELEASE:
            if (!rx_in_reset) begin
              state      <= STATE_TAPS;
              after_taps <= STATE_HUNT;
              step       <= 2'd0;
              other_bit  <= 1'b0;
              returning  <= 1'b0;
            end

          // Try each word and bit offset in turn. A bit offset gets one candidate more than
          // the eight word offsets, because the first failure counted at a new offset can
          // still come from a word checked at the old one.
          STATE_HUNT:
            if (candidate_fail) begin
              streak     <= 3'd0;
              candidates <= candidates + 1'b1;
              if (candidates == OFFSET_TRIES - 1'b1) begin
                candidates    <= 4'd0;
                bit_offset    <= bit_offset + 1'b1;
                bit_select    <= {bit_select[6:0], bit_select[7]};
                offsets_tried <= offsets_tried + 1'b1;
              end
              if (candidates == OFFSET_TRIES - 1'b1 && offsets_tried == 3'd7) begin
                target0    <= coarse_next;
                target1    <= coarse_next;
                after_taps <= STATE_HUNT;
                step       <= 2'd0;
                state      <= STATE_TAPS;
                other_bit  <= 1'b0;
                returning  <= 1'b0;
              end
            end else if (frame_valid && frame_good) begin
              streak <= streak + 1'b1;

              // go back to taps that were trained before
              if (streak == LOCK_FRAMES - 1'b1 && returning) begin
                state     <= STATE_VERIFY;
                streak    <= 3'd0;
                returning <= 1'b0;
              end else if (streak == LOCK_FRAMES - 1'b1) begin
                scan_lane   <= 1'b0;
                target0     <= 7'd0;
                after_taps  <= STATE_SCAN;
                step        <= 2'd0;
                state       <= STATE_TAPS;
                scan_frames <= 5'd0;
                scan_bad    <= 1'b0;
                run_length  <= 8'd0;
                best_length <= 8'd0;
                best_centre <= best_start;
              end
            end

          // step both delays toward their targets
          STATE_TAPS: begin
            step <= step + 1'b1;
            if (step == 2'd0) begin
              if (tap0 == target0 && tap1 == target1) begin
                state         <= after_taps;
                streak        <= 3'd0;
                candidates    <= 4'd0;
                offsets_tried <= 3'd0;
              end else begin
                if (target0 < tap0) begin
                  delay_load[0] <= 1'b1;
                  tap0          <= 7'd0;
                end else if (target0 > tap0) begin
                  delay_move[0] <= 1'b1;
                  tap0          <= tap0 + 1'b1;
                end
                if (target1 < tap1) begin
                  delay_load[1] <= 1'b1;
                  tap1          <= 7'd0;
                end else if (target1 > tap1) begin
                  delay_move[1] <= 1'b1;
                  tap1          <= tap1 + 1'b1;
                end
              end
            end else if (step == 2'd2) begin
              delay_load <= 2'b00;
              delay_move <= 2'b00;
            end
          end

          // count good frames at each tap of one lane
          STATE_SCAN:
            if (frame_valid) begin
              scan_frames <= scan_frames + 1'b1;
              if (scan_counted && !frame_good)
                scan_bad <= 1'b1;
              if (scan_frames == SETTLE_FRAMES + SCAN_FRAMES - 1'b1) begin
                scan_frames <= 5'd0;
                scan_bad    <= 1'b0;
                scan_pass   <= !scan_bad && frame_good;
                state       <= STATE_SCORE;
              end
            end

          // extend the passing run and keep the widest
          STATE_SCORE: begin
            run_start  <= run_start_next;
            run_length <= run_length_next;
            if (run_length_next > best_length) begin
              best_start  <= run_start_next;
              best_length <= run_length_next;
              best_centre <= run_start_next + run_length_next[7:1];
              best_room   <= 8'd128 - {1'b0, run_start_next};
            end
            state <= STATE_DECIDE;
          end

          // step on, or centre the lane at the end of its range
          STATE_DECIDE: begin
            step       <= 2'd0;
            state      <= STATE_TAPS;
            after_taps <= STATE_SCAN;
            if (scan_tap != 7'd127) begin
              if (scan_lane)
                target1 <= tap1 + 1'b1;
              else
                target0 <= tap0 + 1'b1;

            // return to the first bit when the other one is narrower
            end else if (other_bit && best_length < first_length) begin
              target0    <= first_tap0;
              target1    <= first_tap1;
              after_taps <= STATE_HUNT;
              other_bit  <= 1'b0;
              returning  <= 1'b1;

            end else if (!other_bit && best_length < MIN_EYE) begin
              target0    <= coarse_next;
              target1    <= coarse_next;
              after_taps <= STATE_HUNT;

            // centre lane 0 and scan lane 1
            end else if (!scan_lane) begin
              target0     <= centre;
              target1     <= 7'd0;
              scan_lane   <= 1'b1;
              run_length  <= 8'd0;
              best_length <= 8'd0;
              best_centre <= best_start;
              if (!other_bit) begin
                first_tap0   <= centre;
                first_length <= best_length;
                cut_top      <= reach_top;
                cut_bottom   <= reach_bottom;
              end

            // hunt for the neighbouring bit when an eye is cut
            end else if (!other_bit && try_other) begin
              target0      <= other_tap0;
              target1      <= other_tap1;
              after_taps   <= STATE_HUNT;
              other_bit    <= 1'b1;
              first_tap1   <= centre;
              if (best_length < first_length)
                first_length <= best_length;

            end else begin
              target1    <= centre;
              after_taps <= STATE_VERIFY;
              other_bit  <= 1'b0;
            end
          end

          // confirm the trained taps before going up
          STATE_VERIFY:
            if (frame_valid) begin
              if (!frame_good) begin
                state         <= STATE_HUNT;
                candidates    <= 4'd0;
                offsets_tried <= 3'd0;
              end else if (streak == LOCK_FRAMES - 1'b1) begin
                state         <= STATE_UP;
                window_frames <= 6'd0;
                bad_frames    <= 4'd0;
              end
              streak <= frame_good ? streak + 1'b1 : 3'd0;
            end

          // drop the link after too many bad frames in a window
          STATE_UP:
            if (frame_valid) begin
              window_frames <= window_frames + 1'b1;
              if (!frame_good && bad_frames == DROP_FRAMES - 1'b1) begin
                link_drop <= 1'b1;
                state     <= STATE_REQUEST;
              end else if (window_frames == 6'd63)
                bad_frames <= 4'd0;
              else if (!frame_good)
                bad_frames <= bad_frames + 1'b1;
            end

          default:
            state <= STATE_REQUEST;
        endcase
    end

  assign status = {state, tap1, tap0, word_offset, bit_offset,
                   clock_seen, rx_in_reset, 2'b00, bad_frames};

endmodule
